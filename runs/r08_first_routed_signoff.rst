r08: first detailed route and first full sign-off run
=====================================================

Detailed routing of the r07 global route (commit 5a93f04 for the flow, 8586cab for the
RTL) converged in 28 minutes on 8 threads, with no router violation left::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 263200 um.
    Total number of vias = 450581.
    [INFO ANT-0002] Found 0 net violations.

Signals use M2 to M6 and 428 um of M7, and nothing runs on M8 or M9. The finish
stage then placed fill, streamed the GDS (6_final.gds, 62 MB with the SRAMs as empty
cells) and ran the flow's own power-grid analysis, which now gets a resistance for M8
and M9 from flow/final_report.tcl. Its worst drop is 11.9 mV on VDD and 9.4 mV on VSS,
fed over all top straps, so it is not the sign-off figure.

The first whole ``signoff run`` (``-D layout=base``, commit 4eb0519 for the
configuration) ended in SIGNOFF FAIL. Its own lines, shortened::

    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       24 of 24 items passed
    FAIL  parasitics   9 of 46271 loaded nets have no or partial parasitics: axi_clk_delay_0, ...
    FAIL  electrical   slew/func/SS: 8 pins over; worst place3602/A 0.3344 ns (at most 0.32)
                       port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[10], ...
    FAIL  slack        hold/func/SS: -0.011622 ns, scan_in[9] to u_occupancy.bank[12].map[48]$_SDFF_PP0_/SI
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final netlist):
          ERROR: Cannot add cell `\axi_clk_delay_0' because a signal with the same name was already created
    FAIL  gatesim      synth: fakeregfile_64x64: read and write of address 63 on one edge
    ERROR record       runs/signoff.csv has no row for columnar_iso

Timing on extracted parasitics, worst over the modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func and bist (ps)
     - Setup scan_shift (ps)
     - Hold, every mode (ps)
   * - SS
     - +49.2
     - +1,809.9
     - -11.6
   * - TT
     - +193.3
     - +2,369.6
     - -5.4
   * - FF
     - +223.3
     - +2,704.3
     - -5.3

Setup is met everywhere, 45 ps better than at global route. Clock latency is 325 ps
(clk) and 348 ps (axi_clk) at SS, clock skew 68 ps, port skew 29 ps. The die is
216.00 x 108.00 um, utilization 49.4% with 45,520 placed cells, 0 DRC violations
(33,943 markers in the 18 rules that stock blocks break too).

Causes and fixes
----------------

- The axi_clk delay buffers that flow/post_cts.tcl adds have output nets of the same
  names as the buffers. A Verilog netlist cannot hold that, so every check that reads
  the final netlist stopped, and the SPEF lost those nets. The hold ECO (r09) renames
  the nets; the layout does not change.
- Five scan inputs and two scan outputs meet a flop directly, because the chains were
  stitched after the flow had buffered its ports. The ECO gives each a buffer.
- The hold misses are on the scan-in ports' first flops and on a few scan-in pins of
  neighbouring flops. The ECO repairs hold on the routed block at each corner in a
  session of its own, in all three modes.
- The slew misses are nets that the router lengthened. The ECO runs repair_design at
  the slow corner.
- Before reset has acted, the collar registers hold their power-up values, and the
  all-ones start of the gate simulation gave the SRAM model a read and a write of one
  address on one edge. The model now flags a collision only from the first edge on
  which both of its ports are idle. The functional benches are unchanged.

Not checked in this run: static IR drop and power (stopped by the netlist names), and
the equivalence of the final netlist.
