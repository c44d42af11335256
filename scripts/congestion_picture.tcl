# Congestion picture

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# outline each overflowed gcell of the router's report
set count 0
set handle [open $env(PICTURE_MARKERS)]
foreach line [split [read $handle] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> lx ly ux uy]} {
    # widen small boxes so that they show at the picture's scale
    set grow 6.0
    set lx [expr {$lx - $grow}]
    set ly [expr {$ly - $grow}]
    set ux [expr {$ux + $grow}]
    set uy [expr {$uy + $grow}]
    gui::add_ruler $lx $ly $ux $ly
    gui::add_ruler $ux $ly $ux $uy
    gui::add_ruler $ux $uy $lx $uy
    gui::add_ruler $lx $uy $lx $ly
    incr count
  }
}
close $handle
puts "picture: $count overflowed gcells outlined"

# draw the estimated routing congestion under the outlines
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
set area {}
if {[info exists env(PICTURE_AREA)]} {
  set area [list -area $env(PICTURE_AREA)]
}
save_image {*}$area -width $env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $env(PICTURE)
