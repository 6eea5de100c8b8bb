# ----------------------------------------------------------------------------
# settings.tcl : release 4.0 layout settings over release 3.0's
# ----------------------------------------------------------------------------
# The release 3.0 settings in the 16,000 um2 outline, as measured in run
# r29, with the changes that answer its causes and the spare cells.
source compact/measure.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Every overflow of the measurement sat in the top gcells of the pin
# channels, where the read and write buses of both macros leave northwards.
# The core M5 and M7 straps there fed no cell, since the channels hold no
# rows, so the macro grid's keep-out covers each channel and frees their
# tracks. The core M6 straps stay whole over the macros.
set macro_grid_channel   1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster: the most used inverter, buffer, NAND2, NOR2, AOI and OAI of
# the netlist, two plain flops of the registers' master and a tie cell.
# Areas in order of priority, as fractions of the core, with the domain
# whose root clocks the flops and the grid pitch in um.
set spare_cluster {
  inv    INVx1_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
  nand   NAND2x1_ASAP7_75t_R
  nor    NOR2x1_ASAP7_75t_R
  aoi    AOI21x1_ASAP7_75t_R
  oai    OAI22x1_ASAP7_75t_R
  flop0  DFFHQNx1_ASAP7_75t_R
  flop1  DFFHQNx1_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
}
set spare_areas {
  {registers pclk 0.0   0.48 0.25  0.70  9.72 8.1}
  {link      link 0.667 0.0  1.0   1.0  12.96 10.8}
  {front_end dfe  0.0   0.0  0.667 1.0  21.6  16.2}
}
