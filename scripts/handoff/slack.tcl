# Worst slack of a level's netlist and SPEF file in one mode at one corner

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
read_spef $::env(SLACK_SPEF)
read_sdc $::env(SLACK_SDC)
puts "slack: read $::env(SLACK_TOP) with $::env(SLACK_SPEF) and $::env(SLACK_SDC)"

# count recovery, removal and clock gating checks with setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set report [open $::env(SLACK_REPORT) w]
puts $report [format "slack setup_ns %.6f hold_ns %.6f" [worst_slack -max] [worst_slack -min]]
with_output_to_variable annotation {report_parasitic_annotation}
puts $report $annotation

source [file join [file dirname [info script]] .. signoff unannotated.tcl]
lassign [unannotated_drivers] on_nets unconnected
puts $report "unannotated drivers_on_nets $on_nets unconnected_outputs $unconnected"
with_output_to_variable paths {report_checks -path_delay max -digits 4}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay min -digits 4}
puts $report $paths
close $report
puts "slack: wrote $::env(SLACK_REPORT)"
