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

# Spread pins evenly on one edge between two heights, centred, on the layer's tracks.
proc place_edge {names x low high} {
  global pins routing
  set count [llength $names]
  set track $routing(track_pitch_y)
  set pitch [expr {floor(($high - $low) / $count / $track) * $track}]
  set pitch [expr {min($pitch, $pins(most_pitch))}]
  if {$pitch < $pins(least_pitch)} {
    error "pins: $count pins do not fit between $low and $high um"
  }
  set start [expr {round((($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0) / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer $pins(layer) -location [list $x $start] -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  puts [format "pins: %d pins at %.2f um pitch on x = %.2f" $count $pitch $x]
  return [list $start $pitch]
}

set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]

# West edge, south to north: test and ring inputs, lanes 0 and 1, clocks, lanes 2 and 3, then
# the strobes, the link state and the outputs.
set lanes [ports_matching $pins(lanes)]
set half [expr {[llength $lanes] / 2}]
set west [concat \
  [ports_matching $pins(west_south)] \
  [lrange $lanes 0 [expr {$half - 1}]] \
  [ports_matching $pins(west_middle)] \
  [lrange $lanes $half end] \
  [ports_matching $pins(west_north)]]
lassign [place_edge $west 0.0 $core_ly $core_uy] next pitch

# Pins added after the pins were frozen follow the west edge's last pin at its pitch, so that
# every other pin keeps its place.
foreach name [ports_matching $pins(west_added)] {
  if {$next > $core_uy} {
    error "pins: no room for $name on the west edge"
  }
  place_pin -pin_name $name -layer $pins(layer) -location [list 0.0 $next] -force_to_die_boundary
  puts [format "pins: %s at y = %.2f" $name $next]
  set next [expr {$next + $pitch}]
}

# East edge: the sample bus, within the middle band between the SRAM rows.
set band_low [expr {$core_ly + $sram_height + $macros(halo)}]
set band_high [expr {$core_uy - $sram_height - $macros(halo)}]
place_edge [ports_matching $pins(east)] $die_ux $band_low $band_high

# check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no side"
  }
}
