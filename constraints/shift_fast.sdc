# CLOCKS
# The tester drives clk and pclk with one 10 ns shift clock, in phase, so
# paths between them are timed as within one clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM Liberty is typical only, so the macros carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# SHIFT MODE
# scan_en is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# PORTS ON THE CORE CLOCK
set core_inputs [get_ports -filter "direction == input" {req_* xlat_* ctx_* inv_* l2_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {req_* xlat_* ctx_* inv_* disp_* l2_* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# PORTS ON THE APB CLOCK
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# rst_n and presetn are asynchronous at the pin and reach only the first stage
# of their own two-flop synchronizer, so they are bounded and not held to a clock edge.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
