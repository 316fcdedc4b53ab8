r14: release 1.0, make signoff from a clean checkout
===================================================

We cloned commit 1504b5f into a new folder, pointed build/ at an empty folder and ran
``make signoff SIGNOFF_ARGS=--record`` once, timed. Every flow stage ran at four
threads, the ECO at eight, and the sign-off command with ``-j 8``. Nothing else ran
on the build, and no step was run by hand. It ended in SIGNOFF PASS with
signoff/pending empty::

    SIGNOFF PASS columnar_iso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 7 passed, 0 failed
    rc=0 wall_s=9000 start=Wed Dec 23 05:02:00 UTC 2026 end=Wed Dec 23 07:32:00 UTC 2026

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Notes
   * - Flow, synthesis to routed and filled block
     - 80 min
     - global placement 7.7 min, tree step 5.2, global route 6.0, detailed route 55.7
       (16.8 GB peak)
   * - Hold ECO
     - 55 min
     - extraction 3, repair 4, three route sessions of 4, 19 and 22, final report
       and GDS 3
   * - Sign-off command and own checks
     - 15 min
     - ``signoff run`` 9.5 min, then scan shift, four-state and figures with their
       bad-input runs
   * - Total
     - 2 h 30 min
     -

The routed block before the ECO is the same as r12's, and the ECO's result the same
as r13's: the DEF of each and the final netlist have the same checksums. The ECO's
route stopped twice on DRT-1231, on the two pins that r13 met, and the third session
routed clean::

    eco: 453 nets changed
    eco: 322 more nets cross new or moved cells
    [ERROR DRT-1231] Pin u_config_copy.copy_area\[33\]$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin u_occupancy.bank\[1\].map\[17\]$_SDFF_PP0_/SI does not have access point
    eco: 2 pins without access so far, 82 nets beside them lose their wires
    [INFO DRT-0199]   Number of violations = 0.
    eco: 654 of 715 clock nets keep their wires
    eco: after routing func setup SS 24.1 hold SS 25.9 hold FF 7.8

So r13's figures stand, now from one unattended run. runs/signoff.csv, renewed with
``--record``, came out unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
   * - Setup, SS, func / bist / scan_shift (ps)
     - +24.1 / +62.1 / +4,279.0
   * - Hold, SS / TT / FF (ps)
     - +25.9 / +14.3 / +7.8
   * - Static IR drop, VDD / VSS (estimate)
     - 2.10% / 2.54%
   * - Power, workload (estimate)
     - 43.2 mW
   * - Cells, synthesis / placed
     - 41,958 / 44,558
   * - Utilization
     - 48.7%
   * - DRC, LVS, router violations
     - 0, passed, 0
   * - SLVT share
     - 8.2%
   * - Clock insertion, skew, gated offset at SS (targets 300, 40, 10 ps)
     - 361.8, 28.9, 14.1 ps
   * - Scan shift of the final netlist
     - 16 chains of 514 to 515 flops passed

Own checks in the run: scan shift (17 passed), its bad-input run (chains 2, 6 and 9
failed, as the broken copy calls for), the four-state run (17 passed) and its
bad-input run, and the figures at SS and FF with their bad-input run.

After the run
-------------

The BIST simulation of the final netlist (``make bist-sim``) and the check of the
stand-alone SDCs (``make views-sdc``) were written while the run went on. We pulled
them into the same checkout (commit 860f385), and ran ``make signoff`` again on
its build, which reused every stage and the ECO, then ``make views``, ``views-bad``,
``views-sdc`` and ``views-sdc-bad``, and ``signoff run signoff/columnar_iso.toml
--release``:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 16.5 min
     - SIGNOFF PASS, 28 checks, and 9 own checks passed, among them ``bist-sim``
       (``bist_cycles: 1287``, 15 checks) and ``bist-sim-bad`` (BIST_FAIL 0x0001ffff
       with every SRAM stuck, 0x00000020 with grid bank 5 alone)
   * - ``make views``, ``views-bad``
     - 4 min
     - views written, the LEF check passed and failed on the swapped copy
   * - ``make views-sdc``, ``views-sdc-bad``
     - 2 min
     - every stand-alone SDC read without a warning and gave the committed slacks
       to within 0.01 ps; the copy with moved input delays failed
       (``FAIL  func_slow in_setup: committed 147.9864 ps, stand-alone 167.9864 ps``)
   * - ``signoff run signoff/columnar_iso.toml --release``
     - 9.5 min
     - ``SIGNOFF PASS columnar_iso: 29 passed``, the figures matching runs/signoff.csv
       (``PASS  record  18 of 18 items passed``)

``make layout-image`` on the same build wrote pictures with the same checksums as
runs/placement.png and runs/layout.png, which r13's layout gave.

Not done: the clock tree still misses its insertion and gated-offset targets, and 61
clock nets get new wires in the ECO (both listed in the README). CI was last run
from a clean clone at commit 1504b5f (9 passed, 22 minutes) and at 6222c17, which
holds this record (9 passed, 21 minutes).
