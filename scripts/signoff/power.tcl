# Power of the flat design from a gate-level activity dump

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design jrx_top

# read the parasitics that exist, top first
set parasitics {}
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  lappend parasitics "top $::env(POWER_TOP_SPEF)"
}
if {$::env(POWER_LINK_SPEF) ne ""} {
  foreach link {u_link0 u_link1 u_link2 u_link3} {
    read_spef -path $link $::env(POWER_LINK_SPEF)
  }
  lappend parasitics "partitions $::env(POWER_LINK_SPEF)"
}

set SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

puts "power: reading $::env(POWER_VCD)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# record annotation and power by group
set report [open $::env(POWER_REPORT) w]
puts $report "parasitics [llength $parasitics]"
foreach entry $parasitics {
  puts $report "parasitics_file $entry"
}
with_output_to_variable annotation {report_activity_annotation}
puts $report $annotation
with_output_to_variable groups {report_power -digits 6}
puts $report $groups
with_output_to_variable unannotated {report_parasitic_annotation}
puts $report $unannotated
close $report
puts $groups
