set_units -time ps -capacitance fF

# clocks
create_clock -name clk_core -period 937.5 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan muxes and clock gate test pins in their functional state
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are characterized at the typical corner only, so they carry 10% in place of 5%
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# outside drive and load
# the hand-off views are written without drivers, because a driver on a clock port would be
# counted into every arc of the timing model
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set stream_outputs [get_ports {load_ready vox_valid vox_last vox_data[*]}]
set_load 5 $stream_outputs
set_load 10 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# load stream
set load_inputs [get_ports {load_valid load_last load_data[*]}]
set_input_delay {*}$core -max 375 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 375 [get_ports load_ready]
set_output_delay {*}$core -min 0 [get_ports load_ready]

# voxel stream
set_input_delay {*}$core -max 420 [get_ports vox_ready]
set_input_delay {*}$core -min 0 [get_ports vox_ready]
set vox_outputs [get_ports {vox_valid vox_last vox_data[*]}]
set_output_delay {*}$core -max 420 $vox_outputs
set_output_delay {*}$core -min 0 $vox_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports, half a period of their chain's clock
# chains 0 to 3 and the partitions' chains 5 to 20 shift on clk_core, chain 4 on clk_ring
set core_chains {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 468.75 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 468.75 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# asynchronous resets
# each reset port feeds only the first stage of its own two-stage synchronizer, so the port is bounded to one
# clk_core period of wire instead of a clock edge
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# the synchronizer's first stage may go metastable anyway, so hold at the reset ports is not checked
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ring and core crossings
# clk_ring is asynchronous to clk_core, and every crossing is a toggle into a synchronizer or a bundle held
# stable while one settles, so its delay is bounded to one clk_core period in either direction
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the same bound from the core to the ring
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# hold between asynchronous clocks has no meaning, in either direction
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the same for crossings from the core to the ring
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
