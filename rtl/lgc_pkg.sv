// Sizes shared by the compensator's modules and its testbench.
package lgc_pkg;

  localparam int SEGMENTS = 8;               // segments per curve, 8 to 16
  localparam int BREAKPOINTS = SEGMENTS - 1;  // numbered 1 to SEGMENTS-1
  localparam int TARGET_BITS = 14;
  localparam int BREAKPOINT_BUS = 3 * BREAKPOINTS * TARGET_BITS;

endpackage
