r10: ECO with slew repair in every mode and 8 ps of hold margin
===============================================================

This is the layout that the README reports. ``make signoff SIGNOFF_ARGS=--record``
(commit 3375a7d) rebuilt nothing before the ECO, ran the ECO from the routed block of
r08, and then the sign-off command and the project's own checks. The ECO's two
sessions::

    eco: scan_shift at slow    worst slack min -62.0   Inserted 74 hold buffers
    eco: scan_shift at fast    worst slack min -22.5   Inserted 276 hold buffers
    eco: 750 nets changed
    [INFO DRT-0199]   Number of violations = 0.

Sign-off ended in SIGNOFF FAIL with 26 checks passed and two failed, which are now
listed in signoff/pending::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   slew/func/FF: 39 pins over; worst _43330_/A 0.3449 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.003798 ns (at least 0),
                       u_readout.u_isolation.correction_rows[4]$_DFF_P_/QN to u_readout.u_density.kept[0][23]$_DFF_P_/SI;
                       25 of 17810 endpoints miss, by 0.03286 ns in all

With the pending list, ``signoff run --only slack,electrical`` reports both groups
OPEN.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - +55.2
     - +235.1
     - +13.0
     - +3.5
     - -3.8
   * - bist
     - +55.2
     - +235.1
     - +13.0
     - +3.5
     - -3.8
   * - scan_shift
     - +1,610.7
     - +2,591.6
     - +13.0
     - +3.5
     - -3.8

Other figures of the run: 45,877 placed cells, cell area 6,762.9 um2, utilization
49.5%, 263,577 um of signal wire and 451,917 vias, 0 router and 0 DRC violations,
power 44.4 mW (SRAMs 27.7 mW, estimate), static IR drop 2.57% (18.0 mV), clock
latency 351 ps and skew 67 ps, port skew 27 ps. The project's checks: scan shift
through all 16 chains of the final netlist, four-state reset run, SLVT share 7.7%,
axi_clk insertion +22.7 ps from clk's at SS and -3.2 ps at FF, each with its
bad-input run, all passed.

Diagnosis
---------

The worst hold path runs from a flop on the ungated clk tree into a flop behind the
density collector's clock gate, where the capture clock arrives 33 ps later at FF. It
already carries a hold buffer. In the ECO's fast session every path met 8 ps of margin,
but the session then routed the whole block again, clock nets included, and the new
clock wires moved the skew between gated and ungated branches by up to 12 ps at FF. The
slew misses are the loads of one 109-pin net behind a BUFx24 that repair_design added,
which the new route made longer.

Routing only the changed nets would keep the clock wires and the other nets as they
are, but in r09 that left the detailed router with 774,000 violations in its first
pass. The next step is to find why, or to keep the clock nets' wires through the
re-route, and to split the 109-pin net.

Not run: the ``--release`` bars, and a second draw of DRC windows (the deck ran on 49
of 242 windows).
