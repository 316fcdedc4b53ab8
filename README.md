# COLUMNAR-ISO

COLUMNAR-ISO is the pileup-corrected isolation engine of a Level-1 trigger
correlator, one per barrel phi sector. It deposits an event's tracks and neutrals
into a 32 x 32 eta-phi grid held in sixteen two-port SRAMs, forms a pileup density
per region from 4 x 4 tiles, and returns the corrected isolation of up to 64
candidates, one per cycle. It is a flat ASAP7 block at 1.0 GHz with 17
`fakeregfile_64x64` SRAMs, memory BIST and full scan, taken from SystemVerilog RTL
to layout with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout, supply nets hidden](runs/layout.png)

The block is **not signed off**. The full design has been taken to a routed and
filled GDS, and the latest whole sign-off run (r10) passes 26 checks and fails two,
both at the fast corner: hold by 3.8 ps on 25 scan-in endpoints, and the slew limit on
39 pins of one net. Both are listed in `signoff/pending` with their figures.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event interval | 450 cycles at most | 450 (bench sends at the slot) | r10, 3375a7d |
| Latency, first object in to last result out | 410 cycles at most | 407 | r10, 3375a7d |
| Result gap in the cone phase | 0 | 0 | r10, 3375a7d |
| BIST length | under 2,000 cycles | 1,287 | r10, 3375a7d |
| Coverage, lines and branches | 90% | 100% and 99.6% | r10, 3375a7d |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 | r10, 3375a7d |
| Cells | about 50,000 (ceiling 100,000) | 41,811 after synthesis, 45,877 placed | r10, 3375a7d |
| Setup, SS, func and bist | met | +55.2 ps | r10, 3375a7d |
| Hold, every mode | met at SS and FF | +13.0 ps (SS), +3.5 ps (TT), **-3.8 ps (FF)** | r10, 3375a7d |
| Slew | Liberty's limit | **39 pins over at FF, 0.345 ns against 0.32 ns** | r10, 3375a7d |
| Static IR drop, SRAMs at 1.5 mW each (estimate) | 3% per rail | 2.57% (18.0 mV) | r10, 3375a7d |
| Power, workload (estimate) | none | 44.4 mW, of which the SRAMs 27.7 mW | r10, 3375a7d |
| DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations | r10, 3375a7d |
| Utilization at the floorplan | 46% | 46% (49.5% after routing and ECO) | r04, r10 |
| Die, 2:1, long edge north | fixed at RTL freeze | 216.00 x 108.00 um (23,328 um2), core 211.68 x 103.68 um | r04, r10 |
| Scan chains | 16, balanced within 5% | 16 of 514 to 515 flops, 2 lockup latches; shift simulation of the final netlist passes | r10, 3375a7d |
| SLVT share | 32% of cells at most | 7.7% | r10, 3375a7d |
| Clock insertion, SS | axi_clk matched to clk | clk mean 350 ps, axi_clk mean 373 ps (+22.7 ps) | r10, 3375a7d |

Figures that rest on the SRAM's abstract, typical-only model (its timing, its 1.5 mW
and so the IR drop and power) are estimates. Sign-off reads a copy of the kit's SRAM
view without its placeholder internal power tables (`make sram-view`), so that each
SRAM counts at the specification's 1.5 mW. With the kit's view as it is, the SRAMs
drew 119 mW and the drop was 7.1% (run r09).

## RTL freeze

The RTL is frozen at commit 8586cab. The outline is fixed at 216.00 x 108.00 um
(23,328 um2), the 2:1 rectangle that 46% utilization gave for that RTL, and the
floorplan check in CI now holds the die to it. Later RTL changes need a reason from a
report, a review finding or a failing test. None has been made since the freeze.

## Status

Closed:
- Full-size RTL of every unit, at `TILES_PER_REGION` = 32, with reference model,
  eleven bench runs, coverage and mutants, all in CI.
- Scan on every flop, 16 chains stitched by location, lockup latches between the
  clocks, clock-gate test enables on `scan_en`.
- Clock trees with the SRAM clocks on the register tree and the axi_clk insertion
  matched to clk's; detailed routing without violations; fill and GDS.
- A hold ECO on the routed block, one corner per session, in all three modes
  (`make eco`).
- `make signoff`, which rebuilds from a clean checkout to GDS and runs the sign-off
  command, the scan shift simulation of the final netlist, the four-state run and the
  figure scripts, each own check with its bad-input run.
- Hand-off views (`make views`): GDS, LEF abstract with the north pin order, Liberty
  at SS and FF, netlist, SPEF and the SDC of each mode.

Open:
- Hold at FF (-3.8 ps) and slew at FF (39 pins). The ECO routes the whole block again
  after its fast-corner repair, and the new clock wires move the skew between gated
  and ungated branches (run r10). A larger hold margin with a fanout limit did not
  cure it and broke setup (run r11, rejected). The ECO is to keep the clock wires, or
  route only the changed nets.

The project's own scripts stand beside sign-off for what the command does not
measure: the scan shift simulation, the four-state reset simulation, the SLVT share,
utilization, and clock insertion delay and skew per clock at each corner
(flow/figures.tcl). Flat timing across a hierarchy does not apply, since the block is
flat.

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
    make views        # GDS, LEF, Liberty (SS, FF), netlist, SPEF and SDC in build/views

`make signoff` runs outside CI. From a clean checkout it should take about two hours
on 8 cores, by the stage times of runs r08 to r10; it has not yet been timed whole. Each flow stage is redone when the content of its inputs changes
(flow/stages.py), so a new checkout of the same commit reuses a build. The ECO
(`make eco`) runs on the routed block, one corner per session, and its result is the
layout that sign-off judges; `-D layout=base` judges the routed block before it.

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

