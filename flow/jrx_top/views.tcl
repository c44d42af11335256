# Top level timing views of one corner

source flow/jrx_top/config.tcl
source flow/common/stage.tcl
set corner $::env(CORNER)
set stage_scenes {}
set out $::env(VIEWS_DIR)

# read the routed top and the corner's libraries, the partition's view among them
set_thread_count $::env(THREADS)
read_db $::env(FLOW_INPUT)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# extract the corner's wires, which the view's SPEF file keeps
read_extraction [list $corner] $out/jrx_top

# Read the constraints of the main mode with the tree built, so that the port budgets count from
# the registers' mean arrival. Leave out set_driving_cell, as the partition's views do, so that no
# arc can carry a driver's delay that the integrator's own driver adds again.
set SIGNOFF_MODE func
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set bare $out/jrx_top_${corner}_bare.sdc
set file [open $bare w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
set clock_tree_built 1
read_sdc $bare
file delete $bare
set_propagated_clock [all_clocks]
report_stage_timing

# write the constraints that the view is made with, as the timer holds them, and the view
write_sdc $out/jrx_top_$corner.sdc
write_timing_model -library_name jrx_top_$corner $out/jrx_top_$corner.lib
puts "views: wrote the $corner views of jrx_top in $out"
