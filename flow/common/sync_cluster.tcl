# Synchronizer stages

# Return the register chain of each synchronizer module in the RTL files, as a dict of module:
# {first second ...}. A register that the module loads from another of its registers follows it.
proc sync_chains {files modules} {
  set chains {}
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach module $modules {
      if {![regexp -indices "\\mmodule\\s+$module\\M" $text found]} {
        continue
      }
      set start [lindex $found 1]
      set end [string first endmodule $text $start]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      set registers [regexp -all -inline {\mlogic\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} $body]
      set registers [lmap {match name} $registers { set name }]
      set next {}
      foreach {match target source} [regexp -all -inline {(\w+)\s*<=\s*(\w+)\s*;} $body] {
        if {$target in $registers && $source in $registers} {
          dict set next $source $target
        }
      }
      set firsts [lmap register [dict keys $next] {
        if {$register in [dict values $next]} continue
        set register
      }]
      if {[llength $firsts] != 1} {
        error "sync_cluster: $module in $file has no single chain of registers"
      }
      set chain $firsts
      while {[dict exists $next [lindex $chain end]]} {
        lappend chain [dict get $next [lindex $chain end]]
      }
      dict set chains $module $chain
    }
  }
  foreach module $modules {
    if {![dict exists $chains $module]} {
      error "sync_cluster: no module $module in the RTL files"
    }
  }
  return $chains
}

# Return the names of the instances of each synchronizer module in the RTL files, as a dict of
# instance name: module.
proc sync_instance_names {files modules} {
  set names {}
  set parameters {(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?}
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach module $modules {
      foreach {match name} [regexp -all -inline "\\m$module\\s+$parameters\(\\w+\)\\s*\\(" $text] {
        dict set names $name $module
      }
    }
  }
  return $names
}

# Return the stage registers of every synchronizer bit in the design, as lists of instances from
# the first stage on. A flop belongs to a synchronizer when its name ends in an instance of a
# synchronizer module, one of the module's chain registers, a bit index if any, and the
# synthesis suffix.
proc sync_stages {files modules} {
  set chains [sync_chains $files $modules]
  set names [sync_instance_names $files $modules]
  set bits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*\.)?([^.]+)\.([^.\[$]+)(\[\d+\])?\$} $name -> path instance register bit]} {
      continue
    }
    if {![dict exists $names $instance]} {
      continue
    }
    set chain [dict get $chains [dict get $names $instance]]
    set stage [lsearch -exact $chain $register]
    if {$stage < 0} {
      continue
    }
    dict set bits "$path$instance$bit" $stage $inst
  }
  set groups {}
  dict for {bit stages} $bits {
    set group {}
    for {set stage 0} {$stage < [dict size $stages]} {incr stage} {
      if {![dict exists $stages $stage]} {
        error "sync_cluster: $bit lacks stage [expr {$stage + 1}]"
      }
      lappend group [dict get $stages $stage]
    }
    if {[llength $group] < 2} {
      error "sync_cluster: $bit has a single stage"
    }
    lappend groups $group
  }
  if {![llength $groups]} {
    error "sync_cluster: no register of [join $modules {, }] found in the design"
  }
  return $groups
}

# Move each later stage of every synchronizer bit into the row next to its earlier stage, at the
# same x, where it lies farther than half the limit in microns, centre to centre, which leaves the
# other half for legalization. The row below is taken in the core's upper half and the row above
# in its lower half. The moved cells are left for the next legalization, and returned.
proc cluster_synchronizers {files modules limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set groups [sync_stages $files $modules]
  set moved {}
  set largest 0.0
  foreach group $groups {
    for {set stage 1} {$stage < [llength $group]} {incr stage} {
      set earlier [lindex $group [expr {$stage - 1}]]
      set later [lindex $group $stage]
      set earlier_box [$earlier getBBox]
      set later_box [$later getBBox]
      set distance [expr {double(abs([$earlier_box xCenter] - [$later_box xCenter]) +
        abs([$earlier_box yCenter] - [$later_box yCenter])) / $dbu}]
      set largest [expr {max($largest, $distance)}]
      if {$distance <= $limit / 2.0} {
        continue
      }
      lassign [$earlier getLocation] x y
      set height [$earlier_box getDY]
      if {$y < $middle} {
        set y [expr {$y + $height}]
      } else {
        set y [expr {$y - $height}]
      }
      $later setLocation $x $y
      $later setOrient [expr {[$earlier getOrient] eq "R0" ? "MX" : "R0"}]
      lappend moved $later
    }
  }
  puts [format "sync_cluster: %d synchronizer bits, %d later stages moved, farthest %.1f um before" \
    [llength $groups] [llength $moved] $largest]
  return $moved
}
