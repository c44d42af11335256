# Timing view of a routed level at one corner

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# read the routed level with the corner's libraries and its extracted wires
set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# Read the main mode's constraints without set_driving_cell, because the model would add the
# driver's delay to every arc from a clock pin and so time hold at the level above better than
# flat timing does.
set SIGNOFF_MODE func
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set bare $out/${design}_${corner}_bare.sdc
set handle [open $bare w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
set clock_tree_built 1
read_sdc $bare
file delete $bare
set_propagated_clock [all_clocks]
puts [format "views: %s %s worst setup %.4f ns, hold %.4f ns" $design $corner [worst_slack -max] [worst_slack -min]]

# write the constraints that the view is made with, as the timer holds them, and the view
write_sdc $out/${design}_$corner.sdc
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "views: wrote the $corner timing view of $design in $out"
