# Top level detailed placement

source flow/jrx_top/setup.tcl

# buffer every port
estimate_parasitics -placement
buffer_ports
source flow/common/buffer_static_ports.tcl

# Repair slew, load and fan-out, then the long paths, then the slews that the resizing of those
# paths left. The nets of the static test inputs (scan_en) are constant in every mode, so the
# repair takes them in only when asked, and the sign-off judges their slews all the same.
repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports
repair_timing -setup -skip_pin_swap
repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports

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
proc regroup_fences {} {
  global block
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
}

# Legalize with the synchronizer stages together, twice, since legalization can part them again.
# A stage moved across a fence's edge takes the fence it then stands in.
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
regroup_fences
detailed_placement
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
regroup_fences
detailed_placement
check_placement -verbose

# fix the port buffers beside their pins
fix_port_buffers

save_stage 1
