# Database of a routed level from its DEF

# read the DEF with the kit's and the blocks' LEFs, and save it
read_lef $::env(TECH_LEF)
foreach lef $::env(DB_LEFS) {
  read_lef $lef
}
read_def $::env(DB_DEF)
write_db $::env(DB_OUT)
puts "views: wrote [[ord::get_db_block] getName] from $::env(DB_DEF) to $::env(DB_OUT)"
