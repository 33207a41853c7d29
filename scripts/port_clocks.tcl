# Clock arrival at the registers behind the top's stream and ring ports, at SS and FF on the
# extracted layout of REPORT_STAGE (8_final unless set). It runs in the flow's environment, as the
# report step does, and reads the SPEF that the report step wrote.
set ::corners {ss ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "8_final"}]
load_design $stage
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set spef $::env(REPORTS)/$stage.func.spef
if {![file exists $spef]} {
  error "port clocks: $spef missing, run the report step of $stage first"
}
read_spef -name extracted $spef
define_corner_scenes {ss extracted ff extracted}

# registers within reach of each port group
# Inputs are followed forward to the first register and outputs back to the last, through logic.
set groups {
  load_in   {clk_core in  {load_valid load_last load_data[*]}}
  load_out  {clk_core out {load_ready}}
  voxel_in  {clk_core in  {vox_ready}}
  voxel_out {clk_core out {vox_valid vox_last vox_data[*]}}
  ring_in   {clk_ring in  {ring_in_valid ring_in_data[*]}}
  ring_out  {clk_ring out {ring_out_valid ring_out_data[*]}}
}

proc clock_pins {direction ports} {
  if {$direction eq "in"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only]
  }
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    lappend found [get_full_name $cell]
  }
  return [lmap name [lsort -unique $found] {get_pins $name/CLK}]
}

proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "port clocks: no rising arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# Latency is the mean of the early and late arrival, skew the spread of latency, and the derated
# spread runs from the earliest early to the latest late arrival.
puts [format "%-10s %-9s %5s  %-30s  %-30s" group clock regs "SS latency, skew, derated" "FF latency, skew, derated"]
foreach {group setting} $groups {
  lassign $setting clock direction ports
  set pins [clock_pins $direction $ports]
  if {[llength $pins] == 0} {
    error "port clocks: no register behind $group ($ports)"
  }
  set fields {}
  foreach scene {ss ff} {
    set means {}
    set earlies {}
    set lates {}
    foreach pin $pins {
      lassign [arrival $pin $scene] early late
      lappend means [expr {($early + $late) / 2.0}]
      lappend earlies $early
      lappend lates $late
    }
    set low [tcl::mathfunc::min {*}$means]
    set high [tcl::mathfunc::max {*}$means]
    set derated [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]
    lappend fields [format "%5.1f..%-5.1f %5.1f %5.1f" $low $high [expr {$high - $low}] $derated]
  }
  puts [format "%-10s %-9s %5d  %-30s  %-30s" $group $clock [llength $pins] {*}$fields]
}
