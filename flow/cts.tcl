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

# SRAM CLOCKS
# A level with SRAM_CLOCK_LEAD set moves each SRAM's clock pin up the tree, one buffer at a
# time, until it arrives that much ahead of the mean arrival at its read registers at the
# slow corner. The read path gains what the pin gains, and the SRAM's address and data paths,
# which have nanoseconds to spare, lose it; hold into the SRAM only gains.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    utl::error FLW 30 "No rising arrival at [get_full_name $pin]"
  }
  return $late
}

proc read_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend registers {*}[read_registers [$output getNet]]
        }
      }
    }
  }
  return $registers
}

if {[info exists ::env(SRAM_CLOCK_LEAD)] && $::env(SRAM_CLOCK_LEAD) ne ""} {
  foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set sram_inst [sta::sta_to_db_inst $sram]
    set registers {}
    foreach iterm [$sram_inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend registers {*}[read_registers [$iterm getNet]]
      }
    }
    set register_clocks [lmap register [lsort -unique $registers] {get_pins [$register getName]/CLK}]
    set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    set moves 0
    while 1 {
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $register_clocks {slow_arrival $pin}]] / [llength $register_clocks]}]
      set arrival [slow_arrival $clock_pin]
      set leaf [$clock_iterm getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$arrival <= $mean - $::env(SRAM_CLOCK_LEAD) || $moves == 3 || $driver eq "" ||
          [$driver isDoNotTouch] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $parent
      if {[llength [$leaf getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
      }
      estimate_parasitics -placement
      incr moves
    }
    utl::report [format "SRAM clock %s: %d buffers up, %.3f ns against a read register mean of %.3f ns (%d registers)" \
      [get_full_name $clock_pin] $moves $arrival $mean [llength $register_clocks]]
  }
}

# PORT BUFFERS
# Every switching port gets its own buffer, so that no port meets logic or a long wire
# directly; the pixel valid input once reached the rank 0 clock gates with a 3.3 ns edge.
# Placement may already have put buffers of its own at an input, which buffer_ports then
# leaves, and which later repair may remove, so that the port meets logic again. A level with
# FRESH_PORT_BUFFERS set removes them first wherever an input drives only such buffers.
if {[info exists ::env(FRESH_PORT_BUFFERS)] && $::env(FRESH_PORT_BUFFERS) ne ""} {
  set placed_port_buffers {}
  foreach port [all_inputs -no_clocks] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set cells {}
    set removable 1
    foreach load $loads {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        set removable 0
      }
      lappend cells [$inst getName]
    }
    if {$removable} {
      lappend placed_port_buffers {*}[lsort -unique $cells]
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
