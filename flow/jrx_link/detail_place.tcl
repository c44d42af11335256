# Link partition detailed placement

source flow/jrx_link/setup.tcl

# buffer every port
estimate_parasitics -placement
buffer_ports
source flow/common/buffer_static_ports.tcl

# repair slew, load and fan-out, also the scan enable tree
repair_design

# legalize
detailed_placement
check_placement -verbose

save_stage 1
