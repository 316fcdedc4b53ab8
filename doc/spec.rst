COLUMNAR-ISO design plan
========================

COLUMNAR-ISO computes pileup-corrected isolation for the candidates of one barrel
phi sector of a Level-1 trigger correlator, which carries six of these engines. The
tracks and neutral deposits of an event are summed into a 32 x 32 eta-phi grid held
in sixteen two-port SRAMs. The grid is then read back twice. The first pass reads 64
tiles of 4 x 4 bins and gives a pileup density per region, and the second reads one
cone window per candidate, from all sixteen banks in one cycle. Each candidate
leaves as one result word, one per cycle. The block is one flat level,
``columnar_iso``, taken from RTL to GDS in ASAP7 at 1.0 GHz with 17 SRAM macros and
about 42,000 cells (section "Outline").

The ports, word formats, registers and the schedule seen at the ports are fixed in
COLUMNAR-ISO interface. This plan explains how the design produces them, and how it
is laid out, clocked, powered and tested. The integration notes for the chip team
are in COLUMNAR-ISO integration notes. The plan describes release 1.0, and section
"Release 1.1" gives the functional change that release 1.1 makes to it.

Units
-----

Data enters at the object pins in the north-east, passes through the deposit
pipeline and the weight table in the east into the grid banks in the middle, and
goes through the adder tree to the density and isolation logic. Results leave at the
pins in the north-west. The AXI slave, the registers and the BIST sit in the west,
next to their pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - Input stage
     - Registers the object, vertex and ``bist_start`` pins, accepts or drops
       first words, counts the deposit window and raises the error pulses
   * - Sequencer
     - Counts the cycles of an accepted event and drives the grid and candidate
       read ports by phase
   * - Weight table
     - Two halves of 64 weights of 9 bits, each with a valid bit, written from
       the vertex lane
   * - Deposit pipeline
     - Turns a bin into bank and address, multiplies pT by weight, runs the
       read-modify-write of one bank per object with hold-off and forwarding, and
       stores candidates with their primary share
   * - Occupancy map
     - One flop per bin, cleared at each accepted first word, so that bins the
       event has not written read as zero
   * - Bank collars (16 + 1)
     - Input registers, BIST multiplexers, test bypass and SRAM wrapper of each
       SRAM
   * - Cone address
     - Each bank's address and mask bit for a tile or a cone window
   * - Adder tree
     - Sums the sixteen bank words into primary, pileup and neutral sums
   * - Density
     - Collects the tile sums of a region and forms their median, or their mean
       by register
   * - Isolation
     - Removes the candidate's own part, subtracts the pileup correction, clamps
       and compares with two thresholds, which in release 1.1 are those of the
       candidate's kind
   * - Output stage
     - Result word and valid, registered at the pins
   * - AXI slave
     - AXI4-Lite on ``axi_clk``, the configuration registers, and requests to the
       core registers
   * - Core registers
     - Error status and counters, BIST control and status, on ``clk``
   * - BIST
     - One March controller for all 17 SRAMs and a comparator per SRAM

Event schedule
--------------

Cycles are counted as in COLUMNAR-ISO interface, section "Clocks and cycles", with
cycle 0 the cycle in which the first word is on ``obj_data``. A register that loads
at the end of cycle n shows its value in cycle n + 1, so the pin register holds the
first word in cycle 1. A request to an SRAM is registered in its collar at the end of
the cycle in which it is made, and the SRAM acts at the end of the next cycle. The
schedule runs from cycle 0 of an accepted event and does not depend on what the
event holds.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Phase
     - Cycles
     - What happens
   * - Vertex preload
     - -64 to -1
     - Weights are written into the back half of the weight table
   * - Deposit
     - words in 0 to 255
     - One read-modify-write of one bank per object word
   * - Drain
     - up to the end of 263
     - The last deposit write reaches its SRAM
   * - Tile reads
     - requests in 263 to 326
     - Tile t is requested in cycle 263 + t from address t of all banks
   * - Density
     - up to 336
     - The density of the last region is in its register from cycle 336
   * - Candidate reads
     - requests in 329 to 392
     - Candidate k is requested from the candidate SRAM in cycle 329 + k
   * - Cone reads
     - requests in 333 to 396
     - The cone of candidate k is requested in cycle 333 + k
   * - Results
     - 344 to 407
     - Result k is on the port in cycle 344 + k
   * - Busy
     - 2 to 408
     - The sequencer holds the engine busy, so the first word that can be
       accepted is on the port in cycle 408

The tile reads start only after the last deposit write has reached its SRAM, so the
readout takes the grid read ports without arbitration. The last cone read is done at
the end of cycle 397, before the next event's first word can clear the
occupancy map at the end of cycle 409.

Latency budget
^^^^^^^^^^^^^^

The last result is on the port in cycle 407, so the chain from the first word to it
passes 407 clock edges, those at the ends of cycles 0 to 406. Three phases move one
word per edge and take 384 of them. The other 23 are the pipeline stages that the
chain passes once: 8 for the deposit drain, 6 while the last density settles, and 9
for the cone pipeline of the last candidate. The specification allows 410 cycles, so
3 are spare.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Segment
     - Edges at the end of cycles
     - Edges
   * - Deposit words into the pin register
     - 0 to 255
     - 256
   * - Deposit drain, up to the last SRAM write
     - 256 to 263
     - 8
   * - Tile reads at the SRAMs
     - 264 to 327
     - 64
   * - Density wait
     - 328 to 333
     - 6
   * - Cone reads at the SRAMs
     - 334 to 397
     - 64
   * - Cone pipeline of the last candidate, up to the output register
     - 398 to 406
     - 9

The density wait comes from the density unit. The sum of tile 63 is in its register
in cycle 334. The density unit inserts it into the region's sorted list at the end of
that cycle and stores the density at the end of cycle 335. Candidate 0 takes its
region's density at the end of cycle 337, which leaves one cycle spare. A sorting
network of 32 inputs is at least 14 compare levels deep and could start only after
the region's last tile, which would not fit. We therefore keep the smallest half of
the region's tile sums in order as they arrive, one tile per cycle, which takes the
same cycles at 8, 16 and 32.

Pipeline stages
^^^^^^^^^^^^^^^

The tables give the register stages as built. Each row is a cycle, with the work
done in it and what is registered at its end. A deposit word is on the port in cycle
c, so the last word (c = 255) writes its bin at the end of cycle 263.

.. list-table:: Deposit, word on the port in cycle c
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Work
     - Registered at the end
   * - c
     - Word on the port
     - Pin registers
   * - c + 1
     - Accept or drop, deposit window, candidate index
     - Word registers, and at an accepted first word the weight table swap, the
       occupancy clear and the configuration copy
   * - c + 2
     - Weight lookup in the front half
     - Bin, pT and weight
   * - c + 3
     - Bin compared with the deposits 1 to 4 ahead, SRAM read request (held off on
       a match), partial products of pT and weight
     - Collar read registers, partial products
   * - c + 4
     - Primary share from the partial products
     - SRAM read, occupancy bit of the bin, share
   * - c + 5
     - 16:1 bank select, occupancy mask, the three deltas, candidate write request
     - Old word and deltas, collar write registers of the candidate SRAM
   * - c + 6
     - Older-write select, three saturating adds, 2:1 select against the loop
       result
     - Sum register, holding registers, candidate SRAM write
   * - c + 7
     - Grid write request
     - Collar write registers, occupancy bit set
   * - c + 8
     -
     - SRAM write

A later deposit to the same bin takes the earlier sum by its distance d in cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - d
     - Earlier sum taken from
     - Reason
   * - 1
     - Sum register, through the loop's 2:1 select
     - The earlier sum is formed in the cycle before
   * - 2, 3
     - Holding register d, ahead of the loop's select
     - The earlier write has not reached the SRAM when the later read is made
   * - 4
     - Holding register 4, with the SRAM read held off
     - The earlier write lands on the later read's edge
   * - 5 or more
     - SRAM
     - The earlier write landed before the later read

.. list-table:: Tile t
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Work
     - Registered at the end
   * - 262 + t
     - Tile read decoded from the slot counter
     - Read request to all banks at address t
   * - 263 + t
     -
     - Collar read registers
   * - 264 + t
     -
     - SRAM read, occupancy bits
   * - 265 + t
     - Words at the SRAM ports
     - Read data register
   * - 266 + t to 269 + t
     - Occupancy mask, then four adder levels on two lanes
     - One level per cycle
   * - 270 + t
     - Neutral and pileup lanes added
     - Tile sum
   * - 271 + t
     - Insertion into the region's sorted list, running sum
     - Sorted list, running sum
   * - 272 + t
     - Median or mean, at the region's last tile
     - Region density

.. list-table:: Candidate k, with q = 333 + k
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Work
     - Registered at the end
   * - 328 + k
     - Candidate read decoded from the slot counter
     - Candidate SRAM read request at address k
   * - 329 + k
     -
     - Collar read registers
   * - 330 + k
     -
     - SRAM read
   * - 331 + k
     - Candidate word at the SRAM port
     - Candidate register
   * - 332 + k
     - Cone window: bank addresses, enables and in-sector count
     - Grid read request, candidate fields
   * - q
     -
     - Collar read registers
   * - q + 1
     -
     - SRAM read, occupancy bits
   * - q + 2
     - Words at the SRAM ports
     - Read data register
   * - q + 3
     - Occupancy and cone mask, adder level 1, area of the eta row
     - Level 1, area
   * - q + 4
     - Adder level 2, area times count, region density selected
     - Level 2, area product, density
   * - q + 5
     - Adder level 3, density times the area product in three carry-save levels
     - Level 3, four partial rows
   * - q + 6
     - Adder level 4, two more carry-save levels
     - P and N, correction sum and carry
   * - q + 7
     - Own part removed and each part clamped at zero, correction added and
       shifted right by 10. In release 1.1 the threshold pair selected by the
       charged flag
     - Charged and neutral parts, correction. In release 1.1 the selected pair
   * - q + 8
     - Correction subtracted from the neutral part and clamped at zero, LOOSE
       times pT and TIGHT times pT reduced to sum and carry
     - Final parts, threshold sum and carry
   * - q + 9
     - Parts added and saturated to 16 bits, threshold sums added
     - Isolation, both threshold limits
   * - q + 10
     - 128 times the isolation compared with both limits, result word (with the
       charged flag in release 1.1)
     - Output register

Result k is therefore on the port in cycle q + 11 = 344 + k in both releases, and
the last grid read request is in cycle 396.

Measured figures
^^^^^^^^^^^^^^^^

These figures were measured by the bench in the sign-off function run
(``signoff run --only lock,design,bench,coverage,mutants``). The throughput and
latency figures come from ``+test=workload``, which sends six events at the
450-cycle slot, and the BIST figure comes from ``+test=bist``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Figure
     - Measured
     - Target
   * - event_interval_cycles
     - 450
     - 450 at most
   * - latency_cycles
     - 407
     - 410 at most
   * - result_gap_cycles
     - 0
     - 0, one result per cycle in the cone phase
   * - bist_cycles
     - 1,287
     - under 2,000

The cycle counts are exact for the RTL with the project's SRAM model, which returns
its word in the cycle after the read edge. That the kit's macro does so at 1.0 GHz
rests on its abstract timing view, so that part of the timing is an estimate.

Formats
-------

The object, vertex and result words are given in COLUMNAR-ISO interface, section
"Data formats". Two words stay inside the block.

.. list-table:: Grid word, one bin
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 15:0
     - Primary sum
   * - 31:16
     - Pileup sum
   * - 47:32
     - Neutral sum
   * - 63:48
     - Written as zero

.. list-table:: Candidate word, at the candidate's index
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 15:0
     - pT
   * - 20:16
     - Phi bin
   * - 25:21
     - Eta bin
   * - 26
     - Charged flag
   * - 42:27
     - Primary share of the candidate's own track, unused for a neutral
       candidate
   * - 63:43
     - Written as zero

Arithmetic
----------

The formulas are given in COLUMNAR-ISO interface, sections "Deposits", "Density" and
"Isolation". Each shift right truncates, so shares, means and the correction round
down. A weight above 256 is clamped at the vertex input, so a primary share never
exceeds its pT and the pileup share is never negative. The two shares of a track
always add up to its pT.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Quantity
     - Bits
     - Range and handling
   * - pT
     - 16
     - Unsigned
   * - Weight
     - 9
     - Clamped to 0 to 256
   * - Primary share (p * w) >> 8
     - 16
     - The product fits 24 bits since w is at most 256
   * - Pileup share p - (p * w) >> 8
     - 16
     - Not negative
   * - Bin sums
     - 16
     - Each add saturates at 0xFFFF
   * - Tile sum
     - 21
     - 32 terms of at most 0xFFFF give at most 2,097,120, so no saturation is
       needed
   * - Cone sums P and N
     - 20
     - At most 12 terms, at most 786,420
   * - Density D
     - 21
     - A median is one tile sum. A mean adds up to 26 bits before its shift
   * - D * AREA * count
     - 33
     - At most 2,097,120 * 255 * 12
   * - Correction
     - 23
     - The product shifted right by 10
   * - Charged and neutral parts
     - 20
     - Each clamped at zero after its own part is removed
   * - Isolation before saturation
     - 21
     - Saturated to 16 bits
   * - Threshold sides
     - 24
     - 128 * iso against LOOSE * pt and TIGHT * pt

A bin add saturates by forcing all ones when the 16-bit add carries out. That OR
sits in the deposit loop with the add and the select, and is a single gate level.

Grid interleave
---------------

Bin (eta, phi) lives in bank (eta mod 4) * 4 + (phi mod 4) at address (eta / 4) * 8
+ phi / 4. Any four consecutive eta values cover each value of eta mod 4 once, and
the same holds for phi. The sixteen bins of any 4 x 4 window therefore have sixteen
different pairs (eta mod 4, phi mod 4), and the bank index is a one-to-one function
of that pair, so each bank holds exactly one bin of the window. A tile is a window
aligned to a multiple of 4, so tile t sits at address t in all sixteen banks.

For a window with origin (e0, p0), the bank with eta residue i holds the window row
(i - e0) mod 4. Its eta block is e0 / 4, plus one when i is below e0 mod 4. The phi
side works the same way. The cone address logic forms this with a small add per
bank, and the sum does not depend on the order of the banks, so each bank's word is
masked by the mask bit of its window position and goes straight into the adder tree
without a crossbar.

As an example, a candidate at (10, 6) has the cone window eta 9 to 12 and phi 5 to
8, with origin (9, 5). The table gives bank and address for each bin. The four
corners are masked and the candidate's own bin is (10, 6).

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 16 21 21 21 21

   * -
     - phi 5
     - phi 6
     - phi 7
     - phi 8
   * - eta 9
     - bank 5, 17 (corner)
     - bank 6, 17
     - bank 7, 17
     - bank 4, 18 (corner)
   * - eta 10
     - bank 9, 17
     - bank 10, 17 (own bin)
     - bank 11, 17
     - bank 8, 18
   * - eta 11
     - bank 13, 17
     - bank 14, 17
     - bank 15, 17
     - bank 12, 18
   * - eta 12
     - bank 1, 25 (corner)
     - bank 2, 25
     - bank 3, 25
     - bank 0, 26 (corner)

The cone mask is the 4 x 4 window without its four corners. A position is also
masked when its bin lies outside the sector, that is, when its eta or phi is below 0
or above 31. Because the candidate sits at row 1 and column 1 of its window, the
in-sector count depends on the side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Candidate position
     - Cone bins in the sector
   * - Inside the sector, away from its edges
     - 12
   * - Eta 0 or phi 0, not at a corner of the sector
     - 10
   * - Eta 31 or phi 31, not at a corner of the sector
     - 6
   * - (0, 0)
     - 8
   * - (0, 31) and (31, 0)
     - 5
   * - (31, 31)
     - 3

Deposits
--------

Weight table
^^^^^^^^^^^^

Vertex words are written into the back half of the weight table, with the weight
clamped to 256 and the entry's valid bit set. Tracks and candidates read the front
half, and an entry without its valid bit reads as zero. At an accepted first word
the halves swap and the new back half has all its valid bits cleared, so a vertex
that an event does not send counts as weight zero rather than an older weight.

At a dropped first word the halves do not swap, but the valid bits of the back half
are cleared all the same. Without that clear, the weights sent for the dropped event
would stay valid and be used by the next accepted event. The port-level rules,
including which cycle a vertex word belongs to, are in COLUMNAR-ISO interface,
section "Vertex weights".

Occupancy map
^^^^^^^^^^^^^

The SRAMs are never cleared. Instead, the occupancy map holds one bit per bin and is
cleared in one cycle at each accepted first word. Each deposit write sets its bin's
bit, and each read of the grid, by the deposit pipeline, a tile or a cone, takes the
bit for the bank and address it reads and treats the word as zero when the bit is
clear. SRAM content left by an earlier event, by reset or by the BIST is therefore
never seen. A value forwarded inside the deposit pipeline is always from the current
event and needs no check.

Read-modify-write hazard
^^^^^^^^^^^^^^^^^^^^^^^^

The deposit loop closes in one cycle, from the sum register through a 16-bit add and
a 2:1 select back to the sum register. Each of the three sums of a word has its own
loop. The write lands four edges after the read of the same object, so a later
object to the same bin can read before the earlier write has landed, or on the very
edge on which it lands. In the first case the SRAM returns the old word. In the
second the SRAM sees a read and a write of one address on one edge, which the
project's SRAM model reports as an error, and the read data is not defined.

To avoid both, each read is compared, by bank and address, with every write still
in flight that lands on or after the read's edge, the one landing on the same edge
included. On a match the SRAM read of that bank is held off and the newest
matching write is used instead of the SRAM word. When that write belongs to the
object directly ahead, its value is still in the sum register and the loop's select
takes it. An older write is taken from a holding register, which keeps each sum
until it has landed, and is selected ahead of the loop into the old-word register,
outside the one-cycle loop. The newest matching write already contains all older
ones, so one forwarded value is enough.

For example, take three tracks to bin (13, 6), which is bank 6 at address 25, in
cycles 40, 41 and 45. The word of cycle 41 reads one edge after the word of cycle
40, finds that write in flight, and takes the sum from the sum register. The word of
cycle 45 reads five edges after the first one. The write of cycle 40 has landed by
then, but the write of cycle 41 lands on the same edge as this read, so the read is
held off and the value of cycle 41 comes from the holding register.

Candidates are not deposited. A candidate word is written into the candidate SRAM at
its index, together with its primary share, looked up in the same weight table. Each
address is written once per event, at the latest at the end of cycle 261, and read
only from cycle 329, so the candidate SRAM has no such hazard.

Density
-------

The tile sums arrive in tile order, which is eta-major, so a region of
TILES_PER_REGION consecutive tiles is a band of eta. The density unit keeps the
smallest half of the current region's tile sums in order as they arrive, together
with their running sum, takes the lower median or the mean when the region is
complete, and holds one density register per region for the isolation.

.. list-table::
   :header-rows: 1
   :widths: 28 18 22 16 16

   * - TILES_PER_REGION
     - Regions
     - Eta bins per region
     - Median index
     - Mean shift
   * - 8
     - 8
     - 4
     - 3
     - 3
   * - 16
     - 4
     - 8
     - 7
     - 4
   * - 32
     - 2
     - 16
     - 15
     - 5

TILES_PER_REGION changes the size of the sorted list and nothing in the schedule or
throughput. The list moves the cell count by only about 1,100 cells between 8 and
32, so TILES_PER_REGION cannot bring the block to 50,000 cells on its own. The first
synthesis at 16 gave 37,742 cells, so we build with 32, the value nearest 50,000.
The counts are kept in the run records.

Isolation
---------

For each candidate the adder tree gives the cone sums P and N over the unmasked cone
bins. The isolation then removes the candidate's own part, which is its stored
primary share from P for a charged candidate and its pT from N for a neutral one,
and clamps each part at zero. The neutral part loses the correction, the region's
density times the area per cone bin of the candidate's eta row times its count of
in-sector cone bins, and is clamped at zero again. The charged and neutral parts are
added and saturated to 16 bits, and the two flags compare the isolation with the
loose and tight fractions of the candidate's pT.

With the registers at their reset values (LOOSE 0.5, TIGHT 0.25, one bin of area per
cone bin), take a neutral candidate of pT 200 at (10, 6) in a region of density 64,
which is a tile sum, so 4 per bin. Its cone holds P = 80 and N = 260, which includes
the candidate's 200. The neutral part is 60, the correction is (64 * 64 * 12) >> 10
= 48, and the isolation is 80 + 12 = 92. The candidate passes the loose threshold
(128 * 92 = 11,776 is at most 64 * 200 = 12,800) and fails the tight one (at most
6,400). In release 1.1 this neutral candidate takes its pair from
``NEUTRAL_THRESHOLDS``, whose reset value is the same, so it gives the same flags.

Configuration and registers
---------------------------

The configuration registers (density mode, thresholds and area table, and in release
1.1 the neutral thresholds) live on ``axi_clk``. At each accepted first word the core
copies them into a set of registers in cycle 1, but only while ``axi_rst_n`` is
high, so a write in mid-event only affects later events. The core works from this
copy for the whole event.

The registers that the core writes or acts on (error status, error counters, BIST
control and status) live on ``clk``, so that no one-cycle event of the clk domain has
to be caught by ``axi_clk``. The AXI slave reaches them by a request that the core
acknowledges. The request and the acknowledge are levels held until the other side
has seen them, and because the two clocks share edges, each path of this handshake
is timed as an ordinary synchronous path. There are no synchronizers and no timing
exceptions between the domains.

Resets
------

Each domain has a synchronous, active-low reset of its own, and either can be
asserted alone. The port behaviour is in COLUMNAR-ISO interface, section "Resets".
No flop has an asynchronous reset, because the kit's scan flops have none.

``rst_n`` alone returns the clk domain to idle. The sequencer stops, an event or a
BIST run in progress is abandoned, and ``res_valid`` falls. The error status and
counters, the BIST controller and status, the weight table's valid bits and the
configuration copy are reset. The input stage then counts 64 cycles before it
accepts a first word, so that the first event has had a full preload window. The
SRAMs, the occupancy map, the weights themselves and the data path registers have no
reset, because the valid bits, the occupancy clear at each accepted first word and
the valid flags of the pipelines make their content irrelevant. Meanwhile the AXI
slave goes on, and answers an access to a clk-domain register with SLVERR.

``axi_rst_n`` alone returns the AXI slave to idle with all ready and response valid
outputs low, and sets the configuration registers to their reset values. The core
goes on with events and BIST runs and keeps its last configuration copy, because no
copy is taken while ``axi_rst_n`` is low.

Test
----

Memory BIST
^^^^^^^^^^^

One controller runs March C- on all 17 SRAMs at once, at speed, with the same
address and data on all SRAMs and a comparator on each read port. It performs one
operation per cycle, so it never reads and writes one address on one edge. March C-
takes 10 operations per word, which is 640 cycles for 64 words, and it runs once
with a background of zeros and once with the checkerboard 0x5555_5555_5555_5555, so
a run issues 1,280 operations. A start from the pin adds one cycle for the pin
register and one for the start. After the last operation is issued, five edges carry
its read through the collar register, the SRAM, the compare register and the fail
bit into pass and done. That gives the 1,287 cycles of section "Measured figures".

A run starts only when the engine is idle, from a register write or at the first
idle cycle in which the ``bist_start`` level is high. When a first word and a start
meet in one idle cycle, the first word wins. The pin starts one run per assertion.
While the BIST runs, the collars give it the SRAM ports, first words are dropped,
``res_valid`` stays low and vertex words go on into the weight table.

The fail bits are cleared when a run starts, and a failing compare sets that SRAM's
sticky fail bit at once, so the bits fill in during the run. ``bist_pass`` and done
stay low until the end of the run, and ``bist_pass`` then rises when no bit is set.
Done and pass then hold until the next run or ``rst_n``. No clearing is needed
afterwards, because the occupancy map masks the grid and the candidate SRAM is
written before it is read.

Scan
^^^^

The flops are SDFH scan flops. The scan flops counted in the outline form 16 chains
of about 625 flops, balanced within 5%, which shift in about 6.25 us at 100 MHz. The
chains are stitched by location after placement by the project's own script, because
the flow's scan insertion does not serve ASAP7. The SDFH flop drives the chain from
its inverting QN output, so the chain data inverts at every flop and the pattern
generator must know each chain's inversion. A chain that passes from one clock to
the other gets a lockup latch. Inside a chain the flops are grouped by the clock gate
whose branch clocks them, so that a chain steps between two branches only where its
strip of the core holds both, and each step that remains is a hold path across the
difference between the branches (section "Clock tree"). The scan ports exist in the
RTL from the start, with ``scan_out`` tied low until the chains are stitched.

In test mode each collar bypasses its SRAM. It holds the SRAM's read and write
enables low and replaces the read data with the collar's registered write data, so
the logic on both sides of each SRAM is controlled and observed by scan, and scan
never makes an SRAM see a read and a write of one address on one edge. The clock
gates (ICG cells behind a wrapper) take ``scan_en`` as their test enable, so the
gated clocks run during shift.

Modes
^^^^^

Each mode has an SDC file. Case analysis holds only what the mode fixes, so that the
paths the mode uses are all timed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Mode
     - Clocks
     - Held by case analysis
     - Timed
   * - func
     - ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - The functional paths, and the switch between the functional and BIST
       ports of the collars, since the BIST select is left free
   * - scan_shift
     - ``clk`` and ``axi_clk`` 10 ns
     - ``test_mode`` = 1
     - Shift and capture, the capture paths through the SRAM bypass included,
       since ``scan_en`` is left free
   * - bist
     - ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST select active
     - The BIST paths to and from the SRAMs at speed

``scan_en`` is left free in scan_shift on purpose. Held at 1, it would leave the
capture paths, those through the SRAM bypass included, timed in no mode.

Clocks and timing
-----------------

``clk`` runs the whole design except the AXI slave and its registers, which run on
``axi_clk``. Both come from one root with rising edges aligned, and every path
between them is timed as a synchronous path. The chip may deliver the two clocks to
the block's pins with an arrival difference of up to 25 ps, in either direction.
That difference is added to the uncertainty of all paths between the two clocks, for
setup and for hold, in every mode.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Setup uncertainty
     - Hold uncertainty
   * - Within ``clk`` or within ``axi_clk``
     - 30 ps
     - 8 ps
   * - Between ``clk`` and ``axi_clk``, either direction
     - 55 ps
     - 33 ps

Setup is met at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and at FF. The SRAM
has only a typical Liberty view, so its delays and its setup and hold checks take a
10% derate in the pessimistic direction (its 50 ps of setup and of hold are timed as
55 ps at SS and FF), and each figure that rests on them is an estimate. At most 32% of the cells may be SLVT, and LVT cells
are unrestricted. The port budgets are given in COLUMNAR-ISO integration notes,
section "Port budgets".

Floorplan
---------

Outline
^^^^^^^

The outline is a 2:1 rectangle with the long edge north, sized for 46% utilization
of standard cells and SRAMs over the core. It is derived from the first synthesis
and fixed at RTL freeze. The plan values are below. The SRAM area follows from the
macro's abstract and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Plan value
   * - Scan flops, 10,000 at 0.36 um2 (SDFHx1, 1.35 x 0.27 um)
     - 3,600 um2
   * - Other cells, about 40,000
     - 3,400 um2
   * - Standard cells
     - about 7,000 um2
   * - SRAMs, 17 x 8.36 x 28 um
     - 3,979 um2
   * - Cells and SRAMs
     - about 10,980 um2
   * - Core at 46%
     - about 23,870 um2
   * - 2:1 core, w = 2h and 2h^2 = 23,870 um2
     - 218.5 x 109.2 um
   * - On whole rows and sites (405 rows of 0.27 um, 4,050 sites of 0.054 um)
     - 218.7 x 109.35 um, 45.9%

So the core is near 220 x 110 um. The die adds a small margin for the pins.

The first estimate of 50,000 cells did not hold. With TILES_PER_REGION at its
largest, 32, synthesis gives about 42,000 cells with about 8,200 flops, so the
planned size is about 42,000 cells, and the specification's cell ceiling of 84,000
is twice that. No logic is added to reach a size. At RTL freeze the first synthesis
at 46% gave the outline that is now fixed, a die of 216.00 x 108.00 um (23,328 um2)
with a core of 211.68 x 103.68 um. The outline is set by flow/floorplan.tcl, and the
floorplan check in CI holds the placed design to it.

Macro placement
^^^^^^^^^^^^^^^

Each cone read brings a word from all sixteen banks into one adder tree in each
cycle, so the bank placement sets the wire length of the critical read path. The
sixteen grid banks form one cluster of two rows of eight, with the adder tree in a
band between the rows. In each row the banks stand in mirrored pairs whose pin edges
face each other across a shared pin channel, where the two collars sit. Pairs stand
back to back. The read data of each bank thus runs down its pin channel into the
tree band, and the paths from all banks are short and alike.

The macro's signal pins are on its west edge on M4, and its read data pins are at
the south end of that edge. The west bank of a pair is therefore flipped about the y
axis, so that its pins face east. The north row is placed upright and the south row
is flipped about the x axis, which brings the read data of both rows to the tree
band.

Channels between SRAMs are either at least 15 um wide, with tap cells, or fully
blocked, because short rows beside a macro get no tap otherwise. The plan below
meets this with 15 um pin channels, abutted backs and a 20 um tree band.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Plan value
   * - Pair, 8.36 + 15 + 8.36 um
     - 31.72 um wide
   * - Row of four pairs, backs abutted
     - 126.88 x 28 um
   * - Cluster, two rows and the tree band
     - 126.88 x 76 um

The candidate SRAM sits east of the cluster, level with its north row, between
the object input and the cone address logic, upright with its pins facing the
cluster and at least 15 um from the nearest bank. The placement, halos and pin
channels are written as scripts that find the SRAMs by query.

Pins
^^^^

The north edge carries the three streams, west to east in the correlator's order,
result, vertex and object, each LSB first. The result pins sit above the output
stage and the object pins above the input stage. The west edge carries AXI4-Lite,
the clocks and resets, and the scan and BIST pins, with the clock pins near the
middle of the edge. North pins are on M5 and west pins on M4. The exact order is
given in COLUMNAR-ISO integration notes, section "Pins".

Power grid
----------

Signals use M1 to M7. The supply grid has rails on M1 and M2 along the rows, straps
on M5, M6 and M7 over the logic and over the SRAMs, and a mesh on M8 and M9. The
SRAMs block M1 to M4 only, so the M5 straps cross them and pick up their supply pins
on M4, and signals can pass over them on M5 to M7. The static IR analysis feeds each
supply at points on its M9 straps on a 50 um pitch, as bumps would. The VDD sites
form a 50 um lattice centred on the die and the VSS sites the same lattice moved by
25 um in both directions, which gives 15 VDD and 8 VSS feed points, each moved onto
the nearest strap of its own net (flow/power_sources.tcl writes them into the
sign-off configuration). The grid is sized for 2.5% static drop at those points,
which keeps margin on the specification's limit of 3%.
The analysis counts each SRAM as 1.629 mW (estimate, abstract model), which is the
specification's 1.5 mW and the kit's leakage of 0.129 mW that the SRAM view keeps, and
the logic at the activity of the sustained workload run.

Clock tree
----------

The ``clk`` tree drives about 8,000 flops, 22 clock gates and the 34 SRAM clock pins
from one root at the west edge. The clock gates sit on the weight table halves, the
occupancy map, the tile collection and median logic, the configuration copy and the
BIST. The ``axi_clk`` tree is small, and delay buffers at its root match its mean
insertion to that of ``clk``, so that paths between the domains see little skew
inside the block.

We derive the targets from the floorplan. The tree builder puts its root buffer at
the centre of the registers, about 105 um east of the pin, and an H-tree then
reaches the farthest leaf through about 53 + 26 + 26 + 13 + 7 um. That is about
230 um of wire from the pin, or seven buffer stages of about 35 ps at SS with a
BUFx12f every 35 um on M5. The pin's own transition, with the BUFx4 driver that the
constraints assume, adds about 55 ps. The targets are therefore:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - Mean insertion of the ``clk`` registers
     - 300 ps
     - 190 ps
   * - Skew over all ``clk`` registers, gated or not
     - 40 ps
     - 25 ps
   * - Mean of each gated branch against the free tree
     - within 10 ps
     - within 10 ps

The skew targets keep hold repair to a few paths. At FF a flop's clock to QN takes
about 28 ps, the hold time is about 6 ps and the uncertainty 8 ps (run r10, path
from ``correction_rows[4]`` to ``kept[0][23]``). A scan step, QN straight to SI,
therefore holds without a buffer while its capture clock is at most about 14 ps
later than its launch clock, and a data path with one more cell (about 15 ps) holds
across about 29 ps. The chains keep their steps inside one branch wherever they can
(section "Scan"), so the gated branches' means must lie within 10 ps of the free
tree's, and the whole register tree within 25 ps at FF. At SS the delays are about
1.6 times those at FF, which gives 40 ps. flow/figures.tcl measures each figure on
the final database and prints it with its target.

The tree builder treats the clock gates as sinks of their own tree and balances that
tree against the register tree by a delay buffer at the register tree's root. The
tree uses BUFx12f and BUFx16f under a BUFx24 root, because BUFx24 at every level
took 40 to 48 ps a stage at SS.

We keep the SRAMs off the tree builder's macro tree, which clocked them about 150 ps
ahead of their collars. Each SRAM instead gets a BUFx24 beside its clock pins, fed
from the register tree five levels above the leaf of its collar, so that it sees its
clock about 100 ps ahead of the collar registers. Its inputs need 50 ps of hold at
every corner, which the short collar-to-SRAM paths cannot give otherwise. These
seventeen taps load the register tree's trunk after the tree builder has balanced
it, which left every gated branch early, by up to 43 ps at SS in run r10's estimate.
The clock tree stage therefore measures each gated branch against the free tree on
placement parasitics and puts delay buffers (BUFx2, about 12 ps each at SS) ahead
of each clock gate whose branch is more than 6 ps early. In run r12 this took 37
buffers and left every branch between 0.5 ps early and 10.6 ps late.

Hold closure
------------

The flow repairs timing after the tree with both corners loaded and placement
parasitics. The last hold misses show only on extracted parasitics, which is how
sign-off times the block, so a scripted ECO on the routed database
(flow/eco_hold.tcl, ``make eco``) closes them. It runs in sessions of its own:

- Extraction writes a SPEF and discards its database, because RCX rewrites the wires
  of every net that it extracts.
- The repair session reads that SPEF for the slow and the fast corner together. It
  buffers the scan ports that the chain stitch joined straight to a flop, repairs
  the slew of the scan_en and test_mode trees with their case analysis lifted, and
  then repairs slew and hold in scan_shift, func and bist, with 8 ps of hold
  margin. Since both corners are loaded, no hold buffer is allowed to cost setup at
  SS. Cells that the repair left alone are locked while the new ones are legalized.
  The stage stops if setup at SS is negative in any mode.
- Only the nets whose pins changed, or whose M1 and M2 wires cross a new or moved
  cell, lose their wires. They get guides from an incremental global route and are
  routed into the kept wires. When the router stops on a pin without access
  (DRT-1231), the nets beside that cell lose their wires too, and the route runs
  again in a new session.
- The routed block is filled, extracted again and checked once more for setup at
  SS. The count of clock nets whose wires the router changed is reported, since the
  router rips up clock nets beside the changed ones and nothing holds them.

The same stage renames the nets behind the axi_clk delay buffers, whose names equal
the buffers' own and cannot stand in a Verilog netlist.

Release 1.1
-----------

Release 1.1 gives neutral candidates a threshold pair of their own, because electron
and photon isolation are cut at different fractions of pT. It is made as an ECO on
the signed-off 1.0 layout and changes no port, pin, SRAM, clock or the outline.
The plan's estimate was about 50 flops and 150 to 250 cells. The patch has 52 flops
and 406 cells in all, under 1% of the block, because the read multiplexer of the AXI
slave is taken whole from the new netlist (run r15). The sizes, counts and run figures
elsewhere in this plan are those of release 1.0.

.. list-table:: Registers that differ by release
   :header-rows: 1
   :widths: 10 22 26 42

   * - Address
     - Register
     - Release 1.0
     - Release 1.1
   * - 0x000
     - ``ID``
     - Reads 0xC150_0001
     - Reads 0xC150_0002
   * - 0x008
     - ``THRESHOLDS``
     - Pair of every candidate
     - Pair of charged candidates
   * - 0x00C
     - ``NEUTRAL_THRESHOLDS``
     - Unmapped, answers SLVERR
     - RW on ``axi_clk``, reset 0x0000_2040, [7:0] ``LOOSE`` and [15:8]
       ``TIGHT`` of neutral candidates in units of 1/128, written per byte as
       ``THRESHOLDS``

.. list-table:: Result word bits that differ by release
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Release 1.0
     - Release 1.1
   * - 50
     - Zero
     - ``charged``, the candidate's charged flag
   * - 63:51
     - Zero
     - Zero

The full register map and result word are in COLUMNAR-ISO interface, sections
"AXI4-Lite registers" and "Result word".

``NEUTRAL_THRESHOLDS`` sits in the AXI slave beside ``THRESHOLDS``, and its copy
sits with the rest of the configuration copy behind the same clock gate. It is
copied at each accepted first word, in the same cycle as the other registers and
only while ``axi_rst_n`` is high. ``axi_rst_n`` asserted alone sets the register to
its reset value and keeps the copy, and ``rst_n`` asserted alone resets the copy to
0x2040 and keeps the register. Each register is copied as it stands, and nothing
holds the copy back while only one of the two threshold registers has been written.
An event whose copy falls between a write of ``THRESHOLDS`` and a write of
``NEUTRAL_THRESHOLDS`` therefore runs on one new and one old pair.

The isolation selects the pair by the candidate's charged flag in stage q + 7 and
registers it at the end of that stage, beside the pT that the threshold rows take.
The threshold rows of stage q + 8 are unchanged and take the selected pair in place
of the copied ``THRESHOLDS``. The pair reaches them from a register, as the copy
did in release 1.0, so the rows see the same kind of path and no stage is added. The
charged flag, which release 1.0 carried only to stage q + 7, is carried on to the
output register for bit 50. Its output flop sits with the other result flops at the
north pins, on their clock.

The schedule is unchanged, so result k stays on the port in cycle 344 + k and the
cycle counts of section "Measured figures" are the same in both releases.

Release 1.2
-----------

Release 1.2 builds release 1.1's function again from its RTL, through release 1.0's
synthesis settings, floorplan, placement, scan, routing and hold scripts, with a
``clk`` tree of its own (flow/clock_tree). It has no ECO cells, and its ``ID`` stays
0xC150_0002. The tree of releases 1.0 and 1.1 missed the targets of section "Clock
tree" for the reasons given there: the tree builder's 48 ps root delay buffer, the
SRAM taps loading its trunk after it was balanced, and the delay buffers ahead of the
clock gates, seven stages after the pin in all.

The tree is planned after global placement and ahead of the scan stitch:

- The taps follow the stitch's strips. The flops, sorted from west to east, are cut
  into eight columns of two chains each, and each column into rows of about 350
  ``clk`` flops at the stitch's 5.4 um bands, which gives 23 taps (the west column
  holds most ``axi_clk`` flops and has two). A chain then changes tap only where it
  passes from one row to the next.
- Free flops of a tap are cut into leaf clusters of about 30, each with a buffer at
  its centre. A clock gate is a leaf driver itself: it gets one copy for each cluster
  of about 16 of its flops in a tap, on that tap, and a handful of flops in a tap join
  the gate's copy in the nearest tap. A copy shares the gate's enable and test
  enable. The stitch then groups each chain by gate copy.
- The root buffer sits at the pin, the trunk buffer at the centre of the H level, one
  H level serves the four pairs of tap columns and the second the taps. Root to
  register is five buffer stages. These nets run on M6 and M7 at double width and
  spacing, and the leaf nets on the signal layers.
- Each SRAM keeps a buffer beside its clock pins, fed from one of two row buffers
  that the root drives beside the trunk, three stages against the registers' five.

The tree builder builds only ``axi_clk``: on a leaf net of 42 registers it added a
root buffer and a level of four buffers, two stages that the budget has no room for.
The tree step then sizes each leaf driver and tap buffer so that every leaf branch
comes within 4 ps of the free registers of its own tap and the taps come together,
first on placement and then on global-route parasitics, with a BUFx2 ahead of a
branch that is still over 20 ps early. Delay cells at the ``axi_clk`` root match its
mean insertion to ``clk``'s. The budget, the figures at each step and what misses
are in run r18.

Estimates
---------

Figures that rest on the abstract SRAM model are estimates. This covers the
SRAM timing arcs with their derate, the SRAM power of 17 x 1.629 mW = 27.7 mW, the
static IR drop, and the SRAM area in the outline. The pipeline depths, the latency
and the BIST cycle count are measured on the RTL (section "Measured figures"). The
cell counts, areas and chain lengths in this plan are plan values until synthesis
and placement measure them, and the measured figures are reported in the README and
the run records.
