# Layout picture

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE)
