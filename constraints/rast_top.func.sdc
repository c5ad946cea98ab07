create_clock -name clk -period 1000 [get_ports clk]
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

# test controls
# test_mode routes both raw resets around their synchronisers and is low in functional operation.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::SIGNOFF_MODE]} {
  # scan enable is low in functional operation, and the flow leaves it free so that scan paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports prim_ready]
set_load 10 [get_ports {quad_valid* quad_data*}]
set_load 5 [get_ports ring_out_*]
set_load 5 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# west primitive port
set_input_delay {*}$core -max 450 [get_ports {prim_valid* prim_data*}]
set_input_delay {*}$core -min 0 [get_ports {prim_valid* prim_data*}]
set_output_delay {*}$core -max 450 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# east quad port
set_input_delay {*}$core -max 500 [get_ports quad_ready]
set_input_delay {*}$core -min 0 [get_ports quad_ready]
set_output_delay {*}$core -max 500 [get_ports {quad_valid* quad_data*}]
set_output_delay {*}$core -min 0 [get_ports {quad_valid* quad_data*}]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan ports, tile and core chains on clk, the ring chain on ring_clk
set_input_delay {*}$core -max 400 [get_ports {scan_in[19:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[19:0]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[19:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[19:0]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# test controls
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 400 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
if {![info exists ::SIGNOFF_MODE]} {
  # The flow leaves scan_en free, and the ring chain's enables would otherwise be timed from clk into the
  # asynchronous ring_clk. They take the ring port budget instead, because that chain shifts on ring_clk,
  # and each clock times only the enables of its own chains.
  set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

  # Setup through scan_en is judged in shift, at 10 ns. In func it is held low, as sign-off holds it, and its
  # tree across all eight tiles would otherwise take the repair's effort from the real paths.
  set_false_path -setup -through [get_ports scan_en]
}

# raw resets
# rst_n and ring_rst_n are asynchronous to every clock and reach only the first stage of their own
# synchroniser while test_mode is low. The bound of one period of the receiving clock keeps the wire short,
# and the zero input delay only gives the bound a clock to start from.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.stage1*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset.stage1*]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage1*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage1*]

# ring to core
# The commit and snapshot requests are levels that enter two-flop synchronisers. One core period bounds
# the wire so that the first stage gets nearly the whole period to resolve.
set ring_requests [get_cells {u_ring.u_commit_req_sync.stage1* u_ring.u_snapshot_req_sync.stage1*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_requests
set_false_path -hold -from [get_clocks ring_clk] -to $ring_requests

# The core loads the shadows only in a cycle qualified by the synchronised commit request. Ring writes to
# them are refused from the request until the ring side sees the acknowledge fall, and a ring reset clears
# them one ring clock after it drops the request, when the core has stopped loading because clk runs at least
# four times as fast as ring_clk. The path therefore needs a bound but no hold check.
set shadows [get_cells u_ring.shadow_*]
set active_config [get_cells {u_ring.cfg_* u_ring.status_mask_error*}]
set_max_delay 1000 -ignore_clock_latency -from $shadows -to $active_config
set_false_path -hold -from $shadows -to $active_config

# core to ring
# The acknowledges and the two error bits are levels that enter two-flop synchronisers on ring_clk.
set core_levels [get_cells {u_ring.u_commit_ack_sync.stage1* u_ring.u_snapshot_ack_sync.stage1* u_ring.u_error_sync.stage1*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_levels
set_false_path -hold -from [get_clocks clk] -to $core_levels

# The snapshot register holds still while its acknowledge is high, and the ring copies it only in the
# cycle where the synchronised acknowledge is first seen.
set snapshot [get_cells u_counters.snapshot_data*]
set snapshot_copy [get_cells u_ring.snapshot_copy*]
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to $snapshot_copy
set_false_path -hold -from $snapshot -to $snapshot_copy
