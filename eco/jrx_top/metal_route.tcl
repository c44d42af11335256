# Top metal-only change: routing of the changed nets

# This session is a scratch copy. The nets that did not change become special, with their wires as
# special shapes, so that the router treats them as fixed and routes only the changed nets. The
# router rips up and moves neighbouring regular wires otherwise, even those marked fixed. The
# routed nets are spliced into the connected layout afterwards, and the layout is checked there.

source flow/jrx_top/config.tcl

read_db $::env(FLOW_INPUT).odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# read the nets to route
set handle [open $::env(FLOW_INPUT)_nets.txt]
set routed {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set routed $name 1
}
close $handle

# Hold every other net as special shapes, but for the clock tree's nets with a non-default rule.
# Special shapes carry no such rule, so those stay regular nets with their wires, which the router
# keeps away from by the rule's spacing. The splice takes only the changed nets from this session,
# so a held net can change nowhere but here.
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "metal: net [$net getName] has a block via, which this step does not copy"
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "metal: [llength $held] nets held as $shapes special shapes, [dict size $routed] nets to route"

# route the changed nets on the signal layers
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
foreach {layers adjustment} $routing(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
  -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
check_antennas

# give the held nets back as plain nets without wires, so that the DEF holds only the routed ones
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(FLOW_OUTPUT).def
