COLUMNAR-ISO design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it and
read only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. The plan was then corrected and reviewed again.
Each fault is given with its failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Tests are runs of the top-level testbench,
named by their ``+test`` argument. A timing item is the sign-off slack check in the
named modes, at both corners.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two objects in one bin a few cycles apart. The later one reads the SRAM
       before or on the edge on which the earlier write lands, so it adds to the
       old word and a deposit is lost, and the SRAM sees a read and a write of one
       address on one edge.
     - high
     - Fixed. Each read is compared with every write that lands on or after its
       edge. On a match the SRAM read is held off and the newest such write is
       forwarded, from a holding register once it has left the pipeline.
     - ``+test=grid`` (repeats of a bin at distances 1 to 8 and 12), and the SRAM
       model's collision check in every run
   * - 2
     - A charged candidate on a vertex of weight below one. Its whole pT was
       removed from the cone's primary sum, which holds only its weighted share,
       so neighbours were lost, and a candidate alone in its cone wrapped below
       zero and failed both flags.
     - high
     - Fixed. The candidate's own share (p * w) >> 8 is stored with it and
       removed, and each part is clamped at zero before the two are added.
     - ``+test=grid`` (own-share clamps), ``+test=workload``
   * - 3
     - A BIST start in mid-event. The BIST took the SRAM ports while the schedule
       went on, March data left as valid results, and new events wrote into ports
       that the BIST owned.
     - high
     - Fixed. The BIST starts only when the engine is idle. A register write at
       any other time gets SLVERR and the pin waits for the first idle cycle.
       While it runs, object words are dropped and recorded and ``res_valid``
       stays low.
     - ``+test=bist`` (starts during a run and while busy)
   * - 4
     - Error and BIST registers on ``axi_clk``. A one-cycle error pulse between two
       ``axi_clk`` edges was missed, four dropped words counted as two, and a BIST
       start written while ``rst_n`` was low got OKAY.
     - high
     - Fixed. These registers live on ``clk`` and are reached by request and
       acknowledge. An access to them gets SLVERR while ``rst_n`` is low.
     - ``+test=counters`` (each counter to saturation), ``+test=axi``,
       ``+test=reset_core`` (SLVERR under ``rst_n``)
   * - 5
     - A vertex weight above 256. The pileup share came out negative, wrapped and
       saturated the bin, and the bin's tile sum spoiled its region's density.
     - medium
     - Fixed. The weight is clamped to 256 at the vertex input and recorded as a
       weight error.
     - ``+test=stream`` (weight clamps)
   * - 6
     - A vertex sent for an earlier event but not for the current one. Its old
       weight was still in the reused half of the table and was used.
     - medium
     - Fixed. Each entry has a valid bit, cleared when its half becomes the back
       half, and an invalid entry reads as zero.
     - ``+test=stream`` (stale weights over three events)
   * - 7
     - A candidate at the sector's edge. The full-cone correction was subtracted
       although part of the cone lies outside the sector, so the isolation came
       out too low.
     - medium
     - Fixed. The area table holds an area per cone bin for each eta row, and the
       correction is multiplied by the candidate's count of cone bins in the
       sector.
     - ``+test=grid`` (sector edges and corners)
   * - 8
     - A first word soon after ``rst_n`` is released. The event ran on a weight
       table that had missed part of its preload, and nothing recorded it.
     - medium
     - Fixed. A first word is accepted only from the 65th cycle after release, and
       an earlier one is dropped and recorded. Vertex words are taken from the
       first cycle.
     - ``+test=stream`` (reset hold-off), ``+test=reset_core`` (hold-off of 64
       cycles)
   * - 9
     - The locked cell ceiling is far above the planned 50,000 cells, so a netlist
       well beyond the plan would pass.
     - medium
     - Changed after the first synthesis. The planned size is corrected to about
       42,000 cells, the size that TILES_PER_REGION = 32 gives, and the locked
       ceiling is 84,000, twice that. No logic is added to reach a size. The count
       of each synthesis is reported.
     - sign-off size check, and the cell count of each synthesis in the run
       records
   * - a
     - A dropped first word cleared the occupancy map, swapped the weight table or
       copied the configuration under a running event.
     - low
     - Fixed. Only an accepted first word does these.
     - ``+test=stream`` (busy drops)
   * - b
     - An event without candidates could end early and let the next first word in
       before the schedule's end.
     - low
     - Fixed. The engine stays busy to the fixed end of the schedule, whatever the
       event holds.
     - ``+test=stream`` (empty events)
   * - c
     - A configuration copy taken during an AXI reset loaded reset values into a
       running event.
     - low
     - Fixed. No copy is taken while ``axi_rst_n`` is low, and the event keeps the
       previous copy.
     - ``+test=reset_axi`` (copy kept)
   * - d
     - The BIST select held by case analysis in the functional mode, so the
       collars' switch between the functional and BIST ports was timed in no mode.
     - low
     - Fixed. The functional mode leaves the BIST select free.
     - timing, mode func, whose only case analysis holds ``scan_en`` and
       ``test_mode`` at 0
   * - e
     - Scan shift driving an SRAM with a read and a write of one address on one
       edge.
     - low
     - Fixed. In test mode the collars hold the SRAM enables low.
     - scan shift simulation through every chain
   * - f
     - The cell area was underestimated, which made the outline too small for 46%.
     - low
     - Fixed. The estimate is about 7,000 um2, which gives a core near
       220 x 110 um.
     - cell area of each synthesis in the run records, and the utilization check
       of the placed design
   * - g
     - The latency was counted at TILES_PER_REGION = 16, while the median is deepest
       at 32.
     - low
     - Fixed. The density unit keeps the median by insertion, one tile per cycle,
       so it stores each density one cycle after the region's last tile sum at 8,
       16 and 32 alike, and the last result is in cycle 407 at each value.
     - ``+test=workload`` (latency 407 cycles at 32, the value built)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 8 29 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Change
     - Covered by
   * - 1
     - A first word dropped after its vertex weights were sent. The halves did not
       swap, the dropped event's weights stayed valid in the back half, and the
       next accepted event used them.
     - medium
     - fixed
     - A dropped first word clears the valid bits of the back half.
     - ``+test=stream`` (weights of a dropped event)
   * - 2
     - Scan capture through the SRAM bypass. The scan mode held ``scan_en`` at 1, so
       the capture paths were timed in no mode.
     - medium
     - fixed
     - The scan_shift mode holds only ``test_mode`` at 1 and leaves ``scan_en``
       free, so shift and capture are both timed.
     - timing, mode scan_shift, whose only case analysis is
       ``set_case_analysis 1 [get_ports test_mode]``
   * - 3
     - The chip delivers ``clk`` and ``axi_clk`` with some skew at the block's pins,
       and the paths between the two clocks had no margin for it.
     - high
     - fixed
     - 25 ps is added to the setup and hold uncertainty of every path between the
       clocks in every mode, and the integration notes require the chip to keep
       the difference within it.
     - timing, modes func, scan_shift and bist, each SDC with
       ``set_clock_uncertainty -setup 55`` and ``-hold 33`` from ``clk`` to
       ``axi_clk`` and back
   * - 4
     - A BIST start and a first word in the same idle cycle. Both would take the
       SRAM ports.
     - high
     - fixed
     - The first word wins. A start from the pin waits for the next idle cycle, and
       a start by register write gets SLVERR.
     - ``+test=bist`` (pin rising with a first word)
   * - 5
     - ``bist_start`` held high. The BIST restarted at each idle cycle, so done and
       pass kept changing and events were dropped.
     - medium
     - fixed
     - The pin starts one run per assertion, and done and pass hold until the next
       run.
     - ``+test=bist`` (pin held high)

Review of the first full pass
-----------------------------

The run records of the first routed and signed-off layout (runs r05 to r11) and the
flow scripts were read for the causes of its last misses. Each item below changed
the design or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Item
     - Failing case
     - Severity
     - Change
     - Covered by
   * - 1
     - Scan chains stepped between gated and free clock branches wherever the flops
       of a strip interleaved (1,126 steps in r10). Each step is a hold path across
       the branches' insertion difference, and the worst hold misses at FF were
       such steps.
     - high
     - The stitch groups each chain's flops by clock gate, then by location
       (flow/scan_stitch.tcl). 63 steps remain, each where a strip holds two
       branches.
     - run r12 (stitch log, chain balance 514 to 515), floorplan and scan check and
       scan shift simulation in CI
   * - 2
     - The hold ECO routed the whole block again, clock nets included, and the new
       clock wires moved the skew at FF by up to 12 ps after the repair (r10).
     - high
     - RCX had rewritten the wires of every net that it extracted in the routing
       session (the cause of r09's 774,000 violations). Extraction now runs in a
       session of its own, and only the changed nets and the nets whose M1 and M2
       wires cross a new or moved cell lose their wires, routed with incremental
       guides.
     - runs r13 and r14, in which the stage reports the clock nets that keep their
       wires (654 of 715)
   * - 3
     - The ECO repaired the fast corner in a session without the slow libraries,
       so its hold buffers were first timed for setup at SS by sign-off (r11,
       -152 ps).
     - high
     - The repair session loads both corners, and the stage fails when setup at SS
       is negative in any mode, before and after routing.
     - runs r13 and r14, and the stage's own stop on r11's layout
   * - 4
     - One BUFx24 drove 109 loads of the test_mode tree, and its slew at FF broke
       the limit after routing (r10).
     - medium
     - scan_en and test_mode get planned buffer trees of at most 32 loads a
       buffer when the chains are stitched.
     - run r12, sign-off electrical check
   * - 5
     - The gated clock branches arrived up to 31 ps ahead of the free tree at SS
       (r10, routed), because the SRAM clock taps load the register trunk after
       the tree builder has balanced it against the clock gates.
     - medium
     - Delay buffers ahead of each early clock gate at the tree step, a BUFx12f and
       BUFx16f tree under a BUFx24 root, and targets for insertion, skew and branch
       offsets derived in the plan and reported by flow/figures.tcl.
     - run r12 (branches between -0.5 and +10.6 ps at the tree step, +14.5 ps at
       most on the routed block), flow/figures.tcl in ``make signoff``
   * - 6
     - The bist mode's case analysis named a pin by the name that synthesis gave
       the run flop (``running$*/QN``).
     - low
     - The BIST select leaves the run flop through a kept buffer
       (``iso_mode_buffer``), whose output pin the SDC names.
     - bench, coverage and mutants, sign-off timing in mode bist, and ``signoff
       run --early`` in CI, which fails on a constraint that matches nothing

Review of release 1.1
---------------------

The plan's section for release 1.1, separate thresholds for neutral candidates made
as an ECO on the 1.0 layout, was reviewed by one reviewer who had no part in it and
read only the requirements, the plan and the 1.0 specification and interface. The
reviewer found no fault in the function itself. The faults were in the ECO's
mechanics and budget. The ECO is runs r15 to r17, and its sign-off runs r16 and r17.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - New flops took the clock of their neighbours. A copy flop placed among the
       axi_clk register flops loaded every 2 ns, so a write answered at cycle 100
       changed the running event, and a selection flop on the copy's gated branch
       gave every candidate of an event one pair.
     - high
     - Fixed. Each new flop takes the clock that the patched netlist gives it, from
       the nearest leaf of that clock with room: axi_clk for the register, the
       copy's clock gate for the copy, and the free clk tree for the selection, the
       charged pipeline and bit 50.
     - ``+test=neutral`` (mid-event write of 0x1008 answered near cycle 100, an
       ``axi_rst_n`` pulse in mid-event, accesses in the first cycle after each
       reset), the patch proof and sign-off equiv, which compare each flop's clock,
       and the clock net of every new flop in run r16's record
   * - R2
     - Copying the whole fan-in cones of the 96 q+8 threshold-row flops and of the
       read multiplexer would have cost several times the budget.
     - medium
     - Fixed. Nets are matched by function between the two synthesis netlists, the
       rows keep their cells and only have their inputs moved to the selection
       flops, and only new logic is taken from the new netlist.
     - the ECO's own goals in ``signoff/columnar_iso_neutral_thresholds.toml``
       (cells added at most 500, no start cell moved): met in run r17, with 491
       cells added and none moved (run r16 had one start cell moved)
   * - R3
     - The 1.0 layout is filled, so no new cell could be legalized, the fillers
       would count as removed cells, and unchanged M1 and M2 wires over new cells
       would short to them or stop the router.
     - medium
     - Fixed. Fillers are removed for the legalization and put back, under their own
       names, wherever no new cell landed. Nets whose M1 or M2 wires cross a new cell
       and nets beside a pin without access are routed again with the changed nets.
     - run r16 (detailed route with no violation, sign-off routing, drc and the
       ``[frozen]`` check)
   * - --
     - Lesser points: the 32 west flops in one chain would give 547 flops against
       514; an event copied between two threshold writes runs on one new and one old
       pair; 1.0 software that writes only ``THRESHOLDS`` gets 0x2040 for neutral
       candidates; ``ID`` must tell the releases apart; the bit-50 flop must sit
       with the other result flops.
     - low
     - New flops join chains of their own clock between two flops of that clock,
       at most ten a chain. The integration notes state the mixing and the 1.0
       default. ``ID`` reads 0xC150_0002. The bit-50 flop is clocked from the free
       clk tree. The ECO script starts it, its inverter and its port buffer at the
       port, in the row of the bit-49 register, and holds them there while the
       other new cells settle (r15 had placed it by its cone, 10.6 um below the
       edge).
     - chain lengths in run r16 and ``make nt-scan-sim``, section "Release 1.1" of
       the integration notes, ``+test=neutral`` and ``+test=axi`` (``ID``), the
       sign-off clocks check of port registers, and the flop's place in run r16

One more fault was found in run r16, outside the review: the nearest-leaf rule of R1
put all 16 copy flops on one leaf of the copy gate, which then drove 37 flops against
17 to 23 on its other leaves. Routed, that leaf arrived late and 12 endpoints missed
hold at FF by up to 19.4 ps, which the patch step had not seen, since it read the start
SPEF for the changed leaf. The fix: a leaf takes no more flops than the largest leaf
of its clock had, and nets whose pins the patch changed get placement estimates in
place of their old parasitics. The ECO's sign-off timing in run r16 covers it.

A second fault was found by the scan shift simulation of run r16: moving the loads of
the copied thresholds to the selection flops also moved a hold buffer of scan chain 0,
so the chain broke at ``copy_loose[3]``. Sign-off's equiv holds scan_en at 0 and does
not see it. The fix: a buffer whose loads are all on the scan chain stays where it is.
The ECO was routed with it in run r17, whose final netlist passed the scan shift
simulation on all 16 chains.

A third fault was found by the goals of run r16's sign-off: the patch gave the start
inverter ``_46250_`` (the charged flag of stage q + 7) 17 new loads, and the patch
stage's repair, finding no room to size it up, gave it its old size back and did
nothing else about its slew (359 ps at SS on the routed parasitics, against 320). The
hold stage then resized it and its legalizer moved it by one site. The fix: such a
cell's new loads go to a new buffer, and the repair runs again with the cell held.
Run r17 moved the 17 loads to one buffer, the hold stage resized no start cell, and
sign-off's ``cells_moved`` was 0.

Release 1.2 review: clock tree rework
-------------------------------------

The plan for release 1.2 was reviewed by one reviewer who had no part in it and read
the requirements, the plan, this specification, the flow scripts, the run records and
the kit's Liberty files. The review found the cloned clock gates sound for
equivalence, since sign-off proves them as enables, and showed the three faults below.
A first plan for release 1.2, a threshold swap for leakage, was withdrawn at its own
review, because the standard cells leak about 0.06 mW of the block's 43 mW at the
power corner, so no swap could reach its target.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Item
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C1
     - The tree builder, given every tap and gated net, balances none of them
       against each other. A copy of the BIST gate with 15 to 20 flops gets one
       stage or none under a tap whose free leaves need two, and arrives 35 to
       85 ps early at SS; a scan step from it into free flops is then 20 to 50 ps
       late at capture at FF, against about 14 ps that a QN to SI step holds.
     - high
     - Clock gates are leaf drivers, cloned one copy for each cluster of about 16
       of their flops and sized to their load. Every leaf branch is measured
       against the free registers of its own tap and sized, or given a delay
       cell, on placement and then global-route parasitics
       (flow/clock_tree/post_cts.tcl).
     - per-tap branch figures at SS and FF on the routed database
       (``make ct-figures``, run r18), the scan shift simulation through all 16
       chains (``make ct-scan-sim``) and hold at FF in scan_shift
       (``make ct-signoff-run``)
   * - C2
     - Release 1.1's depth with the 48 ps root delay buffer counted twice: pin,
       four trunk stages, the gate or its matching buffer and two leaf stages make
       seven stages, which at 42.8 ps a stage puts the latest register near
       352 ps at SS.
     - high
     - Five stages from the pin: root at the pin, trunk at the centre, two H
       levels to 23 taps, leaf drivers. The tree builder builds only axi_clk,
       since on a leaf net of 42 registers it adds a root buffer and a level of
       four, two stages more.
     - mean and latest insertion at SS and FF with the cells on the latest
       register's clock path (``make ct-figures``, lines ``clock_insertion``,
       ``clock_skew`` and ``latest_register``, run r18)
   * - C3
     - The figures script judged each gate against all free registers of the
       block, so a copy matched to its own tap 12 ps late read +12 ps and failed,
       and one 21 ps early against its neighbours could read -9 ps and pass.
     - medium
     - Each leaf branch is judged against the free registers of its own tap
       (``tap_branches``); the block-wide gated figure is still reported.
     - ``make ct-figures-bad``, in which one gate copy delayed by delay cells in
       memory fails ``tap_branches`` by name

Lesser points, each with its figure in run r18: the taps and gate copies are chosen
before the scan stitch, and the taps follow its strips, so chains change tap only
between rows (the plan step reports the steps between taps); the worst setup path of
release 1.1 through the kept BIST select buffer is reported with its launch and capture
clock at the tree step; branches are reported on placement, global-route and
extracted parasitics; the ``axi_clk`` offset is judged at SS and reported at FF.
