r19: releases 1.0 and 1.1 judged again with two corrected checks
================================================================

Two checks behind the signed-off releases were weaker than the plan says:

- The sign-off configurations held ``test_mode`` at 0 under ``[[inserted]]``, so the
  equivalence proofs (``equiv``, ``rtl``) saw only the SRAM side of the 17 collars'
  test-mode bypass, and nothing of the ``test_mode`` tree. The bypass is RTL, not inserted
  logic. Every configuration now holds only ``scan_en`` (commit 89cd3a9).
- The SDC of every mode derated the SRAM's delays (``-cell_delay``) but not its setup
  and hold checks, which OpenSTA scales only with ``-cell_check``. A probe with a
  ``DFFHQNx1_ASAP7_75t_R`` driving ``wen_in`` on a 1 ns clock read "50.00 library hold
  time" and "-50.00 library setup time" with the old lines, and 55.00 for both with
  ``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10`` added. The SDCs carry
  both lines now (commit 89cd3a9), and ``make sram-checks`` (flow/sram_checks.tcl,
  commit 50bccae) fails unless the worst SRAM setup and hold paths read 55 ps in every
  mode at SS and FF; ``make sram-checks-bad`` sees it fail on an SDC without the lines.

This machine started with an empty build folder, so both releases were built again.
Two builds ran side by side, each at its own commit:

1. **The released layouts**, from a clone of commit ffce562 (the tree that signs off
   releases 1.0 and 1.1, with the constraints as released), flow at four threads a
   stage, ECOs at eight: ``make eco``, then ``make nt-eco``. The flow took 5,494 s by
   its own table (at a lowered priority beside build 2). The hold ECO reported what r14
   reported, to the tenth of a picosecond: ``func setup SS 24.1 hold SS 25.9 hold FF
   7.8``, ``bist setup SS 62.1``, ``scan_shift setup SS 4278.1``, after the same two
   stops on DRT-1231 (u_occupancy.bank[13].map[5] and bank[1].map[17]) and a clean
   third route.
2. **A new build with the corrected constraints in the flow**, commit 89cd3a9, every
   flow stage at eight threads: flow 3,635 s (detailed route 1,945 s), hold ECO 25 min
   with the same two DRT-1231 stops, release 1.1's ECO on it.

Build 2: the corrected constraints in the flow
----------------------------------------------

Release 1.0, ``make signoff-1-0 SIGNOFF_ARGS=--record``: setup +29.6 ps at SS (func),
hold +25.5 / +14.6 / +7.8 ps at SS / TT / FF, 0 DRC and router violations, equiv and
rtl passed with ``test_mode`` free, every own check passed, but::

    FAIL  gatesim      11 of 22 items passed, 468 s
            fail final/test=workload: fails from seed2, seed3: %Error: fakeregfile_64x64.sv:83:
            Assertion failed in columnar_iso_tb.dut.u_grid_bank[10].u_collar.u_sram.u_macro:
            ... read and write of address 31 on one edge
    SIGNOFF FAIL columnar_iso (not signed off): 27 passed; failed: gatesim

All 22 failing items stop at 1,500 ps, the second ``clk`` edge. The bench's SRAM model
arms its same-edge check at the first edge on which both ports are idle, and random
power-up state can give that edge while ``rst_n`` is still on its way through the pin
register to the collars' request registers, which therefore take values from random
state on the first edge and show them to the SRAM on the second. We ran the gate-level
bench binaries of that run by hand over seeds 1 to 12 on ``+test=reset_core``: the final
netlist stopped so at seeds 2 and 3, and the synthesis netlist, which passed seeds 1 to
3 in the run, at seed 6 (grid bank 6). A copy of the model that arms from the fourth
edge on, built into the same netlist outside the repository, passed all 22 items of
seeds 2 and 3. The collision is real in the sense that the netlist does present it
before reset has acted, on some power-up states of any netlist; whether a run meets it
depends on how the simulator's random start falls on the netlist's flops. The model is
a locked file of the bench, so it is not changed here; the weakness is listed in the
README.

Release 1.1 on build 2, ``make nt-signoff`` (sign-off run only; the own checks were
stopped, see below): ``SIGNOFF FAIL ... failed: goals``, with ``cells_added: 501 (at
most 500)``: the hold stage added more buffers against the 55 ps SRAM hold. Setup +30.4
ps, hold FF +6.4 ps; gatesim 24 of 24 passed on this netlist.

Build 1: the released layouts, judged with the corrected checks
---------------------------------------------------------------

Timed with the corrected SDCs and proved with ``test_mode`` free, the layout of release
1.0 needed no repair. From a checkout of commit baf8d0a with build/ on build 1's folder,
``make signoff-1-0 SIGNOFF_ARGS=--record`` (its ``eco`` prerequisite held with ``-o``)::

    PASS  equiv        6 of 6 items passed, 172 s
            note: compared only with scan_en = 0
    PASS  slack        54 of 54 items passed, 160 s
    PASS  gatesim      22 of 22 items passed, 468 s
    PASS  rtl          6 of 6 items passed, 514 s
            note: compared only with scan_en = 0
    SIGNOFF PASS columnar_iso: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

(``lock`` is not applicable in a checkout outside the project's own folder; the
``--release`` run below compares it.)

.. list-table::
   :header-rows: 1

   * - Figure, release 1.0 layout
     - As signed off (r14)
     - Corrected checks (r19)
   * - Setup SS, func / bist / scan_shift (ps)
     - +24.1 / +62.1 / +4,279.0
     - +24.1 / +62.1 / +4,279.0
   * - Hold SS / TT / FF (ps)
     - +25.9 / +14.3 / +7.8
     - +25.9 / +14.3 / +3.9
   * - Worst SRAM input hold at FF, flow SPEF (``make sram-checks``)
     - --
     - +3.9 ps, ``grid_bank[1].u_collar.write_data_q[42]`` to its SRAM
   * - Power, workload (estimate)
     - 43.2 mW
     - 43.2 mW
   * - Static IR drop (estimate, worst rail)
     - 2.54%
     - 2.54%

The 11 own checks of ``make signoff-1-0`` passed: scan shift of the final netlist (16
of 16 chains) and its broken copy, BIST of the netlist (1,287 cycles) and its stuck
SRAMs, the four-state run and its bad input, the figures at SS and FF and their bad
input, and ``sram-checks`` (12 of 12 lines at 55.00 ps) with ``sram-checks-bad``. The
views (``views-write``, ``views-bad``, ``views-sdc``, ``views-sdc-bad``) passed. Written
again at ffce562 from the same layout into another folder, the Liberty models, netlist,
LEF and SPEF compared equal byte for byte, and the six stand-alone SDCs differ only by
the two ``-cell_check`` lines, comments aside. ``views-sdc`` at baf8d0a::

    func_fast  setup +234.7, hold +3.9, in_setup +301.7, in_hold +7.9, out_setup +234.7, out_hold +42.0
    bist_fast  setup +234.4, hold +3.9, in_setup +305.7, in_hold +8.1, out_setup +234.4, out_hold +41.7
    views-sdc: PASS, the stand-alone SDCs give the committed slacks to within 0.01 ps

Release 1.1's ECO on that layout, from the same clone at ffce562 (``make nt-eco``),
reported r17's figures (``after routing func setup SS 24.4 hold SS 25.8 hold FF 6.4``,
491 cells added). Judged at baf8d0a (``make nt-signoff-run SIGNOFF_ARGS=--record`` and
the own checks one by one, with the ECO prerequisites held)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed, 563 s
    PASS  rtl          6 of 6 items passed, 620 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS columnar_iso_neutral_thresholds: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

Setup SS +24.4 ps (func) and +62.8 ps (bist), hold +25.8 / +14.2 / +4.7 ps at SS / TT /
FF (r17: +6.6 at FF), the worst hold at FF on the same SRAM write-data path. All 14 own
checks passed (patch proof and its bad patch, scan shift, BIST, four-state of RTL and
netlist, figures, SRAM checks, each with its bad input), and ``make nt-views`` passed;
its views compared with those written at ffce562 as release 1.0's did.

With runs/signoff.csv renewed by the two ``--record`` runs (only ``hold_slack_ns``
changed: 0.007813 to 0.003939 for release 1.0 and 0.006555 to 0.004684 for release
1.1; every other recorded figure equals what ffce562 committed, which shows that the
rebuilt layouts are r14's and r17's), the release runs from the project's checkout at
commit baf8d0a, build/ on build 1's folder::

    signoff run signoff/columnar_iso.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS columnar_iso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/columnar_iso_neutral_thresholds.toml --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS columnar_iso_neutral_thresholds: 30 passed; not applicable: antenna, rebuilt, levels, faults

From the CI dry run's clean clone at baf8d0a, ``make cts`` then ran the tree step. Its
3_place.odb and 4_cts.odb have the same SHA-1 as build 1's (9b33982a... for the
detailed placement, 52e6dade... for the tree step), so the release constraints and
the ECO_CONSTRAINTS change reproduce the released layout at least through the tree
step; routing and the ECOs were not repeated at that commit.

A CI dry run at commit baf8d0a from a clean clone with an empty home folder passed 10 of
10 in 990 s (flow through placement 886 s), beside release 1.1's ECO.

Decision
--------

The released layouts meet both corrections unchanged, so neither is repaired or
replaced, and the chip keeps release 1.1's layout. A new build with the corrected
constraints closes timing as well, but it moves every figure, it would hand the chip new
views, its release 1.1 ECO misses the 500-cell bound by one cell, and its final netlist
meets the SRAM model's power-up flag. From commit baf8d0a the flow, the hold ECO and
the release 1.1 ECO build releases 1.0 and 1.1 with the constraints they were released
with (constraints/release_1_0, the mode SDCs of ffce562 under a header), and sign-off
and every own check time them with the corrected SDCs in constraints/. Release 1.2's
variant builds with the corrected SDCs. ``make signoff`` at commit baf8d0a was not run
from an empty build folder in this session; the released layouts above come from the
same build inputs at ffce562.
