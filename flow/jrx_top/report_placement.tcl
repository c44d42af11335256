# Placement figures of the top

source flow/jrx_top/config.tcl
source flow/common/stage.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}

# count the top's own cells, buffers and ties apart
set counts {cells 0 buffers 0 ties 0 registers 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set cell_area [expr {$cell_area + $size}]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  } else {
    dict incr counts cells
    if {[string match sg13g2_*df* $name]} {
      dict incr counts registers
    }
  }
}

# utilization of the core less the macros, and of each fence
set core_area [area [$block getCoreArea]]
set report [open $::env(FLOW_REPORT) w]
puts $report [format "die_um %.2f x %.2f" [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
dict for {key value} $counts {
  puts $report "top_$key $value"
}
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set used 0.0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set blocked 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro [$inst getBBox]
      set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
      set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
      if {$dx > 0 && $dy > 0} {
        set blocked [expr {$blocked + double($dx) * $dy / $dbu / $dbu}]
      }
    }
  }
  puts $report [format "region %s %.2f x %.2f um cells %d utilization_pct %.1f" [$region getName] \
    [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] \
    [llength [[lindex [$region getGroups] 0] getInsts]] [expr {100 * $used / ([area $box] - $blocked)}]]
}
close $report
puts "report: placement figures in $::env(FLOW_REPORT)"
