# Setup slack of every endpoint

set_thread_count $::env(THREADS)
read_db $::env(CORR_DB)
set corners $::env(CORR_CORNERS)
set modes $::env(CORR_MODES)
set scenes [expr {[llength $corners] > 1 || [llength $modes] > 1}]
foreach corner $corners {
  foreach lib $::env(CORR_LIBS_$corner) {
    read_liberty $lib
  }
}

# define one scene for each mode and corner, as the flow's stages do, or none
set names {}
if {$scenes} {
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(CORR_LIBS_$corner)
      lappend names ${mode}_$corner
    }
  }
}

# read the wires of each corner
foreach corner $corners {
  set spef $::env(CORR_SPEF_$corner)
  if {$scenes} {
    foreach scene [lsearch -all -inline $names *_$corner] {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }
}

# read the constraints of each mode with the tree built
set ::clock_tree_built 1
foreach mode $modes {
  set ::SIGNOFF_MODE $mode
  if {$scenes} {
    set_mode $mode
  }
  read_sdc $::env(CORR_SDC)
  set_propagated_clock [all_clocks]
}
if {$scenes} {
  set_mode [lindex $modes 0]
}

# write the worst setup slack of each endpoint in the first mode
set handle [open $::env(CORR_OUT) w]
set count 0
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  set pin [[$end vertex] pin]
  set path [$end path]
  puts $handle [format "%s\t%.4f\t%s" [get_full_name $pin] [expr {[$end slack] * 1e9}] [get_full_name [$path pin]]]
  incr count
}
close $handle
puts [format "correlation: %d endpoints, worst setup %.4f ns, written to %s" $count [worst_slack -max] $::env(CORR_OUT)]
