r04: accept fan-out from flops, 2:1 die
=======================================

RTL commit 8586cab moves the weight-table and occupancy commands onto flops
(r02) and keeps each collar's write registers. Synthesis gave 41,828 cells and
8,230 flops. The die is now 216.00 x 108.00 um, exactly 2:1, with a core of
211.68 x 103.68 um at 46% utilization (47% after placement)::

    Floorplan: cells 6162.9 um2, SRAMs 3979.4 um2, core 211.680 x 103.680 um, die 216.000 x 108.000 um
    Scan stitch: 16 chains of 514 to 515 flops, 2 lockup latches
    worst slack max 50.9
    tns max 0.0
    failing setup endpoints 0
    cells 40927: LVT 11199, RVT 26368, SLVT 3360

The worst paths are now the ``scan_out`` ports (50.9 ps), since the east-side
chains end about 200 um from the west edge. Every functional clk path has at
least 159 ps; the worst is the adder tree into the density list. The accept
fan-out no longer shows among the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - Setup WNS (ps)
     - -35.2
     - +50.9
   * - Setup TNS (ps)
     - -4,978.5
     - 0
   * - Failing endpoints
     - 350
     - 0
   * - SLVT share of placed cells
     - 4.9%
     - 8.2%

The placed-database gate, the floorplan and scan check (13 of 13 items) and the
early sign-off run pass on this database. Nothing after placement was run here.
