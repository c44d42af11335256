# Layout picture

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
# A routed level draws at a narrower width, to keep its picture small.
if {[info exists env(PICTURE_WIDTH)]} {
  set width $env(PICTURE_WIDTH)
} else {
  set width 720
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE)
