# Power of every leaf cell at full load

foreach lib $::env(BREAKDOWN_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(BREAKDOWN_NETLISTS) {
  read_verilog $netlist
}
link_design jrx_top

# read the parasitics of the top and of each partition
read_spef $::env(BREAKDOWN_TOP_SPEF)
foreach link {u_link0 u_link1 u_link2 u_link3} {
  read_spef -path $link $::env(BREAKDOWN_LINK_SPEF)
}

set SIGNOFF_MODE func
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

puts "breakdown: reading $::env(BREAKDOWN_VCD)"
read_vcd -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_VCD)

# write the annotation and the groups first
set report [open $::env(BREAKDOWN_REPORT) w]
with_output_to_variable annotation {report_activity_annotation}
puts $report $annotation
with_output_to_variable groups {report_power -digits 6}
puts $report $groups
puts $groups

# Write one line per leaf cell: name, cell, clock-network flag, internal, switching, leakage and
# total watts, then origin and density of its first output, then clocks, origin and density of its
# clock pin. The flag matches the timer's Clock group, which takes a cell whose every output is on
# a clock network.
puts "breakdown: listing the cells"
set scene [sta::cmd_scene]
set count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq ""} {
    error "breakdown: [get_full_name $inst] has no Liberty cell"
  }
  set outputs [get_pins -of_objects $inst -filter "direction==output"]
  set tree [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set tree 0
      break
    }
  }
  set out_origin -
  set out_density 0
  if {[llength $outputs]} {
    lassign [get_property [lindex $outputs 0] activity] out_density duty out_origin
  }
  set clock_names -
  set clock_origin -
  set clock_density 0
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      set names [lsort [lmap clock [get_property $pin clocks] {get_property $clock full_name}]]
      if {[llength $names]} {
        set clock_names [join $names +]
      }
      lassign [get_property $pin activity] clock_density duty clock_origin
      break
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $report "cell [get_full_name $inst] [get_property $cell name] $tree $internal $switching $leakage $total\
    $out_origin $out_density $clock_names $clock_origin $clock_density"
  incr count
}
puts $report "cells $count"
close $report
puts "breakdown: $count cells listed"
