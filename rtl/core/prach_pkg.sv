// Detector sizes and field positions

package prach_pkg;

  localparam int ANTENNAS   = 64;
  localparam int BEAMS      = 32;
  localparam int FFT_LEN    = 256;
  localparam int MIN_BINS   = 16;
  localparam int MAX_BINS   = 251;

  localparam int X_W        = 12;
  localparam int Y_W        = 16;
  localparam int W_W        = 16;
  localparam int ACC_W      = 18;
  localparam int FFT_W      = 18;
  localparam int POW_W      = 24;

  // occasion descriptor
  localparam int DESC_W     = 64;
  localparam int D_SLOT     = 52;   // 63:52
  localparam int D_OCC      = 51;
  localparam int D_FLAGS    = 47;   // 50:47
  localparam int D_WSET     = 43;   // 46:43
  localparam int D_RING     = 34;   // 42:34
  localparam int D_BINS     = 26;   // 33:26
  localparam int D_GAP_FIRST = 14;  // 25:14
  localparam int D_GAP_COUNT = 2;   // 13:2

  localparam int FLAG_DAMAGED  = 0;
  localparam int FLAG_REPLAYED = 1;
  localparam int FLAG_GAP      = 2;

  // slot header word H0
  localparam int H0_RING     = 23;  // 31:23
  localparam int H0_GAP      = 22;
  localparam int H0_REPLAYED = 21;
  localparam int H0_DAMAGED  = 20;
  localparam int H0_SLOT     = 8;   // 19:8
  localparam int H0_BINS     = 0;   // 7:0

  // report records
  localparam logic [3:0] REC_USER = 4'd1;
  localparam logic [3:0] REC_SLOT = 4'd2;

  // slot ring
  localparam int REGION_WORDS = 3072;
  localparam int SLOT_WORDS   = 24576;
  localparam int RING_SLOTS   = 341;

endpackage
