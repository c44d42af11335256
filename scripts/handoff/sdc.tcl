# Constraints read on a level's netlist

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
puts "sdc: reading $::env(SDC_CHECKED)"
read_sdc $::env(SDC_CHECKED)

# List the clocks as read, once a search has given the generated clocks their periods.
worst_slack -max
set handle [open $::env(SDC_CLOCKS) w]
foreach clock [all_clocks] {
  puts $handle [format "clock %s %.6f" [get_name $clock] [get_property $clock period]]
}
close $handle
puts "sdc: [llength [all_clocks]] clocks"
