# Spare cells of the top in use since release 1.3, to which the spare cell check holds the layout
# ring input gated until a gap
spare_34_flop_0
spare_34_nand2_0
spare_34_inv_0
spare_35_inv_0
spare_35_nand2_0
# SYNC_LOST onto STATUS bit 6
spare_33_nand2_0
spare_33_inv_0
spare_32_flop_0
spare_32_nand2_0
# SYNC_LOST's register and first synchronizer stage
spare_02_flop_1
spare_02_inv_0
spare_02_nand2_0
spare_03_nand2_0
spare_03_inv_1
spare_00_flop_1
