read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/1_patched.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set nets_file [open $::env(RESULTS_DIR)/eco_nets.txt]
foreach name [split [string trim [read $nets_file]] "\n"] {
  set changed($name) 1
}
close $nets_file

# HELD NETS
# Every net outside the change becomes special, and its wire becomes special wire of the same
# shapes. The router routes no special net and cannot move its wire, so nothing but the
# changed nets can differ after this session.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held {}
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[info exists changed([$net getName])]} {
    lappend routed $net
  } else {
    hold_net $net
    lappend held $net
  }
}
utl::report "Held nets: [llength $held], nets to route: [llength $routed]"

# WIRE ON HELD LAYERS
# A changed net that kept its wire on a held layer is routed with that wire in place. Cut
# layers above ECO1_TOP_LAYER are blocked everywhere but at the changed nets' own vias, so
# that new wire cannot rise above it, and the held shapes are checked after routing.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(ECO1_TOP_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
proc upper_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set result {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] > $::top_level} {
        lappend result [list via [$via getName] {*}[$shape getViaXY]]
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $::top_level} {
      lappend result [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $result]
}

set held_shapes [dict create]
set holes [dict create]
foreach net $routed {
  set shapes [upper_shapes $net]
  if {[llength $shapes] == 0} {
    continue
  }
  dict set held_shapes [$net getName] $shapes
  set wire_shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $wire_shapes begin [$net getWire]
  while {[$wire_shapes next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT" && [[$via getTopLayer] getRoutingLevel] > $top_level} {
        lassign [$shape getViaXY] x y
        dict lappend holes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}

# Rectangles that cover the die but the holes, each hole grown by ECO1_HOLE_MARGIN, band by band
proc cover_around {die holes} {
  lassign $die x0 y0 x1 y1
  set margin [expr {round($::env(ECO1_HOLE_MARGIN) * [[ord::get_db_block] getDefUnits])}]
  set grown {}
  set edges [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set hole [list [expr {max($x0, $hx0 - $margin)}] [expr {max($y0, $hy0 - $margin)}] \
      [expr {min($x1, $hx1 + $margin)}] [expr {min($y1, $hy1 + $margin)}]]
    lappend grown $hole
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set gaps {}
    foreach hole $grown {
      if {[lindex $hole 1] < $top && [lindex $hole 3] > $bottom} {
        lappend gaps [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set x $x0
    foreach gap [lsort -integer -index 0 $gaps] {
      if {[lindex $gap 0] > $x} {
        lappend boxes [list $x $bottom [lindex $gap 0] $top]
      }
      set x [expr {max($x, [lindex $gap 1])}]
    }
    if {$x < $x1} {
      lappend boxes [list $x $bottom $x1 $top]
    }
  }
  return $boxes
}

set die [$block getDieArea]
set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set blockages 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set below [$layer getLowerLayer]
  if {$below eq "NULL" || [$below getRoutingLevel] < $top_level || [$below getRoutingLevel] >= $max_level} {
    continue
  }
  set layer_holes [expr {[dict exists $holes [$layer getName]] ? [dict get $holes [$layer getName]] : {}}]
  foreach box [cover_around $die $layer_holes] {
    odb::dbObstruction_create $block $layer {*}$box
    incr blockages
  }
}
utl::report "Nets with wire on held layers: [dict size $held_shapes], blockages on held cut layers: $blockages"

# ROUTING OF THE CHANGED NETS
# A spare pin that the held wires shut in stops the router (DRT-0073). Every spare so named
# goes to blocked_spares.txt, and make patches again with other spares.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ECO1_ROUTE_HOOK)] && $::env(ECO1_ROUTE_HOOK) ne ""} {
  source $::env(ECO1_ROUTE_HOOK)
}
global_route -verbose
set route_output ""
set failed [catch {
  with_output_to_variable route_output {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
      -verbose 1
  }
} message]
puts $route_output
if {$failed} {
  set shut_in [regexp -all -inline {No access point for (spare_[a-z0-9]+_\d+)/} $route_output]
  set shut_in [lsort -unique [lsearch -all -inline -regexp $shut_in {^spare_[a-z0-9]+_\d+$}]]
  if {[llength $shut_in] == 0} {
    error $message
  }
  set blocked [open $::env(RESULTS_DIR)/blocked_spares.txt a]
  puts $blocked [join $shut_in "\n"]
  close $blocked
  utl::error ECO 23 "Spares without pin access, blocked for the next patch: $shut_in"
}

# CHECKS
# The router may cure antennas with cells of its own; none may be added here.
if {[llength [$block getInsts]] != $cells} {
  utl::error ECO 21 "Routing changed the cell count from $cells to [llength [$block getInsts]]"
}
set unrouted {}
foreach net $routed {
  if {[llength [concat [$net getITerms] [$net getBTerms]]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error ECO 22 "Changed nets without wire: $unrouted"
}

# The held layers must keep their shapes. A segment may be split where a branch now joins it,
# as long as the pieces cover it exactly.
proc covers {pieces box} {
  lassign $box layer x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set reach [expr {$axis == 0 ? $x0 : $y0}]
  set end [expr {$axis == 0 ? $x1 : $y1}]
  set spans {}
  foreach piece $pieces {
    lassign $piece piece_layer px0 py0 px1 py1
    if {$piece_layer eq $layer && $px0 >= $x0 && $py0 >= $y0 && $px1 <= $x1 && $py1 <= $y1} {
      lappend spans [expr {$axis == 0 ? [list $px0 $px1] : [list $py0 $py1]}]
    }
  }
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} {
      return 0
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  return [expr {$reach >= $end}]
}

set moved {}
foreach net $routed {
  set name [$net getName]
  set before [expr {[dict exists $held_shapes $name] ? [dict get $held_shapes $name] : {}}]
  set after [upper_shapes $net]
  set before_vias [lsearch -all -inline -index 0 $before via]
  set after_vias [lsearch -all -inline -index 0 $after via]
  set before_wires [lsearch -all -inline -not -index 0 $before via]
  set after_wires [lsearch -all -inline -not -index 0 $after via]
  set same [expr {$before_vias eq $after_vias}]
  foreach box $before_wires {
    set same [expr {$same && [covers $after_wires $box]}]
  }
  foreach box $after_wires {
    lassign $box layer x0 y0 x1 y1
    set inside 0
    foreach original $before_wires {
      lassign $original original_layer ox0 oy0 ox1 oy1
      if {$original_layer eq $layer && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
        set inside 1
        break
      }
    }
    set same [expr {$same && $inside}]
  }
  if {!$same} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  utl::error ECO 24 "Routing changed wire above $::env(ECO1_TOP_LAYER) on: $moved"
}

# Only the changed nets' wiring is taken from this session, so the held copies are dropped
# before the DEF is written.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(RESULTS_DIR)/2_routed_nets.def
