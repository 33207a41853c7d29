read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set macro_libs [expr {[info exists ::env(MACRO_LIBS_TT)] ? $::env(MACRO_LIBS_TT) : $::env(MACRO_LIBS)}]
foreach lib [concat $::env(LIBS_TT) $macro_libs] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(POWER_SPEF)

# activity
# The file sets ::so::activity(NAME) to {toggles_per_second duty}, pins named INSTANCE.PIN
# without escapes. Only those lines are run, because the file ends with a loop that needs
# commands of the sign-off run's own timer.
namespace eval ::so {}
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $file
set per_unit [expr {1.0 / [sta::time_sta_ui 1.0]}]
set annotated 0
set missing 0
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] ne "input" || ![info exists ::so::activity($name)]} {
    continue
  }
  lassign $::so::activity($name) toggles duty
  set_power_activity -input_ports $port -density [expr {$toggles * $per_unit}] -duty $duty
  incr annotated
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)]} {
    incr missing
    continue
  }
  lassign $::so::activity($name) toggles duty
  set_power_activity -pins $pin -density [expr {$toggles * $per_unit}] -duty $duty
  incr annotated
}
puts "activity set on $annotated ports and pins, $missing pins left to propagation"

# time unit check on the clock port
lassign [get_property [get_ports clk_core] activity] density
lassign $::so::activity(clk_core) toggles
if {abs($density / $toggles - 1.0) > 0.01} {
  error "clk_core reads $density toggles where the workload has $toggles"
}

report_power -digits 3
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] > $::env(POWER_INSTANCES)
}
