# Picture of a layout

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Drop the supply wires in this session only, since the straps would hide the cells.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 2.0 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
