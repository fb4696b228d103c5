// Engine-wide sizes
package bev_pkg;

  // Sizing parameter: 16, 32 or 48 lanes a partition
  localparam int LANES = 48;

  localparam int BEAT_BITS = 256;
  localparam int BINS = 64;
  localparam int ROWS = 32;
  localparam int CHANNELS = 96;
  localparam int SLICES = CHANNELS / LANES;
  localparam int ACC_BITS = 24;
  localparam int RAY_BITS = 16;
  localparam int DEPTH_BEATS = 64;
  localparam int FEATURE_BEATS = 96;
  localparam int RECORD_BEATS = DEPTH_BEATS + FEATURE_BEATS;
  localparam int CELL_BEATS = 6;
  localparam int GRID = 128;
  localparam int CAMERAS = 6;
  localparam int RAY_MACROS = 6;
  localparam int BIN_BITS = RAY_BITS * CHANNELS;

  localparam logic [31:0] PARTITION_ID = 32'h4245_5650;
  localparam logic [31:0] ENGINE_ID = 32'h4245_5630;
  localparam logic [31:0] JTAG_IDCODE = 32'h1BE7_0001;

endpackage
