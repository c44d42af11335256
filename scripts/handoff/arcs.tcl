# Port arcs of a level or of its timing view at one corner

foreach lib $::env(ARC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design $::env(ARC_TOP)
if {$::env(ARC_SPEF) ne ""} {
  read_spef $::env(ARC_SPEF)
}
read_sdc $::env(ARC_SDC)
puts "arcs: read $::env(ARC_TOP) with $::env(ARC_SDC)"

# Time the ports from their clock edge alone. Both sides keep the derates, which the view's checks
# hold already and its delays take from the level above, as flat timing does.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Return the clock whose source is the port.
proc port_clock {name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return $clock
      }
    }
  }
  error "arcs: no clock on port $name"
}

# read the samples, one a line: input or output, the port and its clock port
set handle [open $::env(ARC_SAMPLES)]
set samples {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} {
    lappend samples $line
  }
}
close $handle

# start every sampled port at its clock edge
foreach sample $samples {
  lassign $sample kind name clock_port
  set port [get_ports $name]
  set clock [port_clock $clock_port]
  if {$kind eq "input"} {
    unset_input_delay $port
    set_input_delay 0 -clock $clock $port
  } else {
    unset_output_delay $port
    set_output_delay 0 -clock $clock $port
  }
}

# Print each arc at each point of input slew and output load: the setup and hold constraints of
# an input, the latest and earliest clock-to-output delays of an output.
set results [open $::env(ARC_RESULTS) w]
foreach point $::env(ARC_POINTS) {
  lassign [split $point :] slew load
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  foreach sample $samples {
    lassign $sample kind name clock_port
    set port [get_ports $name]
    set clock [port_clock $clock_port]
    set period [get_property $clock period]
    foreach edge {rise fall} {
      foreach delay {max min} {
        if {$kind eq "input"} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1]
        }
        set worst ""
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          puts $results "arc $kind $name $clock_port $point $edge $delay none"
          continue
        }
        switch $kind/$delay {
          input/max  { set value [expr {$period - $worst}] }
          input/min  { set value [expr {-$worst}] }
          output/max { set value [expr {$period - $worst}] }
          output/min { set value $worst }
        }
        puts $results [format "arc %s %s %s %s %s %s %.5f" $kind $name $clock_port $point $edge $delay $value]
      }
    }
  }
}
close $results
puts "arcs: [llength $samples] ports at [llength $::env(ARC_POINTS)] points"
