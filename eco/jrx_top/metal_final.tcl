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

# report the wire length of each routed net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(METAL_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set report [open $::env(FLOW_OUTPUT)_wires.rpt w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: routed net $name is not in the layout"
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts $report [format "net %-28s pins %2d wire_um %8.1f" $name [llength [$net getITerms]] $length]
}
close $report

save_stage 1
