# Link partition floorplan

source flow/jrx_link/setup.tcl

# size the core from the synthesized netlist
lassign [design_areas] cell_area macro_area
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} {
    break
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_sites [expr {round($floorplan(core_width) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set core_rows [expr {int(ceil(($cell_area + $macro_area) / $floorplan(utilization) / $core_width / $row_height))}]
if {[info exists floorplan(core_rows)]} {
  puts "floorplan: $core_rows rows at the starting utilization, $floorplan(core_rows) kept"
  set core_rows $floorplan(core_rows)
}
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), utilization %.4f" \
  $cell_area $macro_area $core_width $core_height $core_rows \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# create the die and the rows
set core_x $floorplan(margin_x)
set core_y $floorplan(margin_y)
set die_x [expr {$core_width + 2 * $core_x}]
set die_y [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $routing(track_pitch_x) -y_offset 0 -y_pitch $routing(track_pitch_y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)

source flow/jrx_link/macros.tcl
source flow/jrx_link/pins.tcl

save_stage
