# Link partition power grid

source flow/jrx_link/setup.tcl

# connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and TopMetal1 straps over the whole core, also over the SRAMs, with the
# supply pins on TopMetal1, where the top joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $grid(pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(top_width) -pitch $grid(top_pitch) -offset $grid(top_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the upright Metal4 supply pins of every SRAM with Metal5 straps. A halo would cut the
# TopMetal1 straps at the SRAM and leave its grid apart from the core's.
define_pdn_grid -name sram -macro -cells $macros(master) -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $grid(sram_width) -pitch $grid(sram_pitch) -offset $grid(sram_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Draw the core's Metal5 straps midway between two rails, clear of the SRAMs and their halos, and
# long enough to cross a TopMetal1 strap of their net. In
# the core grid itself pdngen takes every rail near a Metal5 strap of the other net as cut off
# (PDN-0178) and stops, although the via stacks fit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set halo [expr {round($macros(halo) * $dbu)}]
set blocked {}
foreach sram [instances_of $macros(master)] {
  set box [$sram getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc add_metal5_strap {net center} {
  global core blocked metal5 grid dbu
  set half [expr {round($grid(metal5_width) * $dbu / 2)}]
  set low [expr {$center - $half}]
  set high [expr {$center + $half}]
  set starts [list [$core xMin]]
  set ends {}
  foreach box [lsort -integer -index 0 $blocked] {
    lassign $box x1 y1 x2 y2
    if {$high > $y1 && $low < $y2} {
      lappend ends $x1
      lappend starts $x2
    }
  }
  lappend ends [$core xMax]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach start $starts end $ends {
    set start [expr {max($start, [$core xMin])}]
    set end [expr {min($end, [$core xMax])}]
    if {$end - $start >= $grid(top_pitch) * $dbu} {
      odb::dbSBox_create $wire $metal5 $start $low $end $high STRIPE
    }
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_rows [expr {round($grid(metal5_pitch) * $dbu / $row_height)}]
set first_row [expr {round($grid(metal5_offset) * $dbu / $row_height)}]
set straps 0
for {set row $first_row} {($row + 1) * $row_height < [$core dy]} {incr row $pitch_rows} {
  foreach net_name {VDD VSS} offset [list 0 [expr {$pitch_rows / 2}]] {
    set center [expr {[$core yMin] + round(($row + $offset + 0.5) * $row_height)}]
    if {$center + $row_height < [$core yMax]} {
      add_metal5_strap [$block findNet $net_name] $center
      incr straps
    }
  }
}
puts "grid: $straps Metal5 straps in the core"

# join the Metal5 straps to TopMetal1
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name metal5
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}
pdngen

# check every supply
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage
