# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM Liberty is typical only, so the macros carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# FUNCTIONAL MODE
# scan_en is held low in functional use. The layout flow sets scan_en_free to
# leave it switching, so that placement and repair also see the shift paths.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# REQUEST AND TRANSLATION LINKS
set link_inputs [get_ports -filter "direction == input" {req_* xlat_*}]
set link_outputs [get_ports -filter "direction == output" {req_* xlat_*}]
set_input_delay {*}$core -max 360 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 360 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# CONTEXT AND INVALIDATION
set control_inputs [get_ports -filter "direction == input" {ctx_* inv_*}]
set control_outputs [get_ports -filter "direction == output" {ctx_* inv_*}]
set_input_delay {*}$core -max 320 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 320 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# DISPATCH CREDIT
set_output_delay {*}$core -max 400 [get_ports disp_*]
set_output_delay {*}$core -min 0 [get_ports disp_*]

# L2 WALK PORT
set walk_inputs [get_ports -filter "direction == input" l2_*]
set walk_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 440 $walk_inputs
set_input_delay {*}$core -min 0 $walk_inputs
set_output_delay {*}$core -max 440 $walk_outputs
set_output_delay {*}$core -min 0 $walk_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 320 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 320 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# rst_n and presetn are asynchronous at the pin and reach only the first stage
# of their own two-flop synchronizer, so they are bounded and not held to a clock edge.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. The control shadow takes held data behind a
# two-flop synchronizer and the counters return as snapshots behind another,
# so each crossing is bounded to one core period and has no hold requirement.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
