r15: release 1.1, the neutral-threshold ECO on the 1.0 layout
=============================================================

Release 1.1 gives neutral candidates a threshold pair of their own
(``NEUTRAL_THRESHOLDS`` at 0x00C, the pair selected by the charged flag at q + 7,
result bit 50). The RTL, model, bench and case changes are patches in
eco/neutral_thresholds/, applied to a copy in build/eco/neutral_thresholds/src, and
the ECO runs on the 1.0 layout that ``make signoff`` rebuilds. This record covers the
patch, its proof, the trials on 1.0 databases and the ECO itself.

Function
--------

``make nt-function`` runs the bench on the patched copy: 12 runs, of which
``+test=neutral`` is new (14,074 cycles, 25 events, 1,536 results, 96 accesses)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 45 s
    figures: bench_event_interval_cycles=450 bench_latency_cycles=407 bench_result_gap_cycles=0 bench_bist_cycles=1287

Coverage on the patched copy is 100% of lines (715) and 99.6% of branches (250 of
251, the missed one is ``test_mode`` in iso_bank_collar.sv). Mutants: 29 of 30 caught
and 20 of 20 in control logic, with the 1.0 survivor (``!bist_running`` on
``res_valid``) left as it was. The default draw put no mutant on the new logic, so
draws 2 to 5 were run as well (200 more mutants). Three of them fell on new logic and
all were caught (the ``NEUTRAL_THRESHOLDS`` decode inverted, a register bit and a copy
reset bit). The selection flops and the bit-50 flop were never drawn. Eight broken
copies of the model each changed between 31 and 1,112 expected results of the new run,
so the new case tells them apart.

Test lines of release 1.0 changed by the patches:

- model/generate_cases.py, the AXI scenario: the unmapped write and read at 0x00C
  moved to 0x40C, which is unmapped in both releases and equals 0x00C in its low ten
  address bits, so the case still expects SLVERR there and also checks the full decode.
- Every case was generated again by the patched model. The stimulus files are
  byte-identical. ``ID`` reads expect 0xC150_0002 (axi, lines 5, 7 and 113), 1,132
  result lines differ in bit 50 alone, and 12 result lines change a flag: neutral
  candidates of scenarios that write only ``THRESHOLDS``, which release 1.1 cuts at the
  reset pair 0x2040.
- tb/columnar_iso_tb.sv reads its cases beside its own folder, so that the copy runs on
  its own cases.
- tests/four_state: ``ID`` 0xC150_0002, and a netlist mode that simulates a database's
  netlist with the kit's cell models. Scan outputs are not judged in that mode, since
  each follows the flop at the end of its chain, which needs no reset.

Patch
-----

The patched RTL was synthesized with the release's own settings (``make nt-synth``,
42,468 cells against 41,958). ABC maps the whole flat block at once, so the two
netlists share no gate names. eco/neutral_thresholds/patch_netlist.py matches nets by
function, simulating both netlists on the same random words, and writes the patch
from the new netlist's cells back to the first matching nets::

    patch_netlist: 406 new cells (52 flops), 16 flops whose loads move, 19 rewired inputs and ports

The 16 copied threshold flops keep their place and their loads in the q + 8 rows move
to the selection flops (rewired.txt), so the rows keep their cells. The 19 rewired
inputs are the 16 read-data flops, both response flops and the bit-50 port. The read
multiplexer is copied whole from the new netlist, because no net of the old
multiplexer has the function that the new one needs below the new register. An
attempt to express each read-data bit as the old input with one added term, chosen on
the simulation words, gave 286 cells but failed the proof below, and was dropped.

eco/neutral_thresholds/check_patch.py applies the patch to the 1.0 synthesis netlist
and has ABC prove it equal to the 1.1 netlist, with every flop, clock gate and SRAM cut
at its name on both sides (``make nt-patch-check``)::

    check_patch: 9578 cut points and ports on each side
    UNSATISFIABLE  Time =     8.52 sec
    check_patch: PASS, the patched 1.0 netlist equals the 1.1 netlist at every cut point and port

With result bit 50 tied low in the patch (``make nt-patch-check-bad``) it fails::

    SATISFIABLE (output = 0) Time =     0.08 sec
    check_patch: FAIL, the patched 1.0 netlist is not proved equal to the 1.1 netlist

Trials on 1.0 databases
-----------------------

The ECO script was first run on the 1.0 tree database (4_cts.odb), with placement
parasitics. Three faults were found and fixed there: the scan insertion allowed four
new flops a chain, but only chains 0 and 1 hold axi_clk flops, so the 16 register
flops had nowhere to go (now ten a chain); the resizer stopped with RSZ-3006, since a
start cell on a changed net was dont_touch (start cells on changed nets are now free);
and the repair resized two start cells, one of which the legalizer then moved (a
resize now stays only where the cell has room in place, otherwise it is undone). On
that trial database sign-off gave::

    PASS  equiv        6 of 6 items passed, 55 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    6 of 6 items passed, 72 s
    PASS  frozen       7 of 7 items passed, 63 s   (against 4_cts.odb)
    pass cells_moved: 0 (at most 0)

Its 1,250 added cells are not the ECO's figure: the tree database has not had its
hold repaired, so the repair added 833 buffers on scan-enable nets that the patch
touches.

A rehearsal on the routed 1.0 block before its hold ECO (6_final.odb of the base
variant, with its SPEF) then gave::

    eco: 406 cells created, 52 of them flops
    eco: 151 dead cells removed
    eco: chains of 514 to 525 flops, new flops per chain: 3 10 5 3 4 9 1 10 0 10 2 10
    eco: 66183 fillers restored, 580 displaced by new cells
    eco: patch size: 473 cells added, 151 removed, 1 start cells resized, 0 start cells moved
    eco: 806 nets changed
    eco: 366 more nets cross new cells

It showed one more fault: the fill after the fillers were put back landed on top of
them (132,820 fillers), because the detailed placer keeps the site map of its last
run. The placer now runs once more with every cell locked ahead of the fill. A test of
that on the same block, with one filler in ten left out, placed 6,676 fillers for the
6,676 sites and passed check_placement.

The ECO on the signed-off layout
--------------------------------

A clean ``make signoff`` of release 1.0 was started first in the session, on the tree
at commit 24ee024 with only the include of eco/neutral_thresholds/eco.mk added and an
empty build folder, at four threads a flow stage and eight for the hold ECO. The flow took
3 h 7 min (11,195 s by the flow's own table, 2 h of it in detailed routing), about 1.5
times r14's, on this host. The hold ECO then ended with r14's figures (three route
sessions, DRT-1231 on the two pins that r13 and r14 met)::

    eco: after routing func setup SS 24.1 hold SS 25.9 hold FF 7.8
    eco: after routing bist setup SS 62.1 hold SS 25.9 hold FF 7.8

The sign-off run and the own checks of release 1.0 then passed, beside the ECO below,
and the whole ``make signoff`` took 5 h 27 min (17:41 to 23:08)::

    SIGNOFF PASS columnar_iso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 9 passed, 0 failed

``make nt-eco`` started on that database at eight threads as soon as it was written.
Its patch step gave::

    eco: 406 cells created, 52 of them flops
    eco: 151 dead cells removed
    eco: chains of 514 to 525 flops, new flops per chain: 3 10 5 3 4 9 1 10 0 10 2 10
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 66258 fillers restored, 580 displaced by new cells
    eco: before routing func setup SS 24.1 hold SS 25.9 hold FF 7.8
    eco: patch size: 468 cells added, 151 removed, 1 start cells resized, 0 start cells moved, 681 fill cells added
    eco: 802 nets changed
    eco: 355 more nets cross new cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r14)
     - ECO, before routing
     - Own target
   * - Cells added (fill not counted)
     - --
     - 468: 406 of the patch and 62 more, among them the bit-50 port buffer and
       the repair's 10 slew and 9 hold buffers (the rest were not broken down)
     - at most 500
   * - Cells removed
     - --
     - 151 gates left driving nothing, and 580 fillers on sites that new cells took
     - recorded
   * - Start cells moved / resized
     - --
     - 0 / 1 (``_59305_``, AO21x1 to AO21x2 by repair_design, for the slew of a net
       that gained new loads; it had room in place)
     - 0 moved
   * - Nets routed again
     - --
     - 1,157: 802 with changed pins, 355 whose M1 or M2 wires cross a new cell
     - recorded
   * - Scan chains
     - 16 of 514 to 515
     - 16 of 514 to 525 (2.1%), no new lockup latch
     - within 5%
   * - Setup SS func / bist, hold SS / FF (ps)
     - +24.1 / +62.1, +25.9 / +7.8
     - +24.1 / +62.1, +25.9 / +7.8 (SPEF of 1.0, placement estimates on new nets)
     - met

Clock of each new flop, as the ECO lists it in new_flops.txt: the 16 register flops
(``cfg_neutral_loose``, ``cfg_neutral_tight``) on axi_clk leaves, the 16 copy flops
(``copy_neutral_loose``, ``copy_neutral_tight``) on the branch of the configuration
copy's clock gate ``u_config_copy.u_copy_gate.u_icg``, and the 16 selection flops,
``charged[8]`` to ``charged[10]`` and the bit-50 output flop on leaves of the free clk
tree (the bit-50 flop on ``clknet_leaf_74_clk_regs``). The patch proof and sign-off
equiv compare each flop's clock with the 1.1 netlist's.

The bit-50 output flop was placed by its cone at (71.1, 97.2) um, 10.6 um below the
north edge and 13.5 um east of its pin (57.6 um). The other result flops lie within
5 um of the edge, at x = 14 to 46 um. It is on the same clock as they are, and
sign-off's check of port registers judges its arrival; it was not placed beside them
on purpose, and we list that as a weakness of the ECO script.

What was not done in this session
---------------------------------

The session ended while the ECO's first route session was in its second iteration
(1,722 violations left at 40% of it, at 23:10, 25 minutes into the route), so the ECO's detailed
route, its GDS, the sign-off run of signoff/columnar_iso_neutral_thresholds.toml, the
own checks on its final netlist (scan shift, BIST, four-state in both modes, figures),
``make nt-views`` and the ``--release`` run were not obtained. The [frozen] except
list in the configuration is still empty, since frozen_except.py writes it from the
ECO's own lists once the ECO is complete. No figure of the routed ECO is given here.
The next run reuses the rebuilt 1.0 layout where the build folder survives (the
ECO is redone only when its inputs' content changes) and goes on with ``make nt-eco``,
``make nt-frozen-list``, ``make nt-signoff SIGNOFF_ARGS=--record`` and
``make nt-views``.

The CI dry run at commit d0806a4 from a clean clone, with an empty home folder,
passed 10 of 10 in 50 minutes, with the flow running at four threads beside it.

Run r16 (runs/r16_neutral_thresholds_signoff.rst) goes on from here.
