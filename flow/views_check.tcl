set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set report [open $::env(REPORT_FILE) w]
set failures 0

proc check {name passed detail} {
  global report failures
  puts $report [format "%-6s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc warn {name detail} {
  global report
  puts $report [format "%-6s %-18s %s" WARN $name $detail]
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
set block [[ord::get_db] findMaster $design]
set pins {}
set supply_layers {}
set obstruction_layers {}
foreach mterm [$block getMTerms] {
  lappend pins [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
foreach box [$block getObstructions] {
  lappend obstruction_layers [[$box getTechLayer] getName]
}
set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$block getWidth]] [ord::dbu_to_microns [$block getHeight]]]
check lef [expr {[llength $pins] > 0}] "$design.lef: [llength $pins] pins, $size"
check lef_supplies [expr {[lsort -unique $supply_layers] eq {TopMetal1} && "VDD" in $pins && "VSS" in $pins}] \
  "VDD and VSS on [lsort -unique $supply_layers]"
check lef_obstructions [expr {[lsort -unique $obstruction_layers] eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] \
  "obstructions on [lsort -unique $obstruction_layers]"

# PIN ORDER
# Every port of the revision's pin order must stand on its edge, in the file's order along
# that edge: west and east edges south to north, north and south edges west to east.
set width [$block getWidth]
set height [$block getHeight]
set order_file [open $::env(VIEW_PIN_ORDER)]
set listed 0
set misplaced {}
array set along {}
while {[gets $order_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line side span port
  incr listed
  set mterm [$block findMTerm $port]
  if {$mterm eq "NULL"} {
    lappend misplaced "$port (no pin)"
    continue
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set edge [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
    south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]]
  if {![dict get $edge $side]} {
    lappend misplaced "$port (not on the $side edge)"
    continue
  }
  if {$side in {west east}} {
    lappend along($side) [list $port [expr {[$box yMin] + [$box yMax]}]]
  } else {
    lappend along($side) [list $port [expr {[$box xMin] + [$box xMax]}]]
  }
}
close $order_file
foreach side [array names along] {
  set previous ""
  foreach entry $along($side) {
    lassign $entry port position
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      lappend misplaced "$port (after [lindex $previous 0] on the $side edge)"
    }
    set previous $entry
  }
}
check pin_order [expr {$listed > 0 && [llength $misplaced] == 0}] \
  "$listed ports of [file tail $::env(VIEW_PIN_ORDER)] checked, [llength $misplaced] out of place [lrange $misplaced 0 4]"

# TIMING MODELS
# Each model, functional and shift, must hold exactly the signal pins of the abstract, bit by
# bit.
set signal_pins [lsort [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]]
foreach model $::env(VIEW_MODELS) {
  read_liberty $views/$model
  set library [file rootname $model]
  set model_pins {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells $library/$design]] {
    if {![$pin is_bus]} {
      lappend model_pins [get_name $pin]
    }
  }
  set model_pins [lsort $model_pins]
  check lib_[string range $library [string length $design]+1 end] [expr {$model_pins eq $signal_pins}] \
    "$model: [llength $model_pins] pins, [llength $signal_pins] in the abstract"
}

# NETLIST, PARASITICS AND CONSTRAINTS
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set instances [llength [get_cells *]]
check netlist [expr {$instances > 0}] "$design.v: $instances instances"

read_sdc $views/$design.sdc
set clocks [lmap clock [all_clocks] {get_name $clock}]
check sdc [expr {[lsort $clocks] eq {apb_clk pix_clk}}] "$design.sdc: clocks $clocks"
set shift_period [lsort -unique [lmap line [split [read [open $views/${design}_shift.sdc]] "\n"] {
  if {![regexp {^create_clock .*-period ([0-9.]+)} $line -> period]} continue
  set period
}]]
check sdc_shift [expr {$shift_period eq {40.0}}] "${design}_shift.sdc: clock periods $shift_period ns"

# An unannotated driver passes only where nothing is connected to it (unused SRAM outputs).
foreach corner {slow typ fast} {
  read_spef $views/${design}_$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set loaded {}
  set unloaded 0
  set partial {}
  foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    if {$section eq "partially" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
  }
  check spef_$corner [expr {[llength $loaded] == 0}] \
    "${design}_$corner.spef: [llength $loaded] loaded and $unloaded unloaded drivers without parasitics $loaded"
  if {[llength $partial] > 0} {
    warn spef_$corner "[llength $partial] nets partly annotated, because an instance has the same name: $partial"
  }
}

# SLACK
read_spef $views/${design}_slow.spef
puts $report [format "%-6s %-18s %s" NOTE timing [format "slow cells and parasitics: setup %.3f ns, hold %.3f ns" \
  [worst_slack -max] [worst_slack -min]]]

close $report
if {$failures > 0} {
  puts "views_check: $failures failed"
  exit 1
}
