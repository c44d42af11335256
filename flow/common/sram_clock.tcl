# SRAM clock feeds

# Return the pin of an instance's terminal for the timer.
proc timer_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Return the mean late arrival of a clock at its registers, macros left out.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && ![get_property $inst is_memory]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Return the input terminals on a net.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the output net of a single-output cell, or NULL.
proc cell_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the net of a port's tree where it first branches, following the single buffers of the
# root. A clock gate counts as a branch, so every register of the clock lies below this net.
proc clock_trunk {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return $net
    }
    set next [cell_output_net [[lindex $loads 0] getInst]]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Return the clock feed of each SRAM as a dict of name: {clock pin, feed buffer, trim cells from
# the tap down}. A feed is the buffer beside the SRAM's clock pins and the trim cells ahead of it.
proc sram_feeds {master} {
  set feeds {}
  foreach sram [instances_of $master] {
    set pin ""
    foreach iterm [$sram getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set pin $iterm
        break
      }
    }
    if {$pin eq ""} {
      error "sram_clock: [$sram getName] has no clock pin on a net"
    }
    set buffer ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match clock_buffer_* [$buffer getName]]} {
      error "sram_clock: [$sram getName] has no feed buffer"
    }
    set trims {}
    set net [[$buffer findITerm A] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clock_trim_* [$driver getName]]} {
        break
      }
      set trims [linsert $trims 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    dict set feeds [$sram getName] [list $pin $buffer $trims]
  }
  return $feeds
}

# Return the lead of an SRAM's clock pin over the registers' mean arrival.
proc sram_lead {pin mean} {
  expr {$mean - [get_property [timer_pin $pin] arrival_max_rise]}
}

# Give each SRAM's trim cells and feed buffer the masters that bring its lead nearest the target,
# and print the leads. The registers' mean stays as it is, since a feed drives only its SRAM.
proc trim_sram_feeds {master clock target trim_cells feed_cells} {
  set mean [register_mean $clock]
  set db [ord::get_db]
  dict for {name feed} [sram_feeds $master] {
    lassign $feed pin buffer trims
    set best_error [expr {abs([sram_lead $pin $mean] - $target)}]
    set best [lmap cell [concat $trims [list $buffer]] { [$cell getMaster] getName }]
    foreach trim $trims {
      foreach trim_cell $trim_cells {
        $trim swapMaster [$db findMaster $trim_cell]
        foreach feed_cell $feed_cells {
          $buffer swapMaster [$db findMaster $feed_cell]
          set error [expr {abs([sram_lead $pin $mean] - $target)}]
          if {$error < $best_error - 1e-4} {
            set best_error $error
            set best [concat [lmap cell $trims { [$cell getMaster] getName }] [list $feed_cell]]
          }
        }
        # keep this trim cell's best before the next one is tried
        foreach cell [concat $trims [list $buffer]] cell_name $best {
          $cell swapMaster [$db findMaster $cell_name]
        }
      }
    }
    foreach cell [concat $trims [list $buffer]] cell_name $best {
      $cell swapMaster [$db findMaster $cell_name]
    }
  }
}

# Print the lead of each SRAM and return the leads as a dict of name: lead.
proc report_sram_leads {master clock} {
  set mean [register_mean $clock]
  set leads {}
  dict for {name feed} [sram_feeds $master] {
    lassign $feed pin buffer trims
    set lead [sram_lead $pin $mean]
    dict set leads $name $lead
    puts [format "sram: %s leads the registers' mean by %.3f ns, feed %s" $name $lead \
      [join [lmap cell [concat $trims [list $buffer]] { [$cell getMaster] getName }] " "]]
  }
  return $leads
}
