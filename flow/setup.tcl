# LIBRARIES
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# From the clock tree on, each corner gets its own cells and SRAMs.
set multiple_corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""}]
if {$multiple_corners} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# DESIGN
# A stage either starts from the synthesized netlist or from the database of the
# stage before it, named by LOAD_STAGE.
if {[info exists ::env(LOAD_STAGE)] && $::env(LOAD_STAGE) ne ""} {
  read_db $::env(RESULTS_DIR)/$::env(LOAD_STAGE).odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# VIA RESISTANCE
# The platform's RC script gives the vias a tenth of the technology LEF's resistance, which
# sign-off extracts with. The LEF's values are put back for estimates and extraction.
set lef [open $::env(TECH_LEF)]
set lef_layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set lef_layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $lef_layer} {
    set lef_layer ""
  } elseif {$lef_layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set lef_cut_layers($lef_layer) 1
  } elseif {[info exists lef_cut_layers($lef_layer)] && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $lef_layer -resistance [expr {$ohms / 1000.0}]
  }
}
close $lef
unset -nocomplain lef lef_layer lef_cut_layers line name ohms

# EXTRACTION RULES BY CORNER
# Copies of the kit's rules with every capacitance scaled for the slow and the fast corner,
# as sign-off reads them. Resistance tables stay as they are.
proc scaled_rules {factor} {
  set path $::env(RESULTS_DIR)/rcx_$factor.rules
  set kit_rules [open $::env(RCX_RULES)]
  set lines {}
  set resistance_table 0
  set in_table 0
  foreach line [split [read $kit_rules] "\n"] {
    if {[string match "Metal *" $line]} {
      set resistance_table [string match "*RESOVER*" $line]
    } elseif {[string match "DIST *" $line]} {
      set in_table 1
    } elseif {[string match "END DIST*" $line]} {
      set in_table 0
    } elseif {$in_table && !$resistance_table && [llength $line] == 4} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    lappend lines $line
  }
  close $kit_rules
  set target [open $path w]
  puts -nonewline $target [join $lines "\n"]
  close $target
  return $path
}

# From the clock tree on, estimates foretell the extracted wires, which are far lighter
# than the kit's layer values suggest. Hold repaired on the plain estimates failed once
# extracted. Estimates follow the slow corner's rules, where setup binds.
if {$multiple_corners} {
  foreach corner $::env(CORNERS) {
    set corner_rules($corner) [scaled_rules $::env(RC_SCALE_[string toupper $corner])]
  }
  set_extraction_rules_file $corner_rules(slow)
}
set_dont_use $::env(DONT_USE_CELLS)

# Stage outputs
proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v
}
