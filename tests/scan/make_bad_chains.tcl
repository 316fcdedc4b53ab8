# A netlist with broken scan chains, to show that the shift simulation fails

read_db $::env(SCAN_ODB)

# chain list
set members [dict create]
set list [open $::env(SCAN_CHAINS)]
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line \t] chain position name
  dict set members $chain,$position $name
}
close $list

proc scan_input {chain position} {
  set name [dict get $::members $chain,$position]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return [$inst findITerm SI]
}

# bypassed flop
# The chain becomes one flop and one inversion shorter.
set chain $::env(SCAN_SKIP_CHAIN)
set net [[scan_input $chain 200] getNet]
set next [scan_input $chain 201]
$next disconnect
$next connect $net

# swapped chain inputs at the first flops
lassign $::env(SCAN_SWAP_CHAINS) chain_a chain_b
set input_a [scan_input $chain_a 0]
set input_b [scan_input $chain_b 0]
set net_a [$input_a getNet]
set net_b [$input_b getNet]
$input_a disconnect
$input_b disconnect
$input_a connect $net_b
$input_b connect $net_a

source [file dirname [info script]]/physical_cells.tcl
write_verilog -remove_cells [physical_masters] $::env(SCAN_NETLIST)
