# Stage sessions

# Set the wires of the slow corner: the platform's values scaled to the maximum extraction corner.
proc set_corner_rc {rc_file factor} {
  set handle [open $rc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set scaled {}
    set scale_next 0
    foreach word $words {
      if {$scale_next} {
        set word [expr {$word * $factor}]
      }
      set scale_next [expr {$word in {-resistance -capacitance}}]
      lappend scaled $word
    }
    {*}$scaled
  }
}

# Read the libraries and the design that the previous stage left.
proc load_stage {} {
  set_thread_count $::env(THREADS)

  set input $::env(FLOW_INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
      read_lef $lef
    }
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }

  set ::SIGNOFF_MODE $::env(FLOW_MODE)
  read_sdc $::env(SDC_FILE)
  set_corner_rc $::env(PLATFORM_DIR)/setRC.tcl $::env(RC_FACTOR)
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
