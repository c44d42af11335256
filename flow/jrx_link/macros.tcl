# SRAM placement

# find the deskew SRAMs
set srams [instances_of $macros(master)]
if {[llength $srams] != 4} {
  error "macros: found [llength $srams] instances of $macros(master), expected 4"
}

# read the core and the macro size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Push both rows to the east edge, on the site grid. The south row is mirrored so that its pins face
# up into the middle band, and the north row's face down.
proc snap_to_sites {x} {
  global core_lx site_width
  expr {$core_lx + floor(($x - $core_lx) / $site_width) * $site_width}
}
set east_x [snap_to_sites [expr {$core_ux - $sram_width}]]
set west_x [snap_to_sites [expr {$east_x - $macros(gap) - $sram_width}]]
set south_y $core_ly
set north_y [expr {$core_uy - $sram_height}]

# Lanes 0 and 1 take the south row and lanes 2 and 3 the north row, as the lane pins run.
set slots [list \
  [list $west_x $south_y $macros(south_orientation)] \
  [list $east_x $south_y $macros(south_orientation)] \
  [list $west_x $north_y $macros(north_orientation)] \
  [list $east_x $north_y $macros(north_orientation)]]
foreach sram $srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
  puts [format "macros: %s at (%.2f, %.2f) %s" [$sram getName] $x $y $orientation]
}

# keep rows out of the halos
cut_rows -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# Block Metal2 over each SRAM, leaving its pin edge free. Metal1 and Metal3 are blocked by the
# macro itself, and Metal4 carries its supply pins.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set pin_margin [expr {round(2.0 * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    odb::dbObstruction_create $block $metal2 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $pin_margin}]
  } else {
    odb::dbObstruction_create $block $metal2 [$box xMin] [expr {[$box yMin] + $pin_margin}] [$box xMax] [$box yMax]
  }
}
