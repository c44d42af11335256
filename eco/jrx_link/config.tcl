# Link partition ECO settings

# placement of the new cells among the locked released ones
set eco(place_density) 0.85

# timing repair on the sign-off parasitics
set eco(rounds) 4
# The new paths start in released cells (the bit offset's fan-out and the aligner's shifter, about
# 3.5 ns at the slow corner), which the ECO leaves as they are, so repair reaches about 0.5 ns.
set eco(setup_margin) 0.45
set eco(hold_margin) 0.08
# The new logic holds the longest paths of the partition, so the repair may spend more area on
# them than its default price allows.
set eco(area_per_period) 20
