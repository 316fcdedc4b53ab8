r13: hold ECO that routes only the changed nets, and the first SIGNOFF PASS
=========================================================================

The ECO stage was rewritten and run on the routed block of r12. ``make signoff
SIGNOFF_ARGS=--record`` then ended in SIGNOFF PASS, 28 checks passed, with
signoff/pending empty::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS columnar_iso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Why the old ECO could not route only the changed nets
-----------------------------------------------------

The r09 ECO extracted parasitics with ``extract_parasitics`` in the session that
later routed. RCX rewrites the wires of every net that it extracts: on the r08 block
29,499 of 46,320 nets had other wire shapes afterwards, without the router's patches,
and the clock nets' rule had one width on every layer. The same 63 hand-inserted
buffers, with the same incremental global route, fillers and layers, routed with
these first-pass counts::

    without extraction   Completing 30% with 92 violations.
    with extraction      Completing 30% with 477638 violations.

The old stage also never timed with wire parasitics. ``extract_parasitics`` does not
feed the timer, and the resizer worked on wire load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

So the 8 ps of hold margin of r10 was not a margin on real wires.

The stage now
-------------

Extraction runs in a session of its own and writes a SPEF. The repair session reads
it for SS and FF together, so no hold buffer may cost setup at SS, buffers the bare
scan ports, repairs the test-control trees with their case analysis lifted, and
repairs slew and hold in the three modes. Untouched cells are locked while the new
ones are legalized, and the stage fails if setup at SS is negative. Only the changed
nets, and nets whose M1 and M2 wires cross a new or moved cell, lose their wires and
get incremental guides. A route that stops on DRT-1231 is retried in a new session
with the nets beside that cell cleared, since a second route in the same session did
not converge on the r08 block. After the route the block is filled, extracted and
checked for setup at SS again.

On the r12 block::

    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.        (test-control trees)
    [INFO RSZ-0032] Inserted 225 hold buffers.
    eco: before routing func setup SS 24.5 hold SS 25.9 hold FF 8.0
    eco: 453 nets changed
    eco: 322 more nets cross new or moved cells
    [ERROR DRT-1231] Pin u_config_copy.copy_area\[33\]$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin u_occupancy.bank\[1\].map\[17\]$_SDFF_PP0_/SI does not have access point
    eco: 2 pins without access so far, 82 nets beside them lose their wires
    [INFO DRT-0199]   Number of violations = 0.
    eco: 654 of 715 clock nets keep their wires
    eco: after routing func setup SS 24.1 hold SS 25.9 hold FF 7.8

The third route attempt came out clean, but the step then stopped on ``ODB-0269``,
because the router's report path sat in braces and was not substituted. The fault was
corrected (commit after 97fc286), and the fourth attempt, the same route, was run by
hand with the corrected script, as were the flow's final report, the GDS and the ECO
stamp. Repair and extraction ran under ``make eco`` with the committed script.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Setup, SS, func (ps)
     - +55.2
     - +24.1
   * - Hold, SS / TT / FF (ps)
     - +13.0 / +3.5 / -3.8
     - +25.9 / +14.3 / +7.8
   * - Slew misses
     - 39 at FF
     - 0 (worst 0.273 ns)
   * - Clock nets with new wires after the ECO
     - 554 of 666
     - 61 of 715
   * - Hold buffers in the ECO
     - 74 (SS) and 276 (FF), on wire load models
     - 225, both corners, on extracted parasitics
   * - Static IR drop, VDD / VSS
     - 2.57% (worst rail)
     - 2.10% / 2.54%
   * - Power, workload (estimate)
     - 44.4 mW
     - 43.2 mW
   * - Placed cells
     - 45,877
     - 44,558

Setup at SS fell from +55.2 to +24.1 ps. The worst path runs from the BIST run flop
through the kept select buffer, which repair may not size, to a collar's write data
register. It is met, and it is the first place to look if setup margin is needed.

Own checks in the same ``make signoff``: scan shift through all 16 chains of the final
netlist, its bad-input run, the four-state run and its bad-input run, and the
figures at SS and FF passed. The figures' bad-input run failed: its damage tried to
swap the kept select buffer to SLVT (``ODB-0368``). The damage now leaves kept cells
alone, and ``make figures-bad`` then passed on this layout. Views, the LEF check and
its bad-input run, and the pictures were made from this layout.

Checks seen to fail on bad inputs: the setup check stopped the stage on r11's layout
(``eco: setup at SS negative before routing: scan_shift -843.9 ps, func -151.9 ps,
bist -151.9 ps``), and the clock-wire comparison found 554 of 666 clock nets changed
between r08's block and r10's, and none on r08's block against itself.

After the commit of this record, ``signoff run --release`` on the same layout ended in
SIGNOFF PASS with 29 checks passed, its figures within those of runs/signoff.csv.

Not done: a whole ``make signoff`` from a clean checkout, timed. The clock wires are counted, not held: the router rips up clock nets
beside the changed ones, and keeping them would need them made special nets in a DEF
before routing.
