# Flat timing of the top and its partitions in one mode at one corner

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LINK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design jrx_top

# parasitics of the top, then of each partition under its instance
set partitions {u_link0 u_link1 u_link2 u_link3}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_LINK_SPEF)
}

# Read the constraints as after the clock tree, so that the port budgets count from the
# registers' mean clock arrival, as the sign-off command reads them.
set SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partition's own constraints bound its link_clk to ring_clk crossings to one link_clk period
# and drop their hold checks. The top's constraints do not name those registers, so the same
# exceptions are set here on the ring_clk registers inside each partition.
set link_period [get_property [get_clocks link_clk] period]
foreach partition $partitions {
  set ring_registers {}
  foreach pin [all_registers -clock ring_clk -data_pins] {
    if {[string match $partition/* [get_full_name $pin]]} {
      lappend ring_registers $pin
    }
  }
  if {![llength $ring_registers]} {
    error "flat: no ring_clk register found in $partition"
  }
  set_max_delay $link_period -ignore_clock_latency -from [get_clocks link_clk] -to $ring_registers
  set_false_path -hold -from [get_clocks link_clk] -to $ring_registers
}

# A clock gate whose test enable the mode holds at 1 passes every clock edge, so its functional
# enable is not used in that mode, and its gating check is dropped. Flat timing sees the mode's
# constants through the partitions and times such an enable on state-dependent arcs that the
# top's own timing, with the partitions' views, never picks.
set open_gates 0
foreach gate [get_cells -hierarchical *] {
  if {![string match *lgcp* [get_property $gate ref_name]]} {
    continue
  }
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name==SCE"]
  if {[llength $test_enable] != 1} {
    error "flat: clock gate [get_full_name $gate] has no single test enable pin"
  }
  if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
    set_false_path -to [get_pins -of_objects $gate -filter "lib_pin_name==GATE"]
    incr open_gates
  }
}

set report [open $::env(FLAT_REPORT) w]
puts $report "open_gates $open_gates"
puts $report [format "slack setup_wns_ns %.4f setup_tns_ns %.4f hold_wns_ns %.4f hold_tns_ns %.4f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
with_output_to_variable annotation {report_parasitic_annotation}
puts $report "annotation"
puts $report $annotation
puts $report "end_annotation"
source [file join [file dirname [info script]] unannotated.tcl]
lassign [unannotated_drivers] on_nets unconnected
puts $report "unannotated drivers_on_nets $on_nets unconnected_outputs $unconnected"
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format end}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay min -group_path_count 5 -format end}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay max}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay min}
puts $report $paths
close $report
