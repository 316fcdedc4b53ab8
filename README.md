# COLUMNAR-ISO

COLUMNAR-ISO is the pileup-corrected isolation engine of a Level-1 trigger
correlator, one per barrel phi sector. It deposits an event's tracks and neutrals
into a 32 x 32 eta-phi grid held in sixteen two-port SRAMs, forms a pileup density
per region from 4 x 4 tiles, and returns the corrected isolation of up to 64
candidates, one per cycle. It is a flat ASAP7 block at 1.0 GHz with 17
`fakeregfile_64x64` SRAMs, memory BIST and full scan, taken from SystemVerilog RTL
to layout with OpenROAD-flow-scripts and our own Tcl hooks.

![Placement of the signed-off layout: SRAMs in green, port nets of the result (light green), vertex (yellow), object (magenta) and AXI4-Lite (red) interfaces; routing hidden](runs/placement.png)

The block is **signed off** as release 1.0. In run r14, `make signoff` rebuilt it from
a clean checkout of commit 1504b5f to GDS, ran the hold ECO, the sign-off command and
the project's own checks, and ended in SIGNOFF PASS with `signoff/pending` empty. Two of
the checks behind it were later found weaker than the plan says: the SRAM's setup and
hold checks lacked the typical view's 10% derate, and the equivalence proofs held
`test_mode` at 0. In run r19 the same layout, rebuilt from commit ffce562, was judged
again with both corrected, and passed unchanged (section "Corrected checks"). The
figures below come from r14 unless another run is named, and the routed picture is in
[runs/layout.png](runs/layout.png). Release 1.1, a functional ECO on that layout, is
signed off as well (runs r17 and r19, section "Release 1.1"). Release 1.2, a new
implementation of release 1.1 with a reworked clock tree, passes the sign-off command
but misses three of its own clock targets, so it is not signed off (run r18, section
"Release 1.2").

## Targets and results

| Target | Specification | Measured |
|---|---|---|
| Event interval | 450 cycles at most | 450 (bench sends at the slot) |
| Latency, first object in to last result out | 410 cycles at most | 407 |
| Result gap in the cone phase | 0 | 0 |
| BIST length, every SRAM passing | under 2,000 cycles | 1,287 on RTL and on the final netlist |
| Coverage, lines and branches | 90% | 100% and 99.6% |
| Mutants caught | 85% of all, 70% of control | 29 of 30 and 20 of 20 |
| Cells | about 42,000 planned (ceiling 84,000) | 41,958 after synthesis, 44,558 placed |
| Setup, SS, every mode | met | +24.1 ps (func), +62.1 ps (bist) |
| Hold, every mode | met at SS and FF | +25.9 ps (SS), +14.3 ps (TT), +3.9 ps (FF), with the SRAM's hold derated to 55 ps (run r19; +7.8 ps at FF with 50 ps in r14) |
| Slew and capacitance | Liberty's limits | met, worst slew 0.273 ns against 0.32 ns |
| Static IR drop, SRAMs at 1.629 mW each (estimate) | 3% per rail | 2.10% (VDD), 2.54% (VSS) |
| Power, workload (estimate) | none | 43.2 mW |
| DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations |
| Die, 2:1, long edge north | fixed at RTL freeze, 23,328 um2 | 216.00 x 108.00 um, core 211.68 x 103.68 um, 48.7% utilization |
| Scan chains | 16, balanced within 5% | 16 of 514 to 515 flops, 2 lockup latches; shift simulation of the final netlist passes |
| SLVT share | 32% of cells at most | 8.2% |
| Clock insertion, SS | axi_clk matched to clk | clk mean 361.2 ps, axi_clk +9.7 ps from it |

Figures that rest on the SRAM's abstract, typical-only model (its timing, its power
and so the IR drop) are estimates. Sign-off reads a copy of the kit's SRAM view
without its placeholder internal power tables (`make sram-view`), so that each SRAM
draws the specification's 1.5 mW. The copy keeps the kit's leakage of 0.129 mW per
SRAM, so every release counts each SRAM at 1.629 mW (27.7 mW for the 17) in its power
and IR-drop figures, 0.129 mW more than the requirement's 1.5 mW. With the kit's view
as it is, the SRAMs drew 119 mW and the drop was 7.1% (run r09).

## Release 1.0

| Item | Result |
|---|---|
| Commit built | 1504b5f, from a clean checkout with an empty build folder |
| `make signoff` | SIGNOFF PASS, 28 checks, `signoff/pending` empty; own checks passed |
| Wall time | 2 h 30 min: flow 80 min at four threads a stage, ECO 55 min at eight, sign-off and own checks 15 min |
| `make signoff` again at commit 860f385, reusing the build | SIGNOFF PASS, and the own checks with the BIST simulation of the final netlist passed |
| `make views`, `make views-bad`, `make views-sdc`, `make views-sdc-bad` | passed, at commit 860f385 on the same build |
| `signoff run signoff/columnar_iso.toml --release` | SIGNOFF PASS, 29 checks, figures matching runs/signoff.csv |
| Layout rebuilt from commit ffce562 and judged with the corrected checks at commit baf8d0a (run r19) | SIGNOFF PASS, 27 checks, and 11 own checks passed (`make signoff-1-0`, the `sram-checks` pair among them); hold at FF +3.9 ps |

The record of the run is runs/r14_release.rst. The views are written into
build/views from the database that sign-off judged, from committed scripts only:

| View | Content |
|---|---|
| `columnar_iso.gds` | Routed and filled layout, merged with the cell layouts. Each SRAM is an empty cell, since the kit's SRAM has no layout |
| `columnar_iso.lef` | Abstract: outline, signal pins by side and layer, `VDD` and `VSS` on M8 and M9, obstructions on M1 to M7 |
| `columnar_iso_slow.lib`, `columnar_iso_fast.lib` | Timing models at SS and FF, each written in a session of its own corner (estimates, from the SRAM's typical model) |
| `columnar_iso.v` | Netlist of the signed-off layout, with scan and the ECO's cells |
| `columnar_iso.spef` | Extracted parasitics, one file for SS and FF, since the kit has one set of RC rules |
| `constraints/MODE_CORNER.sdc` | Stand-alone SDC of each mode at SS and FF, with the clock insertion resolved |

doc/integration.rst gives the clocks, resets, port budgets, pins, test and BIST
procedures, power and the views' slacks, and doc/interface.rst the ports, word
formats and the BIST register map.

Open items, none of which fails a limit:
- The clock tree misses two of the targets that the plan derives from the floorplan:
  mean insertion 361.8 ps at SS against 300 ps, and gated branches up to 14.1 ps
  late at SS against 10 ps. Skew over all registers is 28.9 ps at SS (target 40 ps)
  and 28.4 ps at FF (target 25 ps). The path to the latest register holds the
  clock pin's own transition (57 ps), a delay buffer that the tree builder puts at
  the register tree's root to balance it against the clock gates' tree (48 ps) and
  six more stages (run r12). The gated branches, set within -0.5 to +10.6 ps at the
  tree step on placement parasitics, came out 9 to 15 ps late once routed.
- The ECO keeps 654 of 715 clock nets' wires. The router also rips up clock nets
  beside the changed ones, and nothing in it holds them, so the stage reports the
  count instead of failing on it.
- The stitch-time buffering does not repair the slew of the test_mode trunk, for a
  cause not found. The ECO repairs it, with the case analysis lifted.
- Setup at SS is +24.1 ps. The worst path runs from the BIST run flop through the
  kept select buffer, which repair may not size, to a collar's write data register.
- One mutant survives: the `!bist_running` gate on `res_valid` stuck at 1. BIST
  starts only once the engine is idle, so no result is pending when it runs, and we
  know no input that tells the mutant apart. It is listed, not removed.
- CI took about 21 minutes at release 1.0 (dry run from a clean clone at commit
  6222c17), against an aim of 20, since the planned test-control trees add about 4
  minutes to global placement. With the bench of release 1.1 added, the three groups
  side by side and the checks on the placed database one after another, a dry run at
  commit fb56f41 took 2,686 s (45 minutes). With those checks side by side as well
  (commit c35a2a4), a dry run from a clean clone with an empty home
  folder passed 10 of 10 in 1,861 s (31 minutes), of which the flow through placement
  took 1,688 s. Both dry runs ran beside an ECO route at eight threads on this host,
  whose flow stages run at about two thirds of r14's speed. A third, at commit d57f208
  with nothing else running, passed 10 of 10 in 2,143 s (36 minutes): the flow through
  placement took 1,902 s, of it 1,000 s in global placement, so CI stays well above
  the aim of 20 minutes on this host. At commit fa1f6fc, which signs off release 1.1,
  a dry run from a clean clone with an empty home folder passed 10 of 10 in 1,898 s
  (32 minutes; flow through placement 1,689 s), with nothing else running. At commit
748a107, which adds release 1.2's make targets and scripts but changes nothing that CI
runs, a dry run from a clean clone with an empty home folder passed 10 of 10 in 2,344 s
(39 minutes; flow through placement 2,089 s), beside release 1.2's tree step and
detailed route at eight threads; it was not repeated on an idle host. At commit
baf8d0a, which builds release 1.0 with constraints/release_1_0, a dry run from a clean
clone with an empty home folder passed 10 of 10 in 990 s (17 minutes; flow through
placement 886 s) on another host, beside release 1.1's ECO at eight threads (run r19).
CI still places release 1.0. The flow's four threads are kept, since the sign-off
build reuses the placement and a thread count of its own would change it.
- The flow scripts were not given a style pass after the release run, because any
  edit to a stage's script, comments included, makes the next build redo that stage
  and every later one.

## Corrected checks

Two checks were corrected after releases 1.0 and 1.1 were signed off:

- The SDC of every mode now derates the SRAM's setup and hold checks as well as its
  delays: `set_timing_derate -cell_check -early 1.10` and `-late 1.10` beside the
  `-cell_delay` lines, since OpenSTA scales checks only with `-cell_check`. The SRAM's
  50 ps of setup and of hold are timed as 55 ps at SS and FF. `make sram-checks`
  reports the worst path into the SRAMs' 2,414 inputs in each mode at each corner and
  fails unless both library times read 55 ps; `make sram-checks-bad` sees it fail on
  an SDC without the two lines.
- Every sign-off configuration holds only `scan_en` under `[[inserted]]`, so `equiv`
  and `rtl` compare the final netlist with `test_mode` free: the 17 collars' bypass
  and the `test_mode` tree that the scan stitch builds are proved too.

Run r19 (runs/r19_corrected_checks.rst) rebuilt the released layouts from commit
ffce562 and judged them from commit baf8d0a with both corrections. Neither needed
repair:

| Item | Release 1.0 (layout of r14) | Release 1.1 (layout of r17) |
|---|---|---|
| Sign-off command | SIGNOFF PASS, 27 checks (`make signoff-1-0`, `--record`) | SIGNOFF PASS, 28 checks (`make nt-signoff-run`, `--record`); frozen 7 of 7, goals 7 of 7, `cells_added` 491 |
| `equiv`, `rtl` with `test_mode` free | passed | passed |
| Setup SS, func / bist (ps) | +24.1 / +62.1 | +24.4 / +62.8 |
| Hold SS / TT / FF (ps) | +25.9 / +14.3 / +3.9 (r14: +7.8 at FF) | +25.8 / +14.2 / +4.7 (r17: +6.6 at FF) |
| `make sram-checks`, 12 judged lines | passed; worst SRAM input hold at FF +3.9 ps, into a collar's write data | passed (`make nt-sram-checks`); worst SRAM input hold at FF +4.7 ps, the same path |
| Own checks | 11 of 11 passed: scan shift, BIST and four-state of the netlist, figures, SRAM checks, each with its bad input | 14 of 14 passed: patch proof, scan shift, BIST, four-state (RTL and netlist), figures, SRAM checks, each with its bad input |
| `signoff run ... --release` from the project's checkout | SIGNOFF PASS, 29 checks, lock passed, figures matching runs/signoff.csv (18 of 18) | SIGNOFF PASS, 30 checks, lock passed, figures matching runs/signoff.csv (18 of 18) |
| Views, LEF and stand-alone SDC checks | `make views`, `views-bad`, `views-sdc`, `views-sdc-bad` passed | `make nt-views` passed |

The layouts are kept, so the chip top keeps release 1.1's layout and pins. Of release
1.0's views, written from the same layout at commits ffce562 and baf8d0a, the Liberty
models, netlist, LEF and SPEF are the same byte for byte, and each of the six
stand-alone SDCs differs only by the two derate lines, comments aside; the hold slack at
FF that follows is in doc/integration.rst, section "Views". The same holds for release
1.1's views (hold at FF +4.7 ps, input hold at FF +6.6 ps). The
releases are built with the constraints they were released with: constraints/release_1_0
holds the mode SDCs of commit ffce562 under a header, and the flow, the hold ECO and
release 1.1's ECO read them, so that `make signoff` rebuilds these layouts. Sign-off
and every own check time the layouts with the corrected SDCs in constraints/, which
design.json names as the design's SDCs (the sign-off lock holds that file). Release
1.2's variant builds with the corrected SDCs. `make signoff` was not run end to end at
commit baf8d0a in r19; its build inputs for releases 1.0 and 1.1 are those of ffce562,
from which r19 rebuilt both layouts. At baf8d0a the flow from a clean clone gave the
same databases as that rebuild, byte for byte, through placement and the tree step
(`make cts`, 4_cts.odb); routing and the ECOs were not repeated at that commit.

The same run also built both releases anew with the corrected SDCs in the flow. Release
1.0 closed timing (setup +29.6 ps, hold +7.8 ps at FF) but failed `gatesim` on its final
netlist, and release 1.1's ECO on it added 501 cells against the bound of 500; neither
layout is released. The `gatesim` failure shows a weakness of the bench that stands for
every build:

- The bench's SRAM model flags a read and a write of one address on one edge from the
  first edge on which both of its ports are idle. Random power-up state can give that
  edge before `rst_n` has passed its pin register and reached the collars' request
  registers, which then show the SRAM values taken from random state on the second
  edge. On the new build's final netlist, seeds 2 and 3 stopped so at 1,500 ps in all
  11 runs; the synthesis netlist does so at seed 6 (a run by hand of the same bench).
  With a copy of the model that arms from the fourth edge, every run of seeds 2 and 3
  passed. Whether a netlist meets it in sign-off depends on how the random start falls
  on its flops; the released netlists pass. The model is a locked file of the bench and
  is not changed here.

## Release 1.1

Release 1.1 gives neutral candidates a threshold pair of their own: the register
`NEUTRAL_THRESHOLDS` at 0x00C, the pair selected by the charged flag at stage q + 7,
the charged flag in result bit 50 and `ID` 0xC150_0002 (doc/interface.rst, doc/spec.rst
section "Release 1.1", doc/integration.rst section "Release 1.1"). It is a functional
ECO on the signed-off 1.0 layout. rtl/, tb/, model/, tests/, constraints/ and flow/
are those of release 1.0, so `make signoff` still rebuilds and signs off release 1.0.
The changes are patches in eco/neutral_thresholds/, which make applies to a copy in
build/eco/neutral_thresholds/src.

    make nt-function        # bench on the patched copy (in CI)
    make nt-patch-check     # the patch applied to the 1.0 netlist, proved equal to the 1.1 netlist
    make nt-eco             # the ECO on the 1.0 layout, to GDS: patch stage, then hold stage
    make nt-frozen-list     # the [frozen] except list of the sign-off configuration, from the ECO
    make nt-signoff         # signoff run on the ECO's layout, the patch proof and the own checks
    make nt-views           # views of release 1.1, with the LEF and stand-alone SDC checks

Release 1.1 is **signed off** (run r17, and with the corrected checks run r19, section
"Corrected checks"): on the ECO's final layout, `make nt-signoff`
gave SIGNOFF PASS (29 checks) and passed all 12 own checks, and `signoff run
signoff/columnar_iso_neutral_thresholds.toml --release` gave SIGNOFF PASS (30 checks,
the figures matching runs/signoff.csv), with signoff/pending empty. What stands:

| Item | Result |
|---|---|
| Bench on the patched copy (`make nt-function`, in CI) | lock, design and bench pass, 12 runs; figures 450, 407, 0 and 1,287 cycles, as in release 1.0 |
| Coverage and mutants on the patched copy | 100% of lines, 99.6% of branches; 29 of 30 and 20 of 20 caught (the survivor is release 1.0's), run r15, and the sign-off run of r17 passed both |
| Patch between the synthesis netlists | 406 cells, 52 of them flops; proved equal to the 1.1 netlist by ABC, and the proof fails on a patch with bit 50 tied low |
| ECO on the 1.0 layout (`make nt-eco`, run r17) | patch stage, then release 1.0's hold ECO as a hold stage; 491 cells added (target at most 500), 151 removed, 1 start cell resized in place, none moved; detailed route with no violation |
| Timing after routing (sign-off, run r17) | setup SS +24.4 ps, hold SS +25.8 ps, hold FF +6.6 ps (release 1.0: +24.1, +25.9, +7.8) |
| Timing with the corrected checks (sign-off, run r19, same layout) | setup SS +24.4 ps, hold SS +25.8 ps, hold FF +4.7 ps (release 1.0: +24.1, +25.9, +3.9) |
| Sign-off run (`make nt-signoff-run`, run r17) | SIGNOFF PASS, 29 passed; frozen 7 of 7, goals 7 of 7 (`cells_added` 491, `cells_moved` 0), gatesim 24 of 24 on the final netlist |
| Own checks on the final netlist (`make nt-signoff`, run r17) | patch proof, scan shift (16 of 16 chains, 8,282 scan flops), BIST (1,287 cycles), four-state (RTL and netlist) and figures pass, each with its bad input rejected: 12 of 12 |
| Views (`make nt-views`, run r17) | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDCs written from the layout of r17; the LEF check and the stand-alone SDC comparison pass, and both fail on their bad inputs |

Not done, and notes:
- `make nt-eco` ran both stages from make in run r17, but on a build folder that held
  release 1.0's layout and both synthesis netlists; it was not run from an empty build
  folder, which rebuilds release 1.0 first (`make signoff` took 5 h 27 min in run r15).
- The read multiplexer is copied whole into the patch, since no net of the old one has
  the function that the new one needs.
- The input hold at FF is +6.6 ps in release 1.1 against +7.9 in release 1.0 (worst
  path from `axi_rst_n`); the integration notes' port figures are release 1.0's, and
  the chip top reads release 1.1's from its views.

Run r16 found two faults of the ECO script, both fixed and routed in r17: the patch
moved a hold buffer of scan chain 0 with the functional loads of the copied thresholds
(the chain broke; sign-off's equiv holds scan_en at 0 and does not see it, the own scan
shift simulation did), and a start inverter that the patch gave 17 new loads kept its
size without a buffer, so the hold stage resized it and its legalizer moved it by one
site.

The pictures of release 1.1 are [runs/layout_1_1.png](runs/layout_1_1.png) (routed)
and [runs/eco_cells_1_1.png](runs/eco_cells_1_1.png) (the 491 added cells in green over
the placement), both from run r17. The records of the ECO are
runs/r15_neutral_thresholds_eco.rst, runs/r16_neutral_thresholds_signoff.rst and
runs/r17_neutral_thresholds_release.rst.

## Release 1.2

Release 1.2 builds release 1.1's function again, from release 1.1's RTL through release
1.0's synthesis settings, floorplan, placement, scan, routing and hold scripts, with a
`clk` tree of its own (flow/clock_tree, doc/spec.rst section "Release 1.2"). Its
`ID` stays 0xC150_0002 and its bench is release 1.1's. Nothing that builds release 1.0
or 1.1 changed: their stage hashes are the same as before.

    make ct-place           # release 1.1's synthesis, floorplan, placement with the tree plan and the scan stitch
    make ct-cts             # tree step: leaf and tap matching, axi_clk delay, timing repair
    make ct-eco             # route, finish and release 1.0's hold ECO
    make ct-signoff         # signoff run and the own checks on the final netlist, with the clock targets
    make ct-views           # views of release 1.2, with the LEF and stand-alone SDC checks
    make ct-power           # clock-network power against release 1.1

The tree is five buffer stages from the pin (root, trunk, two H levels, taps, leaf
drivers) over 23 taps, with the 22 clock gates cloned into 201 copies that drive
their registers directly, against seven stages and a delay buffer ahead of every gate
in releases 1.0 and 1.1. The tree builder builds only `axi_clk`.

Release 1.2 is **not signed off**, though the sign-off command passes on it: run r18
(runs/r18_clock_tree.rst) built it once from commit 748a107, and on its final layout
`signoff run signoff/columnar_iso_clock_tree.toml` gave SIGNOFF PASS (28 checks,
`--record`), but three of the project's own clock targets miss and stand in
signoff/pending. Figures from run r18, extracted parasitics with the 5% late derate, under
the checks of that time: the SRAM's setup and hold at 50 ps, and the proofs with
`test_mode` held at 0. Release 1.2's configuration and variant take both corrections
(section "Corrected checks"), but it was not built or judged again:

| Figure | Release 1.1 (r17) | Release 1.2 (r18) | Target |
|---|---|---|---|
| Mean `clk` insertion, SS / FF | 363.2 / 226.9 ps | 281.3 / 180.6 ps | 300 / 190 ps, met |
| Skew over all `clk` registers, SS / FF | 40.5 / 29.6 ps | 38.4 / 32.0 ps | 40 / 25 ps, missed at FF |
| Widest leaf branch from its tap's free registers, SS / FF | -- | -10.8 / -10.1 ps | 10 ps, missed |
| `axi_clk` from `clk`, SS / FF | +10.5 / -8.5 ps | +27.9 / -0.4 ps | 10 ps at SS, missed |
| Cells on the latest register's clock path | 8 to 10 | 5 to 6 | 5 stages |
| Setup SS (func) / hold SS / hold FF | +24.4 / +25.8 / +6.6 ps | +56.5 / +23.2 / +8.0 ps | +20 ps goal / met / met |
| Clock network power, workload at TT (estimate) | 6.41 mW | 3.83 mW | not higher, met (`make ct-power`) |
| Total power (estimate) | 43.23 mW | 40.81 mW | -- |
| `clk` tree cells / gate copies / routed clock wire | 1,119 / 22 / 14,771 um | 407 / 201 / 11,856 um | -- |
| Standard cells / DRC / router violations | 44,898 / 0 / 0 | 45,161 / 0 / 0 | -- |

On the final netlist the scan shift simulation passed on 16 of 16 chains and failed on
its broken copy, and the BIST simulation and the four-state run of the netlist passed.
The figures' bad input made the per-tap check fail by name, but its target failed as
well (see signoff/pending). The picture of the tree is
[runs/clock_tree_1_2.png](runs/clock_tree_1_2.png): red from the pin to the taps,
yellow the tap nets, green the leaf nets, magenta `axi_clk`.

Open, and what was not run:
- The three clock targets above, in signoff/pending, after one attempt of the three
  that the specification asks for. A fault found in this run, the tree's nets named as
  their drivers, is fixed in the scripts and not yet rebuilt.
- Not run on release 1.2: `make ct-views`, `make ct-bist-sim-bad`, `make ct-four-state`
  and `ct-four-state-bad`, `make ct-power-bad`, the whole `make ct-signoff` in one go,
  and `signoff run signoff/columnar_iso_clock_tree.toml --release`.
- `make signoff` for every release has not been run from an empty build folder.

The chip top should integrate release 1.1 until release 1.2 is signed off.

## RTL freeze

The RTL was frozen at commit 8586cab with the outline of 216.00 x 108.00 um, which
flow/floorplan.tcl now sets and the floorplan check in CI holds. One change followed,
called for by a review finding (doc/design_review.rst, review of the first full
pass, item 6): the BIST select leaves its run flop through a kept buffer, so that the
bist mode's case analysis names a fixed pin (commit 5d60f0b).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Test command

    make ci

This runs three groups side by side, each in its own build folder:
- `signoff run signoff/columnar_iso.toml --only lock,design,bench,coverage,mutants`;
- `signoff run signoff/columnar_iso_neutral_thresholds.toml --only lock,design,bench`
  on the patched copy of release 1.1 (`make nt-function`, under a minute), then the
  four-state reset simulation in Icarus. Coverage, mutants and everything after
  synthesis of release 1.1 are left to `make nt-signoff`;
- the flow through global and detailed placement at four threads, with a gate on
  macros, supplies and legality, and then, side by side on the placed database:
  `signoff run --early`, which holds the constraints of every mode (unconstrained
  endpoints, constraints that match nothing, budgets, derates); the floorplan and scan
  check; and the scan shift simulation through every chain of the placed netlist.

Each check's log is printed once all have ended, and its result line gives its wall
time. Each own check is also run on a broken input, which it must reject. The run closes
with one line, `ci: N passed, M failed`.

## Sign-off and hand-off

    make signoff        # every release: 1.0 then 1.1's ECO on it, and 1.2 beside them
    make signoff-1-0    # release 1.0 alone: flow to GDS, hold ECO, signoff run and the own checks
    make views          # GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC per mode and corner
    make views-bad      # the LEF check on a copy with two north pins swapped
    make views-sdc      # the stand-alone SDCs in plain OpenSTA against the committed ones
    make views-sdc-bad  # the same comparison on a copy with input delays moved
    make sram-checks    # the SRAM's setup and hold read 55 ps in every mode at SS and FF
    make sram-checks-bad  # the same check on an SDC without its check derate

`make signoff` runs outside CI and rebuilds every result from the committed files.
It writes the SRAM view and release 1.1's patched copy and synthesis first, then runs
two chains side by side, release 1.0 followed by release 1.1's ECO, and release 1.2
(`make ct-signoff`), with a log for each release in build/releases and one summary
line. Releases 1.0 and 1.1 are built with the constraints they were released with
(constraints/release_1_0) and judged with the corrected ones in constraints/ (section
"Corrected checks"). The whole target has not yet been run from an empty build folder. Release 1.0
alone (`make signoff-1-0`, the former `make signoff`) took 2 h 30 min from a clean
checkout in run r14, 56 minutes of it in the flow's detailed routing. Each flow stage is redone when the content of its inputs changes
(flow/stages.py), so a new checkout of the same commit reuses a build. The ECO
(`make eco`) runs on the routed block, and its result is the layout that sign-off
judges; `-D layout=base` judges the routed block before it.

The project's own scripts stand beside sign-off for what the command does not
measure: the scan shift and BIST simulations of the final netlist, the four-state
reset simulation, the SLVT share, utilization, and clock insertion, skew and
gated-branch offsets per clock at each corner (flow/figures.tcl), the SRAM's derated
setup and hold times (flow/sram_checks.tcl), each with its bad-input run, and the
stand-alone SDCs' slacks. Flat timing across a hierarchy does
not apply, since the block is flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench and the SRAM's simulation model |
| model/ | Python reference model and the generator of the bench cases |
| tests/cases/ | Bench cases written by `model/generate_cases.py` (`make cases`) |
| constraints/ | SDC for the func, scan_shift and bist modes; release_1_0/ holds them as releases 1.0 and 1.1 were built with them |
| flow/ | ORFS configuration and our hooks: floorplan, macros, pins, power grid, scan, clock tree, hold ECO, checks, figures, views |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Design plan, interface, integration notes, review table |
| runs/ | Run table and records of the runs that decided something |

