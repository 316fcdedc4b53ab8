r12: chains by clock branch, planned test-control trees, balanced gated branches
==============================================================================

This run rebuilt the block from synthesis to a routed, filled layout at commit
5d60f0b, four threads a stage, with four changes that the r10 misses called for:

- The scan stitch groups each chain's flops by the clock gate that clocks them.
- scan_en and test_mode get planned buffer trees of at most 32 loads a buffer.
- The tree step puts delay buffers ahead of each clock gate whose branch arrives
  more than 6 ps ahead of the free tree, and the tree uses BUFx12f and BUFx16f under a
  BUFx24 root.
- The BIST select leaves its run flop through a kept buffer, so that the bist mode's
  case analysis names a fixed pin.

The stages' own lines::

    Scan stitch: 16 chains of 514 to 515 flops, 2 lockup latches, 62 steps between clock branches
    Scan stitch: scan_en tree level 0, 8252 loads under 271 buffers
    Scan stitch: scan_en tree level 1, 271 loads under 10 buffers
    Scan stitch: test_mode tree level 0, 884 loads under 30 buffers
    Gated branches: 37 delay buffers
    axi_clk: 9 delay buffers, mean latency 354.1 ps against clk's 361.7 ps
    [INFO RSZ-0032] Inserted 1763 hold buffers.      (tree step)
    [INFO RSZ-0032] Inserted 226 hold buffers.       (global route)
    [INFO DRT-0199]   Number of violations = 0.

Global route had no overflow. Detailed routing took 52 minutes on four threads (r08
took 28 on eight). The routed block before the ECO was judged by ``signoff run
--only slack,electrical,clocks -D layout=base``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 after its ECO (or r08 before it)
     - r12
   * - Chain steps between clock branches
     - 1,126
     - 63
   * - Hold buffers, tree step and global route
     - 2,823 and 646 (r05, r06)
     - 1,763 and 226
   * - Gated branch means against the free tree, routed, SS / FF
     - -31.5 / -18.3 ps
     - +14.5 / +9.0 ps at most
   * - Skew over all clk registers, routed, SS / FF
     - 53.9 / 40.7 ps
     - 29.2 / 28.3 ps
   * - Mean clk insertion, routed, SS / FF
     - 350.9 / 221.8 ps
     - 361.2 / 225.0 ps
   * - Setup, SS, routed block before the ECO
     - +49.2 ps (r08)
     - +24.5 ps
   * - Hold, routed block before the ECO, SS / FF
     - -11.6 / -5.3 ps (r08)
     - -9.7 / -3.1 ps, only on paths from ``scan_in`` ports
   * - Slew misses, routed block before the ECO
     - 8 (r08)
     - 30 pins at SS, 24 at FF

Findings
--------

Every hold miss left on the routed block starts at a ``scan_in`` port, which the ECO
buffers. The worst setup path in func mode now runs from the BIST run flop through
the kept select buffer to a collar's write data register (+24.5 ps). The buffer is
kept from repair, so it cannot be sized up.

The slew misses are the A pins of the 30 leaf buffers of the test_mode tree, which
the BUFx4 port buffer drives across the whole die (0.56 ns at SS). The stitch step
runs ``repair_design`` with the case analysis on the test pins lifted, and it
repaired 20 other nets there, but not this one. The same command on the stitched
database in a separate session found the net and mended it with three buffers, with
one corner loaded and with both. We have not found why the two sessions differ.
test_mode is held by case analysis in every mode, so no later repair in the flow
sees the net.

The tree's mean insertion is over the target that the plan derives from the
floorplan (300 ps at SS, 190 ps at FF). The clock path to the latest register has
the pin's own transition (57 ps with the BUFx4 driver of the constraints), a delay
buffer that the tree builder puts at the register tree's root to balance it against
the clock gates' tree (48 ps), and six more stages of 35 to 47 ps. The gated branches
are 9 to 15 ps late on the routed block, where the tree step had left them within
-0.5 to +10.6 ps on placement parasitics.

Not run here: DRC, LVS, IR drop and the bench on the netlist, which follow with the
ECO's sign-off run.
