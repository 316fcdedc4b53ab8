# COLUMNAR-ISO release 1.1 sign-off: separate thresholds for neutral candidates, made as a
# functional ECO on the signed-off 1.0 layout

include = "signoff/columnar_iso.limits.toml"
design = "build/eco/neutral_thresholds/src/design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

# -D layout=PATH judges another database of the ECO, such as a trial before routing.
[vars]
layout = "build/flow/results/asap7/columnar_iso/neutral_thresholds_eco/6_final"

[files]
synth = "build/flow/results/asap7/columnar_iso/neutral_thresholds/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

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

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/neutral_thresholds/src/tb/models/fakeregfile_64x64.sv"]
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
names = ["res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "result word bits 63:51 are reserved and read as zero; the responses are OKAY or SLVERR only, so bit 0 of each is zero"

[[allow]]
what = "unread_input"
names = ["obj_data[35]", "obj_data[36]", "obj_data[37]", "obj_data[38]", "obj_data[39]", "obj_data[40]", "obj_data[41]", "obj_data[42]", "obj_data[43]", "obj_data[44]", "obj_data[45]", "obj_data[46]", "obj_data[47]", "obj_data[48]", "obj_data[49]", "obj_data[50]", "obj_data[51]", "obj_data[52]", "obj_data[53]", "obj_data[54]", "obj_data[55]", "obj_data[56]", "obj_data[57]", "obj_data[58]", "obj_data[59]", "obj_data[60]", "obj_data[61]", "obj_data[62]", "vtx_data[9]", "vtx_data[10]", "vtx_data[11]", "vtx_data[12]", "vtx_data[13]", "vtx_data[14]", "vtx_data[15]", "vtx_data[22]", "vtx_data[23]", "vtx_data[24]", "vtx_data[25]", "vtx_data[26]", "vtx_data[27]", "vtx_data[28]", "vtx_data[29]", "vtx_data[30]", "vtx_data[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "reserved bits of the object word (62:35) and vertex word (15:9, 31:22), and the byte offset of the word-aligned AXI addresses, which the interface ignores"

# Against the signed-off 1.0 layout. The except list holds the new flops and the gates
# that the patch stage removed; a start cell that a repair resized and the legalizer
# shifted would be listed too, and in this layout there is none. Fillers are not listed,
# since the check counts no filler as a change. It is written by
# eco/neutral_thresholds/frozen_except.py (make nt-frozen-list) from the patch stage's
# lists and the two layouts' DEF files.
[frozen]
start = "build/flow/results/asap7/columnar_iso/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.u_axi_slave.cfg_neutral_*", "u_config_copy.copy_neutral_*", "u_readout.u_isolation.loose_select*", "u_readout.u_isolation.tight_select*", "u_readout.u_isolation.charged[8]*", "u_readout.u_isolation.charged[9]*", "u_readout.u_isolation.charged[10]*", "u_readout.u_output_stage.res_data[50]*", "_59512_", "_59513_", "_59514_", "_59515_", "_59516_", "_59517_", "_59518_", "_59519_", "_59521_", "_59522_", "_59523_", "_59524_", "_59525_", "_59526_", "_59527_", "_59528_", "_59530_", "_59531_", "_59532_", "_59533_", "_59534_", "_59535_", "_59536_", "_59537_", "_59539_", "_59540_", "_59543_", "_59544_", "_59545_", "_59546_", "_59547_", "_59548_", "_59549_", "_59550_", "_59553_", "_59554_", "_59555_", "_59556_", "_59557_", "_59558_", "_59559_", "_59560_", "_59563_", "_59564_", "_59565_", "_59566_", "_59567_", "_59568_", "_59569_", "_59570_", "_59573_", "_59574_", "_59575_", "_59576_", "_59577_", "_59578_", "_59579_", "_59580_", "_59581_", "_59582_", "_59583_", "_59584_", "_59585_", "_59586_", "_59588_", "_59589_", "_59590_", "_59591_", "_59592_", "_59593_", "_59594_", "_59595_", "_59597_", "_59598_", "_59601_", "_59602_", "_59603_", "_59604_", "_59605_", "_59606_", "_59607_", "_59608_", "_59613_", "_59614_", "_59615_", "_59616_", "_59617_", "_59618_", "_59619_", "_59620_", "_59625_", "_59626_", "_59627_", "_59628_", "_59629_", "_59630_", "_59631_", "_59632_", "_59637_", "_59638_", "_59639_", "_59640_", "_59641_", "_59642_", "_59643_", "_59644_", "_59648_", "_59649_", "_59650_", "_59651_", "_59652_", "_59653_", "_59654_", "_59655_", "_59658_", "_59660_", "_59661_", "_59662_", "_59663_", "_59664_", "_59665_", "_59666_", "_59668_", "_59671_", "_59672_", "_59673_", "_59674_", "_59675_", "_59676_", "_59677_", "_59678_", "_59681_", "_59682_", "_59683_", "_59684_", "_59687_", "_59688_", "_59689_", "_71050_", "_71051_", "_71052_", "_71053_", "_71054_", "_71055_", "_71408_", "_71409_", "_71410_", "_71411_", "_71412_", "_71413_", "_71826__1"]
reason = "the patch removes the gates that the new logic leaves driving nothing and adds the new flops to the clock tree, each on a leaf of its own clock; new cells take the sites of fillers, which the hold stage removes and fills again"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
