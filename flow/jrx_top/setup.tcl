# Top level session

source flow/jrx_top/config.tcl
source flow/common/stage.tcl
load_stage
