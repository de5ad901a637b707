# times in ps, loads in fF

# mode
# functional mode: the root muxes pass clk_core and pclk
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the scan clock is held low outside shift
set_case_analysis 0 [get_ports scan_clk]
# the scan inputs reach only SI pins and are held low outside shift
set_case_analysis 0 [get_ports scan_in*]

# the core period in ps, the constraints' one parameter: 889 at the block's
# grade (1.125 GHz) and 800 at the speed grade (1.25 GHz). Each sign-off
# configuration sets it through its modes' variables, and the flow through its
# environment. The divided clocks, ls_clk and every bound given in core
# periods follow from it; uncertainties and port delays are the chip's
# figures and stay at both grades.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: 889 for the block's grade, 800 for the speed grade"
}
set core_period $::env(CORE_PERIOD_PS)

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_half and clk_quarter
# the divider gates pass a pulse of half a core period every second core cycle
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clk_rst/u_gate_half/u_cell/GCLK]
# the same pulse every fourth core cycle, rising with clk_half
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clk_rst/u_gate_quarter/u_cell/GCLK]

# ls_clk
# Forwarded clock from ls_clk_q, high for two core periods from the clk_quarter
# edge. The source is the clk_core port, because a source on the register's clock
# pin stops the timer in its latency search.
create_generated_clock -name ls_clk -source [get_ports clk_core] -edges {1 5 9} \
    [get_ports ls_clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_half clk_quarter ls_clk}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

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

# pixel input
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 320 [get_ports {pix_in_*}]
set_input_delay {*}$core_reference -min 0 [get_ports {pix_in_*}]

# pixel output
set_output_delay {*}$core_reference -max 355 [get_ports {pix_out_*}]
set_output_delay {*}$core_reference -min 0 [get_ports {pix_out_*}]

# light source, against the ls_clk pin
set_output_delay -clock ls_clk -max 1950 [get_ports {ls_strobe ls_code_*}]
set_output_delay -clock ls_clk -min 0 [get_ports {ls_strobe ls_code_*}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_reference [at_mean_arrival pclk]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# resets
# rst_n and presetn are asserted asynchronously and reach only the reset
# synchronizers, so one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# their release is resolved by the synchronizers
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan outputs
# scan_out carries the last flop of each chain, which nothing outside reads in
# functional mode, so one core period bounds it
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
# likewise no hold requirement
set_false_path -hold -to [get_ports scan_out*]

# pclk crossings
# configuration and status cross by toggle handshakes through two-stage
# synchronizers, and the qualified data must settle within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_core clk_half clk_quarter}]
# the same bound towards the register file
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core clk_half clk_quarter}] -to [get_clocks pclk]
# the handshakes hold the data until the far side has taken it
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_half clk_quarter}]
# likewise for status towards the register file
set_false_path -hold -from [get_clocks {clk_core clk_half clk_quarter}] -to [get_clocks pclk]
