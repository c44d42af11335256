# Top spare cell settings

# Groups of flow/common/spare_group.txt on regular grids over the top's logic, as regions
# {name x0 y0 x1 y1 columns rows} in microns. The west column (lane registers, crossbar, release
# logic) runs beside the partitions up to their halo. The east column beside them runs on to the
# north edge and holds the sample bus's port logic. In the north strip the sample bus registers
# sit in the channel below the SRAM rows, and the crossing buffers' logic and the emulator side
# in the band between the rows. The south strip holds SYSREF capture and the ring's pins.
set spares(regions) {
  {west_column 4.80 83.78 345.20 2910.26 1 10}
  {east_column 2074.96 83.78 2215.20 3772.44 1 7}
  {north_channel 4.80 2920.26 2074.96 2942.18 5 1}
  {north_band 4.80 3099.15 2074.96 3625.47 5 2}
  {south_strip 4.80 3.78 2215.20 73.78 4 1}
}
set spares(tie_cell) sg13g2_tielo
# the library's fanout limit
set spares(most_loads) 8
