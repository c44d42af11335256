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

# Count the clock-tree cells by clock, place, kind, activity source and state. A cell belongs to the
# tree when each of its outputs lies on a clock network, as in the Clock group.
if {[info exists ::env(POWER_CLOCK_TREE)] && $::env(POWER_CLOCK_TREE) ne ""} {
  puts "power: listing the clock tree"
  set scene [sta::cmd_scene]
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst liberty_cell]
    if {$cell eq ""} continue
    set outputs [get_pins -of_objects $inst -filter "direction==output"]
    if {![llength $outputs]} continue
    set tree 1
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set tree 0
        break
      }
    }
    if {!$tree} continue

    set pin [lindex $outputs 0]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_property $clock full_name}]]
    if {![llength $clocks]} {
      set clocks none
    }
    set place [expr {[string first / [get_full_name $inst]] < 0 ? "top" : "partition"}]
    if {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      set kind [get_property $cell name]
    }
    lassign [get_property $pin activity] density duty origin
    set state [expr {$density > 0.0 ? "toggling" : "still"}]
    set key "[join $clocks +] $place $kind $origin $state"
    if {![info exists tree_count($key)]} {
      set tree_count($key) 0
      set tree_power($key) 0.0
    }
    incr tree_count($key)
    set tree_power($key) [expr {$tree_power($key) + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  foreach key [lsort [array names tree_count]] {
    puts $report "clock_tree $key $tree_count($key) $tree_power($key)"
  }
}
close $report
puts $groups
