set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)

# LIBRARIES
# Exactly one corner is loaded. With several, a timing model takes the slow corner's
# clock-to-output, which would hide hold misses at the top level.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}

# DESIGN
read_db $::env(RESULTS_DIR)/final.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1

if {$step eq "parasitics"} {
  # NOMINAL PARASITICS
  # The kit's magic rule sets (min, nom, max) gave 3.3 to 3.7 times the wire capacitance
  # of its pattern rules on the nets compared, so only the pattern rules are extracted. The
  # slow and fast files are scaled from this one.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_SPEF)
}

if {$step eq "constraints"} {
  # PLAIN CONSTRAINTS
  # The committed SDC takes its port budgets from the sign-off helper, which picks the
  # register nearest the mean clock arrival. The hand-off copy names that register, found
  # on the extracted slow corner, and holds only SDC commands with literal values.
  source [file join [file dirname [info script]] plain_sdc.tcl]
  read_spef $views/${design}_slow.spef
  read_sdc $::env(VIEW_SDC)
  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set references $name [get_full_name [lindex [at_mean_arrival $name] 3]]
  }
  set sources [lmap file $::env(VIEW_SDC_SOURCES) {file normalize $file}]
  set header "# Constraints of [file tail $::env(RESULTS_DIR)] in mode $::env(VIEW_MODE), written by flow/views.tcl from [join $::env(VIEW_SDC_SOURCES) {, }]"
  set count [write_plain_sdc $sources $references $::env(VIEW_PLAIN_SDC) $header]
  puts "plain SDC: $count commands in $::env(VIEW_PLAIN_SDC)"
}

if {$step eq "model"} {
  # TIMING MODEL
  # The constraints come without set_driving_cell, which would otherwise be counted into
  # every arc from an input. The SPEF is read again after the SDC so that the output loads
  # count.
  set corner $::env(VIEW_CORNER)
  read_spef $views/${design}_$corner.spef
  read_sdc $::env(VIEW_SDC)
  read_spef $views/${design}_$corner.spef

  # The model drops exceptions that end on inner pins. Where the reset pins' hold exception
  # ends only on registers because the resets reach no output in this mode, it is given
  # again from the ports alone, which the model keeps.
  set channel [open $::env(VIEW_SDC)]
  set constraints [read $channel]
  close $channel
  foreach {line ports} [regexp -all -inline -line {^set_false_path -hold -from \[get_ports \{?([^\]\}]*)\}?\] -to \[all_registers\]$} $constraints] {
    foreach port $ports {
      set paths [find_timing_paths -from [get_ports $port] -to [all_outputs] -path_delay min -unconstrained]
      if {[llength $paths] == 0} {
        set_false_path -hold -from [get_ports $port]
        puts "hold exception on $port given from the port alone"
      }
    }
  }
  report_checks -path_delay min_max -format end
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

  # Outputs that read the net of another output get their clock arcs from flat timing at the
  # model's table points (flow/reader_arcs.tcl); scripts/model_bounds.py puts them in.
  source [file join [file dirname [info script]] reader_arcs.tcl]
  set readers [write_reader_arcs $::env(VIEW_LIB) $::env(VIEW_SDC) $::env(VIEW_READER_ARCS)]
  puts "reader arcs: $readers outputs read other outputs"

  # The reset bounds ignore clock latency, which a check against the clock pin cannot. A
  # second model with ideal clocks gives those pins' setup tables without the tree.
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB_IDEAL)
}

if {$step eq "abstract"} {
  # ABSTRACT
  # Metal1 to Metal5 are closed over the whole block. TopMetal1 holds only the supply
  # straps, which are pins, so its blanket obstruction is taken out again to leave the
  # straps open to the top level's vias.
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regsub {\n\s*LAYER TopMetal1 ;\n(?:\s*RECT[^\n]*\n)+(\s*END\nEND )} $text "\n\\1" text]} {
    error "no TopMetal1 obstruction found in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel

}
