# Partition timing view of one corner

source flow/common/stage.tcl
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(ABSTRACT_DIR)
set corner $::env(CORNER)

# read the routed partition and one corner's libraries
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib sram_lib
read_db $::env(PARTITION_DB)
read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram/lib/$sram_lib.lib

# extract the corner's wires, which the view's SPEF file keeps
read_extraction [list $corner] $out/jrx_link

# Read the partition's constraints without set_driving_cell, because the model would add the
# driver's delay to every arc from a clock pin and so time hold at the top better than flat
# timing does.
set SIGNOFF_MODE func
set file [open $::env(PARTITION_SDC)]
set lines [split [read $file] \n]
close $file
set bare $out/jrx_link_${corner}_bare.sdc
set file [open $bare w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
set clock_tree_built 1
read_sdc $bare
file delete $bare
set_propagated_clock [all_clocks]

# write the constraints that the view is made with, as the timer holds them
write_sdc $out/jrx_link_$corner.sdc

# write the view
write_timing_model -library_name jrx_link_$corner $out/jrx_link_$corner.lib
puts "abstract: wrote $out/jrx_link_$corner.lib"
