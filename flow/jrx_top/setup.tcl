# Top level session

source flow/jrx_top/config.tcl
source flow/common/stage.tcl
source flow/common/balance_tree.tcl
source flow/common/sync_cluster.tcl
source flow/jrx_top/port_buffers.tcl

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

# Return the feeds of the crossing SRAMs as a list of {name SRAM pin clock scene}, the scene
# empty where the pin's clock is the same in every mode: port A, and port B's two mux inputs.
proc crossing_feeds {} {
  global macros
  set feeds {}
  foreach sram [instances_of $macros(sram)] {
    set label [string map {\\ "" \[ "" \] "" . _} [$sram getName]]
    lappend feeds [list ${label}_A $sram A_CLK link_clk ""] \
      [list ${label}_B_A0 $sram B_CLK emu_clk func_slow] [list ${label}_B_A1 $sram B_CLK link_clk mbist_slow]
  }
  return $feeds
}

# Return the lead of a feed's SRAM port over a registers' mean.
proc feed_port_lead {sram pin_name scene mean} {
  set pin [timer_pin [$sram findITerm $pin_name]]
  if {$scene eq ""} {
    return [expr {$mean - [get_property $pin arrival_max_rise]}]
  }
  expr {$mean - [scene_arrival $pin buffer_b_clk $scene]}
}

# Give each crossing SRAM feed's first two trim buffers and its buffer the masters that bring its
# lead nearest the target, trying every combination, and return the largest error left.
proc trim_crossing_feeds {target trim_cells feed_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set means [dict create link_clk [register_mean link_clk] emu_clk [register_mean emu_clk]]
  set worst 0.0
  foreach feed [crossing_feeds] {
    lassign $feed name sram pin_name clock scene
    set mean [dict get $means $clock]
    set buffer [$block findInst clock_buffer_$name]
    set first [$block findInst clock_chain_${name}_trim_0]
    set second [$block findInst clock_chain_${name}_trim_1]
    if {$buffer eq "NULL" || $first eq "NULL" || $second eq "NULL"} {
      error "clocks: feed $name has no buffer or fewer than two trim buffers"
    }
    set cells [list $first $second $buffer]
    set before [feed_port_lead $sram $pin_name $scene $mean]
    set best_error [expr {abs($before - $target)}]
    set best [lmap cell $cells { [$cell getMaster] getName }]
    foreach first_cell $trim_cells {
      $first swapMaster [$db findMaster $first_cell]
      foreach second_cell $trim_cells {
        $second swapMaster [$db findMaster $second_cell]
        foreach feed_cell $feed_cells {
          $buffer swapMaster [$db findMaster $feed_cell]
          set error [expr {abs([feed_port_lead $sram $pin_name $scene $mean] - $target)}]
          if {$error < $best_error - 1e-4} {
            set best_error $error
            set best [list $first_cell $second_cell $feed_cell]
          }
        }
      }
    }
    foreach cell $cells cell_name $best {
      $cell swapMaster [$db findMaster $cell_name]
    }
    set after [feed_port_lead $sram $pin_name $scene $mean]
    puts [format "clocks: feed %s led by %.3f ns, now %.3f ns, over %s" $name $before $after [join $best " "]]
    set worst [expr {max($worst, $best_error)}]
  }
  return $worst
}

# Return the largest error of the crossing SRAM feeds' leads against a target.
proc crossing_lead_error {target} {
  set means [dict create link_clk [register_mean link_clk] emu_clk [register_mean emu_clk]]
  set worst 0.0
  foreach feed [crossing_feeds] {
    lassign $feed name sram pin_name clock scene
    set lead [feed_port_lead $sram $pin_name $scene [dict get $means $clock]]
    set worst [expr {max($worst, abs($lead - $target))}]
  }
  return $worst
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
