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

# Give a leaf buffer the master of a list whose leaf mean lies nearest a target, leaving out the
# masters whose slew at the leaf's pins passes a limit, and return that mean.
proc fit_leaf_buffer {inst pins masters target slew_limit} {
  set db [ord::get_db]
  set best [list [[$inst getMaster] getName] [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]]
  set best_error ""
  foreach master $masters {
    $inst swapMaster [$db findMaster $master]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
    if {$slew > $slew_limit} {
      continue
    }
    set value [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
    if {$best_error eq "" || abs($value - $target) < $best_error - 1e-4} {
      set best [list $master $value]
      set best_error [expr {abs($value - $target)}]
    }
  }
  $inst swapMaster [$db findMaster [lindex $best 0]]
  return [lindex $best 1]
}

# Return the buffer that drives a leaf net and nothing but the leaf's pins, or an empty string.
proc leaf_driver {name pins} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  if {[llength [$net getITerms]] != [llength $pins] + 1} {
    return ""
  }
  return [$driver getInst]
}

# Delay the early leaves of a clock until each leaf's mean arrival lies within a tolerance of the
# latest leaf's mean before balancing, with one buffer a round between each early leaf net and
# its register clock pins, or ahead of an early block pin. The tree builder balances each clock
# gate's own tree and bounds the skew within it, but leaves the gated trees and the trunk as
# much as 0.4 ns apart. A buffer's delay follows its leaf's wire and load, so each new buffer
# takes the master of the list that brings its leaf nearest the target, because one master
# alone had overshot long leaves by up to 0.2 ns.
proc balance_clock_leaves {clock buffers slew_limit tolerance rounds {blocks {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set resized 0
  set used {}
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

    # Slow each early leaf's own buffer first, then buffer the leaves that stay early beside the
    # middle of their pins.
    set inserted {}
    foreach name $early {
      set pins [dict keys [dict get $leaves $name]]
      set driver [leaf_driver $name $pins]
      if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        set value [fit_leaf_buffer $driver $pins $buffers $target $slew_limit]
        if {[[$driver getMaster] getName] ne $master} {
          incr resized
        }
        if {$value >= $target - $tolerance} {
          continue
        }
      }
      set xs {}
      set ys {}
      foreach pin $pins {
        set box [[$block findITerm [get_full_name $pin]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {double([mean $xs]) / $dbu}]
      set y [expr {double([mean $ys]) / $dbu}]
      set new [insert_buffer -load_pins $pins -buffer_cell [lindex $buffers 1] -location [list $x $y] \
        -buffer_name clock_balance_${clock}_$added -net_name clock_balance_${clock}_net_$added]
      lappend inserted [list [$block findInst [$new getName]] $pins]
      incr added
    }
    estimate_parasitics -placement

    # size each new buffer for its leaf
    foreach entry $inserted {
      lassign $entry inst pins
      fit_leaf_buffer $inst $pins $buffers $target $slew_limit
      dict incr used [[$inst getMaster] getName]
    }
  }
  puts "balance: $clock, $resized leaf buffers resized, $added buffers added ([join [lmap {master count} $used { format {%d %s} $count $master }] {, }])"
  return $added
}

# Delay the early leaves of a clock on routed wires in one step: each leaf whose mean lies more
# than a tolerance below a quantile of the leaves' means first has its own buffer sized, and then,
# if still early, gets a chain of buffers, ahead of its own buffer or, behind a gate, of about the
# given step each, enough to reach the quantile. A leaf above the quantile by more than the
# tolerance has its own buffer sized too.
proc balance_routed_leaves {clock buffer sizes slew_limit tolerance step quantile {blocks {}}} {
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
  set resized 0
  set late 0
  dict for {name value} $means {
    set pins [dict keys [dict get $leaves $name]]

    # speed up a late leaf by its own buffer's master
    if {$value > $target + $tolerance} {
      set driver [leaf_driver $name $pins]
      if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        fit_leaf_buffer $driver $pins $sizes $target $slew_limit
        if {[[$driver getMaster] getName] ne $master} {
          incr late
        }
      }
      continue
    }
    if {$value >= $target - $tolerance} {
      continue
    }
    incr early

    # slow the leaf's own buffer first
    set driver [leaf_driver $name $pins]
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      set value [fit_leaf_buffer $driver $pins $sizes $target $slew_limit]
      if {[[$driver getMaster] getName] ne $master} {
        incr resized
      }
      if {$value >= $target - $tolerance} {
        continue
      }
    }
    # Chain buffers ahead of the leaf's own buffer, beside it, while a further buffer brings the
    # leaf nearer the target. The leaf's wire then keeps its extracted load and driver, so the
    # timer reads each buffer's delay as it will be.
    if {$driver ne ""} {
      set input [get_pins [$driver getName]/A]
      lassign [$driver getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set last_step $step
      set stages 0
      while {$target - $value > $last_step / 2 && $last_step > 0.005 && $stages < 8} {
        insert_buffer -load_pins $input -buffer_cell $buffer -location $location \
          -buffer_name clock_routed_${clock}_$added -net_name clock_routed_${clock}_net_$added
        incr added
        set now [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
        set last_step [expr {$now - $value}]
        set value $now
        incr stages
      }
      continue
    }

    # chain buffers between a gate's leaf and its pins
    set count [expr {max(1, round(($target - $value) / $step))}]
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
  puts [format "balance: %s on routed wires, %d leaves, means %.3f to %.3f ns, %d below %.3f ns, %d leaf buffers resized, %d buffers of %s added, %d late leaf buffers resized" \
    $clock [dict size $means] [lindex $sorted 0] [lindex $sorted end] $early [expr {$target - $tolerance}] $resized $added $buffer $late]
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
