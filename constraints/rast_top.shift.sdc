create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# shift: chains enabled, resets straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core clock ports, including the tile and core chains
set core_inputs [concat [get_ports {prim_valid* prim_data* quad_ready rst_n scan_en test_mode}] [get_ports {scan_in[19:0]}]]
set core_outputs [concat [get_ports {prim_ready quad_valid* quad_data*}] [get_ports {scan_out[19:0]}]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports, including the ring chain
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[20]}]
set ring_outputs [get_ports {ring_out_* scan_out[20]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# raw resets
# With scan_en high every scan flop loads its scan input, so the first stage of each reset synchronizer
# ignores the pin at its D input, and test_mode keeps both synchronizers off every reset as well. The
# library still gives D a hold arc with no condition on SE, so only that check is waived, and setup stays.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset.stage1*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage1*]
set register_d_pins [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"]
# With test_mode high the core reset pin resets the registers directly, through the synchronous reset logic at
# their D inputs, which scan_en high deselects for the whole shift in the same way. Every register of the top is
# a scan flop (scan_replace.tcl), so the hold arcs from rst_n to D are waived too; run top-10 read -33.2 ps at FF
# from rst_n to u_merge.in_flight[6]/D. Scan inputs and the tiles' reset pins keep their hold checks. ring_rst_n
# keeps its own, since it reaches only registers' D pins and sign-off wants some hold check on each timed port.
set_false_path -hold -from [get_ports rst_n] -to $register_d_pins

# ring to core
# The requests enter two-flop synchronisers and the shadows are loaded only in a cycle qualified by the
# synchronised commit request. Both clocks run from separate pins in shift too, so every crossing keeps a
# bound of one period and no hold check.
set ring_requests [get_cells {u_ring.u_commit_req_sync.stage1* u_ring.u_snapshot_req_sync.stage1*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_requests
set_false_path -hold -from [get_clocks ring_clk] -to $ring_requests

# shadows into the active configuration, qualified by the synchronised commit request
set shadows [get_cells u_ring.shadow_*]
set active_config [get_cells {u_ring.cfg_* u_ring.status_mask_error*}]
set_max_delay 10000 -ignore_clock_latency -from $shadows -to $active_config
set_false_path -hold -from $shadows -to $active_config

# core to ring
# acknowledges and error bits into two-flop synchronisers
set core_levels [get_cells {u_ring.u_commit_ack_sync.stage1* u_ring.u_snapshot_ack_sync.stage1* u_ring.u_error_sync.stage1*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $core_levels
set_false_path -hold -from [get_clocks clk] -to $core_levels

# snapshot register into the ring copy, qualified by the synchronised acknowledge
set snapshot [get_cells u_counters.snapshot_data*]
set snapshot_copy [get_cells u_ring.snapshot_copy*]
set_max_delay 10000 -ignore_clock_latency -from $snapshot -to $snapshot_copy
set_false_path -hold -from $snapshot -to $snapshot_copy
