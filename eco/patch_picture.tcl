# Picture of the ECO's patch area

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# highlight the new cells and frame the area that holds them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  if {![string match eco* [$inst getName]] && ![string match *skip_bad* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$box eq ""} {
    set box [list $x $y $x $y]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
select -type Inst -name eco* -highlight 0
select -type Inst -name *skip_bad* -highlight 1
set area [lmap value $box { expr {$value / double($dbu)} }]
puts "picture: new cells lie in [format {%.0f %.0f %.0f %.0f} {*}$area] um"
save_image -area $area -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $env(PICTURE)
