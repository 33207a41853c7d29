# usage: make DESIGN=LEVEL [LEVEL SETTINGS] clock-tree [CLOCK_CORNER=ss|ff|tt] [CLOCK_CELLS=FILE]
# It runs in the level's flow settings, as the report step does, and reads the SPEF that the
# report step wrote, one corner a run.
set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "ss"}]
if {$corner ni {ss ff tt}} {
  error "clock tree: corner $corner is none of ss, ff and tt"
}
set ::corners [list $corner]
source $::env(FLOW_SCRIPTS)/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "8_final"}]
load_design $stage
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set spef $::env(REPORTS)/$stage.func.spef
if {![file exists $spef]} {
  error "clock tree: $spef missing, run the report step of $stage first"
}
read_spef $spef

# kinds of cell on a clock net
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $name] ? "sram" : "partition"}]
  }
  foreach {pattern kind} {ICG* gate BUF* buffer HB* buffer INV* inverter DFF* register SDF* register} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# walk of each clock from its port
# Buffers and inverters pass the clock from A to Y and gates from CLK to GCLK. Every other pin
# on a clock net is a sink, and a sink that is no register, SRAM or partition pin fails the run.
set block [ord::get_db_block]
set cells [dict create]
set sinks {}
set nets {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set pending [list [list [$bterm getNet] 0 ""]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net level gate
      set pending [lrange $pending 1 end]
      lappend nets [list $net $gate]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter gate}} {
          set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
          if {($kind eq "gate" && $pin ne "CLK") || ($kind ne "gate" && $pin ne "A")} {
            error "clock tree: $clock_name reaches [$inst getName]/$pin"
          }
          set out_net [[$inst findITerm $output] getNet]
          set fanout [expr {$out_net eq "NULL" ? 0 : [llength [$out_net getITerms]] - 1}]
          dict set cells [$inst getName] [list $kind [[$inst getMaster] getName] [expr {$level + 1}] \
            $clock_name $gate $fanout]
          if {$out_net ne "NULL"} {
            set below [expr {$kind eq "gate" ? [$inst getName] : $gate}]
            lappend pending [list $out_net [expr {$level + 1}] $below]
          }
        } elseif {$kind eq "other"} {
          error "clock tree: $clock_name reaches [$inst getName]/$pin ([[$inst getMaster] getName])"
        } else {
          lappend sinks [list "[$inst getName]/$pin" $kind $clock_name $gate $level [$inst getName] \
            [[$inst getMaster] getName]]
        }
      }
    }
  }
}

# clock cells and sinks for the power breakdown
if {[info exists ::env(CLOCK_CELLS)] && $::env(CLOCK_CELLS) ne ""} {
  set file [open $::env(CLOCK_CELLS) w]
  puts $file "instance\tkind\tcell\tlevel\tclock\tgate\tfanout"
  dict for {name cell} $cells {
    lassign $cell kind master level clock_name gate fanout
    puts $file [join [list [string map {\\ {}} $name] $kind $master $level $clock_name \
      [string map {\\ {}} $gate] $fanout] \t]
  }
  foreach sink $sinks {
    lassign $sink pin kind clock_name gate level name master
    puts $file [join [list [string map {\\ {}} $name] $kind $master $level $clock_name \
      [string map {\\ {}} $gate] 0] \t]
  }
  close $file
}

# the hub buffer of the top, where the trunk from the port ends
set hub ""
dict for {name cell} $cells {
  if {[string match clk_core_hub* $name] && [lindex $cell 0] eq "buffer"} {
    if {$hub eq "" || [lindex $cell 2] < [lindex [dict get $cells $hub] 2]} {
      set hub $name
    }
  }
}

proc latency {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    error "clock tree: no rising arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

puts "clock tree at $corner on $::env(BUILD)/$stage.odb"
puts ""

# cells by level
# Level 1 is driven by the clock port.
set levels [dict create]
dict for {name cell} $cells {
  lassign $cell kind master level clock_name gate fanout
  dict update levels "$clock_name $level" entry {
    if {![info exists entry]} {
      set entry {0 0 0 0}
    }
    lassign $entry buffers gates inverters loads
    switch $kind {
      buffer {incr buffers}
      gate {incr gates}
      inverter {incr inverters}
    }
    set entry [list $buffers $gates $inverters [expr {$loads + $fanout}]]
  }
}
puts [format "%-9s %5s %7s %5s %9s %11s" clock level buffers gates inverters "mean fanout"]
foreach key [lsort -dictionary [dict keys $levels]] {
  lassign [dict get $levels $key] buffers gates inverters loads
  set count [expr {$buffers + $gates + $inverters}]
  puts [format "%-9s %5d %7d %5d %9d %11.1f" {*}$key $buffers $gates $inverters [expr {double($loads) / $count}]]
}
puts ""

# clock gates
set gated [dict create]
foreach sink $sinks {
  lassign $sink name kind clock_name gate
  dict lappend gated $gate [list $name $kind]
}
set gates {}
dict for {name cell} $cells {
  if {[lindex $cell 0] eq "gate"} {
    lappend gates $name
  }
}
set hub_latency [expr {$hub eq "" ? 0.0 : [latency $hub/Y]}]
puts [format "%-48s %5s %9s %5s %7s %5s %-16s" gate level registers other buffers depth "latency ($corner)"]
foreach gate [lsort -dictionary $gates] {
  set registers 0
  set other 0
  set values {}
  foreach sink [expr {[dict exists $gated $gate] ? [dict get $gated $gate] : {}}] {
    lassign $sink name kind
    if {$kind eq "register"} {
      incr registers
    } else {
      incr other
    }
    lappend values [latency $name]
  }
  set buffers 0
  set depth 0
  dict for {name cell} $cells {
    if {[lindex $cell 4] eq $gate} {
      incr buffers
      set depth [expr {max($depth, [lindex $cell 2] - [lindex [dict get $cells $gate] 2])}]
    }
  }
  set range -
  if {[llength $values]} {
    set range [format "%.1f..%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts [format "%-48s %5d %9d %5d %7d %5d %-16s" [string map {\\ {}} $gate] [lindex [dict get $cells $gate] 2] \
    $registers $other $buffers $depth $range]
}
puts ""

# insertion delay by group
# Latency is the mean of the early and late arrival at the pin. Below the hub is the latency
# less the hub buffer's output arrival.
set groups [dict create]
foreach sink $sinks {
  lassign $sink name kind clock_name gate
  switch $kind {
    register {set group [expr {$gate eq "" ? "$clock_name ungated registers" : "$clock_name gated registers"}]}
    sram {set group "$clock_name SRAM clock pins"}
    partition {set group "$clock_name partition clock pins"}
  }
  dict lappend groups $group [latency $name]
}
puts [format "%-36s %6s %8s %8s %8s %18s" group pins min mean max "below the hub"]
if {$hub ne ""} {
  puts [format "%-36s %6d %8.1f %8.1f %8.1f %18s" "trunk to $hub/Y" 1 $hub_latency $hub_latency $hub_latency -]
}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  set below [expr {$hub eq "" || ![string match clk_core* $group] ? "-" : \
    [format "%.1f..%.1f" [expr {$low - $hub_latency}] [expr {$high - $hub_latency}]]}]
  puts [format "%-36s %6d %8.1f %8.1f %8.1f %18s" $group [llength $values] $low $mean $high $below]
}
puts ""

# capacitance on clock nets
# Pins by the kind of cell they belong to, wire from the extraction, nets above and below the
# clock gates apart, since a gated net switches only while its gate is open.
set capacitance [dict create]
proc add_load {key value} {
  if {![dict exists $::capacitance $key]} {
    dict set ::capacitance $key 0.0
  }
  dict set ::capacitance $key [expr {[dict get $::capacitance $key] + $value}]
}
set scene [sta::cmd_scene]
foreach entry $nets {
  lassign $entry net gate
  set side [expr {$gate eq "" ? "ungated" : "gated"}]
  add_load "$side wire" [expr {[[get_nets [$net getName]] wire_capacitance $scene max] * 1e15}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    add_load "$side [cell_kind [$inst getMaster]]" [expr {[[$pin liberty_port] capacitance $scene max] * 1e15}]
  }
}
puts [format "%-28s %12s" "clock net load" "fF ($corner)"]
set total 0.0
foreach key [lsort [dict keys $capacitance]] {
  puts [format "%-28s %12.1f" $key [dict get $capacitance $key]]
  set total [expr {$total + [dict get $capacitance $key]}]
}
puts [format "%-28s %12.1f" total $total]
