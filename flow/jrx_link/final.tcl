# Link partition final layout

source flow/jrx_link/setup.tcl

# fill the rows
filler_placement $fill(cells)
global_connect
check_placement -verbose

# check the route with the fillers in
detailed_route -check_only -output_drc $::env(FLOW_OUTPUT)_drc.rpt
check_antennas

save_stage 1
