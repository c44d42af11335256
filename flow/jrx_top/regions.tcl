# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macros(halo) * $dbu)}]

# find the edges of the plan from the placed macros
set partitions [lmap name $macros(partitions) { $block findInst $name }]
set buffers [lmap name $macros(buffers) { $block findInst $name }]
set stack_lx [[[lindex $partitions 0] getBBox] xMin]
set stack_ly [[[lindex $partitions 0] getBBox] yMin]
set stack_uy [[[lindex $partitions end] getBBox] yMax]
set rows_ux [tcl::mathfunc::max {*}[lmap inst $buffers { [$inst getBBox] xMax }]]

# The west column runs beside the stack, cut at the middle of each channel. The north and south
# strips take the whole width, up to the SRAM rows' end in the north, because the band between
# the rows is too small for the sample path and BIST alone.
set cuts [list [expr {$stack_ly - $halo}]]
for {set k 1} {$k < 4} {incr k} {
  set below [[[lindex $partitions $k-1] getBBox] yMax]
  set above [[[lindex $partitions $k] getBBox] yMin]
  lappend cuts [expr {($below + $above) / 2}]
}
lappend cuts [expr {$stack_uy + $halo}]
set boxes {}
for {set k 0} {$k < 4} {incr k} {
  dict set boxes west$k [list [$core xMin] [lindex $cuts $k] [expr {$stack_lx - $halo}] [lindex $cuts $k+1]]
}
dict set boxes north [list [$core xMin] [expr {$stack_uy + $halo}] $rows_ux [$core yMax]]
dict set boxes south [list [$core xMin] [$core yMin] [$core xMax] [expr {$stack_ly - $halo}]]

# Seed the regions with the named registers; the first region of the order wins.
set region_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach region $regions(order) {
    foreach pattern $regions($region) {
      if {[string match $pattern $name]} {
        dict set region_of [$inst getName] $region
        break
      }
    }
    if {[dict exists $region_of [$inst getName]]} {
      break
    }
  }
}
puts "regions: [dict size $region_of] cells named"

# Give ports and macros the region of the logic beside them.
set port_region {}
foreach bterm [$block getBTerms] {
  dict for {region patterns} $regions(ports) {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        dict set port_region [$bterm getName] $region
      }
    }
  }
}
set macro_region {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict for {pattern region} $regions(macros) {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      dict set macro_region [$inst getName] $region
    }
  }
}

# Count the regions of what a cell drives (fanout) or of what drives it (fanin), on signal
# nets; fanin looks only at nets of few pins, so that a register's wide fanout stays its own.
proc neighbour_regions {inst direction} {
  global region_of port_region macro_region regions
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "fanout" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set pins [$net getITerms]
    if {$direction eq "fanin" && [llength $pins] > $regions(max_fanout)} {
      continue
    }
    foreach other $pins {
      if {$direction eq "fanout" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set name [[$other getInst] getName]
      if {[dict exists $region_of $name]} {
        dict incr votes [dict get $region_of $name]
      } elseif {[dict exists $macro_region $name]} {
        dict incr votes [dict get $macro_region $name]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $port_region [$bterm getName]]} {
        dict incr votes [dict get $port_region [$bterm getName]]
      }
    }
  }
  return $votes
}

# Spread the regions over the logic between the registers, a ring of cells a pass: first back
# from what each cell drives, then forward from what drives it for the cells left.
set free [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $region_of [$inst getName]]} continue
  set inst
}]
foreach direction {fanout fanin} {
  for {set pass 0} {$pass < 200 && [llength $free]} {incr pass} {
    set found {}
    set left {}
    foreach inst $free {
      set votes [neighbour_regions $inst $direction]
      if {[dict size $votes]} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        lappend found [$inst getName] [lindex $ranked 0]
      } else {
        lappend left $inst
      }
    }
    if {![llength $found]} {
      break
    }
    foreach {name region} $found {
      dict set region_of $name $region
    }
    set free $left
  }
  puts "regions: [dict size $region_of] cells in regions after the $direction passes"
}
foreach inst $free {
  puts "regions: [$inst getName] ([[$inst getMaster] getName]) is left free"
}

# Make each region an exclusive fence with its group of cells.
dict for {region box} $boxes {
  set fence [odb::dbRegion_create $block $region]
  odb::dbBox_create $fence {*}$box
  $fence setRegionType EXCLUSIVE
  dict set groups $region [odb::dbGroup_create $fence $region]
  lassign $box lx ly ux uy
  puts [format "regions: %s fence (%.2f, %.2f) to (%.2f, %.2f) um" $region \
    [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}]]
}
set counts {}
dict for {name region} $region_of {
  [dict get $groups $region] addInst [$block findInst $name]
  dict incr counts $region
}
dict for {region count} $counts {
  puts "regions: $region holds $count cells"
}
