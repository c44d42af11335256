# Synthesis of one level

set design  $env(DESIGN_NAME)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir $out_dir/stages

set_thread_count $env(THREADS)

# read the slow corner, standard cells first and macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Without the technology LEF the wires come from the wire-load model, which more than doubles the netlist.
read_lef -tech $env(TECH_LEF)

# keep cells the flow must not infer
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# keep every register by its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
read_rtl -top $design {*}$env(RTL_FILES)

# constrain it in the main mode
set SIGNOFF_MODE func
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

# build the netlist
synthesize -stages $out_dir/stages

# write results
write_netlist $out_dir/$design.v
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
