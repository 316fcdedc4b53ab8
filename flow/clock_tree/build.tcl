# Tree step of release 1.2, ahead of the tree builder

# The clk tree is complete from placement (plan.tcl). The tree builder only builds axi_clk,
# which is small; on a leaf net of 42 registers it added a root buffer and a level of four
# buffers, two stages that the clk tree's budget has no room for.
set block [ord::get_db_block]
set ::env(CTS_ARGS) [list -clk_nets [list [[[$block findBTerm axi_clk] getNet] getName]] \
  -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L]

# Trunk and H levels on M6 and M7 at double width and spacing.
# The global router keeps clock nets that drive only registers and gates on the signal
# layers.
set_routing_layers -signal M2-M7 -clock M6-M7
create_ndr -name clock_trunk -width {M2:0.036 M3:0.036 M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
  -spacing {M2:0.036 M3:0.036 M4:0.048 M5:0.048 M6:0.064 M7:0.064}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(root|trunk|sram_\w+|h1_\d+|tap_\d+)$} [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# Clock wires go on M5 and above, which has about a third of the platform's estimate.
set_wire_rc -clock -layer M5
