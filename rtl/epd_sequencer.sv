// ============================================================================
// epd_sequencer.sv
// Horizontal microcode sequencer and control store
// ============================================================================

module epd_sequencer
  import epd_pkg::*;
(
  input  logic                 clk_sequencer,
  input  logic                 clk_window,
  input  logic                 rst_n,
  input  logic                 write_rst_n,
  input  logic                 scan_hold,

  input  logic                 configured,
  input  logic                 request_cstore,
  input  logic                 cstore_write,
  input  logic [5:0]           cstore_addr,
  input  logic                 cstore_half,
  input  logic [31:0]          cstore_data,
  input  logic                 request_restart,
  input  logic                 restart,
  output logic                 request_sequencer,

  input  logic                 frame_ready,
  input  logic                 bank_clearing,
  input  logic                 pass_busy,
  input  logic                 assign_busy,
  input  logic                 fifo_full,
  input  logic [7:0]           windows,
  input  logic [3:0]           shift,
  input  logic [TIME_BITS-1:0] window_origin,

  output logic                 take_frame,
  output logic                 release_frame,
  output logic                 start_pass,
  output logic                 start_assign,
  output logic [7:0]           window,
  output logic [TIME_BITS:0]   window_low,

  input  logic [15:0]          pass_cycles,
  input  logic [15:0]          stall_cycles,
  input  logic [11:0]          accepted_bins,
  input  logic [9:0]           stat_peaks,
  input  logic [15:0]          stat_overflow,
  input  logic [15:0]          stat_discarded,
  input  logic                 stat_truncated,
  output logic                 trailer_write,
  output logic [63:0]          trailer_data,
  output logic                 request_trailer
);

  // --------------------------------------------------------------------------
  // Control store port
  // --------------------------------------------------------------------------
  logic        hold;
  logic        taken;
  logic [5:0]  address;
  logic        fetch;
  logic        control_enable;
  logic        control_write;
  logic [31:0] control_data;
  logic        mask_high;
  logic        mask_low;
  logic [63:0] control_word;

  logic [19:0] word;
  logic [5:0]  word_target;

  // Configuration owns the port while the flag is clear, and a restart
  // empties the fetch pipeline like a fresh START
  assign hold = ~configured | cstore_write | restart;

  // The port registers have no reset, so that the macro's inputs hold through
  // its hold time after a write edge when rst_smp_n asserts, and the program
  // survives. The enable and the write enable clear at the next edge under
  // write_rst_n, the reset's tap, which the assertion reaches before the reset
  // tree reaches any register that feeds the address, data or mask. A write
  // edge of the macro therefore sees either the enables cleared or the
  // address, data and mask of the word being written. Address and fetch go
  // idle at the next edge after that under hold, since in reset the
  // configured flag is clear; the clock runs during a reset.
  always_ff @(posedge clk_sequencer) begin
    if (hold) begin
      address <= cstore_write ? cstore_addr : 6'd0;
      fetch   <= 1'b0;
    end else if (taken) begin
      address <= word_target;
      fetch   <= 1'b1;
    end else begin
      address <= fetch ? address + 6'd1 : 6'd0;
      fetch   <= 1'b1;
    end
  end

  // The next enables are kept as nets, so that the clear is the last gate
  // ahead of each register
  (* keep *) logic enable_next;
  (* keep *) logic write_next;

  assign enable_next = hold ? cstore_write : 1'b1;
  assign write_next  = hold & cstore_write;

  always_ff @(posedge clk_sequencer) begin
    control_enable <= write_rst_n & enable_next;
    control_write  <= write_rst_n & write_next;
  end

  // Write data and half mask follow ingest every cycle and matter only
  // with a write, so they need no reset
  always_ff @(posedge clk_sequencer) begin
    control_data <= cstore_data;
    mask_high    <= cstore_half;
    mask_low     <= ~cstore_half;
  end

  epd_control_ram u_control (
    .clk        (clk_sequencer),
    .enable     (control_enable),
    .scan_hold  (scan_hold),
    .write      (control_write),
    .read       (fetch),
    .addr       (address),
    .write_data ({control_data, control_data}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_data  (control_word)
  );

  // --------------------------------------------------------------------------
  // Fetch pipeline
  // --------------------------------------------------------------------------
  // A taken branch squashes the word in the macro and the one being read.
  logic       read_valid;
  logic       word_valid;
  logic [5:0] read_address;
  logic [5:0] word_address;

  always_ff @(posedge clk_sequencer or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      word_valid   <= 1'b0;
      read_address <= '0;
      word_address <= '0;
    end else begin
      read_valid   <= fetch & ~taken & ~hold;
      word_valid   <= read_valid & ~taken & ~hold;
      read_address <= address;
      word_address <= read_address;
    end
  end

  // Read data registered at once, reserved bits unused
  always_ff @(posedge clk_sequencer or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= control_word[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Field decode
  // --------------------------------------------------------------------------
  logic [3:0] word_condition;
  logic [1:0] word_ingest;
  logic [1:0] word_pass;
  logic [1:0] word_assign;
  logic [1:0] word_fifo;
  logic [1:0] word_window;
  logic       live;

  assign word_target    = word[5:0];
  assign word_condition = word[9:6];
  assign word_ingest    = word[11:10];
  assign word_pass      = word[13:12];
  assign word_assign    = word[15:14];
  assign word_fifo      = word[17:16];
  assign word_window    = word[19:18];

  assign live = word_valid & ~hold;

  logic field_take;
  logic field_release;
  logic field_pass;
  logic field_assign;
  logic field_window_trailer;
  logic field_frame_trailer;
  logic field_window_clear;
  logic field_window_increase;
  logic field_action;

  assign field_take            = word_ingest == INGEST_TAKE;
  assign field_release         = word_ingest == INGEST_RELEASE;
  assign field_pass            = word_pass == PASS_START;
  assign field_assign          = word_assign == ASSIGN_START;
  assign field_window_trailer  = word_fifo == FIFO_WINDOW;
  assign field_frame_trailer   = word_fifo == FIFO_FRAME;
  assign field_window_clear    = word_window == WINDOW_CLEAR;
  assign field_window_increase = word_window == WINDOW_INCREASE;

  assign field_action = field_take
                      | field_release
                      | field_pass
                      | field_assign
                      | field_window_trailer
                      | field_frame_trailer
                      | field_window_clear
                      | field_window_increase;

  // Unit strobes, one cycle in the word's own cycle
  assign take_frame    = live & field_take;
  assign release_frame = live & field_release;
  assign start_pass    = live & field_pass;
  assign start_assign  = live & field_assign;

  // --------------------------------------------------------------------------
  // Branch condition
  // --------------------------------------------------------------------------
  logic frame_not_ready;
  logic windows_done;
  logic condition;

  assign frame_not_ready = ~frame_ready | bank_clearing;
  assign windows_done    = window == windows;

  always_comb begin
    case (word_condition)
      COND_ALWAYS:          condition = 1'b1;
      COND_FRAME_NOT_READY: condition = frame_not_ready;
      COND_PASS_BUSY:       condition = pass_busy;
      COND_ASSIGN_BUSY:     condition = assign_busy;
      COND_FIFO_FULL:       condition = fifo_full;
      COND_WINDOWS_DONE:    condition = windows_done;
      default:              condition = 1'b0;
    endcase
  end

  assign taken = live & condition;

  // --------------------------------------------------------------------------
  // Window counter and window start
  // --------------------------------------------------------------------------
  logic [33:0] window_span;
  logic [24:0] window_sum;
  logic        window_beyond;

  always_ff @(posedge clk_sequencer or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (live & field_window_clear) begin
      window <= '0;
    end else if (live & field_window_increase) begin
      window <= window + 8'd1;
    end
  end

  // Any start at or above 2^24 leaves no offset in the window, so it is clamped there
  assign window_span   = {15'd0, window, 11'd0} << shift;
  assign window_sum    = {1'b0, window_origin} + {1'b0, window_span[23:0]};
  assign window_beyond = (|window_span[33:24]) | window_sum[24];

  // window_low feeds the lanes in the datapath channel, so it has a root
  // clock gate of its own there, under the sequencer's enable
  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= '0;
    end else begin
      window_low <= window_beyond ? 25'h100_0000 : window_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Trailers
  // --------------------------------------------------------------------------
  logic [11:0] frame_sequence;
  logic [63:0] window_trailer;
  logic [63:0] frame_trailer;

  always_ff @(posedge clk_sequencer or negedge rst_n) begin
    if (!rst_n) begin
      frame_sequence <= '0;
    end else if (live & field_frame_trailer) begin
      frame_sequence <= frame_sequence + 12'd1;
    end
  end

  assign window_trailer = {KIND_WINDOW_TRAILER,
                           8'd0,
                           window,
                           accepted_bins,
                           stall_cycles,
                           pass_cycles};

  assign frame_trailer = {KIND_FRAME_TRAILER,
                          4'd0,
                          frame_sequence,
                          stat_truncated,
                          stat_overflow != 16'd0,
                          stat_discarded,
                          stat_overflow,
                          stat_peaks};

  assign trailer_write = live & (field_window_trailer | field_frame_trailer);
  assign trailer_data  = field_frame_trailer ? frame_trailer : window_trailer;

  // The FIFO write-side gate opens for the second edge after its request, so
  // a trailer word asks for it from the read data, one cycle before it is valid.
  // A squashed word only opens the gate for one edge.
  assign request_trailer = read_valid
                         & ((control_word[17:16] == FIFO_WINDOW) | (control_word[17:16] == FIFO_FRAME));

  // --------------------------------------------------------------------------
  // Clock request and parking
  // --------------------------------------------------------------------------
  // Parking is allowed only in a frame wait that branches to itself and does
  // nothing else, because every edge of that loop is then a safe place to stop.
  logic self_wait;
  logic idle_wait;

  assign self_wait = (word_condition == COND_FRAME_NOT_READY)
                   & (word_target == word_address)
                   & ~field_action;

  always_ff @(posedge clk_sequencer or negedge rst_n) begin
    if (!rst_n) begin
      idle_wait <= 1'b0;
    end else if (hold) begin
      idle_wait <= 1'b0;
    end else if (word_valid) begin
      idle_wait <= self_wait & frame_not_ready;
    end
  end

  // cstore_write holds the clock for the edge at which the macro takes the
  // write. request_restart wakes a parked sequencer for the restart edge.
  assign request_sequencer = request_cstore
                           | cstore_write
                           | request_restart
                           | (configured & ~(idle_wait & frame_not_ready));

endmodule
