# Power grid figures that the floorplan's pins and the power grid both read.
# M1 and M2 rails stand at every row boundary, 0.27 um apart from y = 0. M5 strap pairs (VDD, then VSS) run north
# to south, and M6 strap pairs east to west over the band. Offsets are the centre of a pair's VDD strap.
set grid_row_height 0.27
set grid_m5 {width 0.12 spacing 0.072 pitch 3.456 offset 0.300}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
