// Shared constants
package ulc_pkg;

  // positions and widths
  localparam int POS_BITS = 13;
  localparam int WIDTH_BITS = 9;
  localparam int SC_BITS = 12;
  localparam int MAX_PRB = 273;

  // angles in units of 2 pi / 2**18
  localparam int ANGLE_BITS = 18;

  // read issue commands
  localparam logic [1:0] RD_IDLE = 2'd0;
  localparam logic [1:0] RD_READ = 2'd1;
  localparam logic [1:0] RD_START = 2'd2;
  localparam logic [1:0] RD_RESYNC = 2'd3;

endpackage
