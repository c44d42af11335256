# jrx_top constraints

# mode
if {![info exists SIGNOFF_MODE]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  } else {
    set SIGNOFF_MODE func
  }
}
if {$SIGNOFF_MODE ni {func mbist shift capture}} {
  error "jrx_top.sdc: unknown mode $SIGNOFF_MODE"
}

# Return the pins that each pattern names, and stop when a pattern names none,
# so that an exception never lands on an empty list.
proc required_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins $pattern]
    if {![llength $found]} {
      error "jrx_top.sdc: no pin matches $pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

# clocks
if {$SIGNOFF_MODE in {shift capture}} {
  set link_period 40.0
  set emu_period 40.0
  set ring_period 40.0
} else {
  set link_period 7.5
  set emu_period 20.0
  set ring_period 40.0
}
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name emu_clk -period $emu_period [get_ports emu_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks link_clk]
set_clock_uncertainty -setup 0.6 [get_clocks emu_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk emu_clk ring_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
switch $SIGNOFF_MODE {
  func {
    # Hold every test pin low in functional operation.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  mbist {
    # Memory BIST runs with scan off and mbist_mode high, which also selects
    # link_clk at port B of every crossing buffer.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    # Scan shift holds test_mode and scan_en high, which opens every clock
    # gate and hands every reset pin to the tester.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  capture {
    # A capture cycle holds test_mode high and scan_en and mbist_mode low,
    # so the clock gates follow their enables and every reset pin reaches its
    # registers through the synchronizers' bypass.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
}

# port B clock of the crossing buffers
# The timer traces both mux inputs to port B although the select holds one
# of them off, so port B gets a clock of its own that follows the selected
# clock: emu_clk, or link_clk in mbist.
set b_clock_pins [get_pins -of_objects [get_cells *u_b_clock_mux] -filter "direction == output"]
if {$SIGNOFF_MODE eq "mbist"} {
  create_generated_clock -name buffer_b_clk -source [get_ports link_clk] -combinational $b_clock_pins
  set_clock_uncertainty -setup 0.25 [get_clocks buffer_b_clk]
} else {
  create_generated_clock -name buffer_b_clk -source [get_ports emu_clk] -combinational $b_clock_pins
  set_clock_uncertainty -setup 0.6 [get_clocks buffer_b_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks buffer_b_clk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# link_clk ports
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 3.0 [get_ports lane_data*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_data*]
set_input_delay {*}$outside -max 4.1 [get_ports sysref]
set_input_delay {*}$outside -min 0.0 [get_ports sysref]
set_output_delay {*}$outside -max 3.0 [get_ports {sync_n* mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {sync_n* mbist_done mbist_fail}]

# emu_clk ports
set outside [at_mean_arrival emu_clk]
set_input_delay {*}$outside -max 9.0 [get_ports smp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports smp_ready]
set_output_delay {*}$outside -max 9.0 [get_ports {smp_data* smp_valid smp_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {smp_data* smp_valid smp_last}]

# ring_clk ports
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {ring_din* ring_din_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_din* ring_din_valid}]
set_output_delay {*}$outside -max 20.0 [get_ports {ring_dout* ring_dout_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_dout* ring_dout_valid}]

# scan ports, by chain clock
# Each scan port takes 40% of its chain clock's period each way.
set link_chains {0 3 5 7 9}
set emu_chains {1}
set ring_chains {2 4 6 8 10}
foreach {clock chains} [list link_clk $link_chains emu_clk $emu_chains ring_clk $ring_chains] {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
  set outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}

# reset inputs
if {$SIGNOFF_MODE eq "capture"} {
  # The tester moves a reset pin with its other inputs, 4 to 16 ns after a
  # clock edge, and pulses one clock in a cycle. The bypass takes each pin to
  # every register of both levels, and the joined pointer reset takes
  # link_rst_n and emu_rst_n to both halves of the crossing buffers, so each
  # pin is timed against every clock that it reaches, for recovery and
  # removal.
  foreach {reset clocks} {link_rst_n {link_clk emu_clk} emu_rst_n {emu_clk link_clk} ring_rst_n {ring_clk}} {
    foreach clock $clocks {
      set outside [at_mean_arrival $clock]
      set_input_delay {*}$outside -max 16.0 -add_delay [get_ports $reset]
      set_input_delay {*}$outside -min 4.0 -add_delay [get_ports $reset]
    }
  }
} else {
  # In shift the reset pins drive every register through the test_mode
  # bypass, down into the partitions, and the tester moves them only between
  # shift cycles, so their bound there is the 40 ns shift period.
  if {$SIGNOFF_MODE eq "shift"} {
    set reset_bound 40.0
  } else {
    set reset_bound 7.5
  }
  foreach {reset clock} {link_rst_n link_clk emu_rst_n emu_clk ring_rst_n ring_clk} {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $reset]
    # The reset is asserted asynchronously and released through a
    # synchronizer in each domain that uses it, so the pin gets a wire bound
    # in place of its recovery check and no removal check.
    set_max_delay -ignore_clock_latency $reset_bound -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
  }
}

# crossing-buffer pointers
set write_pointer_sync [required_pins *u_reader.u_write_pointer_sync.stage1*/D]
set read_pointer_sync [required_pins *u_writer.u_read_pointer_sync.stage1*/D]
# The write pointer reaches emu_clk in Gray code, so a bound of one link_clk
# period keeps its bits within one code step of each other.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks link_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks link_clk] -to $write_pointer_sync
# The read pointer reaches link_clk in Gray code, bounded by one link_clk
# period for the same reason.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks emu_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks emu_clk] -to $read_pointer_sync

# crossing-buffer pointer reset
if {$SIGNOFF_MODE ne "capture"} {
  set read_reset [required_pins *u_pointer_reset.u_read_reset.stage*/RESET_B]
  # The flush clears the read half at once through the joined reset, and the
  # read half leaves reset through its own synchronizer. In capture test_mode
  # blocks the flush, and link_rst_n reaches the read half as a timed input.
  set_max_delay -ignore_clock_latency 7.5 -from [get_clocks link_clk] -to $read_reset
  set_false_path -hold -from [get_clocks link_clk] -to $read_reset
}

# writer flags into emu_clk
set writer_flags [required_pins {*u_reader.u_write_alive_sync.stage1*/D *u_reader.u_link_off_sync.stage1*/D *u_emu_clock.u_buffer_busy_sync.stage1*/D}]
set drain_pointer [required_pins *u_reader.drain_q*/D]
# Each flag passes a two-stage synchronizer on its own.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks link_clk] -to $writer_flags
set_false_path -hold -from [get_clocks link_clk] -to $writer_flags
# The drain pointer is held from before its link_off flag changes, and is
# taken two emu_clk cycles after the flag, so one link_clk period bounds it.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks link_clk] -to $drain_pointer
set_false_path -hold -from [get_clocks link_clk] -to $drain_pointer

# reader flag into link_clk
set reader_flag [required_pins *u_writer.u_read_alive_sync.stage1*/D]
# The flag passes a two-stage synchronizer.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks emu_clk] -to $reader_flag
set_false_path -hold -from [get_clocks emu_clk] -to $reader_flag

# link enables and configuration into link_clk
set enable_sync [required_pins *u_link_control.g_enable_sync*.u_enable_sync.stage1*/D]
set config_copy [required_pins {*u_regs.mf_cycles*/D *u_regs.decimation*/D *u_regs.release_delay*/D *u_regs.sysref_mode*/D *u_regs.lane_index*/D}]
# Each LINK_ENABLE bit passes a two-stage synchronizer on its own.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks ring_clk] -to $enable_sync
set_false_path -hold -from [get_clocks ring_clk] -to $enable_sync
# The configuration registers are stable for at least two link_clk cycles
# before config_load copies them, so one cycle bounds them.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks ring_clk] -to $config_copy
set_false_path -hold -from [get_clocks ring_clk] -to $config_copy

# status into ring_clk
set status_sync [required_pins {*u_regs.u_status_sync.stage1*/D *u_regs.u_link_state_sync.stage1*/D *u_regs.u_sync_state_sync.stage1*/D *u_regs.u_bist_state_sync.stage1*/D *u_regs.u_fill_state_sync.stage1*/D *u_regs.u_sync_lost_sync.stage1*/D}]
set fill_span [required_pins *u_regs.fill_span*/D]
# Status bits are read through two-stage synchronizers, each on its own.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks link_clk] -to $status_sync
set_false_path -hold -from [get_clocks link_clk] -to $status_sync
# The fill span is held from its state change on until the next release and
# is taken two ring_clk cycles after the change, so one link_clk period bounds it.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks link_clk] -to $fill_span
set_false_path -hold -from [get_clocks link_clk] -to $fill_span

# BIST access to port B
if {$SIGNOFF_MODE ne "mbist"} {
  set bist_b_inputs [required_pins [lmap pin {B_BIST_MEN B_BIST_WEN B_BIST_REN B_BIST_ADDR* B_BIST_DIN*} { string cat *u_buffer.u_macro/ $pin }]]
  set bist_capture [required_pins *u_mbist.b_capture*/D]
  # Outside mbist port B runs on emu_clk while the BIST controller, on
  # link_clk, holds BIST_EN low and never compares what it captures, so a
  # wire bound replaces the check both ways. In capture the tester never
  # pulses link_clk and emu_clk in the same cycle.
  set_max_delay -ignore_clock_latency 7.5 -from [get_clocks link_clk] -to $bist_b_inputs
  set_false_path -hold -from [get_clocks link_clk] -to $bist_b_inputs
  set_max_delay -ignore_clock_latency 7.5 -from [get_clocks buffer_b_clk] -to $bist_capture
  set_false_path -hold -from [get_clocks buffer_b_clk] -to $bist_capture
}

# reader access to port B in mbist
if {$SIGNOFF_MODE eq "mbist"} {
  set reader_b_inputs [required_pins [lmap pin {B_ADDR* B_MEN} { string cat *u_buffer.u_macro/ $pin }]]
  set reader_capture [required_pins *u_reader.read_data*/D]
  # In mbist port B runs on link_clk and takes its inputs from the BIST pins,
  # so the reader's address and enable on emu_clk and its capture of the read
  # data are not used, and a wire bound replaces the check both ways.
  set_max_delay -ignore_clock_latency 7.5 -from [get_clocks emu_clk] -to $reader_b_inputs
  set_false_path -hold -from [get_clocks emu_clk] -to $reader_b_inputs
  set_max_delay -ignore_clock_latency 7.5 -from [get_clocks buffer_b_clk] -to $reader_capture
  set_false_path -hold -from [get_clocks buffer_b_clk] -to $reader_capture
}
