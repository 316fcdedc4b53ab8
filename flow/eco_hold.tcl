# Hold ECO on the routed database, one corner per session
#
# The stock repair loads both corners in one session and repairs before detailed
# routing, and its last few hold misses show only in sign-off's single-corner timing on
# extracted parasitics. This stage extracts the block at one corner, repairs hold in
# every mode and legalizes the new buffers, at the slow corner and then at the fast one.
# Environment: ECO_IN, ECO_OUT, ECO_CORNER (slow or fast), ECO_MARGIN (ps), ECO_THREADS,
# ECO_ROUTE (1 to route the block in this session).

set kit $::env(FLOW_HOME)/platforms/asap7
set constraints [file normalize [file dirname [info script]]/../constraints]
set tag [dict get {slow SS fast FF} $::env(ECO_CORNER)]
set_thread_count $::env(ECO_THREADS)

foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_IN)
source $kit/setRC.tcl

# routing layers as in the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# The axi_clk delay buffers and their output nets share names, which a Verilog netlist
# cannot hold, so those nets are renamed.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net"
  }
}

# state before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set ::clock_tree_built 1

remove_fillers

# Port buffers
# Chain ends that the stitch joined straight to a scan port get a buffer, as every other
# port has. Sign-off wants a buffer at each port that switches, so tied outputs are left.
set buffer_cell [get_lib_cells */BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|axi_clk)$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    if {![regexp {^(BUF|TIE)} $master]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set core [$block getCoreArea]
    set x [expr {max($x, [$core xMin] / double([$block getDbUnitsPerMicron]) + 1.0)}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name [string map {[ _ ] {}} port_buffer_[$bterm getName]]
    puts "eco: buffer at port [$bterm getName]"
  }
}

# Slew and hold, scan shift first, with scan_en free, then the functional and BIST
# constraints on top. The repair only adds and sizes up buffers, so the order of the
# modes does not undo a repair. The scan_en tree is repaired in scan shift alone, since
# the other modes hold it constant.
foreach mode {scan_shift func bist} {
  if {$mode eq "func"} {
    unset_case_analysis [get_ports test_mode]
  }
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  puts "eco: $mode at $::env(ECO_CORNER)"
  repair_design -slew_margin 10 -verbose
  report_worst_slack -min -digits 1
  repair_timing -hold -hold_margin $::env(ECO_MARGIN) -verbose
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}
detailed_placement
check_placement

# Nets whose pins changed, or whose cells moved, lose their wires and are routed again.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
    dict set dirty [$net getName] $net
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [dict keys $dirty]] nets changed"

# The first session only leaves its changed nets unrouted, and the second routes the
# block again from a new global route. Routing only the changed nets into the old wires
# left the detailed router with over 700,000 violations in its first pass.
if {$::env(ECO_ROUTE)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 30 -verbose
  detailed_route -output_drc [file rootname $::env(ECO_OUT)].drc.rpt -droute_end_iter 64 -verbose 1
  write_db [file rootname $::env(ECO_OUT)]_routed.odb

  # Rows carry the Vt of their cells, so each flavour needs its own fill.
  set fill_cells {}
  foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  check_placement
}
global_connect
write_db $::env(ECO_OUT)
