# Placed timing at the slow corner in functional mode, cell mix, and a placement picture

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set kit /opt/orfs/flow/platforms/asap7

foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $results/3_place.odb
read_sdc constraints/func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
set out [open $reports/place_timing.txt a]
puts $out "failing setup endpoints [sta::endpoint_violation_count max]"
close $out
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end \
  >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap} \
  -digits 1 >> $reports/place_timing.txt

# cells by Vt
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set out [open $reports/place_timing.txt a]
puts $out "\ncells $total: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL]"
close $out
report_design_area

# picture
set script [open $reports/place_picture.tcl w]
puts $script {
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
}
puts $script "save_image -resolution 0.1 $reports/place.png"
close $script
gui::show "source $reports/place_picture.tcl" false
