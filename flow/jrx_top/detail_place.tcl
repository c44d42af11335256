# Top level detailed placement

source flow/jrx_top/setup.tcl

# buffer every port
estimate_parasitics -placement
buffer_ports
source flow/common/buffer_static_ports.tcl

# repair slew, load and fan-out, also the scan enable tree, then the long paths, then the
# slews that the resizing of those paths left
repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin)
repair_timing -setup -skip_pin_swap
repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin)

# Give every cell the fence that it stands in. The repair puts a new buffer into the group of
# the cell that it splits off, wherever the buffer stands, and the legalizer would then carry
# it back into that group's fence, across the die.
set block [ord::get_db_block]
proc fence_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}
set regrouped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group [fence_at {*}[$inst getLocation]]
  set old [$inst getGroup]
  if {$old eq $group} {
    continue
  }
  if {$old ne "NULL"} {
    $old removeInst $inst
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr regrouped
}
puts "place: $regrouped cells took the fence that they stand in"

# legalize
detailed_placement
check_placement -verbose

save_stage 1
