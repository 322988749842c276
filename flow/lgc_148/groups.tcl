# MULTIPLIER ARRAYS
# Each carry-save multiplier of the cross-correction and each multiply-add of the
# interpolation is held to a compact box where the first placement put it. A multiplier's cells
# are the logic cone behind its product registers, back to the registers that feed it; cells
# that two cones share stay free.
proc cone_cells {registers} {
  set cells [dict create]
  set front {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend front [$input getNet]
        }
      }
    }
  }
  return $cells
}

set cluster_block [ord::get_db_block]
set arrays [dict create]
foreach inst [$cluster_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(lane_\d\.cross_correction\.product)_(?:sum|carry)_r3\[(\d)\]} $name -> prefix index]} {
    dict lappend arrays "${prefix}_r3\[$index\]" $inst
  } elseif {[regexp {^(lane_\d\.duty\[\d\]\.interpolation\.product)_(?:sum|carry)_r9} $name -> prefix]} {
    dict lappend arrays "${prefix}_r9" $inst
  }
}
set owner [dict create]
dict for {array registers} $arrays {
  dict for {cell inst} [cone_cells $registers] {
    dict lappend owner $cell $array
  }
}
set members [dict create]
dict for {cell owners} $owner {
  if {[llength $owners] == 1} {
    dict lappend members [lindex $owners 0] [$cluster_block findInst $cell]
  }
}

# GROUP BOXES
# The nine multipliers of a lane's cross-correction tile the area that the first placement
# gave them, three rows of three by their medians, between the SRAMs above and below. Each
# multiply-add of the interpolation gets a square at GROUP_DENSITY around its median, within
# the rows between the SRAMs. Boxes do not overlap.
set core [$cluster_block getCoreArea]
set dbu [$cluster_block getDefUnits]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$cluster_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc median {values} {
  return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}

# Rows free of SRAMs above and below a point, across x0 to x1
proc free_rows {x0 x1 y} {
  global core macro_boxes
  set bottom [$core yMin]
  set top [$core yMax]
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$mx1 <= $x0 || $mx0 >= $x1} {
      continue
    }
    if {$my1 <= $y} {
      set bottom [expr {max($bottom, $my1)}]
    } elseif {$my0 >= $y} {
      set top [expr {min($top, $my0)}]
    }
  }
  return [list $bottom $top]
}

set centers [dict create]
set areas [dict create]
dict for {array cells} $members {
  set xs {}
  set ys {}
  set area 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  dict set centers $array [list [median $xs] [median $ys]]
  dict set areas $array $area
}

set boxes [dict create]
foreach lane {0 1} {
  set lane_arrays [lsort [lmap array [dict keys $members] {
    expr {[string match "lane_$lane.cross_correction.*" $array] ? $array : [continue]}}]]
  set xs [lmap array $lane_arrays {lindex [dict get $centers $array] 0}]
  set ys [lmap array $lane_arrays {lindex [dict get $centers $array] 1}]
  set left [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - round(100 * $dbu))}]
  set right [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + round(100 * $dbu))}]
  lassign [free_rows $left $right [median $ys]] bottom top
  set by_y [lsort -integer -index 2 [lmap array $lane_arrays {list $array {*}[dict get $centers $array]}]]
  set rows [list [lrange $by_y 0 2] [lrange $by_y 3 5] [lrange $by_y 6 8]]
  set row_y [lmap row $rows {expr {([lindex $row 0 2] + [lindex $row 1 2] + [lindex $row 2 2]) / 3}}]
  set row_edges [list $bottom [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}] \
    [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2}] $top]
  foreach row $rows row_index {0 1 2} {
    set row [lsort -integer -index 1 [lmap entry $row {list [lindex $entry 0] [lindex $entry 1]}]]
    set column_edges [list $left [expr {([lindex $row 0 1] + [lindex $row 1 1]) / 2}] \
      [expr {([lindex $row 1 1] + [lindex $row 2 1]) / 2}] $right]
    foreach entry $row column_index {0 1 2} {
      dict set boxes [lindex $entry 0] [list [lindex $column_edges $column_index] [lindex $row_edges $row_index] \
        [lindex $column_edges [expr {$column_index + 1}]] [lindex $row_edges [expr {$row_index + 1}]]]
    }
  }
}
dict for {array center} $centers {
  if {[dict exists $boxes $array]} {
    continue
  }
  lassign $center x y
  set side [expr {sqrt([dict get $areas $array] / $::env(GROUP_DENSITY))}]
  lassign [free_rows [expr {$x - $side / 2}] [expr {$x + $side / 2}] $y] bottom top
  set height [expr {min($side, $top - $bottom)}]
  set width [expr {[dict get $areas $array] / $::env(GROUP_DENSITY) / $height}]
  set y0 [expr {round(min(max($y - $height / 2, $bottom), $top - $height))}]
  set x0 [expr {round(min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width))}]
  dict set boxes $array [list $x0 $y0 [expr {round($x0 + $width)}] [expr {round($y0 + $height)}]]
}

set group_report [open $::env(REPORTS_DIR)/groups.rpt w]
dict for {array box} $boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $cluster_block $array]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $array]
  foreach cell [dict get $members $array] {
    $group addInst $cell
  }
  puts $group_report [format "%-52s %5d cells in x %.1f to %.1f, y %.1f to %.1f (%.0f %%)" $array \
    [llength [dict get $members $array]] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {100.0 * [dict get $areas $array] / (double($x1 - $x0) * ($y1 - $y0))}]]
}
close $group_report
