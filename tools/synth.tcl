proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# libraries: standard cells first, since the first file sets the units
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# SYNTH_CLOCK_GATE turns on clock gating with that cell. It is freed from the barred list,
# which holds ICG*, because a barred cell is refused as clock gate.
set clock_gate [setting SYNTH_CLOCK_GATE]
if {$clock_gate ne ""} {
  unset_dont_use $clock_gate
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
if {[setting SYNTH_FIGURES] ne ""} {
  set_layout_estimate -figures [setting SYNTH_FIGURES]
}

# registers keep their names, so the sign-off comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set read_options [list -top [setting SYNTH_TOP]]
foreach box [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $box
}
foreach dir [setting SYNTH_INCLUDE_DIRS] {
  lappend read_options -include $dir
}
read_rtl {*}$read_options {*}[setting SYNTH_FILES]

foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc
}

# inferred clock gates
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate
}

set synth_options [list -effort [setting SYNTH_EFFORT medium]]
if {[setting SYNTH_STAGES] ne ""} {
  lappend synth_options -stages [setting SYNTH_STAGES]
}
synthesize {*}$synth_options

# the equivalence check needs the hints on gated registers, which the stages alone lack
if {$clock_gate ne "" && [setting SYNTH_STAGES] ne ""} {
  write_hints [setting SYNTH_STAGES]
}

set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_paths.txt
report_memories > $reports/synth_memories.txt
write_register_record [setting SYNTH_OUTPUT].registers.tsv
write_netlist [setting SYNTH_OUTPUT]
