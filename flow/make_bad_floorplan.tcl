# A deliberately broken copy of a placed database, to show that the floorplan check fails
#
# Moves res_data[0] east of res_data[1], shifts one grid bank 5 um into its channel, and
# widens the die by one site beyond the frozen outline.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set second [[lindex [[$block findBTerm {res_data[1]}] getBPins] 0] getBBox]
set x [expr {double([$second xMin]) / $dbu + 0.480}]
set top [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name {res_data[0]} -layer M5 -location [list $x $top] -pin_size {0.024 0.192} -force_to_die_boundary

set bank NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {grid_bank?\[0?\]*} [$inst getName]]} {
    set bank $inst
  }
}
lassign [$bank getLocation] bank_x bank_y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$bank_x + 5 * $dbu}] $bank_y

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]

write_db $::env(BAD_ODB)
