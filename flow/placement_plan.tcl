set report [open $::env(REPORTS_DIR)/floorplan.rpt a]
puts $report "\nplacement plan: $::env(PLACEMENT_PLAN)"

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# A region holds its group's cells inside its box; other cells may share it.
proc plan_region {name box insts} {
  global report
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDefUnits]) ** 2}]
  }
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "%-30s %4d cells %8.0f um2 in x %.2f to %.2f, y %.2f to %.2f (%.0f %%)" \
    $name [llength $insts] $area $x0 $x1 $y0 $y1 [expr {100.0 * $area / $box_area}]]
}

# Cells that a net drives, through buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

proc driver_through_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        return $inst
      }
      return [driver_through_buffers [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

set plan $::env(PLACEMENT_PLAN)

# DRIVE REGISTER BANK
# The registers behind the drive ports sit in a band under the north-east pins.
if {"drive" in $plan} {
  set drive_registers {}
  foreach bterm [$block getBTerms] {
    if {[string match drv_* [$bterm getName]]} {
      set inst [driver_through_buffers [$bterm getNet]]
      if {$inst eq "" || ![is_register $inst]} {
        utl::error FLW 20 "Drive port [$bterm getName] has no register behind it"
      }
      lappend drive_registers $inst
    }
  }
  lassign $span(north,east) bank_left bank_right
  plan_region drive_bank [list $bank_left [expr {$core_top - $::env(DRIVE_BANK_DEPTH)}] $bank_right $core_top] \
    [lsort -unique $drive_registers]
}

# TABLE CONTROLLER
# The controller's state registers, which pix_valid reaches within the cycle, sit beside the
# west-middle pixel pins. The breakpoint registers and the held command and read words stay
# free, since their loads are in the lanes and at the SRAMs.
if {"control" in $plan} {
  set control_registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match table_control.* $name] && [is_register $inst] &&
        ![regexp {^table_control\.(color_registers|command_|read_data)} $name]} {
      lappend control_registers $inst
    }
  }
  lassign $::env(CONTROL_BOX) control_width control_height
  plan_region table_control [list $core_left [expr {$center - $control_height / 2.0}] \
    [expr {$core_left + $control_width}] [expr {$center + $control_height / 2.0}]] $control_registers
}

# APB SLAVE
# The APB slave's registers sit in the corridor's south part above the APB pins, so that the
# slave does not spread into the lane's interpolation channel beside it.
if {"apb" in $plan} {
  set apb_registers {}
  foreach inst [$block getInsts] {
    if {[string match apb_slave.* [$inst getName]] && [is_register $inst]} {
      lappend apb_registers $inst
    }
  }
  lassign $span(south,east) apb_left apb_right
  plan_region apb_slave [list $apb_left $core_bottom $apb_right [expr {$core_bottom + $::env(APB_BOX_HEIGHT)}]] \
    $apb_registers
}

# READ REGISTERS AT THE SRAMS
# Each SRAM's read registers (R2) stand at its pin edge, just outside the halo, each under its
# own read-data pin, in two rows since a scan flop is wider than the pin pitch. They are
# fixed, so that neither the multipliers nor the read-back path pull them across the SRAM.
if {"r2" in $plan} {
  set rows_by_y [dict create]
  foreach row [$block getRows] {
    dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
  }
  set row_step [expr {round($row_height * $dbu)}]
  set row_base [[$block getCoreArea] yMin]
  foreach inst $macros {
    set box [$inst getBBox]
    set faces_south [expr {[$inst getOrient] eq "R0"}]
    if {$faces_south} {
      set edge [expr {[$box yMin] - [um $halo]}]
      set first_row [expr {$row_base + (($edge - $row_base) / $row_step - 1) * $row_step}]
      set row_offset [expr {-$row_step}]
    } else {
      set edge [expr {[$box yMax] + [um $halo]}]
      set first_row [expr {$row_base + (($edge - $row_base + $row_step - 1) / $row_step) * $row_step}]
      set row_offset $row_step
    }
    set placed 0
    foreach iterm [$inst getITerms] {
      if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set registers [lmap load [loads_through_buffers [$iterm getNet]] {expr {[is_register $load] ? $load : [continue]}}]
      if {[llength $registers] == 0} {
        continue
      }
      if {[llength $registers] > 1} {
        utl::error FLW 21 "[$inst getName] A_DOUT\[$bit\] reaches [llength $registers] registers"
      }
      set register [lindex $registers 0]
      set pin_box [$iterm getBBox]
      set width [[$register getMaster] getWidth]
      set site [um $site_width]
      set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2) / $site * $site}]
      set y [expr {$first_row + ($bit % 2) * $row_offset}]
      if {![dict exists $rows_by_y $y]} {
        utl::error FLW 22 "No row at y [expr {$y / double($dbu)}] for [$register getName]"
      }
      $register setOrient [dict get $rows_by_y $y]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      incr placed
    }
    puts $report [format "read registers of %-32s %3d fixed under their pins" [$inst getName] $placed]
  }
}

# PIXEL VALID TREE
# pix_valid reaches the controller's state logic, the flag pipe and both lanes' first clock
# gates. A root buffer at the pin drives one branch buffer for each, so that the lanes' long
# wires do not load the controller's path.
if {"pix_valid" in $plan} {
  set pin_net [[$block findBTerm pix_valid] getNet]
  set branches [dict create]
  foreach iterm [$pin_net getITerms] {
    set load [$iterm getInst]
    if {[regexp {^lane_(\d)\.} [$load getName] -> lane]} {
      dict lappend branches lane_$lane $iterm
    } else {
      dict lappend branches control $iterm
    }
  }
  set root_master [$db findMaster $::env(PIX_VALID_ROOT)]
  set branch_master [$db findMaster $::env(PIX_VALID_BRANCH)]
  set root [odb::dbInst_create $block $root_master pix_valid_root]
  set root_net [odb::dbNet_create $block pix_valid_root_net]
  dict for {branch iterms} $branches {
    set buffer [odb::dbInst_create $block $branch_master pix_valid_$branch]
    set net [odb::dbNet_create $block pix_valid_${branch}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    puts $report [format "pix_valid branch %-12s %3d loads" $branch [llength $iterms]]
  }
  [$root findITerm A] connect $pin_net
  [$root findITerm X] connect $root_net

  # The tree stays as built: repair would otherwise take the root for a plain port buffer and
  # remove it, and merge the branches.
  foreach buffer [concat [list $root] [lmap branch [dict keys $branches] {$block findInst pix_valid_$branch}]] {
    $buffer setDoNotTouch 1
  }
  global_connect
}

