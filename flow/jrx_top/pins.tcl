# Pin placement

# Return the ports whose names match the patterns, pattern by pattern, in natural order.
proc ports_matching {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# Spread pins evenly along one edge between two places, centred on the span and on the tracks.
# West and east pins run up the edge at a given x, south pins along it at a given y.
proc place_edge {names edge low high} {
  global pins routing die_width
  if {$edge eq "south"} {
    set track $routing(track_pitch_x)
    set layer $pins(south_layer)
  } else {
    set track $routing(track_pitch_y)
    set layer $pins(${edge}_layer)
  }
  set count [llength $names]
  set pitch [expr {floor(($high - $low) / $count / $track) * $track}]
  set pitch [expr {min($pitch, $pins(most_pitch))}]
  if {$pitch < $pins(least_pitch)} {
    error "pins: $count pins do not fit between $low and $high um"
  }
  set at [expr {round((($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0) / $track) * $track}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $at] }
      east  { set location [list $die_width $at] }
      south { set location [list $at 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
  puts [format "pins: %d on the %s edge from %.2f at %.2f um pitch" $count $edge \
    [expr {round((($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0) / $track) * $track}] $pitch]
}

# West edge: the lanes of link k beside partition k, in order from south to north, with that
# link's sync_n above them.
set lanes [ports_matching lane_data*]
set syncs [ports_matching $pins(west_sync)*]
for {set k 0} {$k < 4} {incr k} {
  set first [expr {$k * $pins(lane_bits)}]
  set group [concat [lrange $lanes $first [expr {$first + $pins(lane_bits) - 1}]] [list [lindex $syncs $k]]]
  set low [lindex $partition_ys $k]
  place_edge $group west $low [expr {$low + $partition_height}]
}

# The link clock and reset enter in the middle channel, beside the clock root.
set middle_low [expr {[lindex $partition_ys 1] + $partition_height}]
place_edge [ports_matching $pins(west_middle)] west $middle_low [lindex $partition_ys 2]

# East edge: the sample stream and its clock, beside the band between the SRAM rows.
place_edge [ports_matching $pins(east)] east $south_row_y $core_uy

# South edge: SYSREF next to the west column, then the ring, test and scan pins.
place_edge [ports_matching $pins(south)] south [expr {$core_lx + $west_width / 2}] [expr {$partition_x + $partition_width}]

# check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no side"
  }
}
