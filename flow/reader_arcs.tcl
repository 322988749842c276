# OUTPUTS THAT READ OTHER OUTPUTS
# An output whose logic reads the net of another output port (the ECO level's duty floor reads
# higher drive bits) has paths that pass that other port. Liberty can't make one output's arc
# depend on another pin's load, and the model writer times such a path with the other output
# at the top of its driver's load axis (0.3 pF for sg13g2_buf_1): runs/release-1.5.rst shows
# the trial. Its late arcs then read up to 2.1 ns longer than the layout at the constrained
# load. This file times those outputs flat in the model's own session, at each point of the
# model's tables, with every other output at its constrained load, and writes the arrivals
# for scripts/model_bounds.py, which puts them into the model.

# Output ports whose fan-in passes the net of another output port: {reader {read ports}}.
proc reading_outputs {} {
  set readers [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "reader_arcs: no net of the name of output $name"
    }
    set inner [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $inner] == 0} {
      continue
    }
    foreach end [get_fanout -from $inner -flat -endpoints_only] {
      set end_name [get_full_name $end]
      if {$end_name eq $name || [llength [get_ports -quiet $end_name]] == 0} {
        continue
      }
      if {[get_property [get_ports $end_name] direction] ne "output"} {
        continue
      }
      dict lappend readers $end_name $name
    }
  }
  return $readers
}

# Table points of a port's clock arcs in a written model:
# {clock-port {slews {...} loads {...}}}, and the port's own capacitance as "capacitance".
proc model_points {text port} {
  set axes [dict create]
  foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    set variables [dict create]
    foreach {match number variable} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
      dict set variables $number $variable
    }
    set axis [dict create]
    foreach {match number values} [regexp -all -inline {index_(\d)\("([^"]*)"\)} $body] {
      dict set axis [dict get $variables $number] [split [string map {" " ""} $values] ,]
    }
    dict set axes $name $axis
  }
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "reader_arcs: no pin $port in the model"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {![regexp {rise_capacitance : ([0-9.eE+-]+);} $body -> rise] ||
      ![regexp {fall_capacitance : ([0-9.eE+-]+);} $body -> fall]} {
    error "reader_arcs: no capacitance on pin $port in the model"
  }
  set points [dict create capacitance [expr {max($rise, $fall)}]]
  foreach group [lrange [regexp -all -inline -indices {timing\(\)} $body] 0 end] {
    set group_start [lindex $group 0]
    set group_end [string first "timing()" $body [expr {$group_start + 8}]]
    set group_body [string range $body $group_start [expr {$group_end < 0 ? "end" : $group_end - 1}]]
    if {![regexp {timing_type : (rising|falling)_edge;} $group_body -> edge]} {
      continue
    }
    if {$edge ne "rising"} {
      error "reader_arcs: $port has a falling-edge clock arc, which this file does not rebuild"
    }
    regexp {related_pin : "([^"]+)";} $group_body -> clock
    foreach {match kind template} [regexp -all -inline {(cell_rise|cell_fall)\((\w+)\)} $group_body] {
      set axis [dict get $axes $template]
      if {![dict exists $axis input_net_transition] || ![dict exists $axis total_output_net_capacitance]} {
        error "reader_arcs: table $template of $port is not by clock slew and load"
      }
      foreach key {input_net_transition total_output_net_capacitance} list {slews loads} {
        set known [expr {[dict exists $points $clock $list] ? [dict get $points $clock $list] : {}}]
        dict set points $clock $list [lsort -real -unique [concat $known [dict get $axis $key]]]
      }
    }
  }
  return $points
}

# Latest and earliest arrival at port of a path launched by the rising edge of clock, ending
# with the port's transition rf.
proc edge_arrivals {clock port rf} {
  set arrivals {}
  foreach delay {max min} {
    set ends [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "reader_arcs: no $delay path from the rising edge of $clock to $rf at $port"
    }
    set start [get_property [lindex $ends 0] startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] != 0} {
      error "reader_arcs: a path to $port starts at port [get_full_name $start], which no clock arc holds"
    }
    lappend arrivals [get_property [lindex $ends 0] arrival]
  }
  return $arrivals
}

# Writes one line per port, clock port, clock slew, load point and output transition:
# port, clock port, slew, total load, rise or fall, latest and earliest arrival (ns, pF).
# The model's tables hold delays without the constraints' derates, which the reader of the
# model applies again, so the arrivals are timed without them too, and the derate lines of
# the constraints are given again at the end. Ports other than the readers may be named, to
# compare the arrivals with the model writer's own tables.
proc write_reader_arcs {model sdc file {ports {}}} {
  set channel [open $model]
  set text [read $channel]
  close $channel
  set channel [open $sdc]
  set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $channel]]
  close $channel
  set out [open $file w]
  puts $out "# port\tclock_port\tclock_slew_ns\tload_pf\ttransition\tlate_ns\tearly_ns"
  set readers [reading_outputs]
  dict for {reader read} $readers {
    puts "reader_arcs: $reader reads [join [lsort -unique $read] {, }]"
  }
  foreach port $ports {
    dict lappend readers $port {}
  }
  unset_timing_derate
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }
  set points [dict create]
  dict for {reader read} $readers {
    dict set points $reader [model_points $text $reader]
  }
  set clock_ports [lsort -unique [concat {*}[lmap reader [dict keys $points] {
    lsearch -all -inline -not [dict keys [dict get $points $reader]] capacitance}]]]
  foreach clock_port $clock_ports {
    if {![dict exists $clock_of $clock_port]} {
      error "reader_arcs: the model relates arcs to $clock_port, which is no clock source"
    }
    set clock [dict get $clock_of $clock_port]
    set slews [lsort -real -unique [concat {*}[lmap reader [dict keys $points] {
      expr {[dict exists $points $reader $clock_port] ? [dict get $points $reader $clock_port slews] : {}}}]]]
    foreach slew $slews {
      set_input_transition $slew [get_ports $clock_port]
      foreach reader [lsort [dict keys $points]] {
        if {![dict exists $points $reader $clock_port]} {
          continue
        }
        set port [get_ports $reader]
        set pin_load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
        set wire_load [expr {[sta::port_ext_wire_cap $port max] * 1e12}]
        set own [dict get $points $reader capacitance]
        foreach load [dict get $points $reader $clock_port loads] {
          set_load -pin_load [expr {max(0.0, $load - $own)}] $port
          set_load -wire_load 0.0 $port
          foreach rf {rise fall} {
            lassign [edge_arrivals $clock $reader $rf] late early
            puts $out [format "%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f" $reader $clock_port $slew $load $rf $late $early]
          }
        }
        set_load -pin_load $pin_load $port
        set_load -wire_load $wire_load $port
      }
    }
    set_input_transition 0 [get_ports $clock_port]
  }
  foreach line $derates {
    eval $line
  }
  close $out
  return [dict size $readers]
}
