# Top settings of the derivative with two multipliers a lane

source flow/top/settings.tcl

set lane_level lane_dual
set lane_design prach_lane_dual
set block_lefs [list $build/../$lane_level/$lane_design.lef]

# Floorplan: the planned arrangement around the derivative's lanes. The floorplan checks that
# the lanes, channels, strips and spine fill this outline.
set die_width 616.572
set die_height 343.710
