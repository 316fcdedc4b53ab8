# COLUMNAR-ISO

COLUMNAR-ISO is the pileup-corrected isolation engine of a Level-1 trigger
correlator, one per barrel phi sector. It deposits an event's tracks and neutrals
into a 32 x 32 eta-phi grid held in sixteen two-port SRAMs, forms a pileup density
per region from 4 x 4 tiles, and returns the corrected isolation of up to 64
candidates, one per cycle. It is a flat ASAP7 block at 1.0 GHz with 17
`fakeregfile_64x64` SRAMs, memory BIST and full scan, taken from SystemVerilog RTL
to layout with OpenROAD-flow-scripts and our own Tcl hooks.

![Placement of the signed-off layout: SRAMs in green, port nets of the result (light green), vertex (yellow), object (magenta) and AXI4-Lite (red) interfaces; routing hidden](runs/placement.png)

The block is **signed off**. In run r13, `make signoff` ended in SIGNOFF PASS with 28
checks passed and `signoff/pending` empty, on the layout that the flow of commit
97fc286 built, with the ECO's route step as corrected in commit 8ff532a (see Status).
The routed picture is in [runs/layout.png](runs/layout.png).

## Targets and results

All figures are from run r13 unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Event interval | 450 cycles at most | 450 (bench sends at the slot) |
| Latency, first object in to last result out | 410 cycles at most | 407 |
| Result gap in the cone phase | 0 | 0 |
| BIST length | under 2,000 cycles | 1,287 |
| Coverage, lines and branches | 90% | 100% and 99.6% |
| Mutants caught | 85% of all, 70% of control | 29 of 30 and 20 of 20 |
| Cells | about 42,000 planned (ceiling 84,000) | 41,958 after synthesis, 44,558 placed |
| Setup, SS, every mode | met | +24.1 ps (func), +62.1 ps (bist) |
| Hold, every mode | met at SS and FF | +25.9 ps (SS), +14.3 ps (TT), +7.8 ps (FF) |
| Slew and capacitance | Liberty's limits | met, worst slew 0.273 ns against 0.32 ns |
| Static IR drop, SRAMs at 1.5 mW each (estimate) | 3% per rail | 2.10% (VDD), 2.54% (VSS) |
| Power, workload (estimate) | none | 43.2 mW |
| DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations |
| Die, 2:1, long edge north | fixed at RTL freeze, 23,328 um2 | 216.00 x 108.00 um, core 211.68 x 103.68 um, 48.7% utilization |
| Scan chains | 16, balanced within 5% | 16 of 514 to 515 flops, 2 lockup latches; shift simulation of the final netlist passes |
| SLVT share | 32% of cells at most | 8.2% |
| Clock insertion, SS | axi_clk matched to clk | clk mean 361.2 ps, axi_clk +9.7 ps from it |

Figures that rest on the SRAM's abstract, typical-only model (its timing, its 1.5 mW
and so the IR drop and power) are estimates. Sign-off reads a copy of the kit's SRAM
view without its placeholder internal power tables (`make sram-view`), so that each
SRAM counts at the specification's 1.5 mW. With the kit's view as it is, the SRAMs
drew 119 mW and the drop was 7.1% (run r09).

## RTL freeze

The RTL was frozen at commit 8586cab with the outline of 216.00 x 108.00 um, which
flow/floorplan.tcl now sets and the floorplan check in CI holds. One change followed,
called for by a review finding (doc/design_review.rst, review of the first full
pass, item 6): the BIST select leaves its run flop through a kept buffer, so that the
bist mode's case analysis names a fixed pin (commit 5d60f0b).

## Status

Closed in run r13:
- Full-size RTL, reference model, eleven bench runs, coverage and mutants, all in CI.
- Scan on every flop, 16 chains stitched by location and grouped by clock gate,
  lockup latches between the clocks, planned scan_en and test_mode trees.
- Clock trees with the SRAM clocks on the register tree, gated branches balanced
  against the free tree, and the axi_clk insertion matched to clk's.
- The hold ECO on extracted parasitics at both corners, which routes only the nets it
  changed (`make eco`).
- `make signoff`: SIGNOFF PASS, and the project's own checks pass (scan shift of the
  final netlist, four-state run, SLVT share and clock figures, each with its
  bad-input run).
- Hand-off views (`make views`, `make views-bad`).

Open and weak points:
- The ECO keeps 654 of 715 clock nets' wires. The router also rips up clock nets
  beside the changed ones, and nothing in it holds them, so the stage reports the
  count instead of failing on it.
- The clock tree misses two of the targets that the plan derives from the floorplan:
  mean insertion 361.8 ps at SS against 300 ps, and gated branches up to 14.1 ps
  late at SS against 10 ps. Skew over all registers is 28.9 ps at SS (target 40 ps)
  and 28.4 ps at FF (target 25 ps).
- In r13 the ECO's route stopped twice on DRT-1231 and once, after a clean route, on
  a quoting fault in the route step, which was then corrected. The last route step
  was run by hand with the corrected script, and the remaining steps of `make eco`
  (final report and GDS) and the ECO stamp followed by hand. The repair step ran
  with the script as committed at 97fc286.
- In the same `make signoff`, the figure script's bad-input run failed because it
  tried to swap the kept BIST select buffer to SLVT. The damage now leaves kept
  cells alone, and `make figures-bad` then passed on the r13 layout.
- One mutant survives: the `!bist_running` gate on `res_valid` stuck at 1. BIST
  starts only once the engine is idle, so no result is pending when it runs, and we
  know no input that tells the mutant apart. It is listed, not removed.
- `make signoff` has not been run whole from a clean checkout and timed, so there
  is no Release 1.0 yet. `signoff run signoff/columnar_iso.toml --release` on the r13
  layout, with the views built, ended in SIGNOFF PASS with 29 checks passed (the
  figures matched runs/signoff.csv).

The project's own scripts stand beside sign-off for what the command does not
measure: the scan shift simulation, the four-state reset simulation, the SLVT share,
utilization, and clock insertion, skew and gated-branch offsets per clock at each
corner (flow/figures.tcl). Flat timing across a hierarchy does not apply, since the
block is flat.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Test command

    make ci

This runs, in order: `signoff run signoff/columnar_iso.toml --only
lock,design,bench,coverage,mutants`; the flow through global and detailed
placement with a gate on macros, supplies and legality; `signoff run --early` on
the placed database, which holds the constraints of every mode (unconstrained
endpoints, constraints that match nothing, budgets, derates); and the floorplan
and scan check, which must also reject a database broken on purpose; the scan
shift simulation through every chain of the placed netlist; and the four-state
reset simulation in Icarus. Each own check is also run on a broken input, which
it must reject. It closes
with one line, `ci: N passed, M failed`.

## Sign-off and hand-off

    make signoff      # flow to GDS, hold ECO, signoff run, scan shift, four-state, figures
    make views        # GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC per mode and corner
    make views-bad    # the LEF check on a copy with two north pins swapped

`make signoff` runs outside CI. In run r13 the flow took about 80 minutes to a routed
block at four threads a stage (52 minutes of it in detailed routing), the ECO about
75 minutes with its retries, and the sign-off command and own checks 15 minutes; it
has not yet been timed whole from a clean checkout. Each flow stage is redone when the content of its inputs changes
(flow/stages.py), so a new checkout of the same commit reuses a build. The ECO
(`make eco`) runs on the routed block, and its result is the layout that sign-off
judges; `-D layout=base` judges the routed block before it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench and the SRAM's simulation model |
| model/ | Python reference model and the generator of the bench cases |
| tests/cases/ | Bench cases written by `model/generate_cases.py` (`make cases`) |
| constraints/ | SDC for the func, scan_shift and bist modes |
| flow/ | ORFS configuration and our hooks: floorplan, macros, pins, power grid, scan, clock tree, hold ECO, checks, figures, views |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Design plan, interface, integration notes, review table |
| runs/ | Run table and records of the runs that decided something |

