# Macro and supply check

source flow/common/stage.tcl
load_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set failures {}

# macros legal: fixed, on the grid, inside the core, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$macro getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name reaches out of the core"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] &&
        [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros"

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$open_supplies < 5} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net of its kind"
      }
      incr open_supplies
    }
  }
}
puts "check: $open_supplies supply pins off their net"
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

set report [open $::env(FLOW_REPORT) w]
puts $report "macros [llength $macros]"
puts $report "open_supply_pins $open_supplies"
puts $report "failures [llength $failures]"
foreach failure $failures {
  puts $report "failure $failure"
}
close $report

if {[llength $failures]} {
  error "check: [join $failures {; }]"
}
puts "check: macros and supplies passed"
