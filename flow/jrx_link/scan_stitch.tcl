# Link partition scan stitching

source flow/jrx_link/setup.tcl
source flow/common/scan_stitch.tcl
save_stage
