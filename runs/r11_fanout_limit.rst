r11: ECO with a fanout limit and 16 ps of hold margin (rejected)
================================================================

To clear the two fast-corner misses of r10, the ECO was run again from the routed
block with a fanout limit of 40 for repair_design, 20% slew margin and 16 ps of hold
margin. The fast session added far more than before::

    [INFO RSZ-0038] Inserted 345 buffers in 232 nets.        (slow session, repair_design)
    eco: scan_shift at fast    worst slack min -13.3   Inserted 4447 hold buffers
    eco: 11446 nets changed
    [INFO DRT-0199]   Number of violations = 0.

Sign-off (26 checks passed) judged it worse than r10::

    FAIL  electrical   slew/func/SS: 2436 pins over; worst _42834_/A1 0.416 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.15199 ns, u_readout.u_density.tile_count[2]$_SDFF_PN0_/QN
                       to u_readout.u_density.kept[0][149]$_DFF_P_/D; 260 of 17810 endpoints miss
                       setup/scan_shift/SS: -3.0681 ns, scan_en to u_weight_table.half[0].valid[16]$_SDFFE_PN0P_/SE

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup, SS, func (ps)
     - +55.2
     - -152.0
   * - Hold, FF (ps)
     - -3.8
     - -2.7
   * - Slew misses at SS
     - 0
     - 2,436
   * - Placed cells
     - 45,877
     - 50,432
   * - Utilization
     - 49.5%
     - 51.0%

The fanout limit split the scan_en tree and the wide select nets of the density unit
into many small buffered nets, and 4,447 hold buffers crowded the re-route. Even with
16 ps of margin, hold at FF still missed after the block was routed again, so the
margin does not cure the skew that the new clock wires bring. The change was
withdrawn, and the layout of r10 stays the reported one. The next attempt has to keep
the clock wires through the ECO's route.
