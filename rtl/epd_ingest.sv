// ============================================================================
// epd_ingest.sv
// Stream input, configuration and ping-pong frame control
// ============================================================================

module epd_ingest
  import epd_pkg::*;
(
  input  logic                  clk_free,
  input  logic                  clk_frame,
  input  logic                  rst_n,
  input  logic                  frame_open,

  input  logic [63:0]           pk_data,
  input  logic                  pk_valid,
  output logic                  pk_ready,

  output logic [7:0]            threshold,
  output logic [7:0]            windows,
  output logic [3:0]            shift,
  output logic [TIME_BITS-1:0]  window_origin,
  output logic                  configured,

  output logic                  request_pulse,
  output logic                  pulse_write,
  output logic [PULSE_BITS-1:0] pulse_index,
  output logic [TIME_BITS-1:0]  pulse_time,

  output logic                  request_cstore,
  output logic                  cstore_write,
  output logic [5:0]            cstore_addr,
  output logic                  cstore_half,
  output logic [31:0]           cstore_data,
  output logic                  request_restart,
  output logic                  restart,

  input  logic                  take_frame,
  input  logic                  release_frame,
  input  logic                  start_assign,
  input  logic                  assign_busy,
  output logic                  frame_ready,
  output logic [9:0]            frame_count,
  output logic [9:0]            stat_peaks,
  output logic [15:0]           stat_overflow,
  output logic [15:0]           stat_discarded,
  output logic                  stat_truncated,
  output logic                  request_frame,
  output logic                  request_decode,

  input  logic                  pass_read,
  input  logic [PEAK_BITS-1:0]  pass_addr,
  input  logic                  assign_read,
  input  logic                  assign_claim,
  input  logic [PEAK_BITS-1:0]  assign_addr,
  output logic [63:0]           frame_data,

  output logic                  frame0_enable,
  output logic                  frame0_write,
  output logic                  frame0_read,
  output logic [8:0]            frame0_addr,
  output logic [63:0]           frame0_write_data,
  output logic [63:0]           frame0_write_mask,
  input  logic [63:0]           frame0_read_data,
  output logic                  frame1_enable,
  output logic                  frame1_write,
  output logic                  frame1_read,
  output logic [8:0]            frame1_addr,
  output logic [63:0]           frame1_write_data,
  output logic [63:0]           frame1_write_mask,
  input  logic [63:0]           frame1_read_data
);

  localparam int WORD_BITS = 48;
  localparam int DATA_BITS = 49;

  // ==========================================================================
  // Stream boundary, free clock
  // ==========================================================================
  logic                 input_valid;
  logic [3:0]           input_kind;
  logic [WORD_BITS-1:0] input_data;
  logic [1:0]           skid_count;
  logic [3:0]           skid_head_kind;
  logic [WORD_BITS-1:0] skid_head_data;
  logic [3:0]           skid_tail_kind;
  logic [WORD_BITS-1:0] skid_tail_data;
  logic                 skid_empty;
  logic                 head_valid;
  logic [3:0]           head_kind;
  logic [WORD_BITS-1:0] head_data;
  logic                 take;
  logic                 pop;
  logic                 pop_skid;
  logic                 push_skid;
  logic [1:0]           count_kept;
  logic [1:0]           count_next;

  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = input_valid | ~skid_empty;
  assign head_kind  = skid_empty ? input_kind : skid_head_kind;
  assign head_data  = skid_empty ? input_data : skid_head_data;

  // Pop only at an edge where the frame clock runs
  assign pop        = frame_open & take & head_valid;
  assign pop_skid   = pop & ~skid_empty;
  assign push_skid  = input_valid & ~(pop & skid_empty);
  assign count_kept = skid_count - {1'b0, pop_skid};
  assign count_next = count_kept + {1'b0, push_skid};

  // Input register
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_kind  <= '0;
      input_data  <= '0;
    end else begin
      input_valid <= pk_valid & pk_ready;
      input_kind  <= pk_data[63:60];
      input_data  <= pk_data[WORD_BITS-1:0];
    end
  end

  // Skid buffer
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      skid_count     <= '0;
      skid_head_kind <= '0;
      skid_head_data <= '0;
      skid_tail_kind <= '0;
      skid_tail_data <= '0;
    end else begin
      skid_count <= count_next;
      if (push_skid && count_kept == 2'd0) begin
        skid_head_kind <= input_kind;
        skid_head_data <= input_data;
      end else if (pop_skid) begin
        skid_head_kind <= skid_tail_kind;
        skid_head_data <= skid_tail_data;
      end
      if (push_skid && count_kept == 2'd1) begin
        skid_tail_kind <= input_kind;
        skid_tail_data <= input_data;
      end
    end
  end

  // Ready register
  // Ready is granted as if every word in flight lands in the skid buffer and
  // none is taken, which still sustains one word per cycle through the bypass.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      pk_ready <= 1'b0;
    end else begin
      pk_ready <= (count_next == 2'd0) | ((count_next == 2'd1) & ~pk_ready);
    end
  end

  // ==========================================================================
  // Word register
  // ==========================================================================
  logic                 word_peak;
  logic                 word_eof;
  logic                 word_pulse;
  logic                 word_setup;
  logic                 word_cstore;
  logic                 word_start;
  logic [WORD_BITS-1:0] word_data;
  logic                 word_valid;
  logic                 word_done;

  assign word_valid = word_peak | word_eof | word_pulse | word_setup | word_cstore | word_start;
  assign take       = ~word_valid | word_done;

  // Other kinds are taken and dropped here
  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      word_peak   <= 1'b0;
      word_eof    <= 1'b0;
      word_pulse  <= 1'b0;
      word_setup  <= 1'b0;
      word_cstore <= 1'b0;
      word_start  <= 1'b0;
      word_data   <= '0;
    end else if (take) begin
      word_peak   <= head_valid & (head_kind == KIND_PEAK);
      word_eof    <= head_valid & (head_kind == KIND_EOF);
      word_pulse  <= head_valid & (head_kind == KIND_PULSE);
      word_setup  <= head_valid & (head_kind == KIND_SETUP);
      word_cstore <= head_valid & (head_kind == KIND_CSTORE);
      word_start  <= head_valid & (head_kind == KIND_START);
      if (head_valid) begin
        word_data <= head_data;
      end
    end
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================
  logic       filling;
  logic       draining;
  logic       fill_select;
  logic [9:0] fill_count;
  logic [1:0] pending;
  logic [1:0] decoding;
  logic       decode_select;
  logic       frame_word;
  logic       config_word;
  logic       fill_busy;
  logic       any_busy;
  logic       discard;
  logic       frame_room;
  logic       peak_store;
  logic       peak_write;
  logic       peak_over;
  logic       eof_close;
  logic       truncate;
  logic       config_apply;
  logic       close;
  logic       pulse_in_range;

  assign frame_word     = word_peak | word_eof;
  assign config_word    = word_pulse | word_setup | word_cstore | word_start;
  assign fill_busy      = pending[fill_select] | decoding[fill_select];
  assign any_busy       = (|pending) | (|decoding);
  assign discard        = frame_word & (~configured | draining);
  assign frame_room     = filling | ~fill_busy;
  assign peak_store     = word_peak & configured & ~draining & frame_room;
  assign peak_write     = peak_store & ~fill_count[9];
  assign peak_over      = peak_store & fill_count[9];
  assign eof_close      = word_eof & configured & ~draining & frame_room;
  assign truncate       = config_word & configured & filling;
  assign config_apply   = config_word & (~configured | (~filling & ~any_busy));
  assign close          = eof_close | truncate;
  assign pulse_in_range = ({1'b0, word_data[38:32]} < 8'(PULSE_DEPTH));
  assign word_done      = discard | peak_store | eof_close | config_apply;

  // ==========================================================================
  // Configuration
  // ==========================================================================
  assign request_pulse  = frame_open & word_pulse & config_apply & pulse_in_range;
  assign request_cstore = frame_open & word_cstore & config_apply;

  // START restarts the microprogram even with the flag already set
  assign request_restart = word_start & config_apply;

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      configured    <= 1'b0;
      threshold     <= '0;
      windows       <= '0;
      shift         <= '0;
      window_origin <= '0;
    end else if (config_apply) begin
      if (word_start) begin
        configured <= 1'b1;
      end
      if (word_cstore) begin
        configured <= 1'b0;
      end
      if (word_setup) begin
        threshold     <= word_data[7:0];
        windows       <= word_data[15:8];
        shift         <= (word_data[19:16] > 4'd13) ? 4'd13 : word_data[19:16];
        window_origin <= word_data[47:24];
      end
    end
  end

  // Pulse and control-store writes and restart, one cycle each
  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      pulse_write  <= 1'b0;
      pulse_index  <= '0;
      pulse_time   <= '0;
      cstore_write <= 1'b0;
      cstore_addr  <= '0;
      cstore_half  <= 1'b0;
      cstore_data  <= '0;
      restart      <= 1'b0;
    end else begin
      pulse_write  <= request_pulse;
      cstore_write <= request_cstore;
      restart      <= request_restart;
      if (request_pulse) begin
        pulse_index <= word_data[32 +: PULSE_BITS];
        pulse_time  <= word_data[TIME_BITS-1:0];
      end
      if (request_cstore) begin
        cstore_addr <= word_data[37:32];
        cstore_half <= word_data[40];
        cstore_data <= word_data[31:0];
      end
    end
  end

  // ==========================================================================
  // Frame fill and statistics
  // ==========================================================================
  logic [15:0]      fill_overflow;
  logic [15:0]      discard_count;
  logic [1:0][9:0]  frame_peaks;
  logic [1:0][15:0] frame_overflow;
  logic [1:0][15:0] frame_discarded;
  logic [1:0]       frame_truncated;

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      filling         <= 1'b0;
      draining        <= 1'b0;
      fill_select     <= 1'b0;
      fill_count      <= '0;
      fill_overflow   <= '0;
      discard_count   <= '0;
      frame_peaks     <= '0;
      frame_overflow  <= '0;
      frame_discarded <= '0;
      frame_truncated <= '0;
    end else begin
      if (discard) begin
        discard_count <= discard_count + {15'd0, ~&discard_count};
        if (word_eof) begin
          draining <= 1'b0;
        end
      end

      if (peak_store) begin
        filling <= 1'b1;
      end
      if (peak_write) begin
        fill_count <= fill_count + 10'd1;
      end
      if (peak_over) begin
        fill_overflow <= fill_overflow + {15'd0, ~&fill_overflow};
      end

      // The discarded words all precede the first peak of the frame
      if (close) begin
        frame_peaks[fill_select]     <= fill_count;
        frame_overflow[fill_select]  <= fill_overflow;
        frame_discarded[fill_select] <= discard_count;
        frame_truncated[fill_select] <= truncate;
        fill_select                  <= ~fill_select;
        filling                      <= 1'b0;
        fill_count                   <= '0;
        fill_overflow                <= '0;
        discard_count                <= '0;
      end
      if (truncate) begin
        draining <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ping-pong buffer states
  // ==========================================================================
  // A release takes effect once assignment is neither busy nor starting.
  // Assignment reads the frame, its peak count and the configuration until
  // its busy flag clears, so until then the frame stays in decode and the
  // other buffer is not offered.
  logic take_next;
  logic release_asked;
  logic release_waiting;
  logic release_now;

  assign release_asked = release_frame | release_waiting;
  assign release_now   = release_asked & ~assign_busy & ~start_assign;
  assign frame_ready   = pending[~decode_select] & ~release_waiting;
  assign take_next     = take_frame & frame_ready;

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= '0;
      decoding        <= '0;
      decode_select   <= 1'b1;
      release_waiting <= 1'b0;
    end else begin
      release_waiting <= release_asked & ~release_now;
      if (close) begin
        pending[fill_select] <= 1'b1;
      end
      if (take_next) begin
        pending[~decode_select]  <= 1'b0;
        decoding[~decode_select] <= 1'b1;
        decode_select            <= ~decode_select;
      end
      if (release_now) begin
        decoding[decode_select] <= 1'b0;
      end
    end
  end

  assign frame_count    = frame_peaks[decode_select];
  assign stat_peaks     = frame_peaks[decode_select];
  assign stat_overflow  = frame_overflow[decode_select];
  assign stat_discarded = frame_discarded[decode_select];
  assign stat_truncated = frame_truncated[decode_select];

  // ==========================================================================
  // Clock requests
  // ==========================================================================
  assign request_decode = any_busy;
  assign request_frame  = input_valid
                        | ~skid_empty
                        | word_valid
                        | filling
                        | any_busy
                        | pulse_write
                        | cstore_write;

  // ==========================================================================
  // Frame memory ports
  // ==========================================================================
  logic                 decode_request;
  logic                 decode_any;
  logic [PEAK_BITS-1:0] decode_addr;
  logic [1:0]           ram_enable;
  logic [1:0]           ram_write;
  logic [1:0]           ram_read;
  logic [1:0][8:0]      ram_addr;
  logic [1:0]           ram_claim;
  logic [1:0]           ram_whole;
  logic [WORD_BITS-1:0] ram_word;
  logic [1:0]           fill_hit;
  logic [1:0]           decode_hit;

  assign decode_request = pass_read | assign_read;
  assign decode_any     = decode_request | assign_claim;
  assign decode_addr    = (assign_read | assign_claim) ? assign_addr : pass_addr;
  assign fill_hit[0]    = peak_write & ~fill_select;
  assign fill_hit[1]    = peak_write & fill_select;
  assign decode_hit     = {2{decode_any}} & decoding;

  // Macro input registers
  // A peak writes the whole word with the claim flag clear. A claim writes
  // the flag alone through the bit mask.
  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= '0;
      ram_read   <= '0;
      ram_addr   <= '0;
      ram_claim  <= '0;
      ram_whole  <= '0;
      ram_word   <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        ram_enable[buffer] <= fill_hit[buffer] | decode_hit[buffer];
        ram_write[buffer]  <= fill_hit[buffer] | (decode_hit[buffer] & assign_claim);
        ram_read[buffer]   <= decode_hit[buffer] & decode_request;
        if (fill_hit[buffer]) begin
          ram_addr[buffer]  <= fill_count[8:0];
          ram_claim[buffer] <= 1'b0;
          ram_whole[buffer] <= 1'b1;
        end else if (decode_hit[buffer]) begin
          ram_addr[buffer]  <= decode_addr;
          ram_claim[buffer] <= 1'b1;
          ram_whole[buffer] <= 1'b0;
        end
      end
      if (peak_write) begin
        ram_word <= word_data;
      end
    end
  end

  assign frame0_enable     = ram_enable[0];
  assign frame0_write      = ram_write[0];
  assign frame0_read       = ram_read[0];
  assign frame0_addr       = ram_addr[0];
  assign frame0_write_data = {15'd0, ram_claim[0], ram_word};
  assign frame0_write_mask = {{15{ram_whole[0]}}, 1'b1, {WORD_BITS{ram_whole[0]}}};

  assign frame1_enable     = ram_enable[1];
  assign frame1_write      = ram_write[1];
  assign frame1_read       = ram_read[1];
  assign frame1_addr       = ram_addr[1];
  assign frame1_write_data = {15'd0, ram_claim[1], ram_word};
  assign frame1_write_mask = {{15{ram_whole[1]}}, 1'b1, {WORD_BITS{ram_whole[1]}}};

  // Read data, registered at once
  // Bits 63:49 are written as zero, so they are not captured.
  logic [DATA_BITS-1:0] read_data0;
  logic [DATA_BITS-1:0] read_data1;

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      read_data0 <= '0;
      read_data1 <= '0;
    end else begin
      read_data0 <= frame0_read_data[DATA_BITS-1:0];
      read_data1 <= frame1_read_data[DATA_BITS-1:0];
    end
  end

  assign frame_data = {15'd0, decode_select ? read_data1 : read_data0};

endmodule
