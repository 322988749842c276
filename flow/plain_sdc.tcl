# PLAIN SDC
# The committed constraints are Tcl: they set variables, test conditions, source other files
# and ask the sign-off helper for the register at the mean clock arrival. An integration flow
# that reads SDC as SDC needs each constraint on its own line with literal values, so the file
# is run in a child interpreter whose SDC commands only write themselves out. Object queries
# come back as their own text, and the budgets' reference registers are those that the layout
# gave in the session that sources this file.

proc plain_sdc_object {words} {
  return "\u0001\[[join $words " "]\]"
}

proc plain_sdc_word {word} {
  if {[string index $word 0] eq "\u0001"} {
    return [string range $word 1 end]
  }
  if {[regexp {^[-+\w.:]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc plain_sdc_record {interpreter command args} {
  set words [list $command]
  foreach word $args {
    lappend words [plain_sdc_word $word]
  }
  $interpreter eval [list lappend ::plain_sdc_lines [join $words " "]]
  return ""
}

proc plain_sdc_query {command args} {
  set words [list $command]
  foreach word $args {
    lappend words [plain_sdc_word $word]
  }
  return [plain_sdc_object $words]
}

# Only files in the constraints folder are read; the sign-off helper is answered by
# plain_sdc_reference instead.
proc plain_sdc_source {interpreter folder file} {
  if {[file normalize [file dirname $file]] ne $folder} {
    return ""
  }
  $interpreter eval [list plain_sdc_source $file]
}

proc plain_sdc_reference {references clock} {
  if {![dict exists $references $clock]} {
    error "plain_sdc: no reference register for clock $clock"
  }
  return [list -clock $clock -reference_pin [plain_sdc_object [list get_pins "{[dict get $references $clock]}"]]]
}

proc write_plain_sdc {sources references output header} {
  set interpreter [interp create]
  $interpreter eval {set ::plain_sdc_lines {}}
  $interpreter eval {set ::clock_tree_built 1}
  $interpreter eval {rename source plain_sdc_source}
  set folder [file normalize [file dirname [lindex $sources 0]]]
  $interpreter alias source plain_sdc_source $interpreter $folder

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
                   set_case_analysis set_driving_cell set_input_transition set_load set_max_fanout
                   set_max_transition set_max_capacitance set_input_delay set_output_delay
                   set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
    $interpreter alias $command plain_sdc_record $interpreter $command
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs
                   all_outputs all_registers current_design} {
    $interpreter alias $command plain_sdc_query $command
  }
  $interpreter alias at_mean_arrival plain_sdc_reference $references

  foreach file $sources {
    $interpreter eval [list plain_sdc_source $file]
  }
  set recorded [$interpreter eval {set ::plain_sdc_lines}]
  interp delete $interpreter

  # A port delay given again on the same clock, reference and side replaces the earlier one
  # in SDC, so the later value takes the earlier line's place.
  set lines {}
  set places {}
  foreach line $recorded {
    set key $line
    if {[regexp {^set_(input|output)_delay } $line]} {
      regsub { -(max|min) [-0-9.eE+]+ } $line { -\1 VALUE } key
    }
    if {[dict exists $places $key]} {
      lset lines [dict get $places $key] $line
      continue
    }
    dict set places $key [llength $lines]
    lappend lines $line
  }

  set channel [open $output w]
  puts $channel $header
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  return [llength $lines]
}
