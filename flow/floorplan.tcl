# Core outline from the synthesized netlist: 2:1, long edge north, 46% utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flops count at the size of their scan twins, since all of them are swapped right after
# the floorplan. SRAMs count at their full size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set utilization 0.46
set row_height 0.270
set site_width 0.054
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die is the 2:1 rectangle. With equal margins the core is then 2h + 2m wide for a
# core height h, so h solves (2h + 2m) h = core area, rounded to pairs of rows.
set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2.0 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
