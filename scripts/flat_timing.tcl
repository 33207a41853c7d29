set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [expr {$corner eq "ff" ? "hold" : "setup"}]
set_thread_count 4

# netlists
# The partitions' views are left out, so that every u_engine_N links to the partition's own netlist.
# No LEF is read: with LEF the netlist is linked flat, and read_spef -path finds no partition.
foreach lib $::env(FLAT_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(BUILD)/8_final.v
link_design -hier $::env(DESIGN)

# constraints
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
# the partition's SRAMs have a typical view only, as the partition's own constraints say
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# parasitics of each level
read_spef $::env(VIEWS)/$::env(DESIGN).spef
set engines {}
foreach cell [get_cells u_engine_*] {
  lappend engines [get_full_name $cell]
}
foreach engine [lsort $engines] {
  read_spef -path $engine $::env(ENGINE_SPEF)
}

# slack
set side [expr {$check eq "hold" ? "min" : "max"}]
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/flat.$mode.$corner
report_checks -path_delay $side -group_path_count 20 -format end > $prefix.txt
report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1 >> $prefix.txt
set summary [format "flat %-5s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $check $worst $total]
puts $summary
set file [open $prefix.summary.txt w]
puts $file $summary
close $file
if {$worst < 0} {
  error "flat timing misses $check in $mode mode at $corner by [format %.1f [expr {-$worst}]] ps"
}
