# READ-BACK OF A PLAIN SDC
# The static timing analyzer reads the file on the hand-off netlist. The make rule fails on
# any warning or error in this session's log.
set design $::env(DESIGN_NAME)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_DIR)/$design.v
link_design $design
read_sdc $::env(VIEW_SDC)

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {apb_clk pix_clk}} {
  puts "Error: clocks $clocks, expected apb_clk and pix_clk"
}
set constrained 0
foreach port [get_ports *] {
  if {[get_property $port slack_max] ne "INF" || [get_property $port slack_min] ne "INF"} {
    incr constrained
  }
}
puts "SDC READ [file tail $::env(VIEW_SDC)]: clocks $clocks, $constrained of [llength [get_ports *]] ports timed"
