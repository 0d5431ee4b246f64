// Shared widths, pass kinds and pipeline offsets
package kivu_pkg;

  // array and grids
  localparam int ELEMENTS = 128;
  localparam int COARSE_ELEMENTS = 64;
  localparam int COARSE_ATOMS = 64;
  localparam int COARSE_CLASSES = 4;
  localparam int COARSE_PASSES = COARSE_ATOMS / COARSE_CLASSES;
  localparam int ZOOM_ATOMS = 8;
  localparam int MAX_TARGETS = 4;
  localparam int NEWTON_ROUNDS = 3;

  // number formats
  localparam int SAMPLE_BITS = 16;
  localparam int RES_BITS = 23;
  localparam int AMP_BITS = 23;
  localparam int FREQ_BITS = 16;
  localparam int POS_BITS = 8;
  localparam int STEER_BITS = 16;
  localparam int PROD_BITS = 25;
  localparam int C_BITS = 32;
  localparam int M1_BITS = 40;
  localparam int M2_BITS = 48;
  localparam int POWER_BITS = 47;

  // pass kinds, carried with each pass to its sums
  localparam logic [2:0] KIND_COARSE = 3'd0;
  localparam logic [2:0] KIND_ZOOM = 3'd1;
  localparam logic [2:0] KIND_NEWTON = 3'd2;
  localparam logic [2:0] KIND_GRAM = 3'd3;
  localparam logic [2:0] KIND_CORRELATE = 3'd4;
  localparam logic [2:0] KIND_REBUILD = 3'd5;
  localparam int TAG_BITS = 9;

  // lane pipeline, in cycles after the element is issued to the lane ports
  localparam int LANE_READ_STAGE = 6;
  localparam int LANE_RES_STAGE = 8;
  localparam int LANE_WRITE_STAGE = 12;
  localparam int RES_WRITE_STAGE = 13;
  localparam int LANE_SUM_STAGE = 15;

  // Newton unit, in cycles after the lanes' sums
  localparam int TREE_STAGES = 4;
  localparam int STEP_STAGES = 10;

endpackage
