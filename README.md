# COLUMNAR-ISO

COLUMNAR-ISO is the pileup-corrected isolation engine of a Level-1 trigger
correlator, one per barrel phi sector. It deposits an event's tracks and neutrals
into a 32 x 32 eta-phi grid held in sixteen two-port SRAMs, forms a pileup density
per region from 4 x 4 tiles, and returns the corrected isolation of up to 64
candidates, one per cycle. It is a flat ASAP7 block at 1.0 GHz with 17
`fakeregfile_64x64` SRAMs, memory BIST and full scan, taken from SystemVerilog RTL
to layout with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed design](runs/place.png)

The block is **not signed off**. The RTL, testbench, constraints and the flow
through placement are in place, and a first clock tree and global route have run;
hold closure, detailed routing, GDS and a full sign-off run are the next work (see
"Status").

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event interval | 450 cycles at most | 450 (bench sends at the slot) | signoff function run, 8586cab |
| Latency, first object in to last result out | 410 cycles at most | 407 | signoff function run, 8586cab |
| Result gap in the cone phase | 0 | 0 | signoff function run, 8586cab |
| BIST length | under 2,000 cycles | 1,287 | signoff function run, 8586cab |
| Coverage, lines and branches | 90% | 100% and 99.6% | signoff function run, 8586cab |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 (one more proved equivalent) | signoff function run, 8586cab |
| Cells | about 50,000 (ceiling 100,000) | 41,828 after synthesis | r04, 8586cab |
| Placed setup slack, SS, func, scan and clock gates in | 0 at sign-off | +50.9 ps, TNS 0 (placement parasitics) | r04, 8586cab |
| Utilization at the floorplan | 46% | 46% (47% placed) | r04, 8586cab |
| Die, 2:1, long edge north | fixed at RTL freeze | 216.00 x 108.00 um, core 211.68 x 103.68 um | r04, 8586cab |
| Scan chains | 16, balanced within 5% | 16 of 514 to 515 flops, 2 lockup latches | r04, 8586cab |
| 8.2% share | 32% of cells at most | 8.2% (placed, estimate before CTS) | r04, 8586cab |
| Setup and hold, all modes, SS and FF | met | global-route parasitics: setup +4.7 ps (SS); hold -4.0 ps (SS, every mode); not signed off | r07, 5a93f04 |
| Static IR drop | 3% per rail | not yet measured | |

Figures that rest on the SRAM's abstract, typical-only model (its timing and its
1.5 mW) are estimates.

## Status

Closed:
- Full-size RTL of every unit, at `TILES_PER_REGION` = 32.
- Reference model, bench cases generated from it, and eleven bench runs, all passing
  with coverage and mutants.
- Constraints for the three modes, the flow through placement with our floorplan,
  macro, pin, power-grid and scan scripts, and placed timing within the target.

Open:
- Clock tree closure: the first tree (run r05) meets setup (+32 ps at SS) but misses
  hold by 60 ps at FF from the axi_clk configuration registers into the clk-domain
  copy, and by up to 9 ps at SS, with placement parasitics.
- Global route (run r07) has no overflow and setup +4.7 ps at SS, but hold still
  misses by 4 ps at SS on scan-in pins in every mode. Detailed routing, fill, GDS and a full `signoff run` in every
  mode at both corners are not done.
- Scan shift simulation, four-state reset simulation, 8.2%, skew and insertion
  delay scripts.
- RTL freeze and the fixed die outline.
- Hand-off views (LEF, Liberty, netlist, SPEF, GDS).

`signoff/pending` lists each open sign-off item with its figure once the first
full run has been made.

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

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench and the SRAM's simulation model |
| model/ | Python reference model and the generator of the bench cases |
| tests/cases/ | Bench cases written by `model/generate_cases.py` (`make cases`) |
| constraints/ | SDC for the func, scan_shift and bist modes |
| flow/ | ORFS configuration and our hooks: floorplan, macros, pins, power grid, scan, clock tree, checks |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Design plan, interface, integration notes, review table |
| runs/ | Run table and records of the runs that decided something |

Flat timing across a hierarchy does not apply: the block is flat.
