# Drivers without parasitics

# Return the count of drivers that the parasitics leave out while they sit on a net, and of those
# that drive no net at all, such as a spare cell's output: {on_nets unconnected}.
proc unannotated_drivers {} {
  with_output_to_variable listed {report_parasitic_annotation -report_unannotated}
  set on_nets 0
  set unconnected 0
  foreach line [split $listed "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "none"}]
    if {$net eq "" || $net eq "NULL"} {
      incr unconnected
    } else {
      incr on_nets
    }
  }
  list $on_nets $unconnected
}
