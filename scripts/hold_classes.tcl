# usage: HOLD_CELLS_DB=LAYOUT.odb, in the layout tool
source [file join [file dirname [info script]] hold_cells.tcl]

proc end_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] ? "SRAM" : "partition"}]
  }
  set kind [pin_kind $iterm]
  return [expr {$kind eq "other" ? "logic" : $kind}]
}

# runs of hold cells, each cell counted once by the pins at the end of its run
set classes {SI D SRAM partition port logic}
set class_cells [dict create]
foreach class $classes {
  dict set class_cells $class 0
}
set masters [dict create]
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_hold_cell $inst]} {
    if {[string match HB* $master]} {
      incr other_delay_cells
    }
    continue
  }
  dict incr masters $master
  set pending [list $inst]
  set found {}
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
          lappend found [end_class $load]
        }
      }
      if {[llength [[$output getNet] getBTerms]]} {
        lappend found port
      }
    }
  }
  set counted 0
  foreach class $classes {
    if {$class in $found} {
      dict incr class_cells $class
      set counted 1
      break
    }
  }
  if {!$counted} {
    error "hold classes: the run from [$inst getName] ends on no pin"
  }
}
if {[tcl::mathop::+ {*}[dict values $class_cells]] != $total} {
  error "hold classes: [tcl::mathop::+ {*}[dict values $class_cells]] cells classed of $total"
}

set hold_classes_line [format "hold cells by end: %s; HB cells of setup repair %d" \
  [join [lmap class $classes {format "%s %d" $class [dict get $class_cells $class]}] ", "] $other_delay_cells]
puts $hold_classes_line
puts "hold cells by master: [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $count}] {, }]"
