# Top level scan swap

source flow/jrx_top/setup.tcl
source flow/common/scan_swap.tcl
save_stage
