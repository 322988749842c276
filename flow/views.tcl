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

if {$step eq "model"} {
  # TIMING MODEL
  # The constraints come without set_driving_cell, which would otherwise be counted into
  # every arc from an input. The port budgets are resolved against the extracted clock
  # arrivals, and the SPEF is read again after the SDC so that the output loads count.
  set corner $::env(VIEW_CORNER)
  read_spef $views/${design}_$corner.spef
  read_sdc $::env(VIEW_SDC)
  read_spef $views/${design}_$corner.spef
  report_checks -path_delay min_max -format end
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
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

  # FUNCTIONAL CONSTRAINTS
  # The committed SDC takes its port budgets from the sign-off helper, which picks the
  # register nearest the mean clock arrival. The hand-off copy names that register, found
  # on the extracted slow corner, so that it reads without the helper and with the built
  # clock tree.
  read_spef $views/${design}_slow.spef
  read_sdc $::env(VIEW_SDC)
  set channel [open $::env(VIEW_SDC)]
  set text [read $channel]
  close $channel
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [get_full_name [lindex [at_mean_arrival $name] 3]]
    set text [string map [list "\[at_mean_arrival $name\]" "\[list -clock $name -reference_pin \[get_pins {$reference}\]\]"] $text]
  }
  regsub -all -line {^source .*/sdc\.tcl\n} $text "" text
  set channel [open $views/$design.sdc w]
  puts $channel "set ::clock_tree_built 1"
  puts -nonewline $channel $text
  close $channel
}
