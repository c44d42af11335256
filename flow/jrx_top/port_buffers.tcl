# Port buffers

# Return the buffer of each signal port, clock ports left out, as a dict of port: instance. A
# port's buffer is the only cell on its net.
proc port_buffers {} {
  global placement
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $placement(clock_ports)} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      dict set buffers [$bterm getName] $inst
    }
  }
  return $buffers
}

# Return the Manhattan distance in microns from a port's pin centre to its buffer's outline.
proc port_buffer_distance {port inst} {
  set block [ord::get_db_block]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {double($dx + $dy) / [$block getDbUnitsPerMicron]}
}

# Fix every port buffer where it stands, so that no later legalization moves it, and report
# the farthest. A repair may still size a fixed buffer, which keeps its place.
proc fix_port_buffers {} {
  global placement
  set fixed 0
  set farthest {0.0 none}
  set over 0
  dict for {port inst} [port_buffers] {
    if {![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
    set distance [port_buffer_distance $port $inst]
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance $port]
    }
    if {$distance > $placement(port_buffer_distance)} {
      incr over
    }
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  puts [format "ports: %d port buffers fixed, %d in all of %d ports, farthest %.2f um (%s), %d over %.1f um" \
    $fixed [dict size [port_buffers]] $ports {*}$farthest $over $placement(port_buffer_distance)]
}
