# Top level hand-off views of one corner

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
# the registers' mean arrival, and write them out as the timer holds them.
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $out/jrx_top_$corner.sdc
report_stage_timing

# write the timing view, and the LEF once, with the slow corner
write_timing_model -library_name jrx_top_$corner $out/jrx_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/jrx_top.lef
}
puts "views: wrote the $corner views of jrx_top in $out"
