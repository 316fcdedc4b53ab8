# Pin sides, north order, supply pins and obstructions of the abstract LEF
#
# tclsh flow/check_lef.tcl LEF. Prints one line per item and a closing
# "lef check: N passed, M failed"; exits 1 on any failure or on a LEF it cannot read.

set ::passed 0
set ::failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc give_up {detail} {
  puts "FAIL  read: $detail"
  puts "lef check: 0 passed, 1 failed"
  exit 1
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# reading
if {$argc != 1 || ![file readable [lindex $argv 0]]} {
  give_up "usage: tclsh check_lef.tcl LEF, with a readable file"
}
set handle [open [lindex $argv 0]]
set lines [split [read $handle] \n]
close $handle

set macro ""
set section ""
set pin ""
set layer ""
set shapes {}
set uses {}
set obstructions {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [string map {; " "} $line]]
  set keyword [lindex $words 0]
  switch -- $section {
    "" {
      if {$keyword eq "MACRO"} {
        set macro [lindex $words 1]
        set section macro
      }
    }
    macro {
      switch -- $keyword {
        SIZE {
          if {[llength $words] != 4 || [lindex $words 2] ne "BY"} {
            give_up "line $number: SIZE not understood"
          }
          set width [lindex $words 1]
          set height [lindex $words 3]
        }
        PIN {
          set pin [lindex $words 1]
          set layer ""
          set section pin
        }
        OBS {
          set layer ""
          set section obs
        }
        END {
          set section done
        }
      }
    }
    pin {
      switch -- $keyword {
        USE { dict set uses $pin [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if {$layer eq "" || [llength $words] != 5} {
            give_up "line $number: RECT of $pin not understood"
          }
          dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
        }
        END {
          if {[lindex $words 1] eq $pin} {
            set section macro
          }
        }
      }
    }
    obs {
      switch -- $keyword {
        LAYER { set layer [lindex $words 1] }
        RECT {
          if {$layer eq "" || [llength $words] != 5} {
            give_up "line $number: obstruction RECT not understood"
          }
          dict lappend obstructions $layer [lrange $words 1 4]
        }
        END { set section macro }
      }
    }
  }
}
if {$section ne "done" || ![info exists width] || ![dict size $shapes]} {
  give_up "no complete MACRO with a SIZE and pins"
}

# outline
verdict outline [expr {$macro eq "columnar_iso" && $width == 216 && $height == 108}] \
  "MACRO $macro, SIZE $width BY $height um; frozen outline columnar_iso 216 BY 108"

# Side of each signal pin: the edge that its first shape touches.
set north {}
set west {}
set elsewhere {}
dict for {name boxes} $shapes {
  if {[dict exists $uses $name] && [dict get $uses $name] in {POWER GROUND}} continue
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  if {$y2 == $height} {
    lappend north [list [expr {($x1 + $x2) / 2.0}] $name $layer]
  } elseif {$x1 == 0} {
    lappend west [list [expr {($y1 + $y2) / 2.0}] $name $layer]
  } else {
    lappend elsewhere $name
  }
}

# north edge, west to east
set expected [concat res_valid [bits res_data 64] vtx_valid [bits vtx_data 32] obj_valid [bits obj_data 64]]
set found [lmap entry [lsort -real -index 0 $north] {lindex $entry 1}]
set wrong ""
for {set i 0} {$i < max([llength $expected], [llength $found])} {incr i} {
  if {[lindex $expected $i] ne [lindex $found $i]} {
    set wrong "position $i from the west holds '[lindex $found $i]' where '[lindex $expected $i]' belongs"
    break
  }
}
verdict north_order [expr {$wrong eq ""}] \
  [expr {$wrong eq "" ? "[llength $found] pins: result stream, vertex lane, object stream, valid and then LSB first" : $wrong}]

# west edge
set expected [concat \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2] \
  clk axi_clk rst_n axi_rst_n bist_start bist_done bist_pass test_mode scan_en \
  [bits scan_in 16] [bits scan_out 16]]
set found [lmap entry $west {lindex $entry 1}]
set missing {}
foreach name $expected {
  if {$name ni $found} {
    lappend missing $name
  }
}
set extra {}
foreach name $found {
  if {$name ni $expected} {
    lappend extra $name
  }
}
verdict west_pins [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $found] pins, AXI4-Lite, clocks, resets, BIST, scan and test; missing: [lrange $missing 0 3]; extra: [lrange $extra 0 3]"

verdict other_edges [expr {![llength $elsewhere]}] "pins on the south or east edge: [lrange $elsewhere 0 3]"

# signal layers
set layers [dict create]
foreach entry [concat $north $west] {
  dict lappend layers [lindex $entry 2] [lindex $entry 1]
}
set outside [dict filter $layers script {layer names} {expr {$layer ni {M1 M2 M3 M4 M5 M6 M7}}}]
verdict signal_layers [expr {![dict size $outside]}] "signal pins per layer: [dict map {layer names} $layers {llength $names}]"

# supply pins on M8 and M9
foreach supply {VDD VSS} {
  set counts [dict create]
  if {[dict exists $shapes $supply]} {
    foreach box [dict get $shapes $supply] {
      dict incr counts [lindex $box 0]
    }
  }
  set ok [expr {[dict exists $uses $supply] && [lsort [dict keys $counts]] eq {M8 M9}}]
  verdict supply_$supply $ok "USE [expr {[dict exists $uses $supply] ? [dict get $uses $supply] : "none"}], shapes per layer: $counts"
}

# obstructions
set partial {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set whole 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box x1 y1 x2 y2
      if {$x1 <= 0 && $y1 <= 0 && $x2 >= $width && $y2 >= $height} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    lappend partial $layer
  }
}
set above {}
foreach layer {M8 M9} {
  if {[dict exists $obstructions $layer]} {
    lappend above $layer
  }
}
verdict obstructions [expr {![llength $partial] && ![llength $above]}] \
  "whole outline on M1 to M7, none on M8 and M9; short: $partial; over the supply layers: $above"

puts "lef check: $::passed passed, $::failed failed"
if {$::failed} {
  exit 1
}
