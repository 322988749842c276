# laypnr: the spliced layout is checked by the router's own rules and for open or dangling
# wire before it is written out. Either kind of fault stops the level.
with_output_to_variable check_output {
  detailed_route -check_only -output_drc $::env(REPORTS_DIR)/final_drc.rpt
}
puts $check_output
if {![regexp {Number of violations = (\d+)} $check_output -> violations] || $violations > 0} {
  utl::error ECO 31 "The spliced layout has routing violations (final_drc.rpt)"
}
set faults [check_wiring -verbose]
if {$faults > 0} {
  utl::error ECO 32 "The spliced layout has $faults wiring faults"
}
