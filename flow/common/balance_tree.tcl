# Clock leaf balancing

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Return the leaves of a clock as a dict from each net that drives register clock pins to a dict
# of those pins, as the timer's objects, and their late arrivals. Each block clock pin in the dict
# blocks is a leaf of its own, at its arrival plus the insertion delay that the dict gives it.
proc clock_leaves {clock blocks} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      continue
    }
    if {[string match *lgcp* [get_property $inst ref_name]]} {
      continue
    }
    set net [[$block findITerm [get_full_name $pin]] getNet]
    dict set leaves [$net getName] $pin [get_property $pin arrival_max_rise]
  }
  dict for {pin latency} $blocks {
    set timer_pin [get_pins $pin]
    dict set leaves "block $pin" $timer_pin [expr {[get_property $timer_pin arrival_max_rise] + $latency}]
  }
  return $leaves
}

# Delay the early leaves of a clock until each leaf's mean arrival lies within a tolerance of the
# latest leaf's mean before balancing, with one buffer a round between each early leaf net and
# its register clock pins, or ahead of an early block pin. The tree builder balances each clock
# gate's own tree and bounds the skew within it, but leaves the gated trees and the trunk as
# much as 0.4 ns apart.
proc balance_clock_leaves {clock buffer tolerance rounds {blocks {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set leaves [clock_leaves $clock $blocks]
    set means {}
    dict for {name pins} $leaves {
      dict set means $name [mean [dict values $pins]]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early {}
    dict for {name value} $means {
      if {$value < $target - $tolerance} {
        lappend early $name
      }
    }
    puts [format "balance: %s round %d, %d leaves, means %.3f to %.3f ns against %.3f ns, %d early" \
      $clock $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $target [llength $early]]
    if {![llength $early] || $round == $rounds} {
      break
    }

    # buffer each early leaf beside the middle of its pins
    foreach name $early {
      set pins [dict keys [dict get $leaves $name]]
      set xs {}
      set ys {}
      foreach pin $pins {
        set box [[$block findITerm [get_full_name $pin]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {double([mean $xs]) / $dbu}]
      set y [expr {double([mean $ys]) / $dbu}]
      insert_buffer -load_pins $pins -buffer_cell $buffer -location [list $x $y] \
        -buffer_name clock_balance_${clock}_$added -net_name clock_balance_${clock}_net_$added
      incr added
    }
    estimate_parasitics -placement
  }
  puts "balance: $clock, $added buffers of $buffer added"
  return $added
}

# Delay the early leaves of a clock on routed wires in one step: each leaf whose mean lies more
# than a tolerance below a quantile of the leaves' means gets a chain of buffers of about the
# given step each, enough to reach the quantile.
proc balance_routed_leaves {clock buffer tolerance step quantile {blocks {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [clock_leaves $clock $blocks]
  set means {}
  dict for {name pins} $leaves {
    dict set means $name [mean [dict values $pins]]
  }
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  set added 0
  set early 0
  dict for {name value} $means {
    if {$value >= $target - $tolerance} {
      continue
    }
    incr early
    set count [expr {max(1, round(($target - $value) / $step))}]
    set pins [dict keys [dict get $leaves $name]]
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[$block findITerm [get_full_name $pin]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {double([mean $xs]) / $dbu}]
    set y [expr {double([mean $ys]) / $dbu}]
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -load_pins $pins -buffer_cell $buffer -location [list $x $y] \
        -buffer_name clock_routed_${clock}_$added -net_name clock_routed_${clock}_net_$added
      incr added
    }
  }
  puts [format "balance: %s on routed wires, %d leaves, means %.3f to %.3f ns, %d below %.3f ns got %d buffers of %s" \
    $clock [dict size $means] [lindex $sorted 0] [lindex $sorted end] $early [expr {$target - $tolerance}] $added $buffer]
  return $added
}

# Return the spread of the late arrivals of a clock at its register clock pins.
proc routed_spread {clock} {
  set arrivals {}
  dict for {name pins} [clock_leaves $clock {}] {
    lappend arrivals {*}[dict values $pins]
  }
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
