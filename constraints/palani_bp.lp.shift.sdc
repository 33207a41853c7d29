set_units -time ps -capacitance fF

# clocks
# Both clocks run at the tester's shift rate from one timeset, so their edges keep a fixed phase, and
# scan_en, which reaches the registers of both, is timed against them like any other input
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# the tester loads every output alike
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# core ports, with chains 0 to 3, the partitions' chains 5 to 20 and scan_en
set core_chains {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}
set core_inputs [get_ports [concat load_valid load_last {load_data[*]} vox_ready scan_en \
  [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat load_ready vox_valid vox_last {vox_data[*]} \
  [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports, with the ring chain 4
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Each scan_out bit is its chain's last flop ANDed with scan_en, so scan_en reaches the port through one
# gate, and the two port budgets of 5,000 ps leave that path no time. The tester changes scan_en a
# whole shift period before it strobes scan_out, so the path is timed to the second edge
set scan_outputs [get_ports {scan_out[*]}]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $scan_outputs
# and its hold check stays at the launching edge
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $scan_outputs

# asynchronous resets
# each reset port feeds only the first stage of its own two-stage synchronizer, so the port is bounded to one
# clk_core period of wire instead of a clock edge
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# the synchronizer's first stage may go metastable anyway, so hold at the reset ports is not checked
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ring and core crossings
# The handshakes' requests, acknowledges and bundles are the only paths between the clocks' registers. They
# keep the functional bound of one clk_core period, as the clocks' phase in shift is the tester's to choose
set ring_to_core [get_cells {u_sync.u_config_sender.request* u_sync.u_config_sender.bundle* \
  u_sync.u_status_receiver.acknowledge*}]
set core_to_ring [get_cells {u_sync.u_status_sender.request* u_sync.u_status_sender.bundle* \
  u_sync.u_config_receiver.acknowledge*}]
set_max_delay 937.5 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk_core]
# the same bound from the core to the ring
set_max_delay 937.5 -ignore_clock_latency -from $core_to_ring -to [get_clocks clk_ring]
# hold across a synchronizer has no meaning, in either direction
set_false_path -hold -from $ring_to_core -to [get_clocks clk_core]
# the same for crossings from the core to the ring
set_false_path -hold -from $core_to_ring -to [get_clocks clk_ring]
