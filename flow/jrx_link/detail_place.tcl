# Link partition detailed placement

source flow/jrx_link/setup.tcl
source flow/common/sync_cluster.tcl

# buffer every port
estimate_parasitics -placement
buffer_ports
source flow/common/buffer_static_ports.tcl

# repair slew, load and fan-out, also the scan enable tree
repair_design

# Legalize with the synchronizer stages together, twice, since legalization can part them again.
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
detailed_placement
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
detailed_placement
check_placement -verbose

save_stage 1
