source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PORT PATHS
proc worst_port_slack {scene delay ends} {
  set path [lindex [find_timing_paths -scene $scene -path_delay $delay {*}$ends] 0]
  return [get_property $path slack]
}

proc report_port_paths {stage} {
  set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line_start pix_frame_start}]
  set drive_outputs [get_ports {drv_data[*] drv_valid drv_line_start drv_frame_start}]
  set file $::env(REPORTS_DIR)/${stage}_ports.rpt
  set channel [open $file w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $channel [format "%-6s drive outputs  setup %7.3f  hold %7.3f" $scene \
      [worst_port_slack $scene max [list -to $drive_outputs]] [worst_port_slack $scene min [list -to $drive_outputs]]]
    puts $channel [format "%-6s pixel inputs   setup %7.3f  hold %7.3f" $scene \
      [worst_port_slack $scene max [list -from $pixel_inputs]] [worst_port_slack $scene min [list -from $pixel_inputs]]]
  }
  set worst_slew 0.0
  foreach port $drive_outputs {
    set slew [get_property $port slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_port [get_full_name $port]
    }
  }
  puts $channel [format "worst drive port slew %.3f ns at %s" $worst_slew $worst_port]
  close $channel
  report_checks -path_delay max -to $drive_outputs -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $file
}

# REVISION A AT THE NEW BUDGETS
read_extracted_parasitics 0_reva
report_stage_timing 0_reva
report_port_paths 0_reva

# FILL
remove_fillers

# START STATE
# Every cell of revision A is recorded with its master and place, so that the new, resized
# and moved cells can be told apart after the repair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(REPORTS_DIR)/eco.rpt w]
set start_cells 0
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [$inst getLocation]
  if {![[$inst getMaster] isBlock]} {
    incr start_cells
  }
}
puts $report [format "standard cells of revision A  %6d, 4%% is %d" $start_cells [expr {int(0.04 * $start_cells)}]]

# DRIVE CHAINS
# Each drive port is fed by its register through the port buffer and the hold buffers of
# revision A. Those buffers and the nets from the register to the port are what the repair
# may change.
proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set drive_ports {}
set chain_cells {}
set chain_nets {}
set pin_file [open $::env(REVB_PIN_ORDER) r]
while {[gets $pin_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line side span_name port
  if {$side ne "north" || $span_name ne "east"} {
    utl::error ECO 1 "Pin order names the span $side $span_name, which revision B does not have"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error ECO 2 "Pin order names $port, which is not a port"
  }
  lappend drive_ports $port
  set net [$bterm getNet]
  while {1} {
    lappend chain_nets $net
    lappend chain_net_names [$net getName]
    set driver [signal_driver $net]
    if {$driver eq ""} {
      utl::error ECO 3 "Net [$net getName] of $port has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      puts $report [format "%-18s from %s" $port [$inst getName]]
      break
    }
    lappend chain_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
close $pin_file
if {[llength $drive_ports] != 99} {
  utl::error ECO 4 "Pin order names [llength $drive_ports] drive ports, not 99"
}
puts $report [format "drive chain buffers           %6d" [llength $chain_cells]]

# DRIVE PINS
# The drive pins are spread evenly over the north edge above the east corridor, between
# the interpolation column and the core's east edge, less the macro halo at both ends.
set corridor_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(INTERP_SRAM)} {
    set corridor_left [expr {max($corridor_left, [[$inst getBBox] xMax])}]
  }
}
set halo $::env(MACRO_HALO)
set span_low [expr {double($corridor_left) / $dbu + $halo}]
set span_high [expr {double([[$block getCoreArea] xMax]) / $dbu - $halo}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pitch [expr {($span_high - $span_low) / [llength $drive_ports]}]
puts $report [format "north span                    x %.2f to %.2f um, pitch %.2f um, %s" $span_low $span_high $pitch $::env(IO_PLACER_V)]

global_route -start_incremental

set index 0
foreach port $drive_ports {
  set along [expr {$span_low + ($index + 0.5) * $pitch}]
  place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $along $die_top] -force_to_die_boundary
  incr index
}

# REPAIR SCOPE
# Only the drive chains are open to the repair: the buffers between each drive register and
# its port, and the nets that join them. Every other cell and net, the clock tree first, is
# marked dont_touch.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $chain_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach net $chain_nets {
  unset_dont_touch [get_nets [$net getName]]
}

# REPAIR
# The moved nets have no wires yet, so the repair works on placement estimates. A long
# drive net is buffered until its slew keeps REVB_SLEW_MARGIN percent of the kit's limit in
# hand. Hold buffers are never taken out, because the fast corner still needs them.
estimate_parasitics -placement
repair_design -slew_margin $::env(REVB_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(REVB_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# LEGALIZATION
# Every placed cell but the given ones is locked while the rows are legalized, so that only
# new and resized cells find places.
proc place_cells {movable} {
  foreach inst $movable {
    set free([$inst getName]) 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists free([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    lappend new_cells $inst
  } elseif {[[$inst getMaster] getName] ne $start_master($name)} {
    lappend resized_cells $inst
  }
}
place_cells [concat $new_cells $resized_cells]

# ROUTING OF THE CHANGED NETS
set touched_nets {}
foreach name $chain_net_names {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched_nets $name
  }
}
foreach inst [concat $new_cells $resized_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/revb_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

# ANTENNAS
# The router mends most antenna faults with jumpers. Diodes are added only for what it
# leaves, and routed in a second pass.
if {[check_antennas -report_file $::env(REPORTS_DIR)/revb_antenna.rpt] > 0} {
  global_route -start_incremental
  place_cells [repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/revb_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/revb_antenna.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# COUNTS
set counts [dict create added {} resized {} moved {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists start_master($name)]} {
    if {$master ni $::env(FILL_CELLS)} {
      dict lappend counts added $name
    }
    continue
  }
  if {$master ne $start_master($name)} {
    dict lappend counts resized $name
  }
  if {[$inst getLocation] ne $start_place($name)} {
    dict lappend counts moved $name
  }
}
foreach kind {added resized moved} {
  puts $report [format "cells %-23s %6d" $kind [llength [dict get $counts $kind]]]
}
puts $report [format "nets rerouted                 %6d" [llength $touched_nets]]
puts $report "\ncell                           revision A         revision B         moved"
foreach name [lsort -unique [concat {*}[dict values $counts]]] {
  set inst [$block findInst $name]
  set was [expr {[info exists start_master($name)] ? $start_master($name) : "-"}]
  set moved_here [expr {$name in [dict get $counts moved] ? "yes" : ""}]
  puts $report [format "%-30s %-18s %-18s %s" $name $was [[$inst getMaster] getName] $moved_here]
}
close $report

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics 6_final
report_stage_timing 6_final
report_port_paths 6_final
