# Top metal-only change: the spliced layout and its checks

source flow/jrx_top/config.tcl
source flow/common/stage.tcl

# read the layout with the new wires
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT).def

# check places, routing and antennas
check_placement -verbose
drt::check_drc -output_file $::env(FLOW_OUTPUT)_drc.rpt
if {[file size $::env(FLOW_OUTPUT)_drc.rpt] > 0} {
  error "metal: the routed layout has DRC violations, see $::env(FLOW_OUTPUT)_drc.rpt"
}
check_antennas

save_stage 1
