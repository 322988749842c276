# TRIAL: WHY THE MODEL WRITER'S ARCS OF AN OUTPUT THAT READS OTHER OUTPUTS ARE LONG
# Run in the model's own session (functional mode, one corner), as flow/views.tcl writes the
# model. For each output that reads the net of another output, it prints the first point of
# the model writer's two clock arcs (clock slew 0, no load beyond the pin's own) beside flat
# arrivals at the same point, without the constraints' derates, as the model holds them:
#   constrained  every other output at its constrained load;
#   top of axis  each output that it reads at a total load of TRIAL_LOAD, the largest load of
#                the delay table of sg13g2_buf_1, which drives each of them (the report names
#                the drivers), the rest as constrained.
# The writer's late arc matches the second, its early arc the earliest flat arrival.
source [file join [file dirname [info script]] reader_arcs.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name trial $::env(TRIAL_MODEL)

set channel [open $::env(TRIAL_MODEL)]
set text [read $channel]
close $channel
set report [open $::env(REPORT_FILE) w]
set readers [reading_outputs]
if {[dict size $readers] == 0} {
  puts $report "No output reads the net of another output."
}
unset_timing_derate

proc first_values {text port kind} {
  set start [string first "pin(\"$port\")" $text]
  set end [string first "pin(" $text [expr {$start + 5}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set pattern [format {%s\(\w+\)\s*\{\s*values\("([-0-9.eE+]+)} $kind]
  return [lmap {match value} [regexp -all -inline $pattern $body] {set value}]
}

puts $report [format "%-14s %-5s %9s %9s %12s %12s %12s  %s" port edge "early arc" "late arc" "flat early" \
                "constrained" "top of axis" "outputs read, with their drivers"]
dict for {reader read} $readers {
  set read [lsort -unique $read]
  set points [model_points $text $reader]
  set own [dict get $points capacitance]
  set port [get_ports $reader]
  set reader_load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
  set_load -pin_load 0.0 $port
  set clock [get_name [lindex [all_clocks] [lsearch [lmap c [all_clocks] {get_full_name [get_property $c sources]}] \
                                              [lindex [lsearch -all -inline -not [dict keys $points] capacitance] 0]]]]
  foreach rf {rise fall} {
    lassign [edge_arrivals $clock $reader $rf] constrained early
    set values [first_values $text $reader cell_$rf]
    set saved {}
    set loads {}
    foreach other $read {
      set other_port [get_ports $other]
      lappend saved $other_port [expr {[sta::port_ext_pin_cap $other_port max] * 1e12}]
      set other_own [dict get [model_points $text $other] capacitance]
      set_load -pin_load [expr {$::env(TRIAL_LOAD) - $other_own}] $other_port
      set driver [lindex [get_pins -of_objects [get_nets $other] -filter "direction == output"] 0]
      lappend loads "$other [get_property [get_cells -of_objects $driver] ref_name]"
    }
    lassign [edge_arrivals $clock $reader $rf] top_late
    foreach {other_port load} $saved {
      set_load -pin_load $load $other_port
    }
    puts $report [format "%-14s %-5s %9.3f %9.3f %12.3f %12.3f %12.3f  %s" $reader $rf \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $early $constrained $top_late \
                    [join $loads ", "]]
  }
  set_load -pin_load $reader_load $port
}
close $report
