# Clock tree cells and routed clock wire length of a final layout, per clock

read_db $::env(CLOCK_POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

set decoder [odb::dbWireDecoder]

# Centre-line length of the detailed route, per layer, in database units. Each path
# segment runs between two points of a path; vias, patches and line-end extensions
# are not counted.
proc routed_length {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire isGlobalWire]} {
    error "clock net [$net getName] has no detailed route"
  }
  $decoder begin $wire
  set points [dict create]
  set lengths [dict create]
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      if {![dict exists $points $junction]} {
        error "clock net [$net getName]: branch from unknown point $junction"
      }
      set previous [dict get $points $junction]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {[llength $previous]} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      dict set points [$decoder getJunctionId] $previous
    }
  }
  if {![dict size $lengths]} {
    error "clock net [$net getName] has no routed segment"
  }
  return $lengths
}

set figures [list "layout\t$::env(CLOCK_POWER_ODB)"]

foreach clock {clk axi_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the clock port $clock"
  }

  # Trace from the port through buffers, inverters, delay cells and clock gates to the
  # register and SRAM clock pins. Names are not used, so any tree is traced alike. Delay
  # cells are the kit's HB cells, and a buffer placed for its delay counts as a buffer.
  set count [dict create buffers 0 inverters 0 delay_cells 0 clock_gates 0 dummy_loads 0 \
    registers 0 sram_pins 0 nets 0]
  set depth [dict create [[$port getNet] getName] 0]
  set stages {}
  set lengths [dict create]
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    dict incr count nets
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $clock} {
        error "clock net [$net getName] reaches the port [$bterm getName]"
      }
    }
    dict for {layer length} [routed_length $net] {
      dict incr lengths $layer $length
    }
    set level [dict get $depth [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict incr count sram_pins
        continue
      }
      switch -regexp -- $cell {
        {^ICG} { set kind clock_gates }
        {^HB} { set kind delay_cells }
        {^BUF} { set kind buffers }
        {^(CK)?INV} { set kind inverters }
        default { set kind "" }
      }
      if {$kind eq "" || ($kind eq "clock_gates" && $pin ne "CLK")} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          dict incr count registers
          lappend stages $level
          continue
        }
        error "clock net [$net getName] reaches [$inst getName]/$pin ($cell), which is neither a tree cell nor a clock pin"
      }
      set output [$inst findITerm [expr {$kind eq "clock_gates" ? "GCLK" : "Y"}]]
      if {$output eq "NULL"} {
        error "no output pin on [$inst getName] ($cell)"
      }
      set next [$output getNet]

      # A cell whose output drives nothing is one of the tree builder's dummy loads.
      if {$next eq "NULL" || [llength [$next getITerms]] + [llength [$next getBTerms]] < 2} {
        dict incr count dummy_loads
        continue
      }
      if {[dict exists $depth [$next getName]]} {
        error "clock net [$next getName] is reached twice"
      }
      dict incr count $kind
      dict set depth [$next getName] [expr {$level + 1}]
      lappend queue $next
    }
  }
  if {[dict get $count registers] == 0} {
    error "clock $clock reaches no register"
  }

  set cells [expr {[dict get $count buffers] + [dict get $count inverters] + [dict get $count delay_cells] \
    + [dict get $count clock_gates] + [dict get $count dummy_loads]}]
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  dict for {name value} $count {
    lappend figures "${clock}_$name\t$value"
  }
  lappend figures "${clock}_cells\t$cells"
  lappend figures "${clock}_register_stages_min\t[tcl::mathfunc::min {*}$stages]"
  lappend figures "${clock}_register_stages_max\t[tcl::mathfunc::max {*}$stages]"
  lappend figures [format "%s_wire_um\t%.3f" $clock [expr {$total / double($dbu)}]]
  foreach layer $layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    lappend figures [format "%s_wire_%s_um\t%.3f" $clock $layer [expr {$length / double($dbu)}]]
  }
  puts [format "%s: %d cells (%s), %d registers, %d SRAM clock pins, %.1f um of routed wire" $clock $cells \
    [join [lmap kind {buffers inverters delay_cells clock_gates dummy_loads} {format "%s %d" $kind [dict get $count $kind]}] ", "] \
    [dict get $count registers] [dict get $count sram_pins] [expr {$total / double($dbu)}]]
}

set out [open $::env(CLOCK_POWER_OUT) w]
puts $out [join $figures "\n"]
close $out
