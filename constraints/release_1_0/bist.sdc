# Release 1.0 build constraints: constraints/bist.sdc as it stood when releases 1.0 and 1.1 were
# built, copied unchanged below this header. The flow, the hold ECO and the release 1.1 ECO
# build those layouts with it; sign-off and every own check time them with constraints/bist.sdc.

# At-speed BIST mode, times in ps and loads in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Both pins come from one root, but chip integration only guarantees that they arrive
# within 25 ps of each other, so paths between the domains carry that on top.
set_clock_uncertainty -setup 55 -from clk -to axi_clk
set_clock_uncertainty -setup 55 -from axi_clk -to clk
set_clock_uncertainty -hold 33 -from clk -to axi_clk
set_clock_uncertainty -hold 33 -from axi_clk -to clk

# test pins
# The BIST runs with scan shift and the SRAM bypass off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# BIST select
# The collars stay switched to the March controller for the whole run, so only the
# controller's paths into and out of the SRAMs are timed in this mode. The select leaves
# the run flop through a kept buffer, high while the BIST runs.
set_case_analysis 1 [get_pins u_control.u_bist.u_select_buffer.u_cell/Y]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# object stream
set_input_delay {*}$core -max 350 [get_ports {obj_valid obj_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {obj_valid obj_data[*]}]

# vertex lane
set_input_delay {*}$core -max 500 [get_ports {vtx_valid vtx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {vtx_valid vtx_data[*]}]

# result stream
set_output_delay {*}$core -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 1000 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# BIST pins
set_input_delay {*}$core -max 500 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 500 [get_ports {bist_done bist_pass}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_pass}]

# scan pins
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
