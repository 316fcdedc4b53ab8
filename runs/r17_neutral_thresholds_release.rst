r17: release 1.1, the neutral-threshold ECO routed again and signed off
=======================================================================

This run goes on from r16 on the same host and build folder: the start database is
release 1.0's layout as r15 rebuilt and signed off it, unchanged. It fixes the second
of r16's open items in the ECO script, routes the ECO again with both fixes through
``make nt-eco`` (both stages from make, one after the other), and signs it off. Every
ECO session ran at eight threads.

The start cell that moved
-------------------------

In r16 the start inverter ``_46250_`` moved by one site. It drives the charged flag
of stage q + 7 (net ``_19012_``), which the patch gives 17 new loads: the 16 select
gates of the new threshold pair (AOI21 A2 pins) and the new pipeline flop
``charged[8]``. A timing session on r16's patch-stage database with the hold stage's
extracted parasitics (not kept) gave::

    _46250_/Y  limit 320.00  slew 358.59  slack -38.59 (VIOLATED)      (SS, func with
    eco_nt46730/A2  ...      slew 360.71  slack -40.71 (VIOLATED)       scan_en and
                                                                         test_mode free)

The patch stage's repair had wanted a larger inverter, found no room beside it, and
given it its old size back, but nothing else was done about the slew. The hold stage
(release 1.0's hold ECO, which is not edited) then resized it to INVx2 in its
test-control tree repair, and its legalizer shifted it.

The ECO script now runs the repair in rounds. A start cell that the repair resized but
that has no room keeps its old size, the loads that the patch gave its output go to a
new buffer at their centre, and the repair runs again with that cell dont_touch, so it
sizes the buffer instead (eco/neutral_thresholds/eco.tcl, "Repair"). A third round
with such a cell left stops the script with an error. The patch stage of this run
gave::

    eco: start cell _46250_ keeps its size, since INVx1_ASAP7_75t_R has no room to grow
    eco: 17 added loads of start cell _46250_ moved to buffer eco_nt_load_buffer_1 at (34.0, 60.1) um
    eco: before routing func setup SS 24.1 hold SS 25.9 hold FF 6.1
    eco: patch size: 467 cells added, 151 removed, 1 start cells resized, 0 start cells moved, 674 fill cells added
    eco: 810 nets changed
    eco: 354 more nets cross new cells

The same patch step, run first in a folder of its own on the same start, gave the
same lines, and the scan shift simulation of its placed database passed::

    scan flops: 8282 in the netlist, 8282 on chains
    scan-sim: 17 passed, 0 failed

so both of r16's fixes, the scan-chain buffer that stays and the load buffer, stand
together before routing.

The ECO
-------

``make nt-eco`` ran both stages from 06:45 to 08:39 (1 h 54 min):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - patch stage: eco.tcl
     - 10 min
     - as above
   * - patch stage: route
     - 41 min, one attempt
     - no violation; ``after routing func setup SS 24.4 hold SS 1.2 hold FF -9.4``
       (the scan-path hold misses that r16 met too, left to the hold stage)
   * - hold stage: extraction and repair
     - 8 min
     - test-control trees: 1 slew violation, 1 buffer, **no cell resized**;
       scan_shift: 20 endpoints, 23 hold buffers;
       ``before routing func setup SS 24.4 hold SS 25.8 hold FF 8.0``;
       47 nets changed, 34 more cross new cells
   * - hold stage: route
     - 42 min, one attempt (no DRT-1231)
     - no violation; 677 of 715 clock nets keep their wires;
       ``after routing func setup SS 24.4 hold SS 25.8 hold FF 6.4``
   * - final report and GDS (flow)
     - 13 min
     - 6_final.odb, .gds, .spef, .v

Cells added: 467 in the patch stage and 24 in the hold stage, 491 in all.

Sign-off
--------

``make nt-frozen-list`` found no start cell resized and shifted::

    frozen_except: 8 flop patterns, 151 removed cells, 0 resized and shifted cells listed; 628 start fillers not in place, not listed

so the except list lost ``_46250_``, and the row of signoff/pending for
``cells_moved`` was removed; signoff/pending is empty. ``make nt-signoff
SIGNOFF_ARGS=--record`` then gave::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 151 changes
            note: clock_tree: frozen.except allows 52 changes
    PASS  goals        7 of 7 items passed
            note: cells_removed = 151, with no bound
            note: cells_resized = 1, with no bound
            note: nets_rerouted = 1487, with no bound
    figures: ... cell_area_um2=6620.9 wire_length_um=2.7033e+05 power_mw=43.23
      setup_slack_ns=0.02442 hold_slack_ns=0.006555 timed_endpoints=62321
    SIGNOFF PASS columnar_iso_neutral_thresholds: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_added`` 491 (at most 500) and ``cells_moved`` 0 (at most 0). The one
resized start cell is ``_59305_``, which the patch stage's repair sized up in place
(as in r16). Slack: setup +24.4 ps at SS (release 1.0: +24.1), hold +25.8 ps at SS
and +6.6 ps at FF (release 1.0: +25.9 and +7.8). The worst hold path at FF now runs
from the input ``axi_rst_n`` to ``u_control.u_axi_slave.area[1][62]``, a start flop;
r16 gave +7.8 ps. A timing session of our own at FF (func.sdc on the final
database and SPEF, which does not reproduce sign-off's slack on this input, so only the
difference is read) shows the input buffer of ``axi_rst_n`` driving 73 loads against
98 in release 1.0, since gates that the patch removed hung on it, and the path's data
arriving 4.1 ps earlier (48.8 against 52.9 ps). Why it lost 1.2 ps against r16, whose
patch removed the same gates, was not traced. Power, 43.23 mW, is an estimate on the
abstract SRAM model. The figures were recorded in runs/signoff.csv.

Own checks on the final netlist
-------------------------------

``make nt-signoff`` (the sign-off run above, then its own checks on the same layout)
ended ``nt-signoff: 12 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``nt-patch-check``, ``-bad``
     - the patch applied to the 1.0 netlist equals the 1.1 netlist; the copy with bit
       50 tied low fails
   * - ``nt-scan-sim``
     - ``chains: 16 passed, 0 failed``, ``scan flops: 8282 in the netlist, 8282 on
       chains`` (r16: chain 0 failed)
   * - ``nt-scan-sim-bad``
     - the netlist broken on purpose in chains 2, 6 and 9 gives ``chains: 13
       passed, 3 failed`` at exactly those chains; ``scan-sim-bad: 16 passed, 0
       failed``
   * - ``nt-bist-sim``, ``-bad``
     - ``bist_cycles: 1287``, 15 checks passed; every SRAM stuck gives BIST_FAIL
       0x0001ffff, grid bank 5 alone 0x00000020
   * - ``nt-four-state``, ``-netlist``, ``-bad``
     - 17 checks on the patched RTL and 16 on the final netlist with the kit's cell
       models pass; the broken copy fails one
   * - ``nt-figures``, ``-bad``
     - SLVT 7.9% of 44,898 cells (limit 32%); utilization 48.9%; clk insertion
       262.6 to 388.3 ps late at SS, mean 362.6 ps; the copy gate's branch
       +15.4 ps from the free tree; the bad input fails ``slvt_share`` and
       ``clock_match``

Views and pictures
------------------

``make nt-views`` wrote the views of release 1.1 from this layout, one session a
corner, and their checks passed, with their bad inputs rejected::

    lef check: 8 passed, 0 failed
    func_slow  setup +24.4, hold +25.8, in_setup +146.9, in_hold +32.1, out_setup +140.4, out_hold +107.6
    func_fast  setup +237.3, hold +6.6, in_setup +300.4, in_hold +6.6, out_setup +237.3, out_hold +43.4
    views-sdc: PASS, the stand-alone SDCs give the committed slacks to within 0.01 ps

The input hold at FF, +6.6 ps, is 1.2 ps below release 1.0's; the chip top should
read it from these views, not from the integration notes, whose figures are release
1.0's.

runs/layout_1_1.png is the routed layout of this run, and runs/eco_cells_1_1.png the
491 added cells (green) over the placement (``make nt-layout-image``).

Release run
-----------

With the figures recorded, ``signoff run signoff/columnar_iso_neutral_thresholds.toml
--release`` (09:24 to 09:45, 21 min) on the same layout gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS columnar_iso_neutral_thresholds: 30 passed; not applicable: antenna, rebuilt, levels, faults

so release 1.1 is signed off at the release bars, with signoff/pending empty.

CI
--

A dry run from a clean clone of commit fa1f6fc (this run's sign-off commit) with an
empty home folder and CI=true passed 10 of 10 in 1,898 s (32 min), the flow through
placement taking 1,689 s, with nothing else running on the host.

What was not done
-----------------

- ``make nt-eco`` ran both stages from make, but on the build folder of r15 and r16,
  with release 1.0's layout and the synthesis netlists reused; it was not run from an
  empty build folder.
- CI stays above the aim of 20 minutes on this host.
