# Top level session

source flow/jrx_top/config.tcl
source flow/common/stage.tcl

# load at the slow corner unless the stage names its corners and modes
if {![info exists stage_corners]} {
  set stage_corners slow
}
if {![info exists stage_modes]} {
  set stage_modes ""
}
load_stage $stage_corners $stage_modes
