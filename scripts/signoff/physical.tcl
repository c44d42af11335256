# Utilization, clock skew and insertion delay of one level at one corner

# read the level
set database $::env(PHYSICAL_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  foreach lef $::env(PHYSICAL_LEFS) {
    read_lef $lef
  }
  read_def $database
}
foreach lib $::env(PHYSICAL_LIBS) {
  read_liberty $lib
}
set SIGNOFF_MODE func
read_sdc $::env(PHYSICAL_SDC)
set_propagated_clock [all_clocks]
if {$::env(PHYSICAL_SPEF) ne ""} {
  read_spef $::env(PHYSICAL_SPEF)
} else {
  estimate_parasitics -placement
  puts "physical: wires estimated from placement"
}

set report [open $::env(PHYSICAL_REPORT) w]

# area of cells and macros over the core, without fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match *fill* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "area core_um2 %.1f cells %d cell_um2 %.1f macro_um2 %.1f utilization_pct %.2f" \
  $core_area $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# clock arrival at the registers of each clock, macros apart
foreach clock [get_clocks *] {
  set name [get_property $clock full_name]
  foreach kind {registers macros} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set inst [get_property $pin instance]
      set macro [expr {[get_property $inst is_macro] || [get_property $inst is_memory]}]
      if {($kind eq "macros") != $macro} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
      puts $report "clock $name $kind 0"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $report [format "clock %s %s %d insertion_min_ns %.4f insertion_mean_ns %.4f insertion_max_ns %.4f early_min_ns %.4f" \
      $name $kind [llength $late] [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early]]
  }
  with_output_to_variable skew {report_clock_skew -setup -clock $name -digits 4}
  puts $report "skew_report $name"
  puts $report $skew
  puts $report "end_skew_report"
}
close $report
