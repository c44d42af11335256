# Picture of the top's metal-only change

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# read the spare cells in use
set handle [open $env(PICTURE_CELLS)]
set cells {}
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend cells $line
  }
}
close $handle

# frame the cells in use and highlight them with the new nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $env(PICTURE_DEF)"
  }
  lassign [$inst getLocation] x y
  if {$box eq ""} {
    set box [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  select -type Inst -name $name -highlight 1
}
select -type Net -name eco_* -highlight 0
set margin [expr {40 * $dbu}]
lassign $box x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {max(0, $y0 - $margin)}] [expr {$x1 + $margin}] \
  [expr {$y1 + $margin}]] { expr {$value / double($dbu)} }]
puts "picture: [llength $cells] cells in use within [format {%.0f %.0f %.0f %.0f} {*}$area] um"
save_image -area $area -width $env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $env(PICTURE)
