# Static input buffers

# Give a buffer to each static test input, which buffer_ports passes over where the mode holds it
# constant.
set block [ord::get_db_block]
foreach name $placement(static_inputs) {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match *buf* [$first getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $placement(port_buffer) -buffer_name input_$name -net_name ${name}_buffered
  puts "ports: buffered $name"
}
