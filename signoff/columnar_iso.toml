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
