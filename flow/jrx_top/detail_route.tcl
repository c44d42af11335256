# Top level detailed route

set stage_corners {slow fast}
set stage_modes {func mbist shift capture}
set clock_tree_built 1
source flow/jrx_top/setup.tcl

# route on the global routes' guides, and cure antennas on the way
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
  -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1

# check the route
check_antennas
drt::check_drc -output_file $::env(FLOW_OUTPUT)_check.rpt

save_stage
