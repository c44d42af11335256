# Constraints of one mode

# read the routed level with the slow corner's libraries and wires
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# Read the level's constraints in the mode with the tree built, so that each port budget takes
# the register nearest the mean clock arrival as its reference pin. The written file then needs
# neither the mode variable nor the helper that the project's constraints source.
set SIGNOFF_MODE $::env(VIEW_MODE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# write them as the timer holds them
write_sdc $::env(VIEW_SDC)
puts "views: wrote the $SIGNOFF_MODE constraints of $::env(DESIGN_NAME) to $::env(VIEW_SDC)"
