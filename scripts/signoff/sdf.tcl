# Typical delays of the flat design

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design jrx_top

read_spef $::env(SDF_TOP_SPEF)
foreach link {u_link0 u_link1 u_link2 u_link3} {
  read_spef -path $link $::env(SDF_LINK_SPEF)
}

set SIGNOFF_MODE func
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# The SDC's derates widen setup and hold checks, so take them off to keep the typical delays.
unset_timing_derate

set report [open $::env(SDF_REPORT) w]
with_output_to_variable annotation {report_parasitic_annotation}
puts $report $annotation
source [file join [file dirname [info script]] unannotated.tcl]
lassign [unannotated_drivers] on_nets unconnected
puts $report "unannotated drivers_on_nets $on_nets unconnected_outputs $unconnected"

# Each port's input delay counts from its clock's arrival at a register near the tree's mean, so
# record that arrival for every input port with a hold path.
foreach clock {link_clk emu_clk ring_clk} {
  set arrival($clock) [mean_clock_arrival $clock]
  puts $report "mean_arrival $clock $arrival($clock)"
}
foreach port [get_ports -filter "direction==input"] {
  set ends [find_timing_paths -from $port -path_delay min]
  set clock ""
  if {[llength $ends]} {
    set clock [get_property [lindex $ends 0] startpoint_clock]
  }
  if {$clock eq ""} {
    puts $report "port_unclocked [get_full_name $port]"
    continue
  }
  set name [get_property $clock full_name]
  if {![info exists arrival($name)]} {
    error "sdf: input [get_full_name $port] starts on clock $name, which has no mean arrival"
  }
  puts $report "port_arrival [get_full_name $port] $name $arrival($name)"
}
foreach port [get_ports -filter "direction==output"] {
  puts $report "port_output [get_full_name $port]"
}
close $report

puts "sdf: writing $::env(SDF_FILE)"
write_sdf -include_typ -divider / -digits 4 -no_timestamp -no_version $::env(SDF_FILE)
puts "sdf: done"
