# Partition and SRAM placement

# find the macros
set partitions [lmap name $macros(partitions) { $block findInst $name }]
set buffers [lmap name $macros(buffers) { $block findInst $name }]
foreach inst [concat $partitions $buffers] name [concat $macros(partitions) $macros(buffers)] {
  if {$inst eq "NULL"} {
    error "macros: no instance $name"
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr count
  }
}
if {$count != [llength $partitions] + [llength $buffers]} {
  error "macros: found $count macros, expected [expr {[llength $partitions] + [llength $buffers]}]"
}

# stack the partitions from south to north, unmirrored
foreach inst $partitions y $partition_ys {
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at (%.2f, %.2f) R0" [$inst getName] $partition_x $y]
}

# Put the crossing SRAMs in two rows that face each other across the band and end short of the
# east column, so that the sample buses come straight up the column into the band. The north row
# keeps its pins at the bottom and the south row is mirrored to bring them to the top.
set row_end [expr {floor(($east_x - $macros(east_gap) - $core_lx) / $site_width) * $site_width + $core_lx}]
set east_sram_x [expr {$row_end - $sram_width}]
set west_sram_x [expr {floor(($east_sram_x - $macros(sram_gap) - $sram_width - $core_lx) / $site_width) * $site_width + $core_lx}]
set south_row_y [snap_up [expr {$north_y + $floorplan(channel)}] $row_height]
set north_row_y [expr {$core_uy - $sram_height}]
set slots [list \
  [list $east_sram_x $south_row_y $macros(south_orientation)] \
  [list $west_sram_x $south_row_y $macros(south_orientation)] \
  [list $east_sram_x $north_row_y $macros(north_orientation)] \
  [list $west_sram_x $north_row_y $macros(north_orientation)]]
foreach inst $buffers slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

# keep rows out of the halos
cut_rows -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# Add keep-outs: a soft blockage over each end of each channel between partitions, which leaves
# room for repeaters only, a hard one over the rest of the channel, and a hard one over the gap
# between the SRAM rows and the east column. Repeaters in the middle of a channel had stood over
# 800 um from the nearest spare cells, which stand in the columns.
proc blockage {lx ly ux uy soft} {
  set box [odb::dbBlockage_create $::block [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
    [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]]
  if {$soft} {
    $box setSoft
  }
}
for {set k 0} {$k < 3} {incr k} {
  set low [expr {[lindex $partition_ys $k] + $partition_height}]
  set high [lindex $partition_ys $k+1]
  set west_end [expr {$partition_x + $macros(channel_ends)}]
  set east_end [expr {$partition_x + $partition_width - $macros(channel_ends)}]
  blockage $partition_x $low $west_end $high 1
  blockage $west_end $low $east_end $high 0
  blockage $east_end $low [expr {$partition_x + $partition_width}] $high 1
}
blockage $row_end $south_row_y $east_x $core_uy 0

# Keep cells out of a strip of the west column beside each partition's pin edge. The wires to
# the partition's pins turn there on Metal2, and the cells' own pins had left too few tracks for
# them at the halo.
set keepout_ux [expr {$partition_x - $macros(halo)}]
set keepout_lx [expr {$keepout_ux - $macros(pin_keepout)}]
foreach y $partition_ys {
  blockage $keepout_lx $y $keepout_ux [expr {$y + $partition_height}] 0
}
puts [format "macros: channels blocked softly, gap %.2f to %.2f um blocked" $row_end $east_x]

# Block Metal2 over each SRAM but along its pin edge, because the macro leaves Metal2 open.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set pin_margin [expr {round(2.0 * $dbu)}]
foreach inst $buffers {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbObstruction_create $block $metal2 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $pin_margin}]
  } else {
    odb::dbObstruction_create $block $metal2 [$box xMin] [expr {[$box yMin] + $pin_margin}] [$box xMax] [$box yMax]
  }
}
