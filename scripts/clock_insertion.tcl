# usage: CLOCK_CORNER=ss|ff [REPORT_STAGE=8_final] with the flow's settings, in the layout tool
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni {ss ff}} {
  error "clock insertion: CLOCK_CORNER must be ss or ff"
}
set corner $::env(CLOCK_CORNER)
set ::corners [list $corner]
source $::env(FLOW_SCRIPTS)/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "8_final"}]
load_design $stage
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set spef $::env(REPORTS)/$stage.func.spef
if {![file exists $spef]} {
  error "clock insertion: $spef missing, run the report step of $stage first"
}
read_spef $spef

# tree from each clock port
# Buffers and inverters pass the clock on, and a clock gate starts a branch of its own.
# Every other pin on the tree is a sink.
set block [ord::get_db_block]
set levels [dict create]
set gate_clocks [dict create]
set sinks {}
foreach port [$block getBTerms] {
  if {[$port getName] ni {clk_core clk_ring} || [$port getNet] eq "NULL"} {
    continue
  }
  set pending [list [list [$port getNet] 0 [$port getName] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level clock gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next ""
      set next_gate $gate
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        dict incr levels [expr {$level + 1}]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        set next_gate [$inst getName]
        dict set gate_clocks [string map {\\ {}} $next_gate] $clock
      }
      if {$next ne "" && $next ne "NULL"} {
        lappend pending [list $next [expr {$level + 1}] $clock $next_gate]
      } elseif {$next eq ""} {
        lappend sinks [list $iterm $clock $gate]
      }
    }
  }
}
if {[llength $sinks] == 0} {
  error "clock insertion: no sink on clk_core or clk_ring"
}

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "clock insertion: no rising arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# hub buffer of the top
set hub ""
set hub_latency 0.0
foreach inst [$block getInsts] {
  if {[string match clk_core_hub* [$inst getName]]} {
    set hub [$inst getName]
    lassign [arrival [get_pins $hub/Y]] early late
    set hub_latency [expr {($early + $late) / 2.0}]
  }
}

# sinks by group
# A gate's group is its name with the indices taken out, so that the copies of one gate in a
# generate loop stand together.
set groups [dict create]
set gates [dict create]
foreach sink $sinks {
  lassign $sink iterm clock gate
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group [expr {[string match fakeram* [$master getName]] ? "SRAM clock pins" : "partition clock pins"}]
  } elseif {$clock ne "clk_core"} {
    set group "$clock registers"
  } elseif {$gate ne ""} {
    set group "gated: [regsub -all {\[\d+\]} [string map {\\ {}} $gate] {[*]}]"
  } else {
    set group "ungated registers"
  }
  lassign [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] early late
  set latency [expr {($early + $late) / 2.0}]
  dict lappend groups $group $latency
  if {$gate ne ""} {
    dict lappend gates [string map {\\ {}} $gate] $latency
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list $low $mean $high]
}

puts "clock insertion at $corner on $stage, latency in ps as the mean of early and late arrival"
puts "clock buffers by level: [join [lmap level [lsort -integer [dict keys $levels]] {format "%d: %d" $level [dict get $levels $level]}] {, }]"
if {$hub ne ""} {
  puts [format "trunk, clk_core to the output of %s: %.1f ps" $hub $hub_latency]
}
puts [format "%-52s %6s %8s %8s %8s %10s" group sinks min mean max [expr {$hub ne "" ? "below hub" : ""}]]
foreach group [lsort [dict keys $groups]] {
  lassign [spread [dict get $groups $group]] low mean high
  set below ""
  if {$hub ne "" && ![string match clk_ring* $group]} {
    set below [format %.1f [expr {$mean - $hub_latency}]]
  }
  puts [format "%-52s %6d %8.1f %8.1f %8.1f %10s" $group [llength [dict get $groups $group]] $low $mean $high $below]
}
puts [format "%-52s %-9s %6s %8s %8s %8s" gate clock sinks min mean max]
foreach gate [lsort -dictionary [dict keys $gates]] {
  lassign [spread [dict get $gates $gate]] low mean high
  puts [format "%-52s %-9s %6d %8.1f %8.1f %8.1f" $gate [dict get $gate_clocks $gate] [llength [dict get $gates $gate]] $low $mean $high]
}
