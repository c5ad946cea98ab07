# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# The flow leaves both free, so that the scan paths it adds get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  # scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # reset bypass is off in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# boundary cells
# The tile's timing views are written with undriven inputs, because write_timing_model adds the driver's delay
# into every arc, the clock's too, and the top times its own drivers.
if {![info exists ::LANE_VIEWS]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# primitive bus from the dispatch register
set_input_delay {*}$outside -max 600 [get_ports {bus_data* bus_take*}]
set_input_delay {*}$outside -min 0 [get_ports {bus_data* bus_take*}]
set_output_delay {*}$outside -max 700 [get_ports bus_credit]
set_output_delay {*}$outside -min 0 [get_ports bus_credit]

# active configuration and status
set_input_delay {*}$outside -max 600 [get_ports {cfg_scissor_* cfg_lane_enable}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_scissor_* cfg_lane_enable}]
set_output_delay {*}$outside -max 700 [get_ports cfg_contract_error]
set_output_delay {*}$outside -min 0 [get_ports cfg_contract_error]

# merge loop
set_output_delay {*}$outside -max 850 [get_ports {head_valid* head_end* head_null*}]
set_output_delay {*}$outside -min 0 [get_ports {head_valid* head_end* head_null*}]
set_input_delay {*}$outside -max 700 [get_ports head_pop*]
set_input_delay {*}$outside -min 0 [get_ports head_pop*]

# merge data, selected one clock after the flags
set_output_delay {*}$outside -max 800 [get_ports head_data*]
set_output_delay {*}$outside -min 0 [get_ports head_data*]

# synchronised core reset
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# The enable is static in functional operation, so it is given early to leave its tree to every flop most of the cycle.
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
