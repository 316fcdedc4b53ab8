# Worst slacks of one mode at one corner, overall and at the ports, for the check of the
# stand-alone SDCs (make views-sdc). Runs in two tools:
#   openroad: the final database with the committed SDC of the mode, as sign-off reads it;
#   sta:      the netlist view with the stand-alone SDC of the mode and corner, as an
#             integrator reads it, in a plain OpenSTA session.
# Both read the SPEF of the final layout. The result goes to VIEWS_RESULT as one line:
#   mode corner setup S hold H in_setup S in_hold H out_setup S out_hold H
# Environment: FLOW_HOME, VIEWS_DIR, VIEWS_MODE, VIEWS_CORNER (slow or fast), VIEWS_RESULT;
# for openroad also VIEWS_ODB and VIEWS_SDC (the committed SDC of the mode).

set kit $::env(FLOW_HOME)/platforms/asap7
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set tool [expr {[info commands read_db] ne "" ? "openroad" : "sta"}]

# The same library set as the views and sign-off: the first of each family.
set loaded {}
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> family
  if {$family in $loaded} continue
  lappend loaded $family
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib

if {$tool eq "openroad"} {
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_DIR)/columnar_iso.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_verilog $::env(VIEWS_DIR)/columnar_iso.v
  link_design columnar_iso
  read_spef $::env(VIEWS_DIR)/columnar_iso.spef
  read_sdc $::env(VIEWS_DIR)/constraints/${mode}_$corner.sdc
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {![llength $paths]} {
    error "no $side path for: $args"
  }
  set slacks [lmap path $paths {get_property $path slack}]
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk axi_clk}} {
    lappend inputs $port
  }
}
set line [list $mode $corner \
  setup [worst max] hold [worst min] \
  in_setup [worst max -from $inputs] in_hold [worst min -from $inputs] \
  out_setup [worst max -to [all_outputs]] out_hold [worst min -to [all_outputs]]]
set handle [open $::env(VIEWS_RESULT) w]
puts $handle $line
close $handle
puts "views_timing: $tool $line"
