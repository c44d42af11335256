# Partition LEF

read_db $::env(PARTITION_DB)
set block [ord::get_db_block]
puts "abstract: [$block getName] from $::env(PARTITION_DB)"

# Block every layer that the partition uses over its whole outline, since the top routes no
# wire across a partition, and keep the supply pins on TopMetal1.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/jrx_link.lef

# report the outline
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "abstract: jrx_link is %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
