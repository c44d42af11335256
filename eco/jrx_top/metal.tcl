# Top metal-only change: connections

source eco/common.tcl
source eco/jrx_top/metal_common.tcl
source eco/jrx_top/metal_patch.tcl

read_db $::env(FLOW_INPUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set released [layout_cells $block]
set pins_before [net_pins $block]
set report [open $::env(FLOW_OUTPUT).rpt w]

# find the free groups
set groups [spare_groups $block]
puts "metal: [dict size $groups] spare groups in the released layout"

# take a group for each part and make its connections
set taken {}
set chosen {}
foreach name $patch(parts) {
  set spec $patch($name)
  set anchors [lmap anchor [dict get $spec anchors] { anchor_cell $chosen $anchor }]
  set group [nearest_group $block $groups $taken $anchors [dict get $spec connections]]
  lappend taken $group
  dict set chosen $name [dict get $groups $group]
  lassign [group_centre $block [dict get $groups $group]] group_x group_y
  lassign [cells_centre $block $anchors] anchor_x anchor_y
  set line [format "part %s group %s at %.1f %.1f, %.1f um from its anchors" $name $group \
    [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] \
    [expr {(abs($group_x - $anchor_x) + abs($group_y - $anchor_y)) / double($dbu)}]]
  puts "metal: $line"
  puts $report $line
  foreach connection [dict get $spec connections] {
    lassign $connection cell pin net_name
    set inst [patch_cell $block $groups $group $cell]
    join_pin $block $inst $pin $net_name $report
  }

  # join each used flip-flop to its clock, reset and scan chain
  foreach kind [lsort -unique [lmap connection [dict get $spec connections] { lindex $connection 0 }]] {
    if {![string match flop_* $kind]} {
      continue
    }
    set flop [patch_cell $block $groups $group $kind]
    attach_clock $block $flop [dict get $spec clock] $report
    attach_reset $block $flop [$block findInst [dict get $spec reset_cell]] $report
    set ahead_of ""
    if {[dict exists $spec scan_ahead_of]} {
      set ahead_of [anchor_cell $chosen [dict get $spec scan_ahead_of]]
    }
    stitch_flop $block $flop [dict get $spec clock] [dict get $patch(chains) [dict get $spec clock]] $ahead_of \
      $report
  }
}

# check that every group keeps a free spare of each kind
check_group_reach $block $groups $taken $report

# list the tie nets left with no input
foreach net [$block getNets] {
  if {[string match spare_*_lo_* [$net getName]] && [llength [$net getITerms]] == 1} {
    puts $report "tie net [$net getName] drives no input now"
  }
}

# Take the wires off every net that lost a pin, and keep those of the nets that only gained one,
# so that the router adds a branch to them.
set changed [changed_nets $block $pins_before]
set pins_after [net_pins $block]
set extended {}
foreach name $changed {
  set net [$block findNet $name]
  set kept [expr {[dict exists $pins_before $name] && [$net getWire] ne "NULL"}]
  if {$kept} {
    foreach pin [dict get $pins_before $name] {
      if {$pin ni [dict get $pins_after $name]} {
        set kept 0
      }
    }
  }
  if {$kept} {
    lappend extended $name
    puts $report "extend $name"
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "route $name"
  }
}
puts "metal: [llength $changed] nets to route, [llength $extended] of them keeping their wires"
set handle [open $::env(FLOW_OUTPUT)_nets.txt w]
puts $handle [join $changed "\n"]
close $handle
set handle [open $::env(FLOW_OUTPUT)_extended.txt w]
puts $handle [join $extended "\n"]
close $handle

# check that no cell moved, and write the layout
report_change $block $released $::env(FLOW_OUTPUT)_change.rpt
close $report
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
