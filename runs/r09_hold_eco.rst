r09: hold ECO on the routed block, second full sign-off run
============================================================

The ECO stage (flow/eco_hold.tcl, ``make eco``, margin 4 ps) took the routed block of
r08 through two sessions, one corner loaded in each, on the flow's own extraction::

    eco: scan_shift at slow    worst slack min -62.0   Inserted 53 hold buffers
    eco: scan_shift at fast    worst slack min -22.5   Inserted 138 hold buffers
    eco: 443 nets changed

It also buffered five scan inputs and two scan outputs and renamed the nine nets
behind the axi_clk delay buffers. A first try routed only the changed nets into the
old wires, and the detailed router stood at 774,000 violations after 70% of its first
pass, so the fast session now routes the whole block again from a new global route
(0 overflow, 26 minutes, 0 violations). A second try stopped after routing on
``DPL-0050 No fillers found for RVTN``, since the rows carry the Vt of their cells;
the fill list now holds each flavour, and the routed database is written before fill.

The whole ``signoff run`` (``--record``, commit afcd180 with the fill fix) ended in
SIGNOFF FAIL with 24 checks passed::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    FAIL  structure    constant_output: 16 constant outputs not listed under [[allow]] ...
                       unread_input: 49 unread inputs not listed under [[allow]] ...
    FAIL  electrical   slew/func/FF: 35 pins over; worst u_occupancy.bank[3].map[54]$_SDFF_PP0_/SE 0.3548 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.000305 ns, u_readout.u_isolation.correction_rows[37]$_DFF_P_/QN
                       to u_readout.u_density.region_total[0]$_DFF_P_/SI; 3 of 17810 endpoints miss
    FAIL  ir           drop/VDD: 6.1651 % (at most 3), 43.2 mV at grid_bank[13].u_collar.u_sram.u_macro
                       drop/VSS: 7.0563 % (at most 3), 49.4 mV at grid_bank[11].u_collar.u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (routed)
     - r09 (ECO)
   * - Setup, SS, func and bist (ps)
     - +49.2
     - +43.9
   * - Hold, SS (ps)
     - -11.6
     - +14.9
   * - Hold, FF (ps)
     - -5.3
     - -0.3
   * - Slew misses at SS
     - 8
     - 26
   * - Placed cells
     - 45,520
     - 45,718
   * - Power (mW)
     - not run
     - 135.9 (SRAMs 119.2)
   * - Static IR drop, VDD / VSS
     - not run
     - 6.2% / 7.1%

Causes and fixes
----------------

- The reserved bits of the stream words, the byte offset of the AXI addresses and the
  constant bit of each AXI response are unread inputs and constant outputs by design.
  They are now listed under [[allow]] in the sign-off configuration, by name.
- The slew misses are on the scan_en tree, which the ECO's repair_design did not see
  under the functional SDC, where scan_en is a constant, and the new route lengthened
  it. The ECO now repairs slew in every mode, with 10% margin for the new route.
- The fast-corner repair met 4 ps of margin before the block was routed again, and
  the new route moved hold by up to 4.3 ps. The margin is now 8 ps (run r10).
- Of the 135.9 mW, the 17 SRAMs take 119.2 mW: the kit's typical view carries about
  5.5 mW of placeholder internal power per SRAM, and sign-off adds the 1.5 mW of the
  limits on top. The specification counts each SRAM as 1.5 mW, so sign-off now reads
  a copy of the view without its power tables, written at each run by
  flow/sram_power_view.py. The logic itself draws about 17 mW in the workload.
