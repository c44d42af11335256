# Worst slack of the top's paths into and out of the partitions, a clock at a time

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design jrx_top
read_spef $::env(SLACK_SPEF)
set ::SIGNOFF_MODE func
read_sdc $::env(SLACK_SDC)
sta::set_recovery_removal_checks_enabled 1

# Return the worst slack of paths into a partition's inputs, or out of its clock pins, that a
# clock launches and captures, with the path's ends.
proc worst {delay side clock} {
  if {$side eq "into"} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $clock] \
      -to [get_pins -filter "direction == input" {u_link0/* u_link1/* u_link2/* u_link3/*}] -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $delay -from [get_pins [lmap name {u_link0 u_link1 u_link2 u_link3} { string cat $name / $clock }]] -to [get_clocks $clock] \
      -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  format "%.3f (%s to %s)" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set report [open $::env(SLACK_REPORT) w]
foreach clock $::env(SLACK_CLOCKS) {
  foreach side {into out_of} {
    puts $report [format "boundary %s %s setup_ns %s hold_ns %s" $clock $side [worst max $side $clock] \
      [worst min $side $clock]]
  }
}
close $report
puts "boundary: wrote $::env(SLACK_REPORT)"
