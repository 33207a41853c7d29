# the list ::corners names the scenes of a stage: ss, ff and tt are the kit's corners, and
# ss_cap is the slow corner with the wire capacitance of the later kit
if {![info exists ::corners]} {
  set ::corners {ss}
}
set_thread_count 4

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set corner_libs [dict create ss LIBS_SS ss_cap LIBS_SS ff LIBS_FF tt LIBS_TT]

# a corner's cells and macros. MACRO_LIBS_SS, _FF or _TT, where set, replace MACRO_LIBS at
# that corner, so that a partition is timed by its own view of the corner
proc corner_liberty {corner} {
  set name [dict get $::corner_libs $corner]
  set macros MACRO_$name
  if {![info exists ::env($macros)]} {
    set macros MACRO_LIBS
  }
  return [concat $::env($name) $::env($macros)]
}

set libs {}
foreach corner $::corners {
  foreach lib [corner_liberty $corner] {
    if {$lib ni $libs} {
      lappend libs $lib
      read_liberty $lib
    }
  }
}

proc load_design {stage} {
  read_db $::env(BUILD)/$stage.odb
}

proc save_design {stage} {
  write_db $::env(BUILD)/$stage.odb
  write_def $::env(BUILD)/$stage.def
}

# scenes are made once the constraints are read. spefs names the parasitics that each corner
# reads, by the name given to read_spef
proc define_corner_scenes {{spefs {}}} {
  global corner_libs
  if {[llength $::corners] < 2 && [dict size $spefs] == 0} {
    return
  }
  foreach corner $::corners {
    set options [list -liberty [corner_liberty $corner]]
    if {[dict exists $spefs $corner]} {
      lappend options -spef [dict get $spefs $corner]
    }
    define_scene $corner {*}$options
  }
}

# a copy of a SPEF file with every capacitance scaled, ground and coupling alike
proc scale_spef_capacitance {from to factor} {
  set input [open $from]
  set output [open $to w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\w+)} $line -> section]} {
      if {$section eq "D_NET" && [regexp {^(\S+\s+\S+\s+)(\S+)\s*$} $line -> head total]} {
        set line "$head[format %.6g [expr {$total * $factor}]]"
      }
    } elseif {$section eq "CAP" && [regexp {^(\d+\s+.*\s)(\S+)\s*$} $line -> head value]} {
      set line "$head[format %.6g [expr {$value * $factor}]]"
    }
    puts $output $line
  }
  close $input
  close $output
}

# wire parasitics
# ss_cap takes the platform's values with the later kit's capacitance raise: 10% on M1 to M5
# and on the average signal and clock wires, 6% on M6 and M7. Once the tree is built, clock
# wires take the values of CLOCK_WIRE_LAYER, where its trunks are routed, in place of the
# platform's average clock wire
proc set_wire_parasitics {{clock_layer ""}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set raise {M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.10 M6 1.06 M7 1.06 -signal 1.10 -clock 1.10}
  set values [dict create]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
      dict set values $layer [list $res $cap]
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
      dict set values $kind [list $res $cap]
    }
  }
  close $file
  if {$clock_layer ne ""} {
    dict set values -clock [dict get $values $clock_layer]
    dict set raise -clock [dict get $raise $clock_layer]
    lassign [dict get $values -clock] res cap
    set_wire_rc -clock -resistance $res -capacitance $cap
  }
  if {"ss_cap" ni $::corners} {
    return
  }
  dict for {name rc} $values {
    if {![dict exists $raise $name]} {
      continue
    }
    lassign $rc res cap
    set cap [expr {$cap * [dict get $raise $name]}]
    if {[string match -* $name]} {
      set_wire_rc -corner ss_cap $name -resistance $res -capacitance $cap
    } else {
      set_layer_rc -corner ss_cap -layer $name -resistance $res -capacitance $cap
    }
  }
}
