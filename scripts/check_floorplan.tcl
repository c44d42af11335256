# Floorplan and scan check

# The level and both layouts come from the environment: CHECK_LEVEL, FLOORPLAN_DEF and PLACED_DEF.
foreach name {CHECK_LEVEL FLOORPLAN_DEF PLACED_DEF TECH_LEF CELL_LEFS} {
  if {![info exists env($name)]} {
    puts "check: FAIL $name is not set"
    exit 1
  }
}
set level $env(CHECK_LEVEL)
set floorplan_def $env(FLOORPLAN_DEF)
set placed_def $env(PLACED_DEF)
source flow/$level/config.tcl

set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok   $message"
}

# Read a DEF into a database of its own, with the flow's LEFs.
proc read_layout {def} {
  if {![file exists $def]} {
    puts "check: FAIL $def is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    odb::read_lef $db $lef
  }
  odb::read_def [$db getTech] $def
  set block [[$db getChip] getBlock]
  return $block
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# starting utilization of the synthesized netlist
puts "check: reading $floorplan_def"
set block [read_layout $floorplan_def]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set target $floorplan(utilization)
if {[info exists floorplan(core_rows)]} {
  # The outline was fixed at RTL freeze, so the rows are held to it and the utilization is reported.
  set rows [llength [$block getRows]]
  if {$rows == $floorplan(core_rows)} {
    pass [format "core keeps the %d rows fixed at RTL freeze; this netlist starts at %.2f%% in it (target %.0f%% at the freeze)" \
      $rows [expr {100 * $utilization}] [expr {100 * $target}]]
  } else {
    fail "core has $rows rows, not the $floorplan(core_rows) fixed at RTL freeze"
  }
} elseif {abs($utilization - $target) <= 0.005} {
  pass [format "starting utilization %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target}]]
} else {
  fail [format "starting utilization %.2f%%, target %.0f%% within 0.5 points" [expr {100 * $utilization}] [expr {100 * $target}]]
}

puts "check: reading $placed_def"
set block [read_layout $placed_def]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[$block getDb] getTech]
set manufacturing_grid [$tech getManufacturingGrid]

# macro rows and orientation
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macros(master)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  fail "[llength $srams] instances of $macros(master), expected 4"
}
set rows {north 0 south 0}
foreach sram $srams {
  set box [$sram getBBox]
  set name [$sram getName]
  set orientation [$sram getOrient]
  if {[$box yMax] == [$core yMax]} {
    set row north
  } elseif {[$box yMin] == [$core yMin]} {
    set row south
  } else {
    fail "$name lies on neither SRAM row (y [microns $block [$box yMin]] um)"
    continue
  }
  dict incr rows $row
  if {$orientation ne $macros(${row}_orientation)} {
    fail "$name on the $row row is $orientation, designed $macros(${row}_orientation)"
  } else {
    pass "$name on the $row row, $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fail "$name reaches out of the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$sram getPlacementStatus], not fixed"
  }
}
dict for {row count} $rows {
  if {$count != 2} {
    fail "$count SRAMs on the $row row, designed 2"
  }
}

# SRAMs pushed east
set east_edge 0
foreach sram $srams {
  set east_edge [expr {max($east_edge, [[$sram getBBox] xMax])}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
if {[$core xMax] - $east_edge > $site_width} {
  fail "SRAM rows end [microns $block [expr {[$core xMax] - $east_edge}]] um short of the east core edge"
} else {
  pass "SRAM rows pushed to the east core edge"
}

# keep-outs
set halo [expr {round($macros(halo) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within the halo of [$sram getName]"
      }
      incr intruders
    }
  }
}
foreach first $srams {
  foreach second $srams {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if {$intruders} {
  fail "$intruders cells in the SRAM halos of $macros(halo) um"
} else {
  pass "no cell within $macros(halo) um of an SRAM"
}

# pin sides
proc ports_matching {block patterns} {
  set names [lmap bterm [$block getBTerms] { $bterm getName }]
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $found
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

set sides [dict create west [ports_matching $block [concat $pins(west_south) $pins(west_middle) $pins(lanes) $pins(west_north) \
  $pins(west_added)]] \
  east [ports_matching $block $pins(east)]]
set sided [concat {*}[dict values $sides]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $sided} {
    fail "port [$bterm getName] has no designed side"
  }
}
dict for {side names} $sides {
  set wrong 0
  foreach name $names {
    set box [pin_box [$block findBTerm $name]]
    if {$box eq ""} {
      fail "port $name has no pin"
      incr wrong
      continue
    }
    if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
      if {$wrong < 5} {
        fail "port $name is not on the $side edge"
      }
      incr wrong
    }
    if {[[$box getTechLayer] getName] ne $pins(layer)} {
      fail "port $name is on [[$box getTechLayer] getName], designed $pins(layer)"
      incr wrong
    }
  }
  if {!$wrong} {
    pass "[llength $names] ports on the $side edge"
  }
}

# lanes in order south to north
set previous ""
set disorder 0
foreach name [ports_matching $block $pins(lanes)] {
  set y [[pin_box [$block findBTerm $name]] yMin]
  if {$previous ne "" && $y <= $previous} {
    incr disorder
  }
  set previous $y
}
if {$disorder} {
  fail "lane pins out of order south to north in $disorder places"
} else {
  pass "lane pins in order south to north"
}

# routing layers and supply pins
set top_layer [$tech findLayer $routing(top_layer)]
set bottom_layer [$tech findLayer $routing(bottom_layer)]
if {$bottom_layer eq "NULL" || $top_layer eq "NULL"} {
  fail "routing layers $routing(bottom_layer) to $routing(top_layer) are not in the technology"
} elseif {$routing(bottom_layer) ne "Metal1" || $routing(top_layer) ne "Metal5"} {
  fail "routing layers $routing(bottom_layer) to $routing(top_layer), designed Metal1 to Metal5"
} else {
  pass "routing layers $routing(bottom_layer) to $routing(top_layer)"
}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box eq ""} {
    continue
  }
  set layer [$box getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $grid(pin_layer)} {
          fail "supply pin [$bterm getName] has a shape on [[$shape getTechLayer] getName], designed $grid(pin_layer)"
          break
        }
      }
    }
  } elseif {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    fail "signal pin [$bterm getName] is on [$layer getName], above $routing(top_layer)"
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "supply $net_name has no pin"
    continue
  }
  set count 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      incr count [llength [$pin getBoxes]]
    }
  }
  pass "supply $net_name has $count pin shapes on $grid(pin_layer)"
}

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Tell buffers and inverters, which repair puts into long nets.
proc repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *_buf_* $name] || [string match *_inv_* $name]}
}

# Follow a scan net through buffers and inverters to the scan inputs and ports that it reaches.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads port:[$bterm getName]
    }
  }
  return $loads
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
pass "$spare_flops spare flip-flops left off the chains"

set chained 0
dict for {clock ports} $scan(chains) {
  lassign $ports in_name out_name
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  set last ""
  set ended 0
  set seen {}
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -not -glob $loads port:*]
    if {"port:$out_name" in $loads} {
      set ended 1
    }
    if {[llength $flops] != 1} {
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $in_name loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    set flop_clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      fail "chain $in_name on $clock holds [$flop getName] clocked from $flop_clock"
    }
    set last $flop
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended || !$length} {
    fail "chain $in_name to $out_name is broken after $length flops"
    continue
  }
  incr chained $length
  if {[string match $scan(sync_first_stage) [$last getName]]} {
    fail "chain $in_name ends on the synchronizer stage [$last getName]"
  }
  pass "chain $in_name to $out_name on $clock, $length flops, ends on [$last getName]"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "every one of $scan_flops scan flops is on a chain"
}

# scan enable tree
set widest 0
set queue [list [[$block findBTerm $scan(enable)] getNet]]
set nets 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $sinks)}]
  incr nets
}
if {$widest > 8} {
  fail "the $scan(enable) tree has a net with $widest loads, more than 8"
} else {
  pass "$scan(enable) drives its loads through a tree of $nets nets, at most $widest loads each"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: passed"
exit 0
