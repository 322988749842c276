# SRAM PIN SLEW
# The worst edge at any SRAM input pin in one corner, on the sign-off netlist and its
# extracted parasitics, beside the smallest pin limit of the SRAM's Liberty.
source $::env(FLOW_DIR)/read_signoff.tcl

set limit ""
foreach lib $::env(SIGNOFF_LIBS) {
  if {![string match *RM_IHPSG13_* $lib]} {
    continue
  }
  set text [read [set channel [open $lib]]]
  close $channel
  foreach {- value} [regexp -all -inline {\n\s+max_transition\s*:\s*"?([0-9.]+)"?\s*;} $text] {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
}

set worst ""
set worst_slew -1
set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst [get_full_name $pin]
  }
}
if {$worst eq "" || $limit eq ""} {
  puts "SRAM_SLEW FAIL no SRAM pin or no Liberty limit found"
  exit 1
}
puts [format "SRAM_SLEW %-6s worst %.3f ns at %s over %d pins, Liberty pin limit %.3f ns, %s" \
  $::env(SIGNOFF_CORNER) $worst_slew $worst [llength $pins] $limit [expr {$worst_slew <= $limit ? "within" : "OVER"}]]
