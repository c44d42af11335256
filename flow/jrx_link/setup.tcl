# Link partition session

source flow/jrx_link/config.tcl
source flow/common/stage.tcl
load_stage
