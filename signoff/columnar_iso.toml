# COLUMNAR-ISO sign-off configuration for the flat block

include = "signoff/columnar_iso.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[files]
synth = "build/flow/results/asap7/columnar_iso/base/1_2_yosys.v"
odb = "build/flow/results/asap7/columnar_iso/base/6_final.odb"
gds = "build/flow/results/asap7/columnar_iso/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk flops to axi_clk flops"
