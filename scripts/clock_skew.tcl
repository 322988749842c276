foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is extracted with the platform's OpenRCX rules, and a layout without wires
# gets the platform's per-layer estimate from placement. The rules hold one nominal model, so
# every corner gets the same parasitics.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $::env(SKEW_RC_RULES) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SKEW_RC_RULES)
  set spef [file join $::env(SKEW_WORK) $::env(SKEW_CORNER).spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $::env(SKEW_RC_RULES)] (one nominal model)"
} else {
  source $::env(SKEW_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement with [file tail $::env(SKEW_RC_TCL)]"
}

# SINKS
set clock $::env(SKEW_CLOCK)
set sinks {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set register_count [dict size $sinks]
set srams {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
  if {[dict exists $sinks [get_full_name $pin]]} {
    incr register_count -1
  }
  dict set sinks [get_full_name $pin] $pin
  dict set srams [get_full_name $pin] 1
}
set sram_count [dict size $srams]

# ARRIVALS
# Arrivals are searched only on demand, so a timing report comes first.
report_worst_slack -max
set report [open $::env(SKEW_REPORT) w]
set unreached 0
set earliest ""
set latest ""
dict for {name pin} $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    incr unreached
    puts $report "unreached $name"
    continue
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  puts $report [format "%.4f %s" $arrival $name]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {[dict exists $srams $name]} {
    puts [format "SKEW_SRAM %s %.4f" $name $arrival]
  }
}
close $report

puts "SKEW_PARASITICS $parasitics"
if {$earliest eq ""} {
  puts "SKEW_SUMMARY sinks 0 registers $register_count srams $sram_count unreached $unreached"
} else {
  puts [format "SKEW_SUMMARY sinks %d registers %d srams %d unreached %d min %.4f %s max %.4f %s skew %.4f" \
    [dict size $sinks] $register_count $sram_count $unreached \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}
