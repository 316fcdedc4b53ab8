# Hand-off views of the final database: Liberty timing model at one corner per session,
# or the abstract LEF and netlist.
# Environment: VIEWS_ODB, VIEWS_SPEF, VIEWS_SDC, VIEWS_DIR, VIEWS_CORNER (slow, fast or lef).

set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set dir $::env(VIEWS_DIR)

if {$corner eq "lef"} {
  read_db $::env(VIEWS_ODB)
  source [file dirname [info script]]/../tests/scan/physical_cells.tcl
  write_abstract_lef -bloat_occupied_layers $dir/columnar_iso.lef
  write_verilog -remove_cells [physical_masters] $dir/columnar_iso.v
  exit
}

# Only this corner's cells are loaded, so that the fast view gets fast delays.
set tag [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name columnar_iso_$corner -cell_name columnar_iso $dir/columnar_iso_$corner.lib
