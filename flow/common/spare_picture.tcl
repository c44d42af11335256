# Picture of the spare cell groups

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# highlight the spare cells over the cells and macros, with the wires left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
select -type Inst -name spare_* -highlight 0
puts "picture: [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]] spare cells"
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $env(PICTURE)
