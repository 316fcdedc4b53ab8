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
set core_height [expr {ceil(sqrt($core_area / 2.0) / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil(2.0 * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
