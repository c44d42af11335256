# Constraints of one mode at one corner

# Read the routed level from its DEF with one corner's libraries and wires. This session runs in
# OpenROAD, as sign-off's timing does, because the port budgets' helper finds the mean clock
# arrival with OpenSTA's own commands there and with a substitute in the router, and the two chose
# different reference registers at the typical corner.
read_lef $::env(TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Read the level's constraints in the mode with the tree built, so that each port budget takes
# the register nearest the mean clock arrival at this corner as its reference pin. The register
# differs between corners, so each corner gets its own file. The written file then needs neither
# the mode variable nor the helper that the project's constraints source.
set SIGNOFF_MODE $::env(VIEW_MODE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# write them as the timer holds them
write_sdc $::env(VIEW_SDC)
puts "views: wrote the $SIGNOFF_MODE constraints of $::env(DESIGN_NAME) at $::env(VIEW_CORNER) to $::env(VIEW_SDC)"
