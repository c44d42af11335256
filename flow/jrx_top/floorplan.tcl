# Top level floorplan

source flow/jrx_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / $::dbu}
}

# read the sizes of the site, the partition and the SRAM
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set partition_master [[ord::get_db] findMaster $floorplan(partition)]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [[ord::get_db] findMaster $macros(sram)]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# size the west column from the crossbar's vertical bus
set bus_tracks [expr {double($floorplan(crossbar_bits)) / $floorplan(bus_layers)}]
set bus_width [expr {$bus_tracks * $floorplan(bus_pitch) / $floorplan(bus_share)}]
set west_width [snap_up [expr {$bus_width + $floorplan(column_margin)}] $floorplan(column_step)]
set west_width [snap_up $west_width $site_width]

# size the core: the columns beside the partitions, and 1.7 times as tall as the die is wide
set core_width [snap_up [expr {$west_width + $partition_width + $floorplan(east_width)}] $site_width]
set die_width [expr {$core_width + 2 * $floorplan(margin_x)}]
set core_height [snap_up [expr {$floorplan(aspect) * $die_width - 2 * $floorplan(margin_y)}] $row_height]
set die_height [expr {$core_height + 2 * $floorplan(margin_y)}]
set stack_height [expr {4 * $partition_height + 3 * $floorplan(channel)}]
set north_height [expr {$core_height - $floorplan(south_height) - $stack_height}]
set band_height [expr {$north_height - $floorplan(channel) - 2 * $sram_height - $macros(halo)}]
puts [format "floorplan: partition %.2f x %.2f um, west column %.2f um (bus %.1f um), east column %.2f um" \
  $partition_width $partition_height $west_width $bus_width $floorplan(east_width)]
puts [format "floorplan: die %.2f x %.2f um (%.3f), north strip %.2f um, SRAM band %.2f um, south strip %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $north_height $band_height $floorplan(south_height)]
if {$band_height < $floorplan(least_band)} {
  error "floorplan: the band between the SRAM rows is $band_height um, less than $floorplan(least_band)"
}

# create the die and the rows
set core_lx $floorplan(margin_x)
set core_ly $floorplan(margin_y)
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $routing(track_pitch_x) -y_offset 0 -y_pitch $routing(track_pitch_y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)

# edges of the plan, shared by the macro, pin and region scripts
set partition_x [expr {$core_lx + $west_width}]
set partition_ys {}
for {set k 0} {$k < 4} {incr k} {
  lappend partition_ys [expr {round(($core_ly + $floorplan(south_height) + $k * ($partition_height + $floorplan(channel))) * 100) / 100.0}]
}
set east_x [expr {$core_ux - $floorplan(east_width)}]
set north_y [expr {[lindex $partition_ys 3] + $partition_height}]

source flow/jrx_top/macros.tcl
source flow/jrx_top/pins.tcl

save_stage
