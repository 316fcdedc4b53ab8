# Verilog netlist of a placed or routed database for the scan shift simulation

source [file dirname [info script]]/physical_cells.tcl
read_db $::env(SCAN_ODB)
write_verilog -remove_cells [physical_masters] $::env(SCAN_NETLIST)
