# Release 1.0 build constraints: constraints/scan_shift.sdc as it stood when releases 1.0 and 1.1 were
# built, copied unchanged below this header. The flow, the hold ECO and the release 1.1 ECO
# build those layouts with it; sign-off and every own check time them with constraints/scan_shift.sdc.

# Scan mode, both clock pins driven at 100 MHz, times in ps and loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Both pins come from one root, but chip integration only guarantees that they arrive
# within 25 ps of each other, so paths between the domains carry that on top.
set_clock_uncertainty -setup 55 -from clk -to axi_clk
set_clock_uncertainty -setup 55 -from axi_clk -to clk
set_clock_uncertainty -hold 33 -from clk -to axi_clk
set_clock_uncertainty -hold 33 -from axi_clk -to clk

# test pins
# The SRAMs are bypassed and the clock gates open under scan_en. scan_en itself stays free,
# so shift paths and the capture paths through the bypass are both timed at 10 ns.
set_case_analysis 1 [get_ports test_mode]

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

# streams, BIST and scan pins
set core_inputs [get_ports {obj_valid obj_data[*] vtx_valid vtx_data[*] rst_n bist_start scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {res_valid res_data[*] bist_done bist_pass scan_out[*]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite and its reset
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
