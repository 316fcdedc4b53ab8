# Hand-off views of the final database: Liberty timing model at one corner per session,
# or the abstract LEF and netlist.
# Environment: VIEWS_ODB, VIEWS_SPEF, VIEWS_SDC, VIEWS_DIR, VIEWS_CORNER (slow, fast or lef).

set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set dir $::env(VIEWS_DIR)

if {$corner eq "lef"} {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]

  # M8 supply pins
  # The writer takes supply pins from the block terminals, which the grid made on M9
  # only. The M8 straps are added as pins in memory, so that the chip can also connect
  # there.
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    $bpin setPlacementStatus FIRM
  }

  set lef $dir/columnar_iso.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # obstructions
  # The writer obstructs the bounding box of what is drawn, on the implant layers and on
  # M8 and M9 as well, and leaves a strip free along the south and east edges. The block
  # is obstructed instead as a whole on M1 to M7, and M8 and M9 stay free between the
  # supply pins.
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set outline [format "0 0 %g %g" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n     RECT  $outline ;\n"
  }
  append obstructions "  END\nEND columnar_iso"
  if {![regsub {  OBS\n.*?\n  END\nEND columnar_iso} $text $obstructions text]} {
    error "no obstruction section in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle

  source [file dirname [info script]]/../tests/scan/physical_cells.tcl
  write_verilog -remove_cells [physical_masters] $dir/columnar_iso.v
  exit
}

# Only this corner's cells are loaded, so that the fast view gets fast delays.
set tag [dict get {slow SS fast FF} $corner]
# The kit holds a second, later SIMPLE_RVT_FF library. Only the first of each set is
# read, as sign-off does, to avoid two definitions of one library.
set loaded {}
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> family
  if {$family in $loaded} continue
  lappend loaded $family
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set lib $dir/columnar_iso_$corner.lib
write_timing_model -library_name columnar_iso_$corner -cell_name columnar_iso $lib

# estimate note
# write_timing_model has no option for a comment, so the note is put into the text.
set note "Estimate: every path through the 17 fakeregfile_64x64 SRAMs rests on the PDK's typical-only SRAM model (10% derate on its own delays)."
set handle [open $lib]
set text [read $handle]
close $handle
set header "/* columnar_iso at $tag, written by write_timing_model from the final layout, its SPEF and\n   the functional constraints without their driving cell.\n   $note */\n"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no comment attribute in $lib"
}
set handle [open $lib w]
puts -nonewline $handle $header$text
close $handle
