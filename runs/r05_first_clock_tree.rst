r05: clock tree at the 2:1 die, SRAM clocks moved ahead
=======================================================

The first clock tree on the r04 placement stopped in hold repair::

    [INFO RSZ-0046] Found 2696 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -76.143 | -82629.844 | grid_bank[0].u_collar.u_sram.u_macro/waddr_in[0]
        final |       0 |    9250 |            0 |    +6.4% | -15.002 | -2085.702 | grid_bank[0].u_collar.u_sram.u_macro/waddr_in[0]
    [ERROR RSZ-0060] Max buffer count reached.

Every SRAM input needs 50 ps of hold (55 with the 10% derate of its typical-only
view), and since r04 each collar drives its own SRAM over a few microns, so the
paths are short. The SRAM clock pins hung one level above their collar's leaf, which
put them on the collar's own latency. We now feed each SRAM's clock buffer from five
levels above that leaf, so the SRAM is clocked ahead of its collar registers. Its
setup needs 50 ps of the cycle and its read data gains the same time, so both sides
gain. The same stage then ran through::

    [INFO RSZ-0046] Found 1316 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2823 hold buffers.
    axi_clk: 9 delay buffers, mean latency 356.0 ps against clk's 351.6 ps

Timing after the tree, placement parasitics, one corner loaded per session
(``report_worst_slack``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +32.2
     - -3.5
     - +147.9
     - -59.8
   * - bist
     - +32.2
     - -3.5
     - +134.8
     - -59.8
   * - scan_shift
     - +2,497.8
     - -9.1
     - +3,414.8
     - -59.8

The flow's own repair, with both corners loaded in one session, reported hold met
with its 5 ps margin, so the misses above are not seen by it. The worst FF hold
paths run from the axi_clk configuration registers into the clk-domain
configuration copy. The axi_clk delay buffers match the mean latencies at the slow
corner, and at the fast corner the two trees no longer line up. The SS misses are
small ones into the AXI slave's address registers and, in scan_shift, from scan_en.

Open, for the next run: balance axi_clk against clk at both corners (or repair
hold in a session per corner and per mode), and repair hold in scan_shift as well
as func. Routing was not started.
