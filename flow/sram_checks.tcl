# The SRAM's setup and hold checks as the constraints time them, at one corner and in one
# mode per session: the worst hold and the worst setup path into any SRAM input, with the
# library time that the path's check carries. The SRAM's Liberty gives 50 ps for each, and
# the typical-only view's 10% derate must make both 55 ps (COLUMNAR-ISO design plan,
# section "Clocks and timing"). The session fails when either check reads otherwise, when
# no SRAM input is timed, or when a report lacks its line.
# Environment: FLOW_HOME, CHECKS_ODB, CHECKS_SPEF, CHECKS_SDC, CHECKS_CORNER (slow or fast),
# CHECKS_OUT (the report),
# CHECKS_BAD=1 to read the SDC without its check derate first, for the check's own test.

set kit $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $::env(CHECKS_CORNER)]
set wanted 55.00

# The kit holds a second, later SIMPLE_RVT_FF library. Only the first of each set is read.
set loaded {}
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> family
  if {$family in $loaded} continue
  lappend loaded $family
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(CHECKS_ODB)
read_spef $::env(CHECKS_SPEF)
set ::clock_tree_built 1
set sdc $::env(CHECKS_SDC)
if {[info exists ::env(CHECKS_BAD)] && $::env(CHECKS_BAD) == 1} {
  set copy [file join [file dirname [file normalize $::env(CHECKS_OUT)]] bad.sdc]
  set text [read [open $sdc]]
  set kept {}
  foreach line [split $text \n] {
    if {![string match "set_timing_derate -cell_check*" $line]} { lappend kept $line }
  }
  set file [open $copy w]
  puts $file [join $kept \n]
  close $file
  set sdc $copy
}
read_sdc $sdc

set pins {}
foreach inst [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![string match *clk [get_full_name $pin]]} { lappend pins $pin }
  }
}
set out [open $::env(CHECKS_OUT) w]
set failed 0
if {[llength $pins] != 17 * 142} {
  puts $out "FAIL  inputs  [llength $pins] SRAM inputs found, 2414 expected"
  incr failed
}
foreach {check delay} {hold min setup max} {
  set path [file join [file dirname [file normalize $::env(CHECKS_OUT)]] [file rootname [file tail $::env(CHECKS_OUT)]]_$check.txt]
  report_checks -to $pins -path_delay $delay -format full -digits 2 > $path
  set report [read [open $path]]
  puts $out $report
  if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+library (hold|setup) time$} $report -> time]} {
    puts $out "FAIL  $check  no library $check time in the report"
    incr failed
    continue
  }
  set time [format %.2f [expr {abs($time)}]]
  if {$time == $wanted} {
    puts $out "PASS  $check  library $check time $time ps at $tag"
  } else {
    puts $out "FAIL  $check  library $check time $time ps at $tag, $wanted wanted"
    incr failed
  }
}
close $out
exit [expr {$failed ? 1 : 0}]
