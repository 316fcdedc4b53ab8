r02: first placement misses on the event accept
================================================

The first placement with scan flops, clock gates, OCV and uncertainty in place
missed setup by 35 ps::

    worst slack max -35.2
    tns max -4978.5
    failing setup endpoints 350

All 349 failing flop endpoints were in the weight table and the occupancy map.
The path ran from the registered ``rst_n`` through the first-word accept logic
(OR3, OR2, OR4) and then a buffer tree to the 1,280 weight-table flops and the
1,024 occupancy flops, 9 to 12 levels, most of them buffers. The decision and its
fan-out to 2,300 flops shared one cycle.

A rerun of the same logic (r03) met by 66 ps, so the margin depended on how the
buffer tree came out. We fixed it in the RTL rather than by flow settings (r04):
the weight table takes its writes and clears from command flops decided one cycle
ahead, and each occupancy bank has its own clear flop and clock gate.

The die of this run was 207.41 x 105.84 um, a 1.96 ratio, because the margins were
added to a 2:1 core. The floorplan script now makes the die the 2:1 rectangle.
