// ============================================================================
// epd_pkg.sv
// Decoder sizes, stream kinds and microcode fields
// ============================================================================

package epd_pkg;

  // Schedule depth
  parameter int PULSE_DEPTH = 80;
  parameter int GROUPS      = PULSE_DEPTH / 4;
  parameter int PULSE_BITS  = $clog2(PULSE_DEPTH);
  parameter int GROUP_BITS  = $clog2(GROUPS);

  // Frame and histogram sizes
  parameter int FRAME_WORDS = 512;
  parameter int PEAK_BITS   = 9;
  parameter int BIN_BITS    = 11;
  parameter int BANK_ADDR   = 9;
  parameter int TIME_BITS   = 24;
  parameter int AMP_BITS    = 16;

  // Result FIFO
  parameter int FIFO_ADDR        = 9;
  parameter int FIFO_ALMOST_FULL = 508;

  // Input word kinds
  parameter logic [3:0] KIND_PEAK   = 4'h1;
  parameter logic [3:0] KIND_EOF    = 4'h2;
  parameter logic [3:0] KIND_PULSE  = 4'h3;
  parameter logic [3:0] KIND_SETUP  = 4'h4;
  parameter logic [3:0] KIND_CSTORE = 4'h5;
  parameter logic [3:0] KIND_START  = 4'h6;

  // Output word kinds
  parameter logic [3:0] KIND_SPECIES        = 4'h8;
  parameter logic [3:0] KIND_WINDOW_TRAILER = 4'h9;
  parameter logic [3:0] KIND_FRAME_TRAILER  = 4'hA;

  // Microcode branch conditions
  parameter logic [3:0] COND_NEVER           = 4'd0;
  parameter logic [3:0] COND_ALWAYS          = 4'd1;
  parameter logic [3:0] COND_FRAME_NOT_READY = 4'd2;
  parameter logic [3:0] COND_PASS_BUSY       = 4'd3;
  parameter logic [3:0] COND_ASSIGN_BUSY     = 4'd4;
  parameter logic [3:0] COND_FIFO_FULL       = 4'd5;
  parameter logic [3:0] COND_WINDOWS_DONE    = 4'd6;

  // Microcode unit fields
  parameter logic [1:0] INGEST_TAKE     = 2'd1;
  parameter logic [1:0] INGEST_RELEASE  = 2'd2;
  parameter logic [1:0] PASS_START      = 2'd1;
  parameter logic [1:0] ASSIGN_START    = 2'd1;
  parameter logic [1:0] FIFO_WINDOW     = 2'd1;
  parameter logic [1:0] FIFO_FRAME      = 2'd2;
  parameter logic [1:0] WINDOW_CLEAR    = 2'd1;
  parameter logic [1:0] WINDOW_INCREASE = 2'd2;

endpackage
