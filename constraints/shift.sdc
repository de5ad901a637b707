# times in ps, loads in fF

# mode
# shift mode: both root muxes and the divider gates pass scan_clk
set_case_analysis 1 [get_ports scan_mode]
# shift mode: scan flops load SI and clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are held low in shift
set_case_analysis 0 [get_ports clk_core]
# likewise the register file clock
set_case_analysis 0 [get_ports pclk]

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ls_clk ls_strobe ls_code_*}]

source /opt/signoff/sdc.tcl

# scan chains
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# scan flop data inputs
# These flops load SI while scan_en holds SE at 1, yet the kit's view keeps a
# hold check on D. Setup stays, as it bounds the functional inputs in shift.
set_false_path -hold -to [set ::shift_unselected_data_pins [get_pins -filter "lib_pin_name == D" -of_objects \
    [get_cells -filter "ref_name =~ SDFH*" -of_objects \
        [get_pins -filter "lib_pin_name == SE" [get_fanout -from [get_ports scan_en] -flat -trace_arcs all]]]]]
# The fanout search traces every arc, as the case value on scan_en stops it
# otherwise. The scan enable check reads the pins back from the global variable.

# functional ports
set functional_inputs [get_ports {pix_in_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set functional_outputs [get_ports {pix_out_* ls_strobe ls_code_* apb_prdata* apb_pready apb_pslverr}]
# Functional ports carry no data in shift, but still reach scan flops. One
# scan period bounds them, so that no register is left unconstrained.
set_max_delay 5000 -ignore_clock_latency -from $functional_inputs
# likewise towards the functional outputs
set_max_delay 5000 -ignore_clock_latency -to $functional_outputs
# nothing samples them in shift
set_false_path -hold -from $functional_inputs
# likewise at the outputs
set_false_path -hold -to $functional_outputs

# resets
# rst_n and presetn are asserted asynchronously and reach only the reset
# synchronizers, so one scan period bounds them
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# their release is resolved by the synchronizers
set_false_path -hold -from [get_ports {rst_n presetn}]
