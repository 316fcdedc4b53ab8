r18: release 1.2, first build of the new clk tree
================================================

This run builds release 1.2 for the first time: release 1.1's synthesis netlist
through release 1.0's floorplan, placement, scan, routing and hold scripts in the flow
variant ``clock_tree``, with the tree of flow/clock_tree (commit 748a107). Flow stages
ran at eight threads, the hold ECO at eight, on the same host as the sign-off runs of
releases 1.0 and 1.1, whose build folder it shares. The CI dry run and a few trial
sessions ran beside it.

Trials on release 1.0's placement
---------------------------------

The tree scripts were first tried on release 1.0's globally placed database, with the
scan stitch left out, at the tree step only (placement parasitics, SS, 5% late
derate). These trials decided the structure:

- The tree builder on one leaf net (the density gate, 42 registers) added a root buffer
  and four leaf buffers (``CTS-0017 Max level of the clock tree: 2``), two stages more
  than the budget holds, so the script builds the leaf nets itself.
- With the SRAM buffers on the trunk's net, the trunk stage took 63 to 85 ps and the
  east taps came 65 ps after the west ones. On branches of their own from the root the
  trunk stage took 52 ps and the taps spread over 43 ps.
- A clock gate copy is slower than a free leaf buffer of twice its registers (ICGx5 with
  16 registers 46 ps, BUFx6f with 30 about 40 ps at SS). Copies of 10 registers loaded
  the taps more and made the mean 4 ps worse, so copies stay at about 16.
- The double-height ``ICG*DC`` cells loaded the taps so much that the tap means spread
  to 367 ps, and they were dropped from the sizes.
- A resized driver's net loses its parasitics until they are estimated again, so the
  first matching rounds judged branches on no wire at all. Each round now estimates
  again.
- A BUFx2 ahead of a leaf driver adds 25 to 30 ps, so padding a branch 6 to 15 ps early
  overshot and the loop oscillated (110 delay cells in one trial). Only a branch more
  than 20 ps early gets one now.

The tree step
-------------

Plan step, after global placement::

    Clock plan: 23 taps, 157 free leaf drivers, 201 copies of 22 clock gates, 17 SRAM clock buffers
    Scan stitch: 16 chains of 517 to 518 flops, 2 lockup latches, 250 steps between clock branches
    Clock plan: chains step between leaf drivers 1164 times, between taps 62 times

The tree step ran twice on that placement. The first version matched only the leaf
branches; the second also sized the tap buffers towards their common mean. Figures of
the ``clk`` registers at SS with the late derate, the tree step's own lines:

.. list-table::
   :header-rows: 1

   * - Figure
     - First (branches only)
     - Second (branches and taps)
   * - Mean, placement parasitics
     - 304.6 ps
     - 309.3 ps
   * - Range, placement parasitics
     - 285.6 to 332.9 ps
     - 295.6 to 330.9 ps
   * - Tap means, placement
     - 288.9 to 324.4 ps
     - 299.6 to 323.8 ps
   * - Mean, global-route parasitics
     - 290.8 ps
     - 295.7 ps
   * - Range, global route
     - 269.3 to 324.0 ps
     - 279.3 to 324.6 ps
   * - Tap means, global route
     - 272.5 to 313.5 ps
     - 284.8 to 316.9 ps
   * - Widest leaf branch from its tap, global route
     - -14.6 ps
     - -14.1 ps
   * - SRAM leads over their collars, global route
     - 52.3 to 80.9 ps
     - 61.5 to 81.9 ps
   * - Hold buffers at the tree step
     - 3,520
     - 2,960
   * - Setup, func, placement parasitics
     - +21.7 ps
     - +18.3 ps
   * - Worst path through the BIST select buffer: launch and capture clock
     - 293.1 and 247.9 ps
     - 304.0 and 255.5 ps

Sizing the taps narrowed their spread at placement, but on global-route parasitics the
late taps stayed late: they are already BUFx24 and sit under ``clock_h1_3`` (east
columns), whose input arrives 6 ps after the other H buffers' and whose taps drive 13 to
23 leaf drivers. The early taps were sized down instead, which raised the mean and the
slew on their nets (up to 58 ps at placement). The worst setup path of release 1.1, from
``run_state`` through the kept select buffer to ``grid_bank[15].u_collar.write_data_q``,
has its capture tap 48.5 ps ahead of its launch tap.

The second version was routed: global route with no overflow (``GRT-0096`` total 0 on
every layer), 43 hold buffers there, and detailed routing in 58 minutes with no
violation (``DRT-0199 Number of violations = 0``).

Stage times, eight threads: floorplan 2 min, global placement with the plan and stitch
22 min, resize 3, detailed placement 3, tree step 25, global route 10, detailed route
58, fill and final report 6.

A naming fault in the routed block
----------------------------------

The figures script on the routed block, before the hold ECO, read a mean insertion of
187.0 ps at SS and 107.1 ps at FF, far below the 296 ps of the global-route estimate.
``report_parasitic_annotation`` showed why: 213 drivers were partly unannotated, every
net of the new tree among them (``clock_h1_0/Y``, the taps, leaves, pads and the
``axi_clk`` delay cells), and ``report_net clock_trunk`` gave a wire capacitance of 0.
The tree scripts gave each buffer's output net the buffer's own name, which a SPEF cannot
hold apart, so the flow's SPEF reached none of those loads. Release 1.0's hold ECO
renames such nets before it extracts (``eco: net clock_tap_22 renamed clock_tap_22_net``,
213 nets), so the ECO's figures and sign-off's own extraction are not affected. Those
figures of the routed block are therefore not used, and the scripts now name every new
net apart from its driver (after this run, not yet built).
