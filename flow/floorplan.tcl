# Core outline, fixed at RTL freeze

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
# The outline was fixed at RTL freeze: the 2:1 die that 46% starting utilization gave the
# frozen RTL's synthesis. With equal margins of 2.16 um the core is 2h + 2m wide for a
# core height h, where h solved (2h + 2m) h = core area, rounded to pairs of rows.
set die_width 216.00
set die_height 108.00
set margin 2.16
set site_width 0.054
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

# The BIST select buffer carries the bist mode's case analysis, so repair must keep it.
set_dont_touch [get_cells u_control.u_bist.u_select_buffer.u_cell]
