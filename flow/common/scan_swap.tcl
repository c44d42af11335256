# Scan flop swap

# Replace each flop by its scan twin: a new instance of the same name takes over every connection,
# with its scan enable on the scan enable port. The stock scan_replace is not used, because it
# crashes on this kit once the power grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan(enable)] getNet]
set swapped 0
set by_master {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan(swap) $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan(swap) $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  if {$status ne "NONE"} {
    $twin setLocation {*}$location
    $twin setOrient $orientation
    $twin setPlacementStatus $status
  }
  dict incr by_master $master_name
  incr swapped
}

dict for {master_name count} $by_master {
  puts "scan: $count $master_name swapped for [dict get $scan(swap) $master_name]"
}
puts "scan: $swapped flops swapped"
