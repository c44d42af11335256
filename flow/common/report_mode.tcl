# Placed timing of one mode

source flow/common/stage.tcl

# Record every pattern of a constraint that matches nothing, while the constraints are read. The
# constraints run at the global level, so a query at level 1 is one that the file itself makes.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::flow_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    set takes_value 0
    foreach word $args {
      if {$takes_value} {
        lappend options $word
        set takes_value 0
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
        set takes_value [expr {$word in {-filter -of_objects}}]
      } else {
        set patterns $word
      }
    }
    if {[info level] == 1 && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::flow_QUERY {*}$options $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    ::flow_QUERY {*}$args
  }]
}
load_stage
foreach query $queries {
  rename ::$query {}
  rename ::flow_$query ::$query
}

set mode $::env(FLOW_MODE)
estimate_parasitics -placement

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
puts [format "report: mode %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $mode $setup_wns $setup_tns $hold_wns]

# untimed endpoints and ports
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay}
set untimed 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
    incr untimed $count
  } elseif {[string trim $line] ne "" && ![string match "  *" $line]} {
    error "report: check_setup printed a line that this script does not read: $line"
  }
}

set report [open $::env(FLOW_REPORT) w]
puts $report "mode $mode"
puts $report [format "setup_wns_ns %.3f" $setup_wns]
puts $report [format "setup_tns_ns %.3f" $setup_tns]
puts $report [format "hold_wns_ns %.3f" $hold_wns]
puts $report "untimed_endpoints_and_ports $untimed"
puts $report "unmatched_patterns [llength $unmatched]"
foreach item $unmatched {
  puts $report "unmatched $item"
}
puts $report ""
puts $report $setup_text

# worst paths by register, so that their pipeline stage shows
with_output_to_variable paths {report_checks -path_delay max -group_path_count 20 -format end}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay min -group_path_count 5 -format end}
puts $report $paths
close $report

# fail on gaps in the constraints
if {$untimed || [llength $unmatched]} {
  error "report: mode $mode has $untimed untimed endpoints or ports and [llength $unmatched] patterns that match nothing ($unmatched)"
}
