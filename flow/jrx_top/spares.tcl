# Top level spare cells

source flow/jrx_top/setup.tcl
source flow/common/spares.tcl

# Create the groups after the scan chains are stitched, so that no spare flip-flop joins one. The
# detailed placement gives each new cell the fence that it stands in and legalizes it there.
set block [ord::get_db_block]
create_spare_groups $block flow/common/spare_group.txt $spares(regions) $spares(tie_cell) $spares(most_loads)
global_connect
save_stage
