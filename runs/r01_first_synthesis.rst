r01: first synthesis and TILES_PER_REGION
=========================================

The first synthesis of the full design, at the slow corner with LVT, RVT and SLVT
cells, no adder map and Yosys' own adder mapping, gave 37,742 cells including the
17 SRAMs, at the planned TILES_PER_REGION of 16::

    37742 8.84E+03 cells
       17  3.9E+03   fakeregfile_64x64
    Chip area for module '\columnar_iso': 8843.592020

The density unit keeps the smallest half of a region's tile sums in an insertion
list rather than a full sorting network, because the fixed result cycle leaves no
room for a 15-level network after the last tile. The list moves the count by only
about 1,100 cells between 8 and 32 (generic mapping of the readout: 10,611 at 8,
10,754 at 16, 11,688 at 32), so TILES_PER_REGION cannot reach 50,000 cells. We
set it to 32, the value nearest 50,000. No logic was added to reach a size.

.. list-table::
   :header-rows: 1

   * - TILES_PER_REGION
     - Cells after synthesis
     - Run
   * - 16
     - 37,742
     - r01
   * - 32
     - 39,711
     - r03 (with later RTL changes)
   * - 32
     - 41,828
     - r04 (accept from flops, collar registers kept)
