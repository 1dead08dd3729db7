// PRACH product size

package prach_size_pkg;

  // complex multipliers in each lane (1 or 2)
  localparam int CMUL_PER_LANE = 1;

endpackage
