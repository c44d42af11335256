# ECO hooks of the router

# Take on a patched netlist in the loaded layout: cells and wires that still serve stay, new
# cells get a place near their pins, and routes of the changed nets are updated at the end of
# the session of edits.
proc eco_take_netlist {file} {
  update_netlist $file
}

# Set the area that the timing repair may spend for a share of the period.
proc eco_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}
