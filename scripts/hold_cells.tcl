# Counts the delay cells of hold repair by the pin at the end of their run: the scan input of a
# scan flop (SI), a flop's data input (D) or any other pin, then once more with the other pins split
# into SRAM, partition, port, other register and logic pins. The report step sources it on its
# loaded layout. Run alone in the layout tool, it reads the database that HOLD_CELLS_DB names.
if {[info exists ::env(HOLD_CELLS_DB)]} {
  read_db $::env(HOLD_CELLS_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "hold cells: no layout loaded and HOLD_CELLS_DB not set"
}

# Hold repair names its cells hold<N>. Its masters alone don't tell, because setup repair also
# takes HB1 as a small buffer (rebuffer<N>).
proc is_hold_cell {inst} {
  string match hold* [$inst getName]
}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return SI
  }
  if {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
    return D
  }
  return other
}

# the same ends in finer classes, for the power breakdown
proc end_class {end} {
  if {$end eq "port"} {
    return port
  }
  set kind [pin_kind $end]
  if {$kind ne "other"} {
    return $kind
  }
  set master [[$end getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] ? "SRAM" : "partition"}]
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    return "register"
  }
  return logic
}

# pins at the end of each hold cell's run, and cells that end on each
set kinds {SI D other}
set cells [dict create SI 0 D 0 other 0]
set endpoints [dict create]
set classes {SI D SRAM partition port register logic}
set class_cells [dict create]
foreach class $classes {
  dict set class_cells $class 0
}
set total 0
set other_delay_cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    if {[string match HB* [[$inst getMaster] getName]]} {
      incr other_delay_cells
    }
    continue
  }
  incr total
  set pending [list $inst]
  set ends {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold_cell [$load getInst]]} {
          lappend pending [$load getInst]
        } else {
          lappend ends $load
        }
      }
      if {[llength [[$output getNet] getBTerms]]} {
        lappend ends port
      }
    }
  }
  set found [lmap end $ends {expr {$end eq "port" ? "other" : [pin_kind $end]}}]
  set kind other
  foreach candidate {SI D} {
    if {$candidate in $found} {
      set kind $candidate
      break
    }
  }
  dict incr cells $kind
  set found_classes [lmap end $ends {end_class $end}]
  foreach class $classes {
    if {$class in $found_classes} {
      dict incr class_cells $class
      break
    }
  }
  foreach end $ends kind_of_end $found {
    set name [expr {$end eq "port" ? "port" : "[[$end getInst] getName]/[[$end getMTerm] getName]"}]
    dict set endpoints $name $kind_of_end
  }
}

set ends_by_kind [dict create SI 0 D 0 other 0]
dict for {name kind} $endpoints {
  dict incr ends_by_kind $kind
}
set hold_cells_line [format "hold cells %d: SI %d, D %d, other %d (pins %d: SI %d, D %d, other %d)" \
  $total {*}[lmap kind $kinds {dict get $cells $kind}] \
  [dict size $endpoints] {*}[lmap kind $kinds {dict get $ends_by_kind $kind}]]
puts $hold_cells_line
set hold_cells_class_line [format "hold cells by end: %s; delay cells not from hold repair %d" \
  [join [lmap class $classes {format "%s %d" $class [dict get $class_cells $class]}] ", "] $other_delay_cells]
puts $hold_cells_class_line
