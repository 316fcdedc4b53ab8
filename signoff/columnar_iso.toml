# COLUMNAR-ISO sign-off configuration for the flat block

include = "signoff/columnar_iso.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

# The signed-off layout is the hold ECO's; -D layout=base judges the routed block before it.
[vars]
layout = "eco"

[files]
synth = "build/flow/results/asap7/columnar_iso/base/1_2_yosys.v"
odb = "build/flow/results/asap7/columnar_iso/$layout/6_final.odb"
gds = "build/flow/results/asap7/columnar_iso/$layout/6_final.gds"

# IR feed points, as bumps on a 50 um pitch with VDD and VSS sites interleaved, on the M9
# straps. Written by flow/power_sources.tcl from the floorplan database.
[power]
sources.VDD = [
  ["M9", 7.360, 4.000],
  ["M9", 61.360, 4.000],
  ["M9", 104.560, 4.000],
  ["M9", 158.560, 4.000],
  ["M9", 212.560, 4.000],
  ["M9", 7.360, 54.000],
  ["M9", 61.360, 54.000],
  ["M9", 104.560, 54.000],
  ["M9", 158.560, 54.000],
  ["M9", 212.560, 54.000],
  ["M9", 7.360, 104.000],
  ["M9", 61.360, 104.000],
  ["M9", 104.560, 104.000],
  ["M9", 158.560, 104.000],
  ["M9", 212.560, 104.000],
]
sources.VSS = [
  ["M9", 36.560, 29.000],
  ["M9", 79.760, 29.000],
  ["M9", 133.760, 29.000],
  ["M9", 187.760, 29.000],
  ["M9", 36.560, 79.000],
  ["M9", 79.760, 79.000],
  ["M9", 133.760, 79.000],
  ["M9", 187.760, 79.000],
]

# The SRAM's typical view, without its placeholder power tables, so that power and IR drop
# count each SRAM at the 1.5 mW of the limits alone (make sram-view, flow/sram_power_view.py).
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib = { typical = "build/sram/fakeregfile_64x64.lib" }

# Modes, main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk flops to axi_clk flops"

[[allow]]
what = "constant_output"
names = ["res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "result word bits 63:50 are reserved and read as zero; the responses are OKAY or SLVERR only, so bit 0 of each is zero"

[[allow]]
what = "unread_input"
names = ["obj_data[35]", "obj_data[36]", "obj_data[37]", "obj_data[38]", "obj_data[39]", "obj_data[40]", "obj_data[41]", "obj_data[42]", "obj_data[43]", "obj_data[44]", "obj_data[45]", "obj_data[46]", "obj_data[47]", "obj_data[48]", "obj_data[49]", "obj_data[50]", "obj_data[51]", "obj_data[52]", "obj_data[53]", "obj_data[54]", "obj_data[55]", "obj_data[56]", "obj_data[57]", "obj_data[58]", "obj_data[59]", "obj_data[60]", "obj_data[61]", "obj_data[62]", "vtx_data[9]", "vtx_data[10]", "vtx_data[11]", "vtx_data[12]", "vtx_data[13]", "vtx_data[14]", "vtx_data[15]", "vtx_data[22]", "vtx_data[23]", "vtx_data[24]", "vtx_data[25]", "vtx_data[26]", "vtx_data[27]", "vtx_data[28]", "vtx_data[29]", "vtx_data[30]", "vtx_data[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "reserved bits of the object word (62:35) and vertex word (15:9, 31:22), and the byte offset of the word-aligned AXI addresses, which the interface ignores"
