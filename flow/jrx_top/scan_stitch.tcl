# Top level scan stitching

source flow/jrx_top/setup.tcl
source flow/common/scan_stitch.tcl
save_stage
