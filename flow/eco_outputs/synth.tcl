source $::env(FLOW_SCRIPTS)/setup.tcl
source [file join [file dirname [info script]] gates.tcl]
read_verilog $::env(OUTPUTS_SYNTH_START)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# the synthesized top has no port buffers, so each gate drives its port
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 21} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  insert_gate $block scan_out_$chain $port [$port getNet] $scan_enable
}

lassign [vox_valid_reset $block] reset complement
set port [$block findBTerm vox_last]
insert_gate $block vox_last $port [$port getNet] $reset $complement
puts "vox_last gated by [$reset getName], as vox_valid is"

write_verilog $::env(BUILD)/synth.v
