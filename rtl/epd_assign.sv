// ============================================================================
// epd_assign.sv
// Threshold scan, peak re-read, claim and rescale
// ============================================================================

module epd_assign
  import epd_pkg::*;
(
  input  logic                       clk_assign,
  input  logic                       rst_n,

  input  logic                       start,
  output logic                       busy,
  input  logic [7:0]                 window,
  input  logic [TIME_BITS:0]         window_low,
  input  logic [7:0]                 threshold,
  input  logic [3:0]                 shift,
  output logic [11:0]                accepted_bins,

  output logic                       scan_read,
  output logic [BANK_ADDR-1:0]       scan_addr,
  input  logic [3:0][31:0]           scan_data,

  output logic                       frame_read,
  output logic                       frame_claim,
  output logic [PEAK_BITS-1:0]       frame_addr,
  input  logic [63:0]                frame_data,
  input  logic [9:0]                 frame_count,

  output logic [PULSE_BITS-1:0]      pointer_index,
  input  logic                       pointer_found,
  input  logic [PEAK_BITS-1:0]       pointer_value,
  output logic                       pointer_update,
  output logic [PULSE_BITS-1:0]      update_index,
  output logic [PEAK_BITS-1:0]       update_pointer,
  output logic                       update_found,

  output logic [GROUP_BITS-1:0]      read_group,
  input  logic [3:0][TIME_BITS-1:0]  lane_time,

  input  logic                       fifo_full,
  output logic                       record_write,
  output logic [63:0]                record_data
);

  localparam int QUEUE_DEPTH  = 4;
  localparam int COUNT_BITS   = 8;
  localparam int SUM_BITS     = 24;
  localparam int OFFSET_BITS  = 25;
  localparam int BASE_BITS    = 26;
  localparam int LIMIT_BITS   = 27;
  localparam int INDEX_BITS   = PULSE_BITS + 1;
  localparam int PRODUCT_BITS = 32;

  localparam logic [INDEX_BITS-1:0] PULSE_END   = INDEX_BITS'(PULSE_DEPTH);
  localparam logic [9:0]            ADDR_END    = 10'd512;
  localparam logic [SUM_BITS-1:0]   SUM_MAX     = '1;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX   = '1;

  localparam logic [2:0] DIVIDER_IDLE     = 3'd0;
  localparam logic [2:0] DIVIDER_MULTIPLY = 3'd1;
  localparam logic [2:0] DIVIDER_CHECK    = 3'd2;
  localparam logic [2:0] DIVIDER_DIVIDE   = 3'd3;
  localparam logic [2:0] DIVIDER_RECORD   = 3'd4;

  // ==========================================================================
  // Threshold scan
  // ==========================================================================
  // Every bank word is cleared as it is read, so the results of reads still in
  // flight when a bin is accepted are caught in a four-entry queue. A read is
  // issued only while the queue stays empty, which bounds it to four entries.
  // An entry is kept from its arrival until the last accepted bin in it starts.
  logic [9:0]                                 scan_next;
  logic [2:0]                                 scan_flight;
  logic                                       arrival;
  logic [3:0]                                 arrival_accept;
  logic [3:0][COUNT_BITS-1:0]                 arrival_votes;
  logic [31:0]                                head_word;
  logic [2:0]                                 queue_count;
  logic [1:0]                                 queue_head;
  logic [1:0]                                 queue_tail;
  logic [3:0]                                 head_mask;
  logic [3:0][31:0]                           head_entry;
  logic [QUEUE_DEPTH-1:0][3:0]                queue_mask;
  logic [QUEUE_DEPTH-1:0][3:0][31:0]          queue_words;
  logic [9:0]                                 head_addr;
  logic                                       queue_empty;
  logic                                       push;
  logic                                       drop;
  logic                                       pop;
  logic [2:0]                                 count_kept;
  logic [2:0]                                 count_next;
  logic                                       scan_issue;
  logic                                       bin_active;
  logic                                       bin_start;
  logic [1:0]                                 bank_select;
  logic [3:0]                                 bank_first;
  logic [3:0]                                 head_rest;

  assign arrival = scan_flight[2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_accept
    assign arrival_votes[bank]  = scan_data[bank][COUNT_BITS-1:0];
    assign arrival_accept[bank] = (arrival_votes[bank] != '0) & (arrival_votes[bank] >= threshold);
  end

  assign queue_empty = (queue_count == 3'd0);
  assign queue_tail  = queue_head + queue_count[1:0];
  assign head_mask   = queue_mask[queue_head];
  assign head_entry  = queue_words[queue_head];
  assign push        = arrival & (~queue_empty | (|arrival_accept));
  assign drop        = arrival & queue_empty & ~(|arrival_accept);

  // Lowest accepted bin of the head entry
  always_comb begin
    bank_select = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (head_mask[bank]) begin
        bank_select = 2'(bank);
      end
    end
  end

  assign head_word  = head_entry[bank_select];
  assign bank_first = 4'b0001 << bank_select;
  assign head_rest  = head_mask & ~bank_first;
  assign bin_start  = busy & ~queue_empty & (|head_mask) & ~bin_active;
  assign pop        = ~queue_empty & (~(|head_mask) | (bin_start & ~(|head_rest)));
  assign count_kept = queue_count - {2'd0, pop};
  assign count_next = count_kept + {2'd0, push};
  assign scan_issue = busy & (scan_next != ADDR_END) & (count_next == 3'd0);

  // Bank reads
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      scan_read   <= 1'b0;
      scan_addr   <= '0;
      scan_next   <= '0;
      scan_flight <= '0;
    end else begin
      scan_flight <= {scan_flight[1:0], scan_read};
      scan_read   <= scan_issue;
      if (start) begin
        scan_next <= '0;
      end else if (scan_issue) begin
        scan_addr <= scan_next[BANK_ADDR-1:0];
        scan_next <= scan_next + 10'd1;
      end
    end
  end

  // Tail slot free on every arrival
  assert property (@(posedge clk_assign) disable iff (!rst_n) !(arrival && queue_count == 3'd4));

  // Result queue
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_mask  <= '0;
      queue_words <= '0;
      head_addr   <= '0;
    end else if (start) begin
      queue_count <= '0;
      queue_head  <= '0;
      head_addr   <= '0;
    end else begin
      queue_count <= count_next;
      if (pop | drop) begin
        head_addr <= head_addr + 10'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      // The tail slot is always free when a read arrives, so its words are
      // written without waiting for the accept compare, which keeps that
      // compare off the 512 word enables.
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (arrival && queue_tail == 2'(entry)) begin
          queue_words[entry] <= scan_data;
        end
        if (push && queue_tail == 2'(entry)) begin
          queue_mask[entry] <= arrival_accept;
        end else if (bin_start && queue_head == 2'(entry)) begin
          queue_mask[entry] <= head_rest;
        end
      end
    end
  end

  // ==========================================================================
  // Bin under re-read
  // ==========================================================================
  logic [BIN_BITS-1:0]    bin_index;
  logic [COUNT_BITS-1:0]  bin_votes;
  logic [SUM_BITS-1:0]    bin_sum;
  logic [OFFSET_BITS-1:0] offset_low;
  logic [OFFSET_BITS-1:0] offset_high;
  logic [BASE_BITS-1:0]   base_low;
  logic [BASE_BITS-1:0]   base_high;
  logic                   bin_finish;
  logic                   handoff;
  logic [COUNT_BITS-1:0]  clean;
  logic                   divider_idle;

  // Bin bounds relative to the pulse time
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      offset_low  <= '0;
      offset_high <= '0;
      base_low    <= '0;
      base_high   <= '0;
    end else begin
      offset_low  <= OFFSET_BITS'(bin_index) << shift;
      offset_high <= (OFFSET_BITS'(bin_index) + OFFSET_BITS'(1)) << shift;
      base_low    <= BASE_BITS'(window_low) + BASE_BITS'(offset_low);
      base_high   <= BASE_BITS'(window_low) + BASE_BITS'(offset_high);
    end
  end

  assign handoff = bin_finish & ((clean == '0) | divider_idle);

  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      bin_active    <= 1'b0;
      bin_index     <= '0;
      bin_votes     <= '0;
      bin_sum       <= '0;
      accepted_bins <= '0;
    end else if (start) begin
      bin_active    <= 1'b0;
      accepted_bins <= '0;
    end else if (bin_start) begin
      bin_active    <= 1'b1;
      bin_index     <= {head_addr[BANK_ADDR-1:0], bank_select};
      bin_votes     <= head_word[COUNT_BITS-1:0];
      bin_sum       <= head_word[31:COUNT_BITS];
      accepted_bins <= accepted_bins + 12'd1;
    end else if (handoff) begin
      bin_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Pulse preparation: pointer and pulse time, then the bin limits
  // ==========================================================================
  logic [INDEX_BITS-1:0]  prepare_next;
  logic                   lookup_valid;
  logic                   table_valid;
  logic                   prepare_issue;
  logic                   fetched_valid;
  logic [PULSE_BITS-1:0]  fetched_pulse;
  logic [PEAK_BITS-1:0]   fetched_pointer;
  logic [TIME_BITS-1:0]   fetched_time;
  logic                   fetched_move;
  logic                   context_valid;
  logic [PULSE_BITS-1:0]  context_pulse;
  logic [PEAK_BITS-1:0]   context_pointer;
  logic [LIMIT_BITS-1:0]  context_low;
  logic [LIMIT_BITS-1:0]  context_high;
  logic                   context_take;
  logic                   prepare_idle;

  // A pulse with no pointer is dropped as soon as the table answers
  assign fetched_move  = fetched_valid & (~context_valid | context_take);
  assign prepare_issue = (prepare_next != PULSE_END)
                       & ((table_valid & ~pointer_found) | fetched_move);
  assign prepare_idle  = (prepare_next == PULSE_END)
                       & ~lookup_valid
                       & ~table_valid
                       & ~fetched_valid
                       & ~context_valid;
  assign read_group    = pointer_index[PULSE_BITS-1:2];

  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      prepare_next  <= PULSE_END;
      pointer_index <= '0;
      lookup_valid  <= 1'b0;
      table_valid   <= 1'b0;
    end else begin
      table_valid <= lookup_valid;
      if (start) begin
        prepare_next <= PULSE_END;
        lookup_valid <= 1'b0;
      end else if (bin_start) begin
        prepare_next  <= INDEX_BITS'(1);
        pointer_index <= '0;
        lookup_valid  <= 1'b1;
      end else if (prepare_issue) begin
        prepare_next  <= prepare_next + INDEX_BITS'(1);
        pointer_index <= prepare_next[PULSE_BITS-1:0];
        lookup_valid  <= 1'b1;
      end else begin
        lookup_valid <= 1'b0;
      end
    end
  end

  // Pointer and pulse time of one pulse
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid   <= 1'b0;
      fetched_pulse   <= '0;
      fetched_pointer <= '0;
      fetched_time    <= '0;
    end else if (start) begin
      fetched_valid <= 1'b0;
    end else if (table_valid & pointer_found) begin
      fetched_valid   <= 1'b1;
      fetched_pulse   <= pointer_index;
      fetched_pointer <= pointer_value;
      fetched_time    <= lane_time[pointer_index[1:0]];
    end else if (fetched_move) begin
      fetched_valid <= 1'b0;
    end
  end

  // Bin limits of the pulse
  // The first pulse of a bin arrives here two edges after the bin start,
  // the same edge on which the bin base becomes valid.
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      context_valid   <= 1'b0;
      context_pulse   <= '0;
      context_pointer <= '0;
      context_low     <= '0;
      context_high    <= '0;
    end else if (start) begin
      context_valid <= 1'b0;
    end else if (fetched_move) begin
      context_valid   <= 1'b1;
      context_pulse   <= fetched_pulse;
      context_pointer <= fetched_pointer;
      context_low     <= LIMIT_BITS'(fetched_time) + LIMIT_BITS'(base_low);
      context_high    <= LIMIT_BITS'(fetched_time) + LIMIT_BITS'(base_high);
    end else if (context_take) begin
      context_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Peak re-read
  // ==========================================================================
  // Reads run ahead from the pointer one per cycle. When a peak stops the
  // pulse, the reads behind it are dropped, and the next pulse reads only
  // after the last claim of this one, so it sees every claim.
  logic                      pulse_active;
  logic [PULSE_BITS-1:0]     pulse_current;
  logic [LIMIT_BITS-1:0]     limit_low;
  logic [LIMIT_BITS-1:0]     limit_high;
  logic [PEAK_BITS-1:0]      read_next;
  logic [PEAK_BITS-1:0]      last_peak;
  logic                      request_last;
  logic [2:0]                tag_valid;
  logic [2:0]                tag_last;
  logic [2:0][PEAK_BITS-1:0] tag_addr;
  logic                      check_valid;
  logic                      check_skip;
  logic                      check_stop;
  logic                      check_claimed;
  logic                      check_last;
  logic [PEAK_BITS-1:0]      check_addr;
  logic                      check_take;
  logic                      claim_now;
  logic                      pulse_done;
  logic                      pulse_continues;
  logic                      start_now;
  logic                      read_now;
  logic [PEAK_BITS-1:0]      issue_addr;
  logic [LIMIT_BITS-1:0]     peak_time;

  assign last_peak       = PEAK_BITS'(frame_count - 10'd1);
  assign check_take      = check_valid & ~check_skip & ~check_stop;
  assign claim_now       = check_take & ~check_claimed;
  assign pulse_done      = check_valid & (check_stop | check_last);
  assign pulse_continues = pulse_active & ~pulse_done;
  assign start_now       = bin_active & context_valid & ~pulse_continues & ~claim_now;
  assign read_now        = pulse_continues & ~request_last & ~claim_now;
  assign context_take    = start_now;
  assign issue_addr      = start_now ? context_pointer : read_next;
  assign bin_finish      = bin_active & prepare_idle & ~pulse_active;

  // Requests to the decode frame
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      frame_read   <= 1'b0;
      frame_claim  <= 1'b0;
      frame_addr   <= '0;
      request_last <= 1'b0;
      read_next    <= '0;
    end else begin
      frame_read  <= start_now | read_now;
      frame_claim <= claim_now;
      if (claim_now) begin
        frame_addr <= check_addr;
      end else if (start_now | read_now) begin
        frame_addr   <= issue_addr;
        request_last <= (issue_addr == last_peak);
        read_next    <= issue_addr + PEAK_BITS'(1);
      end
    end
  end

  // Current pulse
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      pulse_active  <= 1'b0;
      pulse_current <= '0;
      limit_low     <= '0;
      limit_high    <= '0;
    end else if (start) begin
      pulse_active <= 1'b0;
    end else begin
      pulse_active <= start_now | pulse_continues;
      if (start_now) begin
        pulse_current <= context_pulse;
        limit_low     <= context_low;
        limit_high    <= context_high;
      end
    end
  end

  // Reads in flight, dropped when their pulse stops
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last  <= '0;
      tag_addr  <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], frame_read} & {3{~pulse_done}};
      tag_last  <= {tag_last[1:0], request_last};
      tag_addr  <= {tag_addr[1:0], frame_addr};
    end
  end

  // Peak class against the bin limits
  assign peak_time = LIMIT_BITS'(frame_data[TIME_BITS-1:0]);

  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      check_valid   <= 1'b0;
      check_skip    <= 1'b0;
      check_stop    <= 1'b0;
      check_claimed <= 1'b0;
      check_last    <= 1'b0;
      check_addr    <= '0;
    end else begin
      check_valid   <= tag_valid[2] & ~pulse_done;
      check_skip    <= (peak_time < limit_low);
      check_stop    <= (peak_time >= limit_high);
      check_claimed <= frame_data[48];
      check_last    <= tag_last[2];
      check_addr    <= tag_addr[2];
    end
  end

  // Pointer left at the stopping peak, none past the last peak
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      pointer_update <= 1'b0;
      update_index   <= '0;
      update_pointer <= '0;
      update_found   <= 1'b0;
    end else begin
      pointer_update <= pulse_done;
      if (pulse_done) begin
        update_index   <= pulse_current;
        update_pointer <= check_addr;
        update_found   <= check_stop;
      end
    end
  end

  // Clean count
  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      clean <= '0;
    end else if (bin_start) begin
      clean <= '0;
    end else if (claim_now) begin
      clean <= (clean == COUNT_MAX) ? COUNT_MAX : clean + COUNT_BITS'(1);
    end
  end

  // ==========================================================================
  // Rescale: value = sum * clean / votes
  // ==========================================================================
  // Shift-and-add multiply, then restoring division one quotient bit per
  // cycle. The clean count never exceeds the votes, so the quotient fits its
  // 24 bits. It is still saturated, caught before the division starts.
  logic [2:0]              divider_state;
  logic [4:0]              divider_step;
  logic [PRODUCT_BITS-1:0] product;
  logic [COUNT_BITS-1:0]   multiplier;
  logic [SUM_BITS-1:0]     divider_sum;
  logic [COUNT_BITS-1:0]   divisor;
  logic [COUNT_BITS-1:0]   record_clean;
  logic [BIN_BITS-1:0]     record_bin;
  logic [SUM_BITS-1:0]     addend;
  logic [COUNT_BITS+1:0]   trial;
  logic                    trial_fits;

  assign divider_idle = (divider_state == DIVIDER_IDLE);
  assign addend       = multiplier[COUNT_BITS-1] ? divider_sum : '0;
  assign trial        = {1'b0, product[PRODUCT_BITS-1:SUM_BITS-1]} - {2'b0, divisor};
  assign trial_fits   = ~trial[COUNT_BITS+1];

  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      divider_state <= DIVIDER_IDLE;
      divider_step  <= '0;
      product       <= '0;
      multiplier    <= '0;
      divider_sum   <= '0;
      divisor       <= '0;
      record_clean  <= '0;
      record_bin    <= '0;
      record_write  <= 1'b0;
    end else begin
      record_write <= 1'b0;
      case (divider_state)
        DIVIDER_IDLE: begin
          if (handoff && clean != '0) begin
            divider_state <= DIVIDER_MULTIPLY;
            divider_step  <= '0;
            product       <= '0;
            multiplier    <= clean;
            divider_sum   <= bin_sum;
            divisor       <= bin_votes;
            record_clean  <= clean;
            record_bin    <= bin_index;
          end
        end

        DIVIDER_MULTIPLY: begin
          product      <= {product[PRODUCT_BITS-2:0], 1'b0} + PRODUCT_BITS'(addend);
          multiplier   <= {multiplier[COUNT_BITS-2:0], 1'b0};
          divider_step <= divider_step + 5'd1;
          if (divider_step == 5'd7) begin
            divider_state <= DIVIDER_CHECK;
          end
        end

        DIVIDER_CHECK: begin
          divider_step <= '0;
          if (product[PRODUCT_BITS-1:SUM_BITS] >= divisor) begin
            product[SUM_BITS-1:0] <= SUM_MAX;
            divider_state         <= DIVIDER_RECORD;
          end else begin
            divider_state <= DIVIDER_DIVIDE;
          end
        end

        DIVIDER_DIVIDE: begin
          product[PRODUCT_BITS-1:SUM_BITS] <= trial_fits ? trial[COUNT_BITS-1:0]
                                                         : product[PRODUCT_BITS-2:SUM_BITS-1];
          product[SUM_BITS-1:0]            <= {product[SUM_BITS-2:0], trial_fits};
          divider_step                     <= divider_step + 5'd1;
          if (divider_step == 5'd23) begin
            divider_state <= DIVIDER_RECORD;
          end
        end

        DIVIDER_RECORD: begin
          if (!fifo_full) begin
            record_write  <= 1'b1;
            divider_state <= DIVIDER_IDLE;
          end
        end

        default: begin
          divider_state <= DIVIDER_IDLE;
        end
      endcase
    end
  end

  // The record registers hold until the divider is loaded again, which is
  // never before the edge that writes the record into the FIFO.
  assign record_data = {KIND_SPECIES,
                        1'b0,
                        window,
                        record_bin,
                        record_clean,
                        divisor,
                        product[SUM_BITS-1:0]};

  // ==========================================================================
  // Run control
  // ==========================================================================
  logic finished;

  assign finished = busy
                  & (head_addr == ADDR_END)
                  & ~bin_active
                  & divider_idle
                  & ~start;

  always_ff @(posedge clk_assign or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (busy & ~finished);
    end
  end

endmodule
