# Timing view of a routed level in one mode at one corner

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)

# The main mode's view keeps the level's own name and corner, the others add the mode.
if {$mode eq "func"} {
  set view ${design}_$corner
} else {
  set view ${design}_${mode}_$corner
}

# read the routed level with the corner's libraries and its extracted wires
set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without set_driving_cell, because the model would add the
# driver's delay to every arc from a clock pin and so time hold at the level above better than
# flat timing does.
set SIGNOFF_MODE $mode
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set bare $out/${view}_bare.sdc
set handle [open $bare w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
set clock_tree_built 1
read_sdc $bare
file delete $bare
set_propagated_clock [all_clocks]
puts [format "views: %s %s %s worst setup %.4f ns, hold %.4f ns" $design $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the view. The main mode's view also keeps the constraints that it is made with, as the
# timer holds them. The other modes' views are made from the constraints of their mode and
# corner, without the driving cells.
if {$mode eq "func"} {
  write_sdc $out/$view.sdc
}
write_timing_model -library_name $view $out/$view.lib
puts "views: wrote the $mode timing view of $design at $corner in $out/$view.lib"
