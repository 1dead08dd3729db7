# Lane settings of the derivative with two multipliers a lane

source flow/lane/settings.tcl

# Floorplan. The derivative's own outline, sized at its first synthesis for 53% utilization at
# placement start, near square like the planned lane. The core holds a number of rows that is 4
# more than a multiple of 8, so that the SRAMs' top edges and M4 pins fall on the 0.048 um tracks
# as in the planned lane (421 rows left 812 SRAM pins without access in the first run), and its
# width differs from the planned lane's by a multiple of 0.864 um, so that the banks keep their
# place on the vertical tracks. Macros, pins, grid and tree follow the planned lane's scripts.
set die_width 144.342
set die_height 115.560
