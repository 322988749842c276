# TIMING OF A WRAPPER: FLAT OR WITH THE BLOCK'S MODEL
# The wrapper holds one instance of the block and a driver cell on each input. The flat run
# reads the block's final netlist and parasitics under that instance and the level's plain
# SDC with the instance path added, less set_driving_cell, since the wrapper has its drivers.
# It also writes the same constraints for the model run, in which the block is one Liberty
# cell: each budget's reference register becomes that register's clock arrival in this run,
# added to the budget. An exception from ports to the registers ends on the block's pins of
# the same names instead, as the top level gives it, and the exceptions between inner
# registers are left out, since the model has none.

set kind $::env(COMPARE_KIND)
set instance $::env(COMPARE_INSTANCE)
set results [open $::env(COMPARE_RESULTS) w]

foreach lib $::env(COMPARE_LIB_FILES) {
  read_liberty $lib
}
if {$kind eq "flat"} {
  read_verilog $::env(COMPARE_NETLIST)
}
read_verilog $::env(COMPARE_WRAPPER)
link_design $::env(COMPARE_TOP)
if {$kind eq "flat"} {
  read_spef -keep_capacitive_coupling $::env(COMPARE_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial != 0} {
    error "views_compare: $partial drivers partly without parasitics"
  }
}

# CONSTRAINTS
set channel [open $::env(COMPARE_SDC)]
set lines [split [read $channel] "\n"]
close $channel

if {$kind eq "flat"} {
  set lines [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
  set prefixed {}
  foreach line $lines {
    while {[regexp {\[get_(pins|cells) \{([^\}]*)\}\]} $line match type names]} {
      set names [join [lmap name $names {string cat $instance/ $name}] " "]
      set line [string map [list $match "\u0002get_$type {$names}\u0003"] $line]
    }
    lappend prefixed [string map [list \u0002 \[ \u0003 \]] $line]
  }
  set channel [open $::env(COMPARE_SDC_OUT).flat w]
  puts $channel [join $prefixed "\n"]
  close $channel
  read_sdc $::env(COMPARE_SDC_OUT).flat

  # Reference arrivals: late for the maximum budgets, early for the minimum ones.
  set model_lines {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp {^(.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> head reference tail]} {
        lappend model_lines $line
        continue
      }
      if {![regexp {^-(max|min) ([-0-9.eE+]+) (.*)$} $tail -> side value ports]} {
        error "views_compare: no -max or -min budget in: $line"
      }
      set pin [get_pins $instance/$reference]
      set arrival [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      if {![string is double -strict $arrival]} {
        error "views_compare: no rising clock arrival at $reference"
      }
      if {[string match set_output* $line]} {
        set arrival [expr {-$arrival}]
      }
      lappend model_lines "${head}-$side [format %.6f [expr {$value + $arrival}]] $ports"
      continue
    }
    if {[regexp {^(set_(?:max_delay|min_delay|false_path|multicycle_path) .*-from \[get_ports \{?([^\]\}]*)\}?\]) -to \[all_registers\]$} $line -> head ports]} {
      set pins [join [lmap port $ports {string cat $instance/ $port}] " "]
      lappend model_lines "$head -to \[get_pins {$pins}\]"
      continue
    }
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)} $line] &&
        [regexp {get_pins|get_cells|all_registers} $line]} {
      continue
    }
    lappend model_lines $line
  }
  set channel [open $::env(COMPARE_SDC_OUT) w]
  puts $channel [join $model_lines "\n"]
  close $channel
} else {
  read_sdc $::env(COMPARE_SDC_OUT)
}

# PORTS
# Worst setup and hold slack of the paths from or to each port, and the capacitance of the
# pins on the port's net. The clock ports are the reference of every arc and are compared by
# load only.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net $name
  if {[get_property $port direction] eq "input"} {
    regsub {^([^\[]+)} $name {\1_driven} net
  }
  sta::redirect_string_begin
  report_net -digits 6 $net
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+(?:e-?\d+)?)(?:-([0-9.]+(?:e-?\d+)?))?} $text -> low high]} {
    error "views_compare: no pin capacitance on net $name"
  }
  set load [expr {$high ne "" ? max($low, $high) : $low}]
  if {$name in $clock_ports} {
    puts $results [format "port\t%s\t%s\tclock\tclock\t%.6f\t-\t-" $name [get_property $port direction] $load]
    continue
  }
  # The clock of a port's worst path is the clock of its input or output delay.
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set clock_side [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
  set setup INF
  set hold INF
  set setup_clock -
  set hold_clock -
  foreach {delay variable} {max setup min hold} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      if {[set $variable] eq "INF" || $slack < [set $variable]} {
        set $variable $slack
        set clock [get_property $end $clock_side]
        set ${variable}_clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
      }
    }
  }
  puts $results [format "port\t%s\t%s\t%s\t%s\t%.6f\t%s\t%s" $name [get_property $port direction] $setup $hold $load \
                   $setup_clock $hold_clock]
}

# COMBINATIONAL APB READ ARCS
# The delay from each APB input to each output it reaches within the cycle, taken from the
# worst path's arrival less the input budget.
foreach port [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}] {
  set name [get_full_name $port]
  set ends [find_timing_paths -from $port -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    set path [$end path]
    set start [$path start_path]
    set delay [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
    set clock [get_property $end startpoint_clock]
    puts $results [format "arc\t%s\t%s\t%.6f\t%s" $name [get_full_name [$end pin]] $delay \
                     [expr {$clock eq "" ? "-" : [get_name $clock]}]]
  }
}
close $results
