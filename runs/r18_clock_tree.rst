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

The hold ECO and the final layout
---------------------------------

Release 1.0's hold ECO (``make ct-eco``, eight threads) renamed the 213 nets, extracted,
and repaired slew and hold in every mode at both corners::

    eco: before routing func setup SS 56.7 hold SS 23.2 hold FF 8.0
    [INFO RSZ-0032] Inserted 116 hold buffers.
    eco: 238 nets changed
    eco: 165 more nets cross new or moved cells
    eco: 411 of 441 clock nets keep their wires
    [INFO DRT-0199]   Number of violations = 0.
    eco: after routing func setup SS 56.5 hold SS 23.2 hold FF 8.0
    eco: after routing bist setup SS 56.7 hold SS 23.2 hold FF 8.0

It routed in one session. The figures script then judged the final layout
(``make ct-figures``, extracted parasitics, 5% late derate):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r17)
     - Release 1.2 (r18)
     - Target
   * - Mean ``clk`` insertion, SS / FF
     - 363.2 / 226.9 ps
     - 281.3 / 180.6 ps
     - 300 / 190 ps
   * - Latest register, SS / FF
     - 388.3 / 242.9 ps
     - 303.8 / 197.7 ps
     - --
   * - Cells on the latest register's clock path, SS / FF
     - 8 to 10 (delay buffers and the tree builder's levels)
     - 6 / 5 (root, trunk, H, tap, one delay cell at SS, gate copy)
     - 5 stages
   * - Skew over all ``clk`` registers, SS / FF
     - 40.5 / 29.6 ps
     - 38.4 / 32.0 ps
     - 40 / 25 ps
   * - Widest leaf branch from its tap's free registers, SS / FF
     - not built by tap
     - -10.8 / -10.1 ps
     - 10 ps
   * - Widest gated branch from all free registers, SS / FF
     - +15.4 / +7.9 ps
     - +24.0 / +18.1 ps
     - reported
   * - ``axi_clk`` from ``clk``, SS / FF
     - +10.5 / -8.5 ps
     - +27.9 / -0.4 ps
     - 10 ps at SS
   * - Clock gates / copies
     - 22
     - 22 / 201
     - --
   * - Setup SS, func (ECO)
     - +24.4 ps
     - +56.5 ps
     - +20 ps
   * - Hold SS / FF (ECO)
     - +25.8 / +6.6 ps
     - +23.2 / +8.0 ps
     - 0
   * - Hold buffers (tree step, global route, ECO)
     - 1,763, 226 and the ECO's (r12, r13)
     - 2,960, 43, 116
     - --
   * - Standard cells
     - 44,898
     - 45,161
     - --

Insertion is 82 ps shorter at SS and meets both targets, and setup at SS gained 32 ps.
Three targets miss:

- Skew at FF is 32.0 ps against 25 ps. At SS it is 38.4 ps, inside 40. The late end is
  the east taps under ``clock_h1_3`` (latest register under ``clock_tap_22`` at FF,
  ``clock_tap_21`` at SS), which the tap sizing could not bring forward.
- The widest leaf branch is 10.8 ps early at SS and 10.1 ps at FF against 10 ps. The
  matching stopped at 4 ps on global-route parasitics, but its sizes moved by 6 to 7 ps
  once extracted.
- ``axi_clk`` is 27.9 ps late at SS against 10 ps, and 0.4 ps early at FF. Its seven
  delay cells were chosen on placement parasitics, where ``clk`` read 309 ps; extracted,
  ``clk`` is 28 ps faster and ``axi_clk`` is not. The 50 ps figure of releases 1.0 and
  1.1 passes.

Each is listed in signoff/pending with its figure. This is the first of the attempts
that the specification asks for before a target stays missed.

The bad input of the per-tap check (``make ct-figures-bad``, two delay cells ahead of
``u_control.u_bist.u_clock_gate.u_icg``) made ``tap_branches`` fail by name at +24.7 ps,
but the target also failed, because the damage pushed the skew at SS from 38.4 to over
40 ps and the target wants every other judged line unchanged. The per-tap check was seen
to fail; the target's side condition is too strict for a layout this close to its skew
limit.

Sign-off and own checks
-----------------------

``make ct-signoff-run SIGNOFF_ARGS=--record`` on the final layout::

    PASS  slack        54 of 54 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS columnar_iso_clock_tree: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks run on the final netlist, each by its make target: scan shift (16 of 16
chains) and its broken copy, BIST, the four-state run of the netlist, the figures at
both corners (the misses above) and their bad input, the tree picture, and the power
comparison (``make ct-power``), which passed::

    Clock network                    6.41         3.83      -2.58
    Total, estimate                 43.23        40.81      -2.42
    Tree cells (clk)                 1119          407       -712
    Routed wire, um (clk)         14770.6      11855.6    -2915.0
    PASS  clock_power  clock network 3.826 mW in release 1.2 against 6.405 mW in release 1.1 (-2.580 mW), not higher

Not run: the views, ``ct-bist-sim-bad``, ``ct-four-state`` and ``ct-four-state-bad``,
``ct-power-bad``, ``make ct-signoff`` in one go, and the ``--release`` run. The
next attempt should name the nets apart (done in the scripts), choose the ``axi_clk``
delay on global-route parasitics and check it after routing, bring the east taps
forward at the H level rather than slowing the others, and match the leaf branches
with a margin for the 6 to 7 ps that they moved once extracted.
