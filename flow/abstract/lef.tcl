# LEF abstract of a routed level

read_db $::env(LEF_DB)
set block [ord::get_db_block]
puts "abstract: [$block getName] from $::env(LEF_DB)"

# Give each supply net that has no pin one on the level's top supply layer, over all its straps
# there. A net without a pin would enter the abstract with every shape of its grid, the Metal1
# rails among them, and a grid that writes its own pins (the partition's) keeps them.
set supply_layer [[ord::get_db_tech] findLayer $::env(SUPPLY_LAYER)]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $supply_layer} {
        odb::dbBox_create $pin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {!$straps} {
    error "abstract: [$net getName] has no strap on $::env(SUPPLY_LAYER)"
  }
  puts "abstract: [$net getName] pin on $straps $::env(SUPPLY_LAYER) straps"
}

# Block every layer that the level uses over its whole outline, since the level above routes no
# wire across it.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# report the outline
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "abstract: [$block getName] is %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
