# Link partition constraints

# The mode comes from SIGNOFF_MODE (a Tcl or an environment variable): func, mbist, shift or capture.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift capture}} {
  error "jrx_link.sdc: unknown mode $mode"
}

# clocks
if {$mode in {shift capture}} {
  set link_period 40.0
} else {
  set link_period 7.5
}
set ring_period 40.0

create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks link_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode pins
switch $mode {
  func {
    # Functional mode holds every test pin at 0.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  mbist {
    # Memory BIST runs at speed with mbist_mode at 1. test_mode and scan_en stay free, so that
    # their bounds below are timed in this mode.
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    # Scan shift holds test_mode and scan_en at 1, with every clock at 25 MHz. mbist_mode stays
    # free, so that its bound below is timed in this mode.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # A capture cycle holds test_mode at 1 and scan_en and mbist_mode at 0, with every clock at
    # 25 MHz, so the clock gates follow their enables and each reset pin reaches its registers
    # through the synchronizer's bypass.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]
set ring_outside [at_mean_arrival ring_clk]

# lanes and alignment strobes
# The crossbar register and the strobe registers of the top stand beside the west edge: 1.5 ns
# covers their clock-to-output at the slow corner, a buffer and 0.5 ns of skew between the levels.
set west_inputs [get_ports {lane_data[*] lmfc_pulse release_pulse restart link_sync_n}]
set_input_delay {*}$link_outside -max 1.5 $west_inputs
set_input_delay {*}$link_outside -min 0.1 $west_inputs

# link configuration
# The configuration copy lies in the top's west column, up to 3 mm away.
set config_inputs [get_ports {mf_cycles[*] decimation[*]}]
set_input_delay {*}$link_outside -max 3.0 $config_inputs
set_input_delay {*}$link_outside -min 0.1 $config_inputs

# link state to the top
# The top combines the state of all four partitions in its west column, up to 3 mm away,
# before its own register.
set state_outputs [get_ports {sync_n lanes_ready fill_min[*] fill_max[*]}]
set_output_delay {*}$link_outside -max 3.5 $state_outputs
set_output_delay {*}$link_outside -min 0.0 $state_outputs

# sample bus
# The sample bus runs up to 3 mm up the top's east column to its register in the north strip:
# about 1.5 ns of buffered wire at the slow corner, its setup and 0.5 ns of skew.
set sample_outputs [get_ports {smp_data[*] smp_valid smp_mark}]
set_output_delay {*}$link_outside -max 3.5 $sample_outputs
set_output_delay {*}$link_outside -min 0.0 $sample_outputs

# memory BIST results
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$link_outside -max 3.5 $bist_outputs
set_output_delay {*}$link_outside -min 0.0 $bist_outputs

# register ring
# A ring hop runs about 1 mm between two nodes on the west column.
set_input_delay {*}$ring_outside -max 10.0 [get_ports {ring_din[*] ring_din_valid}]
set_input_delay {*}$ring_outside -min 0.1 [get_ports {ring_din[*] ring_din_valid}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {ring_dout[*] ring_dout_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_dout[*] ring_dout_valid}]

# scan chains
# Chain 0 shifts on link_clk and chain 1 on ring_clk. Each port gets 40% of its chain clock's
# period, the scan budget that the top's pins have, since the partition's scan pins are wired
# straight to the top's.
set link_scan_budget [expr {0.4 * $link_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$link_outside -max $link_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$link_outside -min 0.1 [get_ports {scan_in[0]}]
set_output_delay {*}$link_outside -max $link_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0.1 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[1]}]

# resets
set reset_ports [get_ports {link_rst_n ring_rst_n}]
if {$mode eq "capture"} {
  # The tester moves a reset pin with its other inputs, 16 ns after a clock edge, and pulses one
  # clock in a cycle. 4 ns is the earliest change that it can make after an edge. The bypass takes
  # the pin to every register, so recovery and removal are timed from it.
  set_input_delay {*}$link_outside -max 16.0 [get_ports link_rst_n]
  set_input_delay {*}$link_outside -min 4.0 [get_ports link_rst_n]
  set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 4.0 [get_ports ring_rst_n]
} else {
  # The resets are asserted asynchronously and released through a synchronizer in the
  # partition, so they have no clock at the pin. The input delay only starts their paths. The
  # bound keeps the synchronizers' clear and, in test_mode, the bypass to every register within one
  # link_clk cycle less uncertainty.
  set_input_delay {*}$link_outside 0.0 [get_ports link_rst_n]
  set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
  set_max_delay 7.0 -ignore_clock_latency -from $reset_ports
  # Hold does not apply to an asynchronous input.
  set_false_path -hold -from $reset_ports
}

# static test pins
# test_mode, scan_en and mbist_mode change only with the clocks stopped or under reset. The input
# delay only starts their paths, and the bound keeps the scan enable tree, the reset bypass and the
# BIST mode synchronizer within one link_clk cycle.
set static_ports [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$link_outside 0.0 $static_ports
set_max_delay 7.0 -ignore_clock_latency -from $static_ports
# Hold does not apply to a pin that changes only with the clocks stopped or under reset.
set_false_path -hold -from $static_ports

# link_clk to ring_clk crossings
# The clocks are asynchronous. The link state reaches the partition's registers through
# synchronizers or as values held while a synchronized flag is read, so only the delay counts. It
# is bounded to one link_clk period, so that the bits of a bus arrive within one cycle of each
# other. Nothing crosses from ring_clk to link_clk in the partition.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]
