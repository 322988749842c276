source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# TRUNK
source $::env(CLOCK_TCL)
set_dont_touch [get_cells $trunk_buffers]
detailed_placement

# CLOCK TREES
# Both trees are built from their clock pins, so that the branches behind the clock gates
# are balanced against the registers clocked directly; a list of nets would build each
# gate's branch on its own. The kit's fanout limit of 8 holds on clock nets too. The slew
# aim holds at the slow corner, and a leaf covers a small cluster: one leaf that gathered
# registers of the table controller and of both lanes reached 195 ps at the typical corner
# once routed.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -apply_ndr none
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing 4_cts_tree

# PORT BUFFERS
# Every switching port gets its own buffer, so that no port meets logic or a long wire
# directly; the pixel valid input once reached the rank 0 clock gates with a 3.3 ns edge.
# Placement may already have put a buffer of its own at an input, which buffer_ports then
# leaves, and which later repair may remove, so that the port meets logic again. A level with
# FRESH_PORT_BUFFERS set removes those first.
if {[info exists ::env(FRESH_PORT_BUFFERS)] && $::env(FRESH_PORT_BUFFERS) ne ""} {
  set placed_port_buffers {}
  foreach port [all_inputs -no_clocks] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} {
      lappend placed_port_buffers [get_full_name [get_cells -of_objects $loads]]
    }
  }
  utl::report "Buffers placed at input ports, removed before buffer_ports: [llength $placed_port_buffers]"
  if {[llength $placed_port_buffers] > 0} {
    remove_buffers {*}$placed_port_buffers
  }
}
buffer_ports

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage_timing 4_cts
report_path_classes 4_cts
write_stage 4_cts
