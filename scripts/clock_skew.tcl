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
proc late_arrival {pin {missing ""}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return $missing
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Arrivals are searched only on demand, so a timing report comes first.
report_worst_slack -max
set report [open $::env(SKEW_REPORT) w]
set unreached 0
set earliest ""
set latest ""
dict for {name pin} $sinks {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    incr unreached
    puts $report "unreached $name"
    continue
  }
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

# SRAM READ REGISTERS
# The R2 registers of an SRAM are those whose data pin is reached from its A_DOUT pins through
# wires, buffers and inverter pairs. Delay cells are buffers in the library, and timing repair
# can put an inverter pair on a read bit, so both are followed. A read bit that reaches no
# register this way is counted as unmatched.
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}

foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set sram_clock [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
  set registers {}
  set buffers 0
  set inverters 0
  set outputs 0
  set unmatched 0
  foreach dout [get_pins -of_objects $inst -filter "lib_pin_name =~ A_DOUT*"] {
    set pending [list [list $dout 0]]
    set visited {}
    set used 0
    set found 0
    while {[llength $pending]} {
      lassign [lindex $pending end] driver inverted
      set pending [lrange $pending 0 end-1]
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set cell_outputs [get_pins -of_objects $cell -filter "direction == output"]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[llength $cell_outputs] == 0} {
          continue
        }
        set used 1
        if {[dict exists $data_pins [get_full_name $load]]} {
          if {!$inverted} {
            dict set registers [get_full_name $cell] 1
            set found 1
          }
        } elseif {[$library_cell is_buffer]} {
          incr buffers
          lappend pending [list $cell_outputs $inverted]
        } elseif {[$library_cell is_inverter]} {
          incr inverters
          lappend pending [list $cell_outputs [expr {!$inverted}]]
        }
      }
    }
    incr outputs $used
    if {$used && !$found} {
      incr unmatched
    }
  }

  set name [get_full_name $sram_clock]
  puts "SKEW_R2_SRAM $name [late_arrival $sram_clock unreached] registers [dict size $registers]\
    buffers $buffers inverters $inverters outputs $outputs unmatched $unmatched"
  foreach register [dict keys $registers] {
    set arrival unclocked
    if {[dict exists $register_clocks $register]} {
      set arrival [late_arrival [dict get $register_clocks $register] unreached]
    }
    puts "SKEW_R2 $name $register $arrival"
  }
}
