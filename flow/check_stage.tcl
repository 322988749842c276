source $::env(FLOW_DIR)/setup.tcl

set failures 0
set block [ord::get_db_block]

# CONSTRAINTS
# An unconstrained endpoint, a port without delay, an unclocked register or a loop each
# leave a line here, so any output at all fails the stage.
set report_file $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report_file
set report [open $report_file]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  puts "FAIL constraints: $gaps"
  incr failures
} else {
  puts "PASS constraints: no unconstrained endpoint, missing delay, unclocked register or loop"
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro $name lies outside the die"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
puts "PASS macros checked: [llength $macros]"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net, and each net must be whole.
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "FAIL supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 0} {
  puts "FAIL unconnected supply pins: $floating"
  incr failures
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "FAIL grid $net_name: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "stage check failed: $failures"
  exit 1
}
puts "stage check passed"
