# Link partition global placement

source flow/jrx_link/setup.tcl

global_placement -timing_driven -density $placement(density)

save_stage
