# Every spare and its tie cells and nets take the spare_ prefix, so that a change in metal
# finds them by name.

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Spares made so far, by kind, so that numbering goes on where an earlier step stopped
proc spare_next {kind} {
  if {![info exists ::spare_numbers]} {
    set ::spare_numbers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^spare_([a-z0-9]+)_(\d+)$} [$inst getName] -> found number]} {
        if {![dict exists $::spare_numbers $found] || [dict get $::spare_numbers $found] < $number} {
          dict set ::spare_numbers $found $number
        }
      }
    }
  }
  dict incr ::spare_numbers $kind
  return [dict get $::spare_numbers $kind]
}

# A tie cell of the spare step's own on one input pin
proc spare_tie {iterm value} {
  set block [ord::get_db_block]
  set number [spare_next tie]
  set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set tie [odb::dbInst_create $block $master spare_tie_$number]
  set net [odb::dbNet_create $block spare_tie_${number}_net]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  $iterm connect $net
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  return $tie
}

# AREAS
# Boxes in um (x0 y0 x1 y1). The drive area is the drive bank reaching SPARE_DRIVE_REACH
# further into the core, the control area is the table controller's box, and the APB area
# is a box of SPARE_APB_BOX centred on the APB slave's cells where placement put them.
proc spare_area_box {area} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  switch $area {
    drive - control {
      set region [$block findRegion [expr {$area eq "drive" ? "drive_bank" : "table_control"}]]
      if {$region eq "NULL"} {
        utl::error FLW 60 "Spare area $area needs its placement plan region"
      }
      set box [lindex [$region getBoundaries] 0]
      set coords [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      if {$area eq "drive"} {
        lset coords 1 [expr {[lindex $coords 1] - $::env(SPARE_DRIVE_REACH)}]
      }
      return $coords
    }
    apb {
      set xs {}
      set ys {}
      foreach inst [$block getInsts] {
        if {[string match apb_slave.* [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        utl::error FLW 61 "No APB slave cells for the spare area"
      }
      set x [expr {double([lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]) / $dbu}]
      set y [expr {double([lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]) / $dbu}]
      lassign $::env(SPARE_APB_BOX) width height
      set x0 [expr {max(double([$core xMin]) / $dbu, min($x - $width / 2.0, double([$core xMax]) / $dbu - $width))}]
      set y0 [expr {max(double([$core yMin]) / $dbu, min($y - $height / 2.0, double([$core yMax]) / $dbu - $height))}]
      return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    }
  }
  utl::error FLW 62 "Unknown spare area $area"
}

proc spare_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# POINTS
# Each cluster gets a cell of its area: a dense area is cut into an even grid of cells, and
# the thin field takes cells of SPARE_THIN_PITCH over the core, drops those with no room
# clear of the macros and the dense areas, and spreads its clusters evenly over the rest.
# Within its cell a cluster goes where the placed cells leave the most room, because a
# fixed cluster dropped into a packed adder pushes the adder's cells apart.
set ::spare_bin 10.0

proc spare_keep_out {area} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set margin [expr {$area eq "thin" ? $::env(SPARE_MACRO_MARGIN) : $::env(MACRO_HALO)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box yMin]) / $dbu - $margin}] \
        [expr {double([$box xMax]) / $dbu + $margin}] [expr {double([$box yMax]) / $dbu + $margin}]]
    }
  }
  if {$area eq "thin"} {
    foreach dense {drive control apb} {
      lappend boxes [spare_area_box $dense]
    }
  }
  return $boxes
}

# Placed cell area in bins of spare_bin um
proc spare_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $::spare_bin)}] \
      [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $::spare_bin)}]]
    dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# The spot in a cell whose footprint holds the least placed area, or "" if none is free
proc spare_spot {cell keep_out cell_area} {
  lassign $cell x0 y0 x1 y1
  lassign $::env(SPARE_CLUSTER_SIZE) width height
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  set best ""
  set best_area 0
  for {set y [expr {$y0 + $height / 2.0}]} {$y <= $y1 - $height / 2.0 + 1e-6} {set y [expr {$y + $::spare_bin}]} {
    for {set x [expr {$x0 + $width / 2.0}]} {$x <= $x1 - $width / 2.0 + 1e-6} {set x [expr {$x + $::spare_bin}]} {
      set footprint [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
      if {[lindex $footprint 0] < [lindex $core_box 0] || [lindex $footprint 1] < [lindex $core_box 1] ||
          [lindex $footprint 2] > [lindex $core_box 2] || [lindex $footprint 3] > [lindex $core_box 3]} {
        continue
      }
      set free 1
      foreach box $keep_out {
        if {[spare_overlaps $footprint $box]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set used 0
      for {set bin_y [expr {int([lindex $footprint 1] / $::spare_bin)}]} {$bin_y <= int([lindex $footprint 3] / $::spare_bin)} {incr bin_y} {
        for {set bin_x [expr {int([lindex $footprint 0] / $::spare_bin)}]} {$bin_x <= int([lindex $footprint 2] / $::spare_bin)} {incr bin_x} {
          if {[dict exists $cell_area [list $bin_x $bin_y]]} {
            incr used [dict get $cell_area [list $bin_x $bin_y]]
          }
        }
      }
      if {$best eq "" || $used < $best_area} {
        set best [list $x $y]
        set best_area $used
      }
    }
  }
  return $best
}

proc spare_points {area count} {
  if {$count == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set keep_out [spare_keep_out $area]
  set cell_area [spare_cell_area]
  set cells {}
  if {$area ne "thin"} {
    lassign [spare_area_box $area] x0 y0 x1 y1
    set columns [expr {max(1, round(sqrt($count * ($x1 - $x0) / ($y1 - $y0))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    for {set index 0} {$index < $count} {incr index} {
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      lappend cells [list [expr {$x0 + $column * ($x1 - $x0) / $columns}] [expr {$y0 + $row * ($y1 - $y0) / $rows}] \
        [expr {$x0 + ($column + 1) * ($x1 - $x0) / $columns}] [expr {$y0 + ($row + 1) * ($y1 - $y0) / $rows}]]
    }
  } else {
    set core [$block getCoreArea]
    lassign $::env(SPARE_THIN_PITCH) pitch_x pitch_y
    for {set y [expr {double([$core yMin]) / $dbu}]} {$y + $pitch_y <= double([$core yMax]) / $dbu} {set y [expr {$y + $pitch_y}]} {
      for {set x [expr {double([$core xMin]) / $dbu}]} {$x + $pitch_x <= double([$core xMax]) / $dbu} {set x [expr {$x + $pitch_x}]} {
        lappend cells [list $x $y [expr {$x + $pitch_x}] [expr {$y + $pitch_y}]]
      }
    }
  }
  # A dense cell that a macro covers takes its cluster anywhere in the area instead
  lassign $::env(SPARE_CLUSTER_SIZE) width height
  set points {}
  foreach cell $cells {
    set spot [spare_spot $cell $keep_out $cell_area]
    if {$spot eq "" && $area ne "thin"} {
      set spot [spare_spot [spare_area_box $area] $keep_out $cell_area]
      if {$spot eq ""} {
        utl::error FLW 63 "No room for spare cluster [expr {[llength $points] + 1}] of area $area"
      }
    }
    if {$spot ne ""} {
      lappend points $spot
      lassign $spot x y
      lappend keep_out [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
    }
  }
  if {[llength $points] < $count} {
    utl::error FLW 63 "Thin spare field: $count clusters planned, [llength $points] cells with room"
  }
  if {$area ne "thin"} {
    return $points
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $points [expr {$index * [llength $points] / $count}]]
  }
  return $chosen
}

# SPARE FLOPS
# Scan flops on the clock port's net and on scan_en, D tied low and the reset tied high, placed
# at the planned points before the chains are stitched, so that the stitcher chains them and the
# final global placement places them. They stay free of dont_touch, which stops the tree builder.
proc create_spare_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $::env(SPARE_FLOP)]
  set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set report {}
  foreach {area count} $::env(SPARE_FLOPS) {
    set clock [expr {$area eq "apb" ? "apb_clk" : "pix_clk"}]
    set clock_net [[$block findBTerm $clock] getNet]
    set points [spare_points $area [dict get $::env(SPARE_CLUSTERS) $area]]
    if {[llength $points] == 0} {
      utl::error FLW 66 "Spare flops in area $area, which has no spare clusters"
    }
    set taken [dict create]
    for {set index 0} {$index < $count} {incr index} {
      set flop [odb::dbInst_create $block $master spare_flop_[spare_next flop]]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SCE] connect $enable_net
      set cells [list $flop [spare_tie [$flop findITerm D] 0] [spare_tie [$flop findITerm RESET_B] 1]]
      set point [expr {$index * [llength $points] / $count}]
      lassign [lindex $points $point] x y
      dict incr taken $point
      set x [spare_dbu [expr {$x + 20.0 * ([dict get $taken $point] - 1)}]]
      foreach cell $cells {
        $cell setLocation $x [spare_dbu $y]
        $cell setPlacementStatus PLACED
        set x [expr {$x + [[$cell getMaster] getWidth]}]
      }
    }
    lappend report "$area $count on $clock"
  }
  global_connect
  utl::report "Spare flops: [join $report {, }]"
}

# SPARE GATES
# Each cluster is laid out from its point in row segments of SPARE_CLUSTER_SIZE's width on
# every other row, each gate followed by one tie cell for each input. A cell that meets a
# fixed cell, a macro's halo or the end of a row moves on to the next free sites. The gates
# and their ties are FIXED and dont_touch, so no repair or legalization touches them.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set halo [spare_dbu $::env(MACRO_HALO)]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return $obstacles
}

proc create_spare_gates {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [spare_dbu 0.48]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 0]}]
  set obstacles [spare_obstacles]
  lassign $::env(SPARE_CLUSTER_SIZE) cluster_width cluster_height
  set segment [expr {[spare_dbu $cluster_width] / $site * $site}]
  set report {}
  foreach {area clusters} $::env(SPARE_CLUSTERS) {
    set mix [expr {$area eq "drive" ? $::env(SPARE_MIX_DRIVE) : $::env(SPARE_MIX)}]
    set gates 0
    foreach point [spare_points $area $clusters] {
      lassign $point point_x point_y
      set start_x [expr {([spare_dbu [expr {$point_x - $cluster_width / 2.0}]] / $site) * $site}]
      set row_y [expr {[spare_dbu [expr {$point_y - $cluster_height / 2.0}]]}]
      set x $start_x
      set y ""
      foreach {type count} $mix {
        set master [$db findMaster sg13g2_${type}_1]
        set group [list $master]
        foreach pin [spare_inputs $master] {
          lappend group [$db findMaster sg13g2_tielo]
        }
        set width [tcl::mathop::+ {*}[lmap cell $group {$cell getWidth}]]
        for {set copy 0} {$copy < $count} {incr copy} {
          # Next free place on this cluster's rows
          for {set tries 0} {$tries < 400} {incr tries} {
            if {$y eq "" || $x + $width > $start_x + $segment} {
              set y [expr {$y eq "" ? $row_y : $y + 2 * $row_height}]
              set x $start_x
            }
            set span [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
            set row_found 0
            foreach row $rows {
              lassign $row row_bottom row_left row_right - orient
              if {$row_bottom >= $y - $row_height / 2 && $row_bottom <= $y + $row_height / 2
                  && $x >= $row_left && $x + $width <= $row_right} {
                set row_found 1
                set y $row_bottom
                lset span 1 $y
                lset span 3 [expr {$y + $row_height}]
                break
              }
            }
            if {!$row_found} {
              set x [expr {$x + $site}]
              if {$x + $width > $start_x + $segment} {
                set x [expr {$start_x + $segment}]
              }
              continue
            }
            set blocked ""
            foreach box $obstacles {
              if {[spare_overlaps $span $box]} {
                set blocked $box
                break
              }
            }
            if {$blocked eq ""} {
              break
            }
            set x [expr {(([lindex $blocked 2] + $site - 1) / $site) * $site}]
          }
          if {$tries == 400} {
            utl::error FLW 64 "No room for a spare $type near ([format %.1f $point_x], [format %.1f $point_y])"
          }
          set number [spare_next $type]
          set gate [odb::dbInst_create $block $master spare_${type}_$number]
          set cells [list $gate]
          foreach pin [spare_inputs $master] {
            lappend cells [spare_tie [$gate findITerm $pin] 0]
          }
          set cell_x $x
          foreach cell $cells {
            $cell setOrient $orient
            $cell setLocation $cell_x $y
            $cell setPlacementStatus LOCKED
            set cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}]
          }
          $gate setDoNotTouch 1
          lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
          set x [expr {$x + $width}]
          incr gates
        }
      }
    }
    lappend report "$area $gates in $clusters clusters"
  }
  global_connect
  utl::report "Spare gates: [join $report {, }]"
}

# COUNT BY TYPE
# Spares in the database against the plan's figures, for the placement report. A missing
# or extra spare of any type stops the stage.
proc spare_plan_counts {} {
  set plan [dict create]
  foreach {area clusters} $::env(SPARE_CLUSTERS) {
    set mix [expr {$area eq "drive" ? $::env(SPARE_MIX_DRIVE) : $::env(SPARE_MIX)}]
    foreach {type count} $mix {
      dict incr plan $type [expr {$count * $clusters}]
    }
  }
  foreach {area count} $::env(SPARE_FLOPS) {
    dict incr plan flop $count
  }
  return $plan
}

proc report_spares {file} {
  set found [dict create]
  set ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_\d+$} [$inst getName] -> type]} {
      if {$type eq "tie"} {
        incr ties
      } else {
        dict incr found $type
      }
    }
  }
  set plan [spare_plan_counts]
  set channel [open $file w]
  puts $channel [format "%-8s %6s %6s" type plan placed]
  set missed {}
  foreach type [lsort [dict keys [dict merge $plan $found]]] {
    set planned [expr {[dict exists $plan $type] ? [dict get $plan $type] : 0}]
    set placed [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
    puts $channel [format "%-8s %6d %6d%s" $type $planned $placed [expr {$planned == $placed ? "" : "  MISMATCH"}]]
    if {$planned != $placed} {
      lappend missed $type
    }
  }
  puts $channel [format "%-8s %6s %6d" tie - $ties]
  close $channel
  if {[llength $missed] > 0} {
    utl::error FLW 65 "Spare count differs from the plan for: $missed (see $file)"
  }
}
