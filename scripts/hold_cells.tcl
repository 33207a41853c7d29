# Counts the delay cells of hold repair by the pin at the end of their run: the scan input of a
# scan flop (SI), a flop's data input (D) or any other pin. The report step sources it on its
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

# pins at the end of each hold cell's run, and cells that end on each
set kinds {SI D other}
set cells [dict create SI 0 D 0 other 0]
set endpoints [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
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
