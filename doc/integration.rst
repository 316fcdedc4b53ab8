COLUMNAR-ISO integration notes
==============================

COLUMNAR-ISO is delivered as one flat hard block, ``columnar_iso``, of 216.00 x
108.00 um in ASAP7, and the correlator carries six instances, one per barrel phi
sector. The block runs at 1.0 GHz and contains 17 ``fakeregfile_64x64`` SRAMs,
memory BIST and full scan. Its ports, word formats and registers are specified in
COLUMNAR-ISO interface, and its design, floorplan and clocking are explained in
COLUMNAR-ISO design plan. These notes give what the chip must provide at the block's
boundary and what it receives.

The block is signed off in release 1.0 (run r14), and the same layout was judged again
in run r19 with the SRAM's setup and hold checks derated to 55 ps and the equivalence
proofs run with ``test_mode`` free. Setup is met in every mode at SS, and hold at SS,
TT and FF. The worst slacks of each mode are given in section "Views", from run r19.
Every other figure in these notes comes from run r14 unless another run is named.
Release 1.1 is a functional change made as an ECO on that layout, and section
"Release 1.1" gives what it changes for software and for the chip.

Clocks
------

The block has two clock pins on its west edge. Both must come from the same root
with their rising edges aligned, so that every rising edge of ``axi_clk`` falls on a
rising edge of ``clk``. The block has no synchronizers, and every path between the
two clocks is timed as a synchronous path.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 29 29

   * - Pin
     - Functional and BIST
     - Scan shift
     - Insertion at SS, late / early
     - Insertion at FF, late / early
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 362.1 / 310.2 ps
     - 225.8 / 193.7 ps
   * - ``axi_clk``
     - 500 MHz
     - 100 MHz
     - 371.1 / 325.5 ps
     - 216.6 / 191.1 ps

The insertion is the delay from the block's clock pin to the clock input of one
register near the mean of all the clock's registers, with 5% on-chip variation, in
the functional mode. Setup is timed with the late figure and hold with the early
one. The port budgets below count from this register's clock, so these figures are
built into the stand-alone SDCs. The SDC of the bist mode names another register for
``clk``, whose figures differ from these by at most 0.4 ps. Inside the block the mean
insertion of ``axi_clk`` is matched to that of ``clk``, at +9.7 ps from it at SS and
-8.5 ps at FF, so the two pins can be balanced as if they fed one tree.

The chip's clock tree must bring the rising edges of ``clk`` and ``axi_clk`` to the
block's pins within 25 ps of each other, in either order and at every corner,
including the variation of the chip's own tree. The block's constraints add these
25 ps to the setup and hold uncertainty of every path between the two clocks, in
every mode, so a larger difference is not covered by its timing.

Resets
------

Both resets are synchronous and active low, and the chip's reset controller must
assert and release each on its own clock. Either can be asserted alone while the
other domain keeps working. The cycle-exact behaviour is given in COLUMNAR-ISO
interface, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Domain
     - Asserted alone
   * - ``rst_n``
     - ``clk``
     - The engine stops, and an event or a BIST run in progress is abandoned. The
       streams and ``bist_start`` are ignored, and ``res_valid``, ``bist_done`` and
       ``bist_pass`` are low. The error, event and BIST registers are reset, and an
       AXI access to them gets SLVERR. The AXI slave and the configuration
       registers keep working. After release, vertex words are taken at once, but
       a first object word is dropped and recorded in the first 64 cycles, so the
       regionalizer's first event must start in the 65th cycle or later.
   * - ``axi_rst_n``
     - ``axi_clk``
     - The AXI slave accepts nothing, an access in progress is abandoned and the
       configuration registers take their reset values. The engine goes on with
       events and BIST runs, using the configuration that it copied last.

Port budgets
------------

Each budget is the part of the clock period that belongs to the chip. It counts from
the clock at the registers, that is from the edge at the block's clock pin plus the
insertion given in section "Clocks". An input budget is the latest arrival of the
input at the block's pin, and an output budget is the time that the receiver needs
after the block's pin. For example, at SS an object word must be at the pins by
350 + 362.1 = 712.1 ps after the ``clk`` edge at the ``clk`` pin, and a result word
is given to the chip 400 ps before the next clock at the registers, that is
1,000 + 362.1 - 400 = 962.1 ps after the edge at the pin.

Every minimum delay is zero, so an input must hold its value until the clock has
reached the registers, the early insertion after the edge at the pin, and the block
keeps its outputs stable until then as well. Each port is timed as driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. The streams, ``rst_n`` and
``bist_start`` are registered at the pins, and every output comes straight from a
flop.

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
     - ``clk``
     - west
     - 50% of period
     - 50% of period

``test_mode`` is a static pin. In scan shift every port has 50% of the shift clock's
period, that is 5 ns.

Pins
----

Signal pins are on M5 along the north edge and on M4 along the west edge, and the
south and east edges carry none. The north edge carries the three streams in the
correlator's order, west to east, each with its valid pin first and its data bits
LSB first, on a pitch of 0.96 um. The LEF abstract gives every position.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - Pins, west to east
     - Pin centres (x, um)
   * - Result stream
     - ``res_valid``, ``res_data[0]`` to ``res_data[63]``
     - 8.652 to 70.092
   * - Vertex lane
     - ``vtx_valid``, ``vtx_data[0]`` to ``vtx_data[31]``
     - 92.652 to 123.372
   * - Object stream
     - ``obj_valid``, ``obj_data[0]`` to ``obj_data[63]``
     - 145.932 to 207.372

The west edge carries these groups from north to south, on a pitch of 0.672 um:

- the AXI4-Lite pins in the order of the port table of COLUMNAR-ISO interface, each
  bus LSB first, from ``s_axi_awvalid`` at y = 106.0 um to ``s_axi_rresp[1]`` at
  y = 35.5 um,
- ``clk``, ``axi_clk``, ``rst_n`` and ``axi_rst_n``, two slots apart, with two free
  slots on either side of the group,
- ``bist_start``, ``bist_done`` and ``bist_pass``,
- ``test_mode`` and ``scan_en``, and then ``scan_in[i]`` and ``scan_out[i]`` in pairs
  from chain 0 to chain 15, ending at y = 2.6 um.

Test
----

The block runs in one of three modes, which the two test pins and the clock rates
select.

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

The modes carry the names of their SDC files. With ``test_mode`` high every SRAM is
bypassed, so capture works through the bypass and needs no SRAM content. Sign-off's
equivalence proofs compare the final netlist with the RTL with ``test_mode`` free, so
the bypass and the ``test_mode`` tree of the layout are proved equal to the RTL's. Capture is
at the shift clock's rate, and the SRAMs are tested at speed by the BIST.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flops drive the chain
from their inverting output, so the data inverts at every flop, and the pattern
generator needs each chain's order and inversion from the stitched netlist. Chains 0
and 1 start with ``clk`` flops and end with ``axi_clk`` flops, joined by a lockup
latch, which is not counted in the table. A load of the longest chain takes 515
cycles, or 5.15 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Flops
     - ``clk`` flops
     - ``axi_clk`` flops
   * - 0
     - 514
     - 232
     - 282
   * - 1
     - 514
     - 406
     - 108
   * - 2, 5, 7, 10, 13, 15
     - 515 each
     - all
     -
   * - 3, 4, 6, 8, 9, 11, 12, 14
     - 514 each
     - all
     -

The chains hold 8,230 flops in all.

BIST
----

The BIST tests all 17 SRAMs at once with ``clk`` at 1.0 GHz. A run takes 1,287
cycles from the cycle in which ``bist_start`` is on the pin to the first cycle with
``bist_done`` high, within the specification's 2,000, both in the RTL bench and in
the simulation of the final netlist (``make bist-sim``). The SRAM content after a
run needs no clearing before functional use.

From a tester, with the pins alone:

1. Run both clocks at their functional rates with ``test_mode`` and ``scan_en`` low,
   and hold ``obj_valid`` low.
2. Release ``rst_n``.
3. Drive ``bist_start`` high. The run starts at the first idle cycle, at once when
   no event is in progress, and ``bist_done`` falls.
4. Wait for ``bist_done`` to rise.
5. Read ``bist_pass`` while ``bist_done`` is high. It is 1 when every SRAM passed.
6. Drive ``bist_start`` low before the next run. A pin held high starts one run
   only.

From AXI4-Lite, with ``rst_n`` and ``axi_rst_n`` high:

1. Write 1 to ``BIST_CONTROL`` (0x200). An OKAY response means that the run has
   started. SLVERR means that the engine was busy with an event or a run, and the
   write can be repeated.
2. Read ``BIST_STATUS`` (0x204) until ``DONE`` (bit 1) is set.
3. ``PASS`` (bit 2) is 1 when every SRAM passed. Otherwise ``BIST_FAIL`` (0x208)
   names each failing SRAM by its bit.

The registers, and the place of each SRAM in the layout, are given in COLUMNAR-ISO
interface, section "BIST registers".

Power
-----

The block is supplied through its power grid on M8 and M9, which the LEF abstract
gives as supply pins. ``VDD`` and ``VSS`` each have 20 vertical straps on M9 and 10
horizontal straps on M8. The specification's static IR-drop limit of 3% per rail is
counted within the block, from feed points on its M9 straps at a 50 um pitch. The
chip's drop down to those points comes on top, so the chip's grid must keep that
part within the share of the limit left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Estimate
     - Value
   * - Static IR drop, ``VDD``
     - 2.10% (14.7 mV)
   * - Static IR drop, ``VSS``
     - 2.54% (17.7 mV)
   * - Power at TT in the bench's sustained workload
     - 43.2 mW
   * - Power of the 17 SRAMs within it
     - 27.7 mW

The kit's SRAM model is abstract and typical only. The view that sign-off reads
gives each SRAM the specification's 1.5 mW and keeps the kit's leakage of 0.129 mW,
so the power and IR-drop analysis of every release counts each SRAM at 1.629 mW, not
the 1.5 mW of the requirement (27.7 mW for the 17 SRAMs above). The power and IR-drop
figures are therefore estimates, and so is the timing of every path into and out of
an SRAM, at every corner.

Views
-----

``make views`` builds the views below into build/views from the hold ECO's database,
the one that sign-off judges. It also checks the LEF abstract for the pin sides, the
north order, the supply pins and the obstructions (flow/check_lef.tcl). After it,
``make views-bad`` shows that this check fails on an abstract with two north pins
swapped.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``columnar_iso.gds``
     - Routed and filled layout. Each SRAM is an empty cell of its name, because the
       kit's SRAM has no layout, so the chip's GDS must supply it.
   * - ``columnar_iso.v``
     - Netlist with the scan chains stitched, without fill, decap and tap cells
   * - ``columnar_iso.lef``
     - Abstract with the outline, the signal pins, ``VDD`` and ``VSS`` pins on M8
       and M9, and obstructions over the whole outline on M1 to M7. M8 and M9 are
       free between the supply pins.
   * - ``columnar_iso_slow.lib``, ``columnar_iso_fast.lib``
     - Timing models at SS and FF, each written in a session of its own corner.
       Their header marks them as estimates.
   * - ``columnar_iso.spef``
     - Extracted parasitics of the routed block, for SS and FF alike, since the kit
       has one set of RC rules
   * - ``constraints/MODE_CORNER.sdc``
     - One SDC for each mode (func, scan_shift, bist) at each corner (slow, fast)

The timing models are written from the functional constraints without their driving
cell, which would otherwise be counted into every arc, so the chip's own driver is
timed once, at the top. The BIST register map is part of COLUMNAR-ISO interface.

The committed constraints place the port budgets with a script of the sign-off
installation, which the chip does not have. Each stand-alone SDC is written instead
by ``write_sdc`` after the committed one has been read on the final layout, with the
insertion of its corner added to every input delay and taken from every output delay
(flow/write_sdc.tcl). Its header names the register and gives the insertion.

``make views-sdc`` reads each stand-alone SDC in a plain OpenSTA session with the
Liberty of its corner, the netlist and the SPEF, and fails on any warning beyond the
kit's Liberty notes or on a worst slack, overall or at the ports, that differs by
more than 0.01 ps from what the committed SDC gives on the final database. Every file
passed with the figures below (run r19, release 1.0's layout with the SRAM's setup and
hold derated to 55 ps; the worst hold at FF, +3.9 ps, is into an SRAM's write data), and ``make views-sdc-bad`` shows the check failing on
a copy whose input delays were moved by 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 26 26

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Worst input path, setup / hold (ps)
     - Worst output path, setup / hold (ps)
   * - func, SS
     - +24.1
     - +25.9
     - +148.0 / +36.0
     - +138.0 / +106.9
   * - func, FF
     - +234.7
     - +3.9
     - +301.7 / +7.9
     - +234.7 / +42.0
   * - scan_shift, SS
     - +4,279.0
     - +25.9
     - +4,279.0 / +36.0
     - +4,638.0 / +106.9
   * - scan_shift, FF
     - +4,550.1
     - +3.9
     - +4,550.1 / +7.9
     - +4,734.7 / +42.0
   * - bist, SS
     - +62.1
     - +25.9
     - +160.2 / +36.0
     - +137.7 / +106.7
   * - bist, FF
     - +234.4
     - +3.9
     - +305.7 / +8.1
     - +234.4 / +41.7

Release 1.1
-----------

Release 1.1 gives neutral candidates a threshold pair of their own. The register map,
the result word and the copy rules of both releases are specified in COLUMNAR-ISO
interface.

Software
^^^^^^^^

Software tells the releases apart by ``ID`` (0x000), which is 0xC150_0002 in
release 1.1 and 0xC150_0001 in release 1.0. The new register
``NEUTRAL_THRESHOLDS`` (0x00C) holds the loose and tight fractions of neutral
candidates, and ``THRESHOLDS`` (0x008) then applies to charged candidates only. Both
reset to 0x0000_2040, which is loose 0.5 and tight 0.25. In release 1.0 the address
0x00C answers SLVERR.

Software written for release 1.0 writes only ``THRESHOLDS``, so under release 1.1
its neutral candidates are cut at the reset fractions of 0x2040, whatever it wrote
into ``THRESHOLDS``.
To keep the cuts of release 1.0, software writes the same value into both registers.
Every result word then equals that of release 1.0 except bit 50.

Each register is copied as it stands at the start of an event. An event that starts
between a write of ``THRESHOLDS`` and a write of ``NEUTRAL_THRESHOLDS`` therefore
runs on the new pair of one kind and the old pair of the other. Where such an event
must be avoided, both registers are written while no events are sent, for example
before the first event after reset.

Chip top
^^^^^^^^

Nothing changes at the ports, pins, clocks, SRAMs or outline, and the clock
requirements, port budgets and pin positions above hold for both releases. Bit 50 of
``res_data`` now carries the candidate's charged flag and toggles, so a consumer of
the result stream must not assume that bits 63:50 are zero. Bits 63:51 stay zero.
The output flop of bit 50 sits with the other result flops at the north pins, and it
has the same 400 ps output budget.

The 52 new flops join the scan chains, each between two flops of its own clock, so no
chain gains a lockup latch and chains 0 and 1 still hold every axi_clk flop. The chain
lengths in section "Test" are those of release 1.0. In release 1.1 a chain gains up to
ten flops, and the pattern generator takes the order and inversion of each chain from
the netlist of release 1.1 (scan_chains.txt of the ECO).

The views are renewed from the layout of release 1.1, and the chip takes the whole
set anew. The slacks, insertion delays, power and IR-drop figures in these notes are
those of release 1.0. The views and figures of release 1.1 are in the README, section
"Release 1.1".

Release 1.2
-----------

Release 1.2 has release 1.1's function, ports, pins, outline and views' names, built
anew with a ``clk`` tree of five buffer stages (COLUMNAR-ISO design plan, section
"Release 1.2"). It is not yet signed off, so the chip top integrates release 1.1. Once
it is, what changes for the top is the clock latency of both clocks, which the chip's
tree must match as in section "Clocks", the scan chain order (scan_chains.txt of its
own layout), and every figure of its views; its software view is that of release 1.1.

