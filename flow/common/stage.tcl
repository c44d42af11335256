# Stage sessions

# Return the kit's resistance of each cut layer in ohms, as its technology LEF gives it.
proc kit_cut_resistance {} {
  set handle [open $::env(TECH_LEF)]
  set text [read $handle]
  close $handle
  set resistance {}
  set layer ""
  foreach line [split $text "\n"] {
    set line [regsub {#.*} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      dict set resistance $layer ""
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && [dict exists $resistance $layer]} {
      dict set resistance $layer $ohms
    }
  }
  dict for {layer ohms} $resistance {
    if {$ohms eq ""} {
      error "stage: cut layer $layer has no resistance in $::env(TECH_LEF)"
    }
  }
  return $resistance
}

# Set the wires of a corner: the platform's values scaled to that corner's extraction, for the
# only corner of the session unless one is named. The platform gives its vias a tenth of the kit's
# resistance, so every via takes the kit's value, unscaled, as the sign-off extraction does.
proc set_corner_rc {rc_file factor {corner ""}} {
  set cuts [kit_cut_resistance]
  set handle [open $rc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set via [expr {[lindex $words 1] eq "-via" ? [lindex $words 2] : ""}]
    if {$via ne "" && ![dict exists $cuts $via]} {
      error "stage: via layer $via of $rc_file is no cut layer of the kit"
    }
    set scaled {}
    set scale_next 0
    foreach word $words {
      if {$scale_next && $via ne ""} {
        set word [expr {[dict get $cuts $via] / 1000.0}]
      } elseif {$scale_next} {
        set word [expr {$word * $factor}]
      }
      set scale_next [expr {$word in {-resistance -capacitance}}]
      lappend scaled $word
    }
    if {$corner ne ""} {
      lappend scaled -corner $corner
    }
    {*}$scaled
  }
}

# Read the libraries and the design that the previous stage left. A stage times the slow corner in
# the mode FLOW_MODE, or else a scene for each mode and corner named (func_slow, func_fast and so
# on), each with its own libraries, constraints and wires.
proc load_stage {{corners slow} {modes ""}} {
  set_thread_count $::env(THREADS)
  if {$modes eq ""} {
    set modes [list $::env(FLOW_MODE)]
  }
  set scenes [expr {[llength $corners] > 1 || [llength $modes] > 1}]

  set input $::env(FLOW_INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
      read_lef $lef
    }
  }
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty $lib
    }
  }
  if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }

  # make a scene for each mode and corner
  set ::stage_scenes {}
  if {$scenes} {
    foreach mode $modes {
      set_mode $mode
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
        set_corner_rc $::env(PLATFORM_DIR)/setRC.tcl [corner_rc_factor $corner] ${mode}_$corner
        lappend ::stage_scenes ${mode}_$corner
      }
    }
  } else {
    set_corner_rc $::env(PLATFORM_DIR)/setRC.tcl [corner_rc_factor $corners]
  }

  # Behind a built tree the port budgets count from the registers' mean arrival, which the
  # constraints find from propagated clocks on estimated wires.
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$tree_built} {
    estimate_parasitics -placement
  }
  read_constraints $modes
}

# Read the constraints of each mode, into its own scenes where the stage has them, and leave
# commands in the first mode.
proc read_constraints {modes} {
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    if {[llength $::stage_scenes]} {
      set_mode $mode
    }
    read_sdc $::env(SDC_FILE)
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  if {[llength $::stage_scenes]} {
    set_mode [lindex $modes 0]
  }
}

# Return the factor on the platform's wire values at a corner.
proc corner_rc_factor {corner} {
  switch $corner {
    slow { return $::env(RC_FACTOR) }
    fast { return $::env(FAST_RC_FACTOR) }
  }
  error "stage: no wire factor for corner $corner"
}

# Save the database, the DEF and, when asked, the netlist of a stage.
proc save_stage {{netlist 0}} {
  set base $::env(FLOW_OUTPUT)
  write_db $base.odb
  write_def $base.def
  if {$netlist} {
    write_verilog $base.v
  }
  puts "stage: saved [file tail $base]"
}

# Sum the area of standard cells and of macros, in square microns.
proc design_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Find the instances of a master, in the natural order of their names.
proc instances_of {master_name} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }
}

# Print the worst setup and hold slack and their TNS in each scene of the stage.
proc report_stage_timing {} {
  set scenes $::stage_scenes
  if {![llength $scenes]} {
    set scenes {""}
  }
  foreach scene $scenes {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    puts [format "timing: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      [expr {$scene eq "" ? $::env(FLOW_MODE) : $scene}] \
      [worst_slack -max {*}$options] [total_negative_slack -max {*}$options] \
      [worst_slack -min {*}$options] [total_negative_slack -min {*}$options]]
  }
}

# Print the earliest, mean and latest clock arrival at the registers of each clock in each scene
# of the main mode, leaving out macros, whose clocks may lead on purpose.
proc report_tree_spread {clocks} {
  set scenes [lsearch -all -inline $::stage_scenes [lindex [split [lindex $::stage_scenes 0] _] 0]_*]
  if {![llength $scenes]} {
    set scenes {""}
  }
  foreach clock $clocks {
    foreach scene $scenes {
      set arrivals {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
          continue
        }
        if {$scene ne ""} {
          with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        } else {
          with_output_to_variable text {report_arrival -digits 4 $pin}
        }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          lappend arrivals [expr {($early + $late) / 2}]
        }
      }
      if {![llength $arrivals]} {
        error "stage: no register arrival of $clock read in scene '$scene'"
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "clocks: %s at %s, %d registers, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $clock $scene [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        $mean [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
  }
}

# Extract the routed wires, write a SPEF file of each corner beside the stage's outputs or at a
# base path given, and time each scene on its corner's file. The kit's rules are nominal, and the
# capacitance of each corner is scaled by the spread of the kit's other rule sets, 12% either
# way, as the sign-off extraction does.
proc read_extraction {corners {base ""}} {
  if {$base eq ""} {
    set base $::env(FLOW_OUTPUT)
  }
  dict for {layer ohms} [kit_cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $base.spef
  set handle [open $base.spef]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set file ${base}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
    if {[info exists ::stage_scenes] && [llength $::stage_scenes]} {
      foreach scene [lsearch -all -inline $::stage_scenes *_$corner] {
        read_spef -corner $scene $file
      }
    } else {
      read_spef $file
    }
  }
  file delete $base.spef
}

# Return the worst setup and hold slack over all scenes.
proc worst_slacks {} {
  list [worst_slack -max] [worst_slack -min]
}
