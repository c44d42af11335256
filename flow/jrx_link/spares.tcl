# Link partition spare cells
#
# The spare groups are created after the scan chains are stitched, so that no spare flip-flop
# joins a chain, and legalized with the other cells at the detailed placement.

source flow/jrx_link/setup.tcl
source flow/common/spares.tcl

set block [ord::get_db_block]
create_spare_groups $block flow/common/spare_group.txt $spares(regions) $spares(tie_cell) $spares(most_loads)
global_connect
save_stage
