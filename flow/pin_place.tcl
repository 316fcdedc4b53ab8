# Pin order: streams on the north edge, control and test on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Pins go on the routing tracks of M5 (north) and M4 (west), 48 nm apart from 12 nm. An
# empty name leaves its slot free.
proc place_along {edge names start step} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
  set position $start
  foreach name $names {
    set on_track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    if {$name eq ""} {
    } elseif {$edge eq "north"} {
      place_pin -pin_name $name -layer M5 -location [list $on_track $die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list 0 $on_track] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# north edge, west to east, each LSB first
set result [concat res_valid [bits res_data 64]]
set vertex [concat vtx_valid [bits vtx_data 32]]
set object [concat obj_valid [bits obj_data 64]]
set north_step 0.96
place_along north $result [expr {0.04 * $die_width}] $north_step
place_along north $vertex [expr {0.5 * $die_width - 16 * $north_step}] $north_step
place_along north $object [expr {0.96 * $die_width - 64 * $north_step}] $north_step

# west edge, north to south
# Clock and reset pins stand two slots apart, with two empty slots around the group, to
# keep the clocks clear of switching neighbours.
set axi [concat \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2]]
set clocks {"" "" clk "" axi_clk "" rst_n "" axi_rst_n "" ""}
set bist {bist_start bist_done bist_pass ""}
set scan {test_mode scan_en}
foreach in [bits scan_in 16] out [bits scan_out 16] {
  lappend scan $in $out
}
set west [concat $axi $clocks $bist $scan]
set west_step [expr {min(0.672, ($die_height - 4.0) / [llength $west])}]
place_along west $west [expr {$die_height - 2.0}] [expr {-$west_step}]
