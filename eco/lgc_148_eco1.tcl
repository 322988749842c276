source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# START STATE
set start_cells 0
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [$inst getLocation]
  incr start_cells
}

# NETS AND WIRES
proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Routing layers and cut layers above ECO1_TOP_LAYER that a net's wire uses
set top_level [[[ord::get_db] getTech] findLayer $::env(ECO1_TOP_LAYER)]
set top_level [$top_level getRoutingLevel]
proc upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
      if {[$layer getRoutingLevel] > $::top_level} {
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $::top_level} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Instance names keep the netlist's escapes before brackets.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc location_um {inst} {
  set box [$inst getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $::dbu}]]
}

proc distance_um {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets from an output port back to the first cell that is not a buffer or delay cell, each
# with the pin that it feeds on the port's side
proc port_chain {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error ECO 11 "$port is not a port"
  }
  set net [$bterm getNet]
  set load $bterm
  set chain {}
  while {1} {
    lappend chain [list $net $load]
    set driver [signal_driver $net]
    if {$driver eq ""} {
      utl::error ECO 12 "Net [$net getName] before $port has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list $inst $chain]
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# The net of a chain that the change takes. A net whose wire stays on the ECO's layers comes
# first, so that its wire can be destroyed without touching a held layer; among those the one
# nearest the port, whose early arrival at the fast corner already meets hold.
proc chain_tap {chain} {
  set best ""
  foreach link $chain {
    set upper [upper_layers [lindex $link 0]]
    if {$best eq "" || [llength $upper] < [llength [lindex $best 2]]} {
      set best [concat $link [list $upper]]
    }
  }
  return $best
}

# SPARES
# A spare gate is free while its output is open and every input is on its own tie net.
set blocked {}
if {[file exists $::env(RESULTS_DIR)/blocked_spares.txt]} {
  set blocked_file [open $::env(RESULTS_DIR)/blocked_spares.txt]
  set blocked [split [string trim [read $blocked_file]]]
  close $blocked_file
}
set free_spares [dict create]
set spare_count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_\d+$} [$inst getName] -> type] || $type in {tie flop}} {
    continue
  }
  dict incr spare_count $type
  set free [expr {[$inst getName] ni $blocked}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    } elseif {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_tie_* [[$iterm getNet] getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $type $inst
  }
}
if {[dict size $spare_count] == 0} {
  utl::error ECO 13 "The database holds no spare gates"
}

proc take_spare {type point} {
  if {![dict exists $::free_spares $type] || [llength [dict get $::free_spares $type]] == 0} {
    utl::error ECO 14 "No free spare $type is left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free_spares $type] {
    set distance [distance_um [location_um $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free_spares $type [lsearch -all -inline -not -exact [dict get $::free_spares $type] $best]
  return $best
}

# Inputs of a master in the order of the library, as the mapping lists them
proc input_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$inst findITerm [$mterm getName]]
    }
  }
}

# Each spare input leaves its tie net, whose tie cell stays in place with an open output.
# Spares and their tie nets are dont_touch, which is lifted for the rewiring and set again.
set touched_nets {}
set used_spares {}
proc connect_gate {inst inputs output_name} {
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $::block $output_name]
  [output_pin $inst] connect $net
  foreach pin [input_pins $inst] input_net $inputs {
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    lappend ::touched_nets $tie_net
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    $iterm connect $input_net
  }
  $inst setDoNotTouch 1
  lappend ::touched_nets $net
  return $net
}

# Moves a cut net's load on the port's side onto a new net. A port keeps a net of its own
# name, so that the netlist's nets do not read as the ports.
proc move_load {load net} {
  set old [$load getNet]
  $load disconnect
  $load connect $net
  if {$old in $::carried} {
    [$old getWire] attach $net
    lappend ::kept $net
  }
  if {[$load getTypeName] eq "dbBTerm" && [$old getName] eq [$load getName]} {
    set name [$net getName]
    $old rename ${name}_in
    $net rename [$load getName]
  }
}

# A net whose wire reaches a held layer is taken only where no net of its chain stays lower,
# and its wire is not destroyed, so that the held layers keep their shapes. A tapped net keeps
# its wire and gains a branch. A cut net's wire is carried to the new net of the moved load,
# and the router takes it off the pins that the cut leaves on the old net.
set upper_wires {}
set kept {}
set carried {}
proc note_tap {net upper cut} {
  if {$net in $::touched_nets} {
    return
  }
  lappend ::touched_nets $net
  if {[llength $upper] > 0} {
    lappend ::upper_wires [list $net $upper [expr {$cut ? "carried" : "kept"}]]
    if {$cut} {
      lappend ::carried $net
    } else {
      lappend ::kept $net
    }
  }
}

# DUTY FLOOR
# Each subpixel's duty (drive[11:0] of its R10 register) leaves as 4 where it is 1, 2 or 3.
# ECO1_FLOOR_GATES maps it gate by gate: name, type and inputs, where dN is duty bit N and
# out0 to out2 drive the three low bits. The first gate takes the free spare of its type
# nearest the subpixel's chains, and every other gate the one nearest that first spare, so
# that a subpixel keeps to one cluster where the cluster has the types.
puts $report "DUTY FLOOR"
puts $report [format "%-18s %-6s %-16s %17s %12s  %s" spare type function "place (um)" "to registers" "duty bits served"]
foreach lane {0 1} {
  foreach color {0 1 2} {
    set taps [dict create]
    set points {}
    set registers {}
    for {set bit 0} {$bit < 12} {incr bit} {
      set port "drv_data\[[expr {48 * $lane + 16 * $color + $bit}]\]"
      lassign [port_chain $port] register chain
      set expected "lane_$lane.duty\\\[$color\\\].interpolation.drive\\\[$bit\\\]*"
      if {![string match $expected [plain_name $register]]} {
        utl::error ECO 16 "$port comes from [$register getName], not from duty bit $bit of lane $lane colour $color"
      }
      lassign [chain_tap $chain] net load upper
      note_tap $net $upper [expr {$bit < 3}]
      dict set taps d$bit [list $net $load]
      dict set registers d$bit $register
      lappend points [location_um [[signal_driver $net] getInst]]
    }
    set center [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]

    # Gates in the mapping's order, each served by the registers of the bits in its cone
    set nets [dict create]
    set cones [dict create]
    dict for {name tap} $taps {
      dict set nets $name [lindex $tap 0]
      dict set cones $name [list $name]
    }
    set anchor ""
    set gates [dict create]
    foreach {name type inputs} $::env(ECO1_FLOOR_GATES) {
      set inst [take_spare $type [expr {$anchor eq "" ? $center : [location_um $anchor]}]]
      if {$anchor eq ""} {
        set anchor $inst
      }
      dict set gates $name $inst
      set input_nets [lmap input $inputs {dict get $nets $input}]
      set cone [lsort -unique [concat {*}[lmap input $inputs {dict get $cones $input}]]]
      dict set cones $name $cone
      dict set nets $name [connect_gate $inst $input_nets eco1_lane${lane}_color${color}_$name]
      lappend used_spares $inst
      set place [location_um $inst]
      set distances [lmap bit $cone {distance_um $place [location_um [dict get $registers $bit]]}]
      puts $report [format "%-18s %-6s %-16s %8.1f %8.1f %5d to %4d  %s" [$inst getName] $type \
        "lane $lane c$color $name" {*}$place [tcl::mathfunc::round [tcl::mathfunc::min {*}$distances]] \
        [tcl::mathfunc::round [tcl::mathfunc::max {*}$distances]] [lsort -dictionary $cone]]
    }

    # The low bits' loads on the port side move to the floor's outputs. Where the tap is the
    # port's own net, a spare buffer drives the port, since a port must not meet a gate.
    foreach bit {0 1 2} {
      lassign [dict get $taps d$bit] net load
      set output [dict get $nets out$bit]
      if {[$load getTypeName] eq "dbBTerm"} {
        set gate [dict get $gates out$bit]
        set inst [take_spare buf [location_um $gate]]
        set output [connect_gate $inst [list $output] eco1_lane${lane}_color${color}_port$bit]
        lappend used_spares $inst
        set place [location_um $inst]
        set distance [distance_um $place [location_um [dict get $registers d$bit]]]
        puts $report [format "%-18s %-6s %-16s %8.1f %8.1f %5d to %4d  %s" [$inst getName] buf \
          "lane $lane c$color port$bit" {*}$place [tcl::mathfunc::round $distance] [tcl::mathfunc::round $distance] d$bit]
      }
      move_load $load $output
    }
  }
}

# VERSION
# ID[15:8] reads 2 in place of 1. The read data is an input-to-output path on the APB budget
# with about 0.3 ns to spare, less than any spare gate in series costs there, so the version
# is changed on the register side of the read logic and uses no spare. The cone of prdata[8]
# gives busy ? finish_data[8] : identity, and that of prdata[9] busy & finish_data[9], each
# qualified by the completed read. Their finish_data inputs are exchanged, and so are their
# ports: the old bit 8 logic now drives prdata[9] from finish_data[9], and the old bit 9
# logic prdata[8] from finish_data[8].
puts $report "\nVERSION"

# Register outputs, and the nets that buffers copy them to
proc register_nets {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [$inst findITerm Q] ne "NULL"} {
      set nets [list [[$inst findITerm Q] getNet]]
      for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
            lappend nets [[output_pin $load] getNet]
          }
        }
      }
      return [list $inst $nets]
    }
  }
  utl::error ECO 17 "No register $pattern"
}

# Input pins in the fan-in of a gate, back to registers and ports. The walk passes a gate
# only where its output has no other load, so that a change at any pin found reaches no
# other output.
proc cone_inputs {root} {
  set pins {}
  set gates [list $root]
  for {set index 0} {$index < [llength $gates]} {incr index} {
    set gate [lindex $gates $index]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend pins $iterm
      set driver [signal_driver [$iterm getNet]]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      set net [$driver getNet]
      if {[$source findITerm CLK] eq "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0
          && $source ni $gates} {
        lappend gates $source
      }
    }
  }
  return $pins
}

set chains [dict create]
set data [dict create]
foreach bit {8 9} {
  lassign [port_chain "apb_prdata\[$bit\]"] logic chain
  lassign [chain_tap $chain] net load upper
  if {[llength $upper] > 0} {
    utl::error ECO 19 "Read data net [$net getName] has wire on [join $upper {, }]"
  }
  lappend touched_nets $net
  dict set chains $bit [list $net $load]
  dict set data $bit [register_nets "apb_slave.finish_data\\\[$bit\\\]\$*"]
  dict set logic_gates $bit $logic
}
foreach bit {8 9} other {9 8} {
  set own [lindex [dict get $data $bit] 1]
  set foreign [lindex [dict get $data $other] 1]
  set found {}
  foreach iterm [cone_inputs [dict get $logic_gates $bit]] {
    if {[$iterm getNet] in $foreign} {
      utl::error ECO 20 "The cone of prdata\[$bit\] also reads finish_data\[$other\]"
    }
    if {[$iterm getNet] in $own} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 25 "The cone of prdata\[$bit\] reads finish_data\[$bit\] at [llength $found] single-load pins, not one"
  }
  dict set data_pins $bit [lindex $found 0]
}
foreach bit {8 9} other {9 8} {
  set iterm [dict get $data_pins $bit]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set new [lindex [dict get $data $other] 1 0]
  note_tap $old [upper_layers $old] 0
  note_tap $new [upper_layers $new] 0
  $iterm disconnect
  $iterm connect $new
  puts $report [format "%-18s %-16s %s" [$inst getName] [[$inst getMaster] getName] \
    "[[$iterm getMTerm] getName] from [$old getName] to [$new getName]"]
}

# Port exchange. Port nets keep their port's name.
lassign [dict get $chains 8] net8 load8
lassign [dict get $chains 9] net9 load9
$load8 disconnect
$load9 disconnect
$load8 connect $net9
$load9 connect $net8
if {[$net8 getName] eq [$load8 getName] && [$net9 getName] eq [$load9 getName]} {
  $net8 rename eco1_prdata_exchange
  $net9 rename [$load8 getName]
  $net8 rename [$load9 getName]
}
puts $report "[$load8 getName] now from [[[signal_driver $net9] getInst] getName], [$load9 getName] from [[[signal_driver $net8] getInst] getName]"

# WIRES
set touched_nets [lsort -unique $touched_nets]
set destroyed 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $net ni $kept} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# CHECKS
# Only connections may change: every cell keeps its master and place, and none is added.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    lappend changed "$name added"
  } elseif {[[$inst getMaster] getName] ne $start_master($name) || [$inst getLocation] ne $start_place($name)} {
    lappend changed "$name changed"
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != $start_cells} {
  utl::error ECO 18 "Cells changed: [lrange $changed 0 9]"
}

puts $report "\nSPARES BY TYPE"
puts $report [format "%-8s %6s %6s %6s" type placed used left]
set used_count [dict create]
foreach inst $used_spares {
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> type
  dict incr used_count $type
}
foreach type [lsort [dict keys $spare_count]] {
  set used [expr {[dict exists $used_count $type] ? [dict get $used_count $type] : 0}]
  puts $report [format "%-8s %6d %6d %6d" $type [dict get $spare_count $type] $used [expr {[dict get $spare_count $type] - $used}]]
}
if {[llength $blocked] > 0} {
  puts $report "passed over, pins shut in by held wires: [join $blocked {, }]"
}
puts $report [format "\nnets touched %d, wires destroyed %d, wires on held layers kept %d" \
  [llength $touched_nets] $destroyed [llength $upper_wires]]
foreach upper $upper_wires {
  lassign $upper net layers how
  puts $report "[$net getName] $how, on [join $layers {, }]"
}
close $report

set nets_file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $nets_file [join [lmap net $touched_nets {$net getName}] "\n"]
close $nets_file

write_def $::env(RESULTS_DIR)/1_patched.def
