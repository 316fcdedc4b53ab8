Run table
=========

Each row is one flow run of the full design. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) in func mode with 5% OCV and 30 ps uncertainty, from
placement parasitics unless the stage says otherwise. SRAM timing is an
estimate from the abstract typical-only model. Columns that a stage cannot
give are marked with a dash.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 12 10 10 10 10 14

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2, die)
   * - r01
     - 56a34e3
     - synthesis
     - 37,742
     - --
     - --
     - --
     - --
     - --
   * - r02
     - 56a34e3
     - placement
     - 36,929
     - -35.2
     - -4,978.5
     - --
     - --
     - 207.41 x 105.84
   * - r03
     - 86c44d9
     - clock tree
     - 39,023
     - +65.8
     - 0
     - +4.9
     - --
     - 209.57 x 106.92
   * - r04
     - 8586cab
     - placement
     - 40,927
     - +50.9
     - 0
     - --
     - --
     - 216.00 x 108.00
   * - r05
     - 8586cab
     - clock tree
     - 42,042 + 2,823 hold buffers
     - +32.2
     - 0
     - -59.8 (FF)
     - --
     - 216.00 x 108.00
   * - r06
     - 8586cab
     - global route
     - 44,871
     - +4.7
     - 0
     - -32.8 (SS, scan_shift)
     - 0
     - 216.00 x 108.00
   * - r07
     - 8586cab
     - global route
     - 45,520
     - +4.7
     - 0
     - -4.0 (SS)
     - 0
     - 216.00 x 108.00
   * - r08
     - 8586cab
     - detailed route, GDS, sign-off
     - 45,520
     - +49.2
     - 0
     - -11.6 (SS)
     - 0 (0 DRC)
     - 216.00 x 108.00
   * - r09
     - 8586cab
     - hold ECO, GDS, sign-off
     - 45,718
     - +43.9
     - 0
     - -0.3 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00
   * - r10
     - 8586cab
     - hold ECO, GDS, sign-off
     - 45,877
     - +55.2
     - 0
     - -3.8 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00
   * - r11
     - 8586cab
     - hold ECO, GDS, sign-off (rejected)
     - 50,432
     - -152.0
     - --
     - -2.7 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00

   * - r12
     - 5d60f0b
     - routed block before the ECO
     - 44,324
     - +24.5
     - 0
     - -9.7 (SS)
     - 0 (DRC not run)
     - 216.00 x 108.00
   * - r13
     - 5d60f0b
     - hold ECO, GDS, sign-off (SIGNOFF PASS)
     - 44,558
     - +24.1
     - 0
     - +7.8 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00
   * - r14
     - 5d60f0b (flow at 1504b5f)
     - clean checkout to sign-off, release 1.0 (SIGNOFF PASS)
     - 44,558
     - +24.1
     - 0
     - +7.8 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00

   * - r15
     - 5d60f0b with the release 1.1 patches (eco/neutral_thresholds at fdb0a3b)
     - release 1.0 rebuilt to its hold ECO; release 1.1 ECO patch step (its detailed
       route not finished)
     - 468 added, 151 removed
     - +24.1 (before the ECO's route)
     - 0
     - +7.8 (FF, before the ECO's route)
     - --
     - 216.00 x 108.00

   * - r16
     - 5d60f0b with the release 1.1 patches (eco/neutral_thresholds as committed
       with the record, less the scan-chain fix)
     - release 1.1 ECO routed (patch and hold stages) and sign-off run: SIGNOFF OPEN
       (cells_moved 1); scan chain 0 broken, fixed in the script, not routed again
     - 493 added, 151 removed
     - +24.5
     - 0
     - +7.8 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00
   * - r17
     - 5d60f0b with the release 1.1 patches (eco/neutral_thresholds as committed
       with the record)
     - release 1.1 ECO routed again (patch and hold stages from make) and signed
       off: SIGNOFF PASS, cells_moved 0, every own check passed
     - 491 added, 151 removed
     - +24.4
     - 0
     - +6.6 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00
   * - r18
     - 748a107 with the release 1.1 RTL (release 1.2, flow variant clock_tree)
     - release 1.2 routed with the new clk tree and its hold ECO; SIGNOFF PASS, three
       own clock targets missed (pending)
     - 45,161
     - +56.5
     - 0
     - +8.0 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00
   * - r19
     - ffce562 (released layouts) and 89cd3a9 (corrected constraints in the flow)
     - releases 1.0 and 1.1 rebuilt to their signed-off layouts and judged with the
       SRAM check derate and the proofs with test_mode free: SIGNOFF PASS, no repair;
       the new build with the corrected constraints: gatesim failed on the SRAM
       model's power-up flag (1.0), cells_added 501 (1.1)
     - 44,558 placed (1.0)
     - +24.1
     - 0
     - +3.9 (FF)
     - 0 (0 DRC)
     - 216.00 x 108.00

Cells are synthesized cells with the 17 SRAMs for r01, placed standard cells
without taps for r02 to r04, and the detailed placer's count of movable cells for
r05 to r08. Hold is the worst of all modes and corners. From r08 on, slack and hold
are sign-off's, on extracted parasitics, and the DRC count is sign-off's count of
judged violations.

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_tiles_per_region_32.rst``, ``r04_accept_from_flops.rst``,
``r05_first_clock_tree.rst``, ``r06_global_route.rst``,
``r07_scan_shift_hold.rst``, ``r08_first_routed_signoff.rst``,
``r09_hold_eco.rst``, ``r10_eco_margin.rst``, ``r11_fanout_limit.rst``,
``r12_chains_trees_branches.rst``, ``r13_eco_signoff.rst``, ``r14_release.rst``,
``r15_neutral_thresholds_eco.rst``, ``r16_neutral_thresholds_signoff.rst``,
``r17_neutral_thresholds_release.rst``, ``r18_clock_tree.rst``, ``r19_corrected_checks.rst``.
Cells for r12 to r14 are the figure script's count of standard cells without taps,
fill and decap.
