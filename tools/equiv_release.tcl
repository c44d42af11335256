# Release netlist of one module

set top $env(TOP)
set out $env(OUT)
set_thread_count $env(THREADS)

# read the slow corner and the technology
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)

# keep every register by its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design, with the partition as a box where asked
set boxes {}
foreach box $env(BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(RTL_FILES)

# drop the outputs that the older release lacks
if {$env(DROP_OUTPUTS) ne ""} {
  remove_ports {*}$env(DROP_OUTPUTS)
}

# build for area and keep the stages as hints
synthesize -stages $out/stages
write_netlist $out/net.v
