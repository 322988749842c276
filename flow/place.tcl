source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# TIE CELLS
# The timer takes a tie net as constant and reports no slew on it, so repair may buffer a
# shared one for fanout with edges that sign-off finds over the limit. A level with
# TIE_SEPARATION set gives every tied input its own tie cell beside it instead.
# The timing-driven placer buffers tie nets too, so those buffers and inverters go first and
# each load is tied straight to a tie cell of its value. Tie cells of spares are left alone,
# since each holds one spare input that a later change in metal takes over.
proc constant_loads {net value} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
        }
      }
      set next [expr {$kind eq "inv" ? !$value : $value}]
      lappend ::constant_buffers $inst
      lappend loads {*}[constant_loads [$output getNet] $next]
    } else {
      lappend loads [list $iterm $value]
    }
  }
  return $loads
}

if {[info exists ::env(TIE_SEPARATION)] && $::env(TIE_SEPARATION) ne ""} {
  set ::constant_buffers {}
  set tie_nets [dict create]
  set constant_loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo} && ![string match spare_* [$inst getName]]} {
      set value [expr {$master eq "sg13g2_tiehi"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      dict set tie_nets $value $net
      lappend constant_loads {*}[constant_loads $net $value]
    }
  }
  foreach load $constant_loads {
    lassign $load iterm value
    $iterm disconnect
    $iterm connect [dict get $tie_nets $value]
  }
  foreach inst [lsort -unique $::constant_buffers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  utl::report "Tie nets: [llength [lsort -unique $::constant_buffers]] buffers and inverters removed, [llength $constant_loads] loads tied directly"
  repair_tie_fanout -separation $::env(TIE_SEPARATION)
}

# SPARE GATES
set spare_field [expr {[info exists ::env(SPARE_FIELD)] && $::env(SPARE_FIELD) ne ""}]
if {$spare_field} {
  source $::env(FLOW_DIR)/spares.tcl
  create_spare_gates
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Long stages such as rounding and saturation after the sums are buffered and
# resized here, ahead of the clock tree, to reach it with margin.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
if {$spare_field} {
  report_spares $::env(REPORTS_DIR)/spares.rpt
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/place_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -endpoint_path_count 1 \
  -format end >> $timing_report
report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report
report_path_classes 3_place

write_stage 3_place
