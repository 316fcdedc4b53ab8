r03: TILES_PER_REGION 32, first clock tree
==========================================

At TILES_PER_REGION 32 synthesis gave 39,711 cells, 7,111 flops and 7 clock gates.
Placement met setup with 65.8 ps to spare and no failing endpoint. The clock tree
ran with the SRAM clock pins taken off before CTS and hung on the register tree
after it, and axi_clk's insertion matched to clk's (311 against 309 ps of mean
latency). After the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - +59.9
     - +4.9
   * - bist
     - +53.1
     - +3.5
   * - scan_shift
     - --
     - -10.1

The scan_shift hold miss runs from scan_en into axi_clk flops. The flow repairs
hold in func mode only, so shift mode needs a repair pass of its own. With a hold
margin of 20 ps the repair hit its buffer limit on the short shift paths, so the
margin was set to 5 ps on top of the 8 ps uncertainty.

Synthesis had merged the 16 collars' write registers into one set in bank 6 that
drove every grid SRAM across the cluster. Fixed in r04.
