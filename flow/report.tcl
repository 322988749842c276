# CLOCK SINK ARRIVALS
# Latency and spread of a clock's register and SRAM clock pins at each corner, clock
# gates left out. Spread is taken on the late arrivals, and the derated window (latest
# late against earliest early) is given beside it.
proc report_clock_sinks {clock channel} {
  set head "($clock ^) r "
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set late_min 1e9
    set late_max -1e9
    set early_min 1e9
    set late_sum 0.0
    set count 0
    foreach pin $pins {
      set cell [$pin instance]
      if {[get_property [get_cells [get_full_name $cell]] ref_name] eq "sg13g2_slgcp_1"} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        continue
      }
      set late_min [expr {min($late_min, $late)}]
      set late_max [expr {max($late_max, $late)}]
      set early_min [expr {min($early_min, $early)}]
      set late_sum [expr {$late_sum + $late}]
      incr count
    }
    if {$count == 0} {
      puts $channel [format "%-8s %-6s no sinks" $clock $corner]
      continue
    }
    puts $channel [format "%-8s %-6s sinks %5d  latency min %.3f mean %.3f max %.3f  spread %.3f  derated window %.3f ns" \
      $clock $corner $count $late_min [expr {$late_sum / $count}] $late_max \
      [expr {$late_max - $late_min}] [expr {$late_max - $early_min}]]
  }
}

# EXTRACTED PARASITICS BY CORNER
# Each corner is extracted with its own rules and read back from SPEF, since one extraction
# serves every corner of the session.
proc read_extracted_parasitics {stage} {
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
    extract_parasitics -ext_model_file $::corner_rules($corner)
    write_spef $spef
    lappend files $corner $spef
  }
  foreach {corner spef} $files {
    read_spef -corner $corner $spef
  }
}

# TIMING SUMMARY
proc report_stage_timing {stage} {
  set file $::env(REPORTS_DIR)/${stage}_timing.rpt
  set channel [open $file w]
  foreach clock {pix_clk apb_clk} {
    report_clock_sinks $clock $channel
  }
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $channel [format "%-6s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $corner \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min]]
  }
  close $channel
  report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -group_path_count $::env(REPORT_PATH_COUNT) -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

# WORST PATH BY CLASS
# The worst setup path of each class that the grade's budgets name, for judging a floorplan
# at placement and global route. scripts/path_classes.py reads the report. Only a level with
# REPORT_PATH_CLASSES set writes it, since the extra timing updates change the repairs of a
# released level's run.
proc report_path_class {channel name args} {
  puts $channel "### $name"
  with_output_to_variable text [list report_checks -path_delay max {*}$args -format full -fields {slew cap fanout} -digits 3]
  puts $channel $text
}

proc report_path_classes {stage} {
  if {![info exists ::env(REPORT_PATH_CLASSES)] || $::env(REPORT_PATH_CLASSES) eq ""} {
    return
  }
  if {[string match *global* $stage]} {
    estimate_parasitics -global_routing
  }
  set channel [open $::env(REPORTS_DIR)/${stage}_classes.rpt w]
  set srams {}
  foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend srams [get_full_name $sram]
  }
  foreach sram [lsort $srams] {
    report_path_class $channel "SRAM read $sram" -through [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
  }
  foreach lane {0 1} {
    report_path_class $channel "lane $lane multiplier R2 to R3" -from [all_registers] -to [get_cells lane_$lane.cross_correction.product_*_r3*]
    report_path_class $channel "lane $lane color sum R3 to R4" -from [all_registers] -to [get_cells lane_$lane.cross_correction.color_sum_r4*]
    report_path_class $channel "lane $lane interpolation R8 to R9" -from [all_registers] -to [get_cells lane_$lane.duty*.interpolation.product_*_r9*]
  }
  report_path_class $channel "pix_valid" -from [get_ports pix_valid]
  report_path_class $channel "pixel inputs" -from [get_ports {pix_data[*] pix_line_start pix_frame_start}]
  report_path_class $channel "drive outputs" -to [get_ports drv_*]
  set apb_registers [all_registers -clock apb_clk]
  set pixel_registers [all_registers -clock pix_clk]
  report_path_class $channel "crossing apb_clk to pix_clk" -from $apb_registers -to $pixel_registers
  report_path_class $channel "crossing pix_clk to apb_clk" -from $pixel_registers -to $apb_registers
  report_path_class $channel "APB ports" -from [get_ports apb_*] -to [get_ports apb_*]
  report_path_class $channel "all" 
  close $channel
}
