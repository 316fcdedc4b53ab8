COLUMNAR-ISO integration notes
==============================

COLUMNAR-ISO is delivered as one flat hard block, ``columnar_iso``, and the
correlator carries six instances, one per barrel phi sector. These notes give what
the chip must provide at the block's boundary and what it receives. The ports,
formats and registers are specified in COLUMNAR-ISO interface, and the design,
floorplan and clocking are explained in COLUMNAR-ISO design plan.

Clocks
------

The block has two clock pins on its west edge. ``clk`` runs at 1.0 GHz and
``axi_clk`` at 500 MHz. Both must come from the same root with their rising edges
aligned, so that each rising edge of ``axi_clk`` falls on a rising edge of ``clk``.
The block has no synchronizers, and the paths between the two clocks are timed as
synchronous paths.

The chip's clock tree must bring the rising edges of ``clk`` and ``axi_clk`` to the
block's pins within 25 ps of each other, in either order and at all corners,
including the variation of the chip's tree. The block's constraints add this 25 ps
to the setup and hold uncertainty of all paths between the two clocks, in all modes,
so a larger difference is not covered by its timing. Inside the block the insertion
delay of ``axi_clk`` is matched to that of ``clk``, so the two pins can be balanced
as if they fed one tree.

During scan shift both clock pins are driven at 100 MHz, from the tester or the
chip's test clock.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain. Both
are synchronous and active low, and the chip's reset controller must assert and
release each on its own clock. They are independent. Either can be asserted alone,
and the other domain keeps working, as described in COLUMNAR-ISO interface, section
"Resets".

Two points matter for the chip. After ``rst_n`` is released, the block takes vertex
words at once but drops a first object word in the first 64 cycles and records it,
so the regionalizer's first event must start at the 65th cycle or later. While
``rst_n`` is low, AXI accesses to the status and BIST registers get SLVERR.

Port budgets
------------

Each budget is the part of the clock period that belongs to the chip, measured from
the clock edge at the block's clock pin. For an input it is the latest arrival of
the input at the block's pin, and for an output it is the time the receiver needs
after the block's pin. The minimum delays are zero in both directions. Each port is
timed as driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. Inputs are
registered at the pins and outputs come straight from flops.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 10 14 14

   * - Interface
     - Ports
     - Clock
     - Edge
     - Input
     - Output
   * - Result stream
     - ``res_valid``, ``res_data[63:0]``
     - ``clk``
     - north
     -
     - 400 ps
   * - Vertex lane
     - ``vtx_valid``, ``vtx_data[31:0]``
     - ``clk``
     - north
     - 500 ps
     -
   * - Object stream
     - ``obj_valid``, ``obj_data[63:0]``
     - ``clk``
     - north
     - 350 ps
     -
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - west
     - 1.0 ns
     - 1.0 ns
   * - Resets
     - ``rst_n``, ``axi_rst_n``
     - own clock
     - west
     - 50% of period
     -
   * - BIST
     - ``bist_start``, ``bist_done``, ``bist_pass``
     - ``clk``
     - west
     - 50% of period
     - 50% of period
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift clock
     - west
     - 50% of period
     - 50% of period

``test_mode`` is a static pin. In scan shift all ports have 50% of the shift clock's
period.

North pin order
---------------

The north edge carries the three streams in the correlator's order, west to east.
Within each group the valid pin comes first, followed by the data bits LSB first.
The LEF abstract carries this order and the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - Pins, west to east
     - Part of the edge
   * - Result stream
     - ``res_valid``, ``res_data[0]`` to ``res_data[63]``
     - west
   * - Vertex lane
     - ``vtx_valid``, ``vtx_data[0]`` to ``vtx_data[31]``
     - middle
   * - Object stream
     - ``obj_valid``, ``obj_data[0]`` to ``obj_data[63]``
     - east

The west edge carries the AXI4-Lite pins, the clocks and resets, and the scan and
BIST pins. No pins are on the south and east edges.

Test pins and modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 38

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``axi_clk`` 500 MHz
   * - scan_shift
     - 1
     - 1 to shift, 0 to capture
     - both at 100 MHz
   * - bist
     - 0
     - 0
     - as in func

The modes carry the names of their SDC files. The 16 scan chains run from
``scan_in[i]`` to ``scan_out[i]``. With ``test_mode`` high each SRAM is bypassed, so
capture works through the bypass and needs no SRAM content. The scan flops drive the
chains from an inverting output, so the data of a chain inverts at every flop, and
the pattern generator needs each chain's length and inversion from the stitched
netlist. Capture is at the shift clock's rate, and at-speed testing of the SRAMs is
done by the BIST.

BIST from a tester
------------------

The BIST can be run from the pins alone.

1. Run both clocks at their functional rates with ``test_mode`` and ``scan_en`` low,
   and hold ``obj_valid`` low.
2. Release ``rst_n``.
3. Drive ``bist_start`` high. The run starts at the first idle cycle, at once when
   no event is in progress, and ``bist_done`` falls.
4. Wait for ``bist_done`` to rise. The specification bounds the run at 2,000 cycles,
   and the plan expects 1,287.
5. Read ``bist_pass`` while ``bist_done`` is high. It is 1 when all SRAMs passed.
6. Drive ``bist_start`` low before the next run. A pin held high starts one run
   only.

The result of each SRAM, and a start by register instead of the pin, are reached
through AXI4-Lite. The BIST registers are given in COLUMNAR-ISO interface, section
"AXI4-Lite registers". The SRAM content after a run needs no clearing before
functional use.

Power
-----

The block's supply connects through its M8 and M9 mesh, which the LEF abstract gives
as its supply pins. The block's static IR-drop limit of 3% per rail is counted from
feed points on its M9 straps at a 50 um pitch. The chip's drop down to those points
comes on top of this, so the chip's grid must keep that part within the share of the
limit left to the chip. The SRAM power in the analysis is an estimate from the
abstract SRAM model.

Deliverables
------------

``make views`` builds all views below except the register map, from a clean
checkout, into build/views. They are taken from the hold ECO's database, the one that
is signed off. The sign-off status of the block, and the measured figures, are given
in the README. Timing and power figures that rest on the abstract SRAM model are
estimates.

The Liberty views are written one corner per session, so that the fast view gets
fast-corner delays throughout, and from the functional SDC without its driving cell,
which would otherwise be counted into every arc. The chip's own driver is then timed
once, at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - View
     - Content
     - Source
   * - GDS
     - Routed layout
     - Makefile
   * - Netlist
     - Verilog with the scan chains stitched
     - Makefile
   * - LEF abstract
     - Outline, pins with the north order, obstructions, supply pins
     - Makefile
   * - Liberty
     - Timing views at the SS and FF corners
     - Makefile
   * - SPEF
     - Extracted parasitics of the routed block
     - Makefile
   * - SDC
     - One file for each mode (func, scan_shift, bist)
     - Makefile
   * - BIST register map
     - COLUMNAR-ISO interface, section "AXI4-Lite registers"
     - Document
