COLUMNAR-ISO interface
======================

``columnar_iso`` takes object words and vertex weights on two valid-only input
streams and returns one result word per stored candidate on a third. Its registers
are reached through an AXI4-Lite slave on ``axi_clk``, and it has pins for memory
BIST and scan. This document gives what a testbench sees at these ports and
registers. How the design produces it is explained in COLUMNAR-ISO design plan.

The document covers releases 1.0 and 1.1. Release 1.1 adds the register
``NEUTRAL_THRESHOLDS``, which holds a separate threshold pair for neutral candidates,
changes the value of ``ID``, and reports the candidate's charged flag in bit 50 of the
result word. The ports, the schedule and all other behaviour are the same in both
releases, and each row or paragraph that differs names the release.

Clocks and cycles
-----------------

Both clocks come from one root with rising edges aligned. ``clk`` runs at 1.0 GHz
and ``axi_clk`` at 500 MHz, so every rising edge of ``axi_clk`` is also a rising
edge of ``clk``. In scan shift both pins run at 100 MHz.

Every input is sampled on the rising edge of its clock and every output changes
just after a rising edge. We say a word is "in cycle c" when it is on the port
during the clock period that ends with the edge that samples it. Cycle 0 of an
event is the cycle in which its first object word is on ``obj_data``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, 500 MHz, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - clk
     - Synchronous reset of the clk domain, active low
   * - ``axi_rst_n``
     - in
     - axi_clk
     - Synchronous reset of the axi_clk domain, active low
   * - ``res_valid``
     - out
     - clk
     - Result word valid
   * - ``res_data[63:0]``
     - out
     - clk
     - Result word
   * - ``vtx_valid``
     - in
     - clk
     - Vertex word valid
   * - ``vtx_data[31:0]``
     - in
     - clk
     - Vertex word
   * - ``obj_valid``
     - in
     - clk
     - Object word valid
   * - ``obj_data[63:0]``
     - in
     - clk
     - Object word
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - axi_clk
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - axi_clk
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - axi_clk
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - axi_clk
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - axi_clk
     - AXI4-Lite read data
   * - ``bist_start``
     - in
     - clk
     - BIST start level
   * - ``bist_done``
     - out
     - clk
     - BIST finished, with ``bist_pass`` valid while it is high
   * - ``bist_pass``
     - out
     - clk
     - Every SRAM passed
   * - ``scan_en``
     - in
     - shift clock
     - Scan shift enable
   * - ``test_mode``
     - in
     - static
     - Test mode, which bypasses the SRAMs and lets ``scan_en`` open the clock gates
   * - ``scan_in[15:0]``
     - in
     - shift clock
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - shift clock
     - Scan chain outputs, tied low in the RTL and driven once the chains are stitched

The three streams are valid-only and have no backpressure. Data bits are ignored
in a cycle where their valid is low. Every output comes straight from a flip-flop.
The streams, ``rst_n`` and ``bist_start`` are registered at the block boundary, so
they reach logic one edge after they are sampled. The AXI4-Lite inputs and
``axi_rst_n`` go straight to the slave's handshake logic and flops. ``scan_en`` and
``test_mode`` must be low in functional operation and during BIST.

Data formats
------------

Object word
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``pt``
     - Transverse momentum, unsigned
   * - 20:16
     - ``phi``
     - Phi bin, 0 to 31
   * - 25:21
     - ``eta``
     - Eta bin, 0 to 31
   * - 31:26
     - ``vertex``
     - Vertex index of a track, or of a charged candidate's own track
   * - 32
     - ``charged``
     - Candidate only: 1 for a charged candidate
   * - 34:33
     - ``kind``
     - 0 track, 1 neutral, 2 candidate, 3 empty
   * - 62:35
     - reserved
     - Ignored
   * - 63
     - ``first``
     - First word of an event

A word of kind 3 deposits and stores nothing and is not an error. It lets an
event start with no object, or an event hold no objects at all. Fields that a
kind does not use are ignored (``vertex`` of a neutral, ``charged`` of a track).

Vertex word
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``weight``
     - Weight, 256 = 1.0. A value above 256 is clamped to 256 and recorded
   * - 15:9
     - reserved
     - Ignored
   * - 21:16
     - ``index``
     - Vertex index, 0 to 63
   * - 31:22
     - reserved
     - Ignored

Result word
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``pt``
     - The candidate's pT
   * - 20:16
     - ``phi``
     - The candidate's phi bin
   * - 25:21
     - ``eta``
     - The candidate's eta bin
   * - 31:26
     - ``index``
     - Candidate index in arrival order within its event, 0 to 63
   * - 47:32
     - ``iso``
     - Corrected isolation, saturating at 0xFFFF
   * - 48
     - ``loose``
     - Passes the loose threshold
   * - 49
     - ``tight``
     - Passes the tight threshold
   * - 50
     - ``charged``
     - In release 1.1 the ``charged`` bit of the candidate's object word. Zero in
       release 1.0
   * - 63:51
     - zero
     -

Event schedule
--------------

An event starts with an accepted first word (``obj_valid`` high with ``first``
set) and then follows a fixed schedule counted from its cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycles
     - Port behaviour
   * - 0 to 255
     - The first word and any valid word without ``first`` are taken as object
       words of the event. Valid may be low in any of these cycles. A dropped
       first word ends this window early (section "Dropped words and errors").
   * - 256 and later
     - A valid word without ``first`` is dropped and recorded as a dropped word.
   * - 344 + k
     - The result of candidate k (k = 0 to n - 1 for n stored candidates) is on
       ``res_data`` with ``res_valid`` high. There is no result cycle without a
       result between the first and the last, and no result at all when the
       event has no candidate.
   * - 0 to 407
     - The engine is busy, whatever the event holds.
   * - 408
     - The first cycle in which another first word can be accepted.

So the latency from the first object in to the last result out is at most
407 cycles, and events may follow each other every 408 cycles or more. The
specified slot is 450 cycles.

Candidates are numbered 0 to 63 in arrival order. A 65th and later candidate
of one event is dropped and recorded. A candidate is not deposited into the
grid, because its own particle arrives as a track or neutral too.

Vertex weights
^^^^^^^^^^^^^^

The weight table has two halves of 64 entries, each entry with a valid bit. A
vertex word is written into the back half at its index, with its valid bit set.
Tracks and candidates of an event read the front half. An entry without its
valid bit reads as weight 0, which is not an error.

At an accepted first word the halves swap. The old front half becomes the back
half with every valid bit clear. Vertex words up to and including cycle -1 are
in the new front half and are used by the event. A vertex word in cycle 0 or
later goes into the new back half, for the next event.

At a dropped first word the halves do not swap. Every valid bit of the back half
is cleared, so the dropped event's weights are never used. A vertex word in the
cycle of the dropped first word or later is kept.

When the same index is written twice before a swap, the later word wins.

Deposits
^^^^^^^^

A track of pT ``p`` on a vertex of weight ``w`` (0 to 256) adds
``s = (p * w) >> 8`` to the primary sum and ``p - s`` to the pileup sum of its
bin. A neutral adds ``p`` to the neutral sum. Each sum saturates at 0xFFFF.
Repeats of a bin are allowed at any distance, including back to back, and every
one is added.

Each event sees an empty grid. Bins untouched by the event read as zero, whatever
an earlier event or a BIST run left in the SRAMs.

A charged candidate's own share is ``(p * w) >> 8`` with the weight of its
``vertex`` in the front half. A neutral candidate's own part is ``p``.

Density
^^^^^^^

The grid is cut into 64 tiles of 4 x 4 bins. Tile ``t`` covers eta
``4 * (t / 8)`` to ``4 * (t / 8) + 3`` and phi ``4 * (t % 8)`` to
``4 * (t % 8) + 3``. A tile sum is the sum of the neutral and pileup sums of its
16 bins (21 bits, no saturation).

A region is ``TILES_PER_REGION`` consecutive tiles (32 as built, so 2 regions).
A candidate at eta ``e`` is in region ``e / (TILES_PER_REGION / 2)``. The
``DENSITY_MODE`` register selects how the region's density ``D`` is formed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``DENSITY_MODE``
     - ``D``
   * - 0, median
     - The element at index ``TILES_PER_REGION / 2 - 1`` of the region's tile sums
       sorted ascending, which is the lower median
   * - 1, mean
     - The sum of the region's tile sums shifted right by
       ``log2(TILES_PER_REGION)``

Isolation
^^^^^^^^^

A candidate at (``e``, ``p``) has a cone of the 4 x 4 bins with eta ``e - 1`` to
``e + 2`` and phi ``p - 1`` to ``p + 2``, without the four corner bins. Bins
outside 0 to 31 in either coordinate are outside the sector. ``count`` is the
number of cone bins inside the sector, 3 to 12.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Value
   * - ``P``, ``N``
     - Sums of the primary and neutral sums over the cone bins in the sector
       (20 bits)
   * - charged part
     - ``max(0, P - share)`` for a charged candidate, else ``P``
   * - neutral part
     - ``max(0, N - pt)`` for a neutral candidate, else ``N``
   * - correction
     - ``(D * AREA[e] * count) >> 10``
   * - ``iso``
     - ``min(0xFFFF, charged part + max(0, neutral part - correction))``
   * - ``LOOSE``, ``TIGHT``
     - The copied ``THRESHOLDS`` fields for a charged candidate. For a neutral
       candidate, the copied ``NEUTRAL_THRESHOLDS`` fields in release 1.1 and the
       copied ``THRESHOLDS`` fields in release 1.0
   * - ``loose``
     - ``128 * iso <= LOOSE * pt``
   * - ``tight``
     - ``128 * iso <= TIGHT * pt``

Configuration (``DENSITY_MODE``, ``THRESHOLDS``, the area table, and in release 1.1
``NEUTRAL_THRESHOLDS``) is copied from the AXI registers at each accepted first
word. The copy takes the registers as they stand in cycle 1 of the event, so a write
whose response comes before cycle 0 is always used and a write after cycle 1 only
affects later events. A register holds a write's value from the axi_clk cycle in which
the write's response is first valid.
An event keeps the previous copy instead when ``axi_rst_n`` was low in the axi_clk
cycle before the one that holds its cycle 1. The copy is reset by ``rst_n`` to the
registers' reset values.

Each register is copied as it stands, and the slave serves one write at a time
(section "Transfers"). When ``THRESHOLDS`` and ``NEUTRAL_THRESHOLDS`` are written one
after the other, an event whose cycle 1 falls between the two writes therefore runs
on the new value of the register written first and the old value of the other. Both
new pairs are used together from the first event for which both writes come before
its copy.

When the two copied pairs are equal, a result word of release 1.1 equals the result
word of release 1.0 for the same input in every bit except bit 50.

Dropped words and errors
^^^^^^^^^^^^^^^^^^^^^^^^

A first word is dropped, with its whole event, when the engine is busy, when
the BIST is running, or when it comes within 64 cycles after ``rst_n`` is
released. After a dropped first word every later valid word without ``first`` is
dropped too, without further record, until the next first word or ``rst_n``. A valid word
without ``first`` when no event has been accepted since reset is dropped and
recorded as a dropped word.

A first word dropped in cycles 1 to 255 of an accepted event ends that event's
deposit window, so the event's later words are dropped without record. The event
itself keeps its schedule. The words taken before the dropped first word are
deposited and stored, and each stored candidate gives its result in cycle 344 + k.

A first word that meets two of the conditions records both bits. The only such case
is a first word in the 64 cycles after ``rst_n`` is released while a BIST run started
in them is going, which records ``EVENT_BIST`` and ``EVENT_RESET``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Error
     - Recorded when
   * - 0
     - ``EVENT_BUSY``
     - a first word comes while the engine is busy
   * - 1
     - ``EVENT_BIST``
     - a first word comes while the BIST is running
   * - 2
     - ``EVENT_RESET``
     - a first word comes within 64 cycles after ``rst_n`` is released
   * - 3
     - ``WORD``
     - a word is dropped (cycle 256 or later, or no event accepted)
   * - 4
     - ``CANDIDATE``
     - a 65th or later candidate of an event is dropped
   * - 5
     - ``WEIGHT``
     - a vertex weight above 256 is clamped

Each error sets its bit in ``ERROR_STATUS`` and adds one to its counter.

BIST
----

The BIST runs March C- with two data backgrounds on all 17 SRAMs at once. It is
started in either of two ways:

- A write of 1 to ``BIST_CONTROL.START``. The write gets SLVERR and has no effect
  when the engine is not idle.
- The ``bist_start`` pin, a level. A run starts at the first idle cycle in which
  the pin is high, provided the pin has been seen low since the last run that it
  started. After ``rst_n`` the pin counts as having been seen low, so a pin held
  high through reset starts one run. Holding the pin high starts exactly one run.

A start is judged in a cycle s, which is the cycle after the one in which
``bist_start`` is on the port, or the clk cycle that takes the write (section
"Transfers"). The engine is idle in cycle s when ``rst_n`` was high in cycle s - 1,
no BIST is running, and no accepted event has its cycle 0 in cycles s - 408 to
s - 1. A first word on the port in cycle s - 1 that is accepted therefore wins over
the start, so a pin start waits and a write gets SLVERR. When the pin and a write
would start a run in the same cycle, one run starts, the write gets OKAY, and the
pin counts as having started it.

A run started in cycle s has ``bist_done`` low from cycle s + 1 and high from cycle
s + 1,286. ``bist_done`` and ``bist_pass`` then hold until the next run starts or
``rst_n`` is asserted. ``bist_pass`` is 1 when no SRAM failed. So ``bist_cycles``,
counted from the cycle in which ``bist_start`` is on the port to the first cycle
with ``bist_done`` high, is 1,287.

A first word on the port in cycles s to s + 1,284 is dropped and recorded as
``EVENT_BIST``, and from cycle s + 1,285 on a first word can be accepted again.
Words without ``first`` follow the rules of section "Dropped words and errors". No
deposit window is open during a run, so such a word is recorded as ``WORD`` unless
it follows a dropped first word. ``res_valid`` stays low, and vertex words go on
into the weight table.

While a run is going, ``BIST_STATUS`` reads running 1, done 0 and pass 0, and
``bist_pass`` is 0. ``BIST_FAIL`` is cleared when the run starts and sets the bit of
an SRAM as soon as one of its compares fails, so it is final only once done is 1.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` low
     - The clk domain is in reset in the cycle after each cycle in which
       ``rst_n`` is low. When ``rst_n`` is first low in cycle r, ``res_valid``,
       ``res_data``, ``bist_done`` and ``bist_pass`` are 0 from cycle r + 2. A word
       is judged together with the ``rst_n`` of its own cycle. The streams and
       ``bist_start`` are ignored. An event in progress and a BIST run are
       abandoned. Error status, counters, BIST status, the weight table's valid
       bits and the configuration copy are reset. AXI accesses to registers in
       the clk domain get SLVERR and have no effect. The AXI slave and the
       configuration registers are unaffected.
   * - ``rst_n`` released
     - Vertex words are taken from the first cycle with ``rst_n`` high. A first word
       is accepted only from the 65th such cycle. An earlier one is dropped and
       recorded as ``EVENT_RESET``.
   * - ``axi_rst_n`` low
     - The AXI slave accepts nothing, an access in progress is abandoned, and the
       configuration registers take their reset values. When ``axi_rst_n`` is
       first low in axi_clk cycle a, every AXI4-Lite output is 0 and the
       configuration registers hold their reset values from cycle a + 1. From
       cycle a + 1 the core goes on with the configuration it copied last, and
       takes no new copy (section "Isolation").
   * - ``axi_rst_n`` released
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise in the second
       axi_clk cycle with ``axi_rst_n`` high. An access presented in the first
       cycle waits for them and then completes normally.

AXI4-Lite registers
-------------------

The slave has a 12-bit byte address and 32-bit data. Addresses are word aligned
(bits 1:0 are ignored). ``s_axi_wstrb`` is honoured per byte. A byte whose strobe
is low is not written, and for a write-one-to-clear register it clears nothing.
Unmapped addresses answer SLVERR. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 12 38

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - axi_clk
     - RO
     - 0xC150_0001 in release 1.0, 0xC150_0002 in release 1.1
     - Block identifier, which tells the releases apart
   * - 0x004
     - ``DENSITY_MODE``
     - axi_clk
     - RW
     - 0
     - [0] 0 median, 1 mean
   * - 0x008
     - ``THRESHOLDS``
     - axi_clk
     - RW
     - 0x0000_2040
     - [7:0] ``LOOSE``, [15:8] ``TIGHT``, in units of 1/128. In release 1.1 they
       apply to charged candidates only
   * - 0x00C
     - ``NEUTRAL_THRESHOLDS``
     - axi_clk
     - RW
     - 0x0000_2040
     - Release 1.1 only. [7:0] ``LOOSE``, [15:8] ``TIGHT`` of neutral candidates,
       in units of 1/128. In release 1.0 the address is unmapped and answers SLVERR
   * - 0x010 + 4n
     - ``AREA0`` to ``AREA7``
     - axi_clk
     - RW
     - 0x4040_4040
     - byte i is ``AREA[4n + i]``, the area of one cone bin at eta row 4n + i,
       in units of 1/1024 tile (64 is one bin)
   * - 0x100
     - ``ERROR_STATUS``
     - clk
     - W1C
     - 0
     - [5:0] sticky error bits, as in the error table
   * - 0x104
     - ``EVENT_COUNT``
     - clk
     - RO
     - 0
     - [15:0] accepted events, saturating
   * - 0x108 + 4b
     - ``ERROR_COUNT0`` to ``ERROR_COUNT5``
     - clk
     - RW
     - 0
     - [15:0] count of error bit b, saturating. A write with ``s_axi_wstrb[0]``
       or ``s_axi_wstrb[1]`` set clears it, whatever its data

A count saturates at 0xFFFF. The error of a word or vertex word on the port in clk
cycle c falls in clk cycle c + 2. An error in the same cycle as a write that clears
its bit or counter is kept. The bit stays set and the count is 1. For example, a write
that clears ``ERROR_COUNT3`` with its last handshake in axi_clk cycle h keeps the
error of a stray word in the first clk cycle of axi_clk cycle h + 1, and clears that
of a word one clk cycle earlier.

BIST registers
^^^^^^^^^^^^^^

The BIST registers are in the clk domain and are reset by ``rst_n``. Bits not
listed are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 14 7 7 41

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x200
     - ``BIST_CONTROL``
     - 0
     - ``START``
     - WO
     - 0
     - Writing 1 with ``s_axi_wstrb[0]`` set starts a run when the engine is idle
       (section "BIST"). When it is not idle the write gets SLVERR and has no
       effect. Writing 0 does nothing. Reads as 0.
   * - 0x204
     - ``BIST_STATUS``
     - 0
     - ``RUNNING``
     - RO
     - 0
     - A run is going
   * -
     -
     - 1
     - ``DONE``
     - RO
     - 0
     - The last run has finished, the same as the ``bist_done`` pin
   * -
     -
     - 2
     - ``PASS``
     - RO
     - 0
     - The last run found no failing SRAM, the same as the ``bist_pass`` pin
   * - 0x208
     - ``BIST_FAIL``
     - 15:0
     - ``BANK``
     - RO
     - 0
     - Bit b is set when grid bank b failed a compare
   * -
     -
     - 16
     - ``CANDIDATE``
     - RO
     - 0
     - Set when the candidate SRAM failed a compare

The table below gives the SRAM of each ``BIST_FAIL`` bit as it is placed (run r14),
for locating a failure in the layout. Bank b holds the bins with eta mod 4 = b / 4
and phi mod 4 = b mod 4. The grid banks stand in two rows of eight, with columns
numbered 0 to 7 from west to east, and the candidate SRAM stands east of the north
row. Each SRAM is
8.36 x 28.00 um, and the position is its lower-left corner in the block's
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 8 14 12

   * - Bit
     - SRAM instance
     - Row
     - Column
     - Position (um)
     - Orientation
   * - 0
     - ``grid_bank[0].u_collar.u_sram.u_macro``
     - north
     - 0
     - 42.552, 66.960
     - MY
   * - 1
     - ``grid_bank[1].u_collar.u_sram.u_macro``
     - north
     - 1
     - 66.912, 66.960
     - R0
   * - 2
     - ``grid_bank[2].u_collar.u_sram.u_macro``
     - north
     - 2
     - 75.272, 66.960
     - MY
   * - 3
     - ``grid_bank[3].u_collar.u_sram.u_macro``
     - north
     - 3
     - 99.632, 66.960
     - R0
   * - 4
     - ``grid_bank[4].u_collar.u_sram.u_macro``
     - north
     - 4
     - 107.992, 66.960
     - MY
   * - 5
     - ``grid_bank[5].u_collar.u_sram.u_macro``
     - north
     - 5
     - 132.352, 66.960
     - R0
   * - 6
     - ``grid_bank[6].u_collar.u_sram.u_macro``
     - north
     - 6
     - 140.712, 66.960
     - MY
   * - 7
     - ``grid_bank[7].u_collar.u_sram.u_macro``
     - north
     - 7
     - 165.072, 66.960
     - R0
   * - 8
     - ``grid_bank[8].u_collar.u_sram.u_macro``
     - south
     - 0
     - 42.552, 12.968
     - R180
   * - 9
     - ``grid_bank[9].u_collar.u_sram.u_macro``
     - south
     - 1
     - 66.912, 12.968
     - MX
   * - 10
     - ``grid_bank[10].u_collar.u_sram.u_macro``
     - south
     - 2
     - 75.272, 12.968
     - R180
   * - 11
     - ``grid_bank[11].u_collar.u_sram.u_macro``
     - south
     - 3
     - 99.632, 12.968
     - MX
   * - 12
     - ``grid_bank[12].u_collar.u_sram.u_macro``
     - south
     - 4
     - 107.992, 12.968
     - R180
   * - 13
     - ``grid_bank[13].u_collar.u_sram.u_macro``
     - south
     - 5
     - 132.352, 12.968
     - MX
   * - 14
     - ``grid_bank[14].u_collar.u_sram.u_macro``
     - south
     - 6
     - 140.712, 12.968
     - R180
   * - 15
     - ``grid_bank[15].u_collar.u_sram.u_macro``
     - south
     - 7
     - 165.072, 12.968
     - MX
   * - 16
     - ``u_cand_collar.u_sram.u_macro``
     - north
     - east of 7
     - 193.428, 66.960
     - R0

Transfers
^^^^^^^^^

The slave holds at most one write and one read. A write is accepted once both
its address (AW) and its data (W) have been taken, in either order or in the
same cycle. ``s_axi_awready`` and ``s_axi_wready`` fall once their half is taken
and are high again in the cycle after the handshake on B. ``s_axi_arready`` falls
once AR is taken and is high again in the cycle after the handshake on R.
Responses are OKAY (0) or SLVERR (2), and a read answered with SLVERR returns
data 0.

Let h be the axi_clk cycle of an access's last handshake on AW, W or AR. With no
other access ahead of it, its response is valid in cycle h + 2 for a register in
the axi_clk domain and in cycle h + 3 for one in the clk domain. An unmapped address
from 0x100 to 0x2FF is answered as a clk-domain register, and any other as an
axi_clk register. An access whose response is valid is no longer ahead of another.
Registers in the clk domain are reached through a request to the core. The slave
passes the request on at an axi_clk edge, and the core makes the access at the next
clk edge, one clk cycle later. With no other access ahead, the slave passes the
request on at the end of axi_clk cycle h + 1, so the clk cycle that takes the access
is the first clk cycle of axi_clk cycle h + 2. The access gets SLVERR and has no effect when ``rst_n`` was low in the
clk cycle that ends with the axi_clk edge. The idle condition for
``BIST_CONTROL.START`` is judged in the clk cycle that ends with the access edge,
which we call the clk cycle that takes the write.

One access is served at a time, and a write whose AW and W have both been taken
is served before a read that is waiting. So a read returns the value of a write
whose last handshake came no later than the read's AR handshake. For a read
taken earlier, the order is free.

A write to a read-only register (``ID``, ``EVENT_COUNT``, ``BIST_STATUS``,
``BIST_FAIL``) is answered OKAY and changes nothing, except that a clk-domain
register answers SLVERR under ``rst_n`` (section "Resets"). When ``axi_rst_n`` is
asserted, a clk-domain write that the slave has already passed on may have taken
effect.
