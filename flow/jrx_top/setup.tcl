# Top level session

source flow/jrx_top/config.tcl
source flow/common/stage.tcl
source flow/common/balance_tree.tcl
source flow/common/sync_cluster.tcl

# load at the slow corner unless the stage names its corners and modes
if {![info exists stage_corners]} {
  set stage_corners slow
}
if {![info exists stage_modes]} {
  set stage_modes ""
}
load_stage $stage_corners $stage_modes

# Return the mean late arrival at the registers of a clock, macros and gates left out.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      continue
    }
    if {[string match *lgcp* [get_property $inst ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Return the pin of an instance's terminal for the timer.
proc timer_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Return the late arrival of a clock's rising edge at a pin in one scene.
proc scene_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "clocks: no arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return $late
}

# Report the lead of each SRAM port over the registers of the clock that drives its inputs:
# link_clk at port A, and at port B emu_clk in func and link_clk in mbist.
proc report_sram_leads {} {
  global macros
  set link_mean [register_mean link_clk]
  set emu_mean [register_mean emu_clk]
  foreach sram [instances_of $macros(sram)] {
    set a_pin [timer_pin [$sram findITerm A_CLK]]
    set b_pin [timer_pin [$sram findITerm B_CLK]]
    puts [format "clocks: %s leads by %.3f ns at port A, by %.3f ns at port B in func and %.3f ns in mbist" \
      [$sram getName] [expr {$link_mean - [get_property $a_pin arrival_max_rise]}] \
      [expr {$emu_mean - [scene_arrival $b_pin buffer_b_clk func_slow]}] \
      [expr {$link_mean - [scene_arrival $b_pin buffer_b_clk mbist_slow]}]]
  }
}

# Return the late insertion delay of a clock pin in a partition's timing view, at a slew, from
# the view's max_clock_tree_path rise table.
proc view_latency {file pin slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    error "cts: no max_clock_tree_path of $pin in $file"
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews $i-1]
  set high [lindex $slews $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}
}

# Return the partitions' pins of a clock with the insertion delay of the partition's slow view at
# each pin's slew, none for the emulator clock.
proc partition_latencies {clock} {
  global macros
  set view [lsearch -inline -glob $::env(SLOW_LIBS) *[lindex $::floorplan(partition)]_slow.lib]
  set latencies {}
  if {$clock ne "emu_clk"} {
    foreach name $macros(partitions) {
      set pin [get_pins $name/$clock]
      dict set latencies $name/$clock [view_latency $view $clock [get_property $pin slew_max_rise]]
    }
  }
  return $latencies
}
