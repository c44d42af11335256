# Link partition scan swap

source flow/jrx_link/setup.tcl
source flow/common/scan_swap.tcl
save_stage
