# Top level detailed placement

source flow/jrx_top/setup.tcl

# repair slew, load and fan-out, also the scan enable tree
estimate_parasitics -placement
repair_design

# Put each new buffer into the fence that it stands in, because a cell outside every group is
# pushed out of the exclusive fences when it is legalized.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
      }
    }
  }
}
puts "place: $joined new cells joined the fences they stand in"

# legalize
detailed_placement
check_placement -verbose

save_stage 1
