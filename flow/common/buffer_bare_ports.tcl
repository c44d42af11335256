# Input buffers after repair

# Timing repair may take an input's buffer out and buffer only some of its loads, which leaves the
# others on the port. Put one buffer back in front of every load of such an input.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] <= 1 && ([llength $loads] == 0 || [string match *buf* [$first getName]])} {
    continue
  }
  set name [$bterm getName]
  set label [regsub -all {[][]} $name _]
  insert_buffer -net [$net getName] -buffer_cell $placement(port_buffer) -buffer_name port_$label -net_name ${label}_port
  puts "ports: buffered $name again after the repair"
}
