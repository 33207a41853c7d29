source $::env(FLOW_SCRIPTS)/setup.tcl
source [file join [file dirname [info script]] replacements.tcl]
read_verilog $::env(ECO_SYNTH_START)
link_design $::env(DESIGN)

replace_banned [ord::get_db_block] $::env(REPORTS)/eco.synth_replaced.txt
write_verilog $::env(BUILD)/synth.v
