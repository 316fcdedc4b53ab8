# SRAM clock pins leave the clock net before the tree is built

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# their collar registers. They are joined to the collar's leaf net after the tree instead.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# Clock wires go on M5 and above, which has about a third of the platform's estimate.
set_wire_rc -clock -layer M5
