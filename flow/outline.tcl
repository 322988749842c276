# OUTLINE, MACROS, PINS AND POWER GRID
# Each level's floorplan script sources this one and then writes its stage.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# SCAN FLOPS
# Flops become scan flops before the core is sized, so that the utilization
# counts them, and before the power grid, which the replacement cannot follow.
replace_scan_flops

# AREA
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is 3:2 and the core sits fixed margins inside it, so the core's width
# is 1.5 times its height plus 3 my - 2 mx. Solving width times height for the
# target area gives the height. A level with a fixed die (DIE_SIZE, width and
# height in um) takes it as given, and its utilization is what the die gives.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set site_width 0.48
set row_height 3.78
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
      abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    utl::error FLW 17 "DIE_SIZE $::env(DIE_SIZE) leaves a core off the site grid"
  }
} else {
set utilization $::env(CORE_UTILIZATION)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set offset [expr {3.0 * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 6.0 * $core_target)) / 3.0}]
set best_error 1e9
foreach rows [list [expr {floor($core_height / $row_height)}] [expr {ceil($core_height / $row_height)}]] {
  set height [expr {$rows * $row_height}]
  set width [expr {round(($core_target / $height) / $site_width) * $site_width}]
  set error [expr {abs(($width + 2 * $margin_x) / ($height + 2 * $margin_y) - 1.5)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "cell area        %10.1f um2 (scan flops in, before tree and repair)" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core             %10.2f x %.2f um" $core_width $core_height]
puts $report [format "die              %10.2f x %.2f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization      %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACRO ROLES
# Lane, bank and color come from the instance names of the SRAM wrappers.
set coef_master $::env(COEF_SRAM)
set interp_master $::env(INTERP_SRAM)
set roles [dict create]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![regexp {lane\D{0,3}(\d)} $name -> lane]} {
    utl::error FLW 10 "No lane index in macro name $name"
  }
  if {$master eq $coef_master && [regexp -nocase {(?:coef|bank)_?(?:bank_?)?([ab])(?![a-z0-9])} $name -> bank]} {
    set role "coef_[string tolower $bank]"
  } elseif {$master eq $interp_master && [regexp -nocase {(?:color|interp)\w*?[_\[](r|g|b|red|green|blue|0|1|2)(?![a-z0-9])} $name -> color]} {
    set role "interp_[string map {red r green g blue b 0 r 1 g 2 b} [string tolower $color]]"
  } else {
    utl::error FLW 11 "Cannot tell the role of macro $name ($master)"
  }
  if {[dict exists $roles $lane $role]} {
    utl::error FLW 12 "Two macros for lane $lane $role"
  }
  dict set roles $lane $role $inst
}

# MACRO COLUMNS
# Coefficient banks on the west, interpolation SRAMs east of the gap column,
# and the east corridor left without macros for the drive registers.
set coef_width [expr {[[$db findMaster $coef_master] getWidth] / double($dbu)}]
set interp_width [expr {[[$db findMaster $interp_master] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster $coef_master] getHeight] / double($dbu)}]
set gap_width $::env(GAP_COLUMN_WIDTH)
set back_to_back $::env(INTERP_BACK_TO_BACK)
set coef_x $core_left
set interp_x [expr {ceil(($coef_x + $coef_width + $gap_width) / $site_width) * $site_width}]
set corridor_x [expr {$interp_x + $interp_width}]

# Each column's free height is shared equally by lane 0's channel, the center
# band and lane 1's channel.
set coef_channel [expr {($core_height - 4 * $macro_height) / 3.0}]
set interp_channel [expr {($core_height - 6 * $macro_height - 2 * $back_to_back) / 3.0}]
puts $report [format "coef channel     %10.2f um" $coef_channel]
puts $report [format "coef center band %10.2f um" [expr {$core_height - 4 * $macro_height - 2 * $coef_channel}]]
puts $report [format "interp channel   %10.2f um" $interp_channel]
puts $report [format "interp B channel %10.2f um" [expr {$core_height - 6 * $macro_height - 2 * $back_to_back - 2 * $interp_channel}]]
puts $report [format "gap column       %10.2f um, x %.2f to %.2f" [expr {$interp_x - $coef_x - $coef_width}] [expr {$coef_x + $coef_width}] $interp_x]
puts $report [format "east corridor    %10.2f um, x %.2f to %.2f" [expr {$core_right - $corridor_x}] $corridor_x $core_right]

# Lane 0 from the north edge down, with pins facing its channels.
set place(0,coef_a)   [list $coef_x [expr {$core_top - $macro_height}] R0]
set place(0,coef_b)   [list $coef_x [expr {$core_top - 2 * $macro_height - $coef_channel}] MX]
set place(0,interp_r) [list $interp_x [expr {$core_top - $macro_height}] R0]
set place(0,interp_g) [list $interp_x [expr {$core_top - 2 * $macro_height - $interp_channel}] MX]
set place(0,interp_b) [list $interp_x [expr {$core_top - 3 * $macro_height - $interp_channel - $back_to_back}] R0]

# Lane 1 mirrors lane 0 about the horizontal center line.
foreach role {coef_a coef_b interp_r interp_g interp_b} {
  lassign $place(0,$role) x y orient
  set place(1,$role) [list $x [expr {$core_top + $core_bottom - $y - $macro_height}] [expr {$orient eq "R0" ? "MX" : "R0"}]]
}

puts $report "\nmacro                                      master                            x        y      orient"
foreach lane {0 1} {
  foreach role {coef_a coef_b interp_r interp_g interp_b} {
    if {![dict exists $roles $lane $role]} {
      utl::error FLW 13 "Lane $lane has no $role macro"
    }
    set inst [dict get $roles $lane $role]
    lassign $place($lane,$role) x y orient
    # Lower left corner on the site grid in x and the manufacturing grid in y
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / 0.005) * 0.005}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts $report [format "%-42s %-30s %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
  }
}

# Halos
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# The pin order file lists side, span and port, one port a line. Ports of one
# span are spread evenly over it in the order listed: west and east edges from
# south to north, the south edge from west to east.
set lane0_channel [list [expr {$core_top - $macro_height - $coef_channel + $halo}] [expr {$core_top - $macro_height - $halo}]]
set lane1_channel [list [expr {$core_bottom + $macro_height + $halo}] [expr {$core_bottom + $macro_height + $coef_channel - $halo}]]
set center [expr {($core_top + $core_bottom) / 2.0}]
set band_half [expr {($core_height - 4 * $macro_height - 2 * $coef_channel) / 2.0 - $halo}]
set span(west,lane0)    $lane0_channel
set span(west,middle)   [list [expr {$center - $band_half}] [expr {$center + $band_half}]]
set span(west,lane1)    $lane1_channel
set span(east,upper)    [list [expr {$center + $halo}] [expr {$core_top - $halo}]]
set span(south,gap)     [list [expr {$coef_x + $coef_width + $halo}] [expr {$interp_x - $halo}]]
set span(south,east)    [list [expr {$corridor_x + $halo}] [expr {$core_right - $halo}]]
set span(north,east)    [list [expr {$corridor_x + $halo}] [expr {$core_right - $halo}]]

# PIN_ORDER may name several files. A port that a later file names again takes
# that file's place and leaves its earlier span, which keeps its order.
set pin_span [dict create]
set pin_rank [dict create]
set rank 0
foreach path $::env(PIN_ORDER) {
  set pin_file [open $path r]
  while {[gets $pin_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line side span_name port
    dict set pin_span $port "$side,$span_name"
    dict set pin_rank $port [incr rank]
  }
  close $pin_file
}
set pins_by_span [dict create]
foreach port [lsort -command {apply {{a b} {
    expr {[dict get $::pin_rank $a] - [dict get $::pin_rank $b]}}}} [dict keys $pin_span]] {
  dict lappend pins_by_span [dict get $pin_span $port] $port
}

set layer(west) $::env(IO_PLACER_H)
set layer(east) $::env(IO_PLACER_H)
set layer(south) $::env(IO_PLACER_V)
set layer(north) $::env(IO_PLACER_V)
set placed_pins 0
dict for {key ports} $pins_by_span {
  lassign [split $key ,] side span_name
  if {![info exists span($key)]} {
    utl::error FLW 14 "Pin order names an unknown span $key"
  }
  lassign $span($key) low high
  set count [llength $ports]
  set pitch [expr {($high - $low) / $count}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 15 "Pin order names $port, which is not a port"
    }
    set along [expr {$low + ($index + 0.5) * $pitch}]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $port -layer $layer($side) -location $location -force_to_die_boundary
    incr index
    incr placed_pins
  }
}
if {$placed_pins != [llength [$block getBTerms]]} {
  utl::error FLW 16 "Pin order places $placed_pins of [llength [$block getBTerms]] ports"
}
puts $report "\npins placed      $placed_pins"
close $report

# POWER GRID
source $::env(PDN_TCL)
