# Top level power grid

source flow/jrx_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# connect cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, wide TopMetal1 straps outside the partitions and TopMetal2 straps across the
# whole die. Most TopMetal1 straps join only TopMetal2: only those with a Metal4 strap under them
# reach the rails, so that the via stacks leave the crossbar's Metal2 and Metal4 tracks free.
set tm1_spacing [expr {$grid(tm1_pitch) / 2 - $grid(tm1_width)}]
set tm2_spacing [expr {$grid(tm2_pitch) / 2 - $grid(tm2_width)}]
set stack_pitch [expr {$grid(stack_every) * $grid(tm1_pitch)}]
set metal4_offset [expr {($grid(tm1_width) - $grid(metal4_width)) / 2}]
set metal4_spacing [expr {$grid(tm1_pitch) / 2 - $grid(metal4_width)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
# Metal4 straps: the west column's pairs, then one every stack pitch from the partitions eastwards
foreach index $grid(west_stacks) {
  add_pdn_stripe -grid core -layer Metal4 -width $grid(metal4_width) -spacing $metal4_spacing \
    -pitch $stack_pitch -offset [expr {$metal4_offset + $index * $grid(tm1_pitch)}] -number_of_straps 1
}
set stack_lx [tcl::mathfunc::min {*}[lmap name $macros(partitions) { [[$block findInst $name] getBBox] xMin }]]
set first_stack [expr {int(ceil(($stack_lx - [$core xMin]) / double($dbu) / $stack_pitch)) * $grid(stack_every)}]
add_pdn_stripe -grid core -layer Metal4 -width $grid(metal4_width) -spacing $metal4_spacing \
  -pitch $stack_pitch -offset [expr {$metal4_offset + $first_stack * $grid(tm1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(tm1_width) -spacing $tm1_spacing \
  -pitch $grid(tm1_pitch) -offset 0
add_pdn_stripe -grid core -layer TopMetal2 -width $grid(tm2_width) -spacing $tm2_spacing \
  -pitch $grid(tm2_pitch) -offset 0
add_pdn_connect -grid core -layers {Metal1 Metal4} -max_columns $grid(rail_stack_columns)
add_pdn_connect -grid core -layers {Metal4 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps above them.
define_pdn_grid -name partitions -macro -cells $floorplan(partition) -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the upright Metal4 supply pins of every SRAM with Metal5 straps up to TopMetal1.
define_pdn_grid -name sram -macro -cells $macros(sram) -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $grid(sram_width) -pitch $grid(sram_pitch) -offset $grid(sram_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Take out the narrow TopMetal2 strap that the grid generator lays in the channel between u_link1
# and u_link2 to repair it, with the TopMetal1 and Metal4 stubs under it and their vias. The
# strap stands 4.5 um from the 20 um straps on both sides, which breaks the kit's rule TM2.bR
# (5 um beside a wide line). The channel's rows run on into the west and east columns, whose
# grid feeds their rails.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal3 [[ord::get_db_tech] findLayer Metal3]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set least_width [expr {round($grid(tm2_width) * $dbu)}]
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
foreach net_name {VDD VSS} {
  set wires [[$block findNet $net_name] getSWires]
  set straps {}
  foreach wire $wires {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && min([$box getDX], [$box getDY]) < $least_width} {
        lappend straps $box
      }
    }
  }
  foreach strap $straps {
    set patch [list $strap]
    foreach wire $wires {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $tm1 && [overlaps $box $strap]} {
          lappend patch $box
        }
      }
    }
    set stubs [lrange $patch 1 end]
    foreach wire $wires {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal4} {
          foreach stub $stubs {
            if {[overlaps $box $stub]} {
              lappend patch $box
              break
            }
          }
        }
      }
    }

    # take the Metal2 and Metal3 pieces of the stacks under the Metal4 stubs too
    set metal4_stubs [lmap box $patch { if {[$box getTechLayer] ne $metal4} continue; set box }]
    foreach wire $wires {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] in [list $metal2 $metal3]} {
          foreach stub $metal4_stubs {
            if {[overlaps $box $stub]} {
              lappend patch $box
              break
            }
          }
        }
      }
    }
    # Take every via inside a patch shape, and every via that touches a Metal4 stub, since the
    # narrow stacks to the rails need not lie within the strap's width.
    set vias {}
    foreach wire $wires {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach shape $patch {
          if {[overlaps $box $shape] && ([$shape getTechLayer] eq $metal4 ||
              ([$box xMin] >= [$shape xMin] && [$box xMax] <= [$shape xMax] &&
               [$box yMin] >= [$shape yMin] && [$box yMax] <= [$shape yMax]))} {
            lappend vias $box
            break
          }
        }
      }
    }
    puts [format "grid: narrow %s TopMetal2 strap at y = %.2f to %.2f um taken out with %d stubs and %d vias" \
      $net_name [expr {double([$strap yMin]) / $dbu}] [expr {double([$strap yMax]) / $dbu}] \
      [expr {[llength $patch] - 1}] [llength $vias]]
    foreach box [concat $vias $patch] {
      odb::dbSBox_destroy $box
    }
  }
}

# Cut the via arrays between each Metal4 strap and its TopMetal1 strap into short pieces. The grid
# generator lays one array the strap's whole length, whose Metal5 walls the strap off: across the
# band between the SRAM rows it left only Metal1 and Metal3 for the sample buses that turn west
# there, and the global route overflowed beside the straps. The ends of an array are kept free,
# since there the wires along the SRAMs' pin edges cross the straps. An array too short for that,
# in a channel or the south strip, keeps one piece at its north end, in the halo of the partition
# above, clear of the wires along the channel or strip.
set piece_length [expr {round($grid(strap_via_length) * $dbu)}]
set piece_pitch [expr {round($grid(strap_via_pitch) * $dbu)}]
set piece_margin [expr {round($grid(strap_via_margin) * $dbu)}]
# Each piece stands on twice the manufacturing grid, so that its cuts' edges stay on it.
set grid_step [expr {2 * round([[ord::get_db_tech] getManufacturingGrid])}]
set piece_vias {}
set cut 0
set pieces 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set long {}
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getDY] <= $piece_pitch || [$box getDX] != round($grid(metal4_width) * $dbu)} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[[$via getViaParams] getBottomLayer] getName] in {Metal4 Metal5}} {
        lappend long $box
      }
    }
    foreach box $long {
      set via [$box getBlockVia]
      set params [$via getViaParams]
      set cut_pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
      set margin [expr {max([$params getYTopEnclosure], [$params getYBottomEnclosure])}]
      set rows [expr {max(1, ($piece_length - [$params getYCutSize] - 2 * $margin) / $cut_pitch + 1)}]
      set name [$via getName]_$rows
      if {![dict exists $piece_vias $name]} {
        $params setNumCutRows $rows
        set piece [odb::dbVia_create $block $name]
        $piece setViaParams $params
        dict set piece_vias $name $piece
      }
      lassign [$box getViaXY] x
      set low [expr {[$box yMin] + $piece_margin + $piece_length / 2}]
      set high [expr {[$box yMax] - $piece_margin - $piece_length / 2}]
      if {$high < $low} {
        set centres [list [expr {[$box yMax] - $piece_length / 2}]]
      } else {
        set count [expr {int(ceil(double($high - $low) / $piece_pitch))}]
        set centres [list $low]
        for {set i 1} {$i <= $count} {incr i} {
          lappend centres [expr {$low + ($high - $low) * $i / $count}]
        }
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach centre $centres {
        set centre [expr {round($centre / double($grid_step)) * $grid_step}]
        odb::dbSBox_create $wire [dict get $piece_vias $name] $x $centre $shape
        incr pieces
      }
      incr cut
    }
  }
}
puts "grid: $cut via arrays between Metal4 and TopMetal1 cut into $pieces pieces"

# check every supply
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
}

# Choose the chip taps of each rail on its outermost TopMetal2 straps, three on the north edge
# and three on the south edge, above the west and east columns. TopMetal2 runs east to west, so
# the current of the middle of the die comes down the columns' TopMetal1 alone; taps above the
# columns spare it the run along the edge straps. The columns share the taps by their widths,
# and each tap stands in the middle of its share.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set partitions [lmap name $macros(partitions) { $block findInst $name }]
set stack_lx [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
set stack_ux [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] xMax }]]
set columns [list [list [$core xMin] $stack_lx] [list $stack_ux [$core xMax]]]
set column_width [expr {($stack_lx - [$core xMin]) + ([$core xMax] - $stack_ux)}]
set tap_xs {}
set given 0
foreach column $columns {
  lassign $column lx ux
  if {$column eq [lindex $columns end]} {
    set count [expr {$grid(taps_per_edge) - $given}]
  } else {
    set count [expr {round(double($grid(taps_per_edge)) * ($ux - $lx) / $column_width)}]
  }
  for {set tap 0} {$tap < $count} {incr tap} {
    lappend tap_xs [expr {$lx + ($ux - $lx) * (2 * $tap + 1) / (2 * $count)}]
  }
  incr given $count
}
set tap_file [open $::env(FLOW_OUTPUT).taps w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $tm2 && ![$box isVia] && [$box getDX] > [$core dx] / 2} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  foreach strap [list [lindex $straps end] [lindex $straps 0]] edge {north south} {
    lassign $strap ly uy lx ux
    foreach x $tap_xs {
      if {$x < $lx || $x > $ux} {
        error "grid: tap at x = [expr {double($x) / $dbu}] um lies off the $edge $net_name strap"
      }
      set y [expr {($ly + $uy) / 2}]
      set line [format "%s TopMetal2 %.2f %.2f %s" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $edge]
      puts "grid: tap $line"
      puts $tap_file $line
    }
  }
}
close $tap_file

save_stage
