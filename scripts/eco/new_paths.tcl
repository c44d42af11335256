# Slack of the paths through the cells that a metal-only change put to use

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design jrx_top
read_spef $::env(SLACK_SPEF)
set ::SIGNOFF_MODE $::env(SLACK_MODE)
read_sdc $::env(SLACK_SDC)
sta::set_recovery_removal_checks_enabled 1

# read the cells in use
set handle [open $::env(SLACK_CELLS)]
set cells {}
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend cells $line
  }
}
close $handle

# Return the worst path of a kind through a set of pins.
proc worst {delay pins} {
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  format "%.3f (%s to %s)" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# Report each cell's worst setup and hold path. The sign-off command's report gives the level's
# worst, with its derates, which this session does not apply.
set report [open $::env(SLACK_REPORT) w]
foreach cell $cells {
  set pins [get_pins -filter "direction == output" $cell/*]
  if {![llength $pins]} {
    error "new_paths: no output pin of $cell in the netlist"
  }
  puts $report [format "cell %s setup_ns %s hold_ns %s" $cell [worst max $pins] [worst min $pins]]
}
close $report
puts "new_paths: wrote $::env(SLACK_REPORT)"
