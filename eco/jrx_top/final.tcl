# Top spare cells: fill and checks

source flow/jrx_top/setup.tcl

# fill the rows again
filler_placement $fill(cells)
global_connect
check_placement -verbose

# check the route with the fillers in
drt::check_drc -output_file $::env(FLOW_OUTPUT)_drc.rpt
check_antennas

save_stage 1
