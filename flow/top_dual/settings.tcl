# Top settings of the derivative with two multipliers a lane

source flow/top/settings.tcl

set lane_level lane_dual
set lane_design prach_lane_dual
set block_lefs [list $build/../$lane_level/$lane_design.lef]

# Floorplan: the planned arrangement around the derivative's lanes, with 10 um channels, 6 um
# edge strips and the 100 um spine (1.80:1). The floorplan checks that these fill the outline.
set die_width 619.380
set die_height 343.170
