// ============================================================================
// m91_assign_miter.sv
// Assignment unit against its mutant 91 copy
// ============================================================================

module m91_assign_miter
  import epd_pkg::*;
(
  input  logic                      clk_assign,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [7:0]                window,
  input  logic [TIME_BITS:0]        window_low,
  input  logic [7:0]                threshold,
  input  logic [3:0]                shift,
  input  logic [3:0][31:0]          scan_data,
  input  logic [63:0]               frame_data,
  input  logic [9:0]                frame_count,
  input  logic                      pointer_found,
  input  logic [PEAK_BITS-1:0]      pointer_value,
  input  logic [3:0][TIME_BITS-1:0] lane_time,
  input  logic                      fifo_full
);

  logic                      busy;
  logic                      busy_mutant;
  logic [11:0]               accepted_bins;
  logic [11:0]               accepted_bins_mutant;
  logic                      scan_read;
  logic                      scan_read_mutant;
  logic [BANK_ADDR-1:0]      scan_addr;
  logic [BANK_ADDR-1:0]      scan_addr_mutant;
  logic                      frame_read;
  logic                      frame_read_mutant;
  logic                      frame_claim;
  logic                      frame_claim_mutant;
  logic [PEAK_BITS-1:0]      frame_addr;
  logic [PEAK_BITS-1:0]      frame_addr_mutant;
  logic [PULSE_BITS-1:0]     pointer_index;
  logic [PULSE_BITS-1:0]     pointer_index_mutant;
  logic                      pointer_update;
  logic                      pointer_update_mutant;
  logic [PULSE_BITS-1:0]     update_index;
  logic [PULSE_BITS-1:0]     update_index_mutant;
  logic [PEAK_BITS-1:0]      update_pointer;
  logic [PEAK_BITS-1:0]      update_pointer_mutant;
  logic                      update_found;
  logic                      update_found_mutant;
  logic [GROUP_BITS-1:0]     read_group;
  logic [GROUP_BITS-1:0]     read_group_mutant;
  logic                      record_write;
  logic                      record_write_mutant;
  logic [63:0]               record_data;
  logic [63:0]               record_data_mutant;

  epd_assign u_original (
    .clk_assign     (clk_assign),
    .rst_n          (rst_n),
    .start          (start),
    .busy           (busy),
    .window         (window),
    .window_low     (window_low),
    .threshold      (threshold),
    .shift          (shift),
    .accepted_bins  (accepted_bins),
    .scan_read      (scan_read),
    .scan_addr      (scan_addr),
    .scan_data      (scan_data),
    .frame_read     (frame_read),
    .frame_claim    (frame_claim),
    .frame_addr     (frame_addr),
    .frame_data     (frame_data),
    .frame_count    (frame_count),
    .pointer_index  (pointer_index),
    .pointer_found  (pointer_found),
    .pointer_value  (pointer_value),
    .pointer_update (pointer_update),
    .update_index   (update_index),
    .update_pointer (update_pointer),
    .update_found   (update_found),
    .read_group     (read_group),
    .lane_time      (lane_time),
    .fifo_full      (fifo_full),
    .record_write   (record_write),
    .record_data    (record_data)
  );

  epd_assign_mutant u_mutant (
    .clk_assign     (clk_assign),
    .rst_n          (rst_n),
    .start          (start),
    .busy           (busy_mutant),
    .window         (window),
    .window_low     (window_low),
    .threshold      (threshold),
    .shift          (shift),
    .accepted_bins  (accepted_bins_mutant),
    .scan_read      (scan_read_mutant),
    .scan_addr      (scan_addr_mutant),
    .scan_data      (scan_data),
    .frame_read     (frame_read_mutant),
    .frame_claim    (frame_claim_mutant),
    .frame_addr     (frame_addr_mutant),
    .frame_data     (frame_data),
    .frame_count    (frame_count),
    .pointer_index  (pointer_index_mutant),
    .pointer_found  (pointer_found),
    .pointer_value  (pointer_value),
    .pointer_update (pointer_update_mutant),
    .update_index   (update_index_mutant),
    .update_pointer (update_pointer_mutant),
    .update_found   (update_found_mutant),
    .read_group     (read_group_mutant),
    .lane_time      (lane_time),
    .fifo_full      (fifo_full),
    .record_write   (record_write_mutant),
    .record_data    (record_data_mutant)
  );

  // Start from reset, and never start a busy unit
  logic started = 1'b0;

  always_ff @(posedge clk_assign) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifndef ANY_START
    if (busy) begin
      assume (!start);
    end
`endif
  end

`ifndef ANY_START
  // Both copies hold the same state
  always_comb begin
    if (started && rst_n) begin
      assert (u_original.busy            == u_mutant.busy);
      assert (u_original.accepted_bins   == u_mutant.accepted_bins);
      assert (u_original.scan_read       == u_mutant.scan_read);
      assert (u_original.scan_addr       == u_mutant.scan_addr);
      assert (u_original.scan_next       == u_mutant.scan_next);
      assert (u_original.scan_flight     == u_mutant.scan_flight);
      assert (u_original.queue_count     == u_mutant.queue_count);
      assert (u_original.queue_head      == u_mutant.queue_head);
      assert (u_original.queue_mask      == u_mutant.queue_mask);
      assert (u_original.queue_words     == u_mutant.queue_words);
      assert (u_original.head_addr       == u_mutant.head_addr);
      assert (u_original.bin_active      == u_mutant.bin_active);
      assert (u_original.bin_index       == u_mutant.bin_index);
      assert (u_original.bin_votes       == u_mutant.bin_votes);
      assert (u_original.bin_sum         == u_mutant.bin_sum);
      assert (u_original.offset_low      == u_mutant.offset_low);
      assert (u_original.offset_high     == u_mutant.offset_high);
      assert (u_original.base_low        == u_mutant.base_low);
      assert (u_original.base_high       == u_mutant.base_high);
      assert (u_original.prepare_next    == u_mutant.prepare_next);
      assert (u_original.pointer_index   == u_mutant.pointer_index);
      assert (u_original.lookup_valid    == u_mutant.lookup_valid);
      assert (u_original.table_valid     == u_mutant.table_valid);
      assert (u_original.fetched_valid   == u_mutant.fetched_valid);
      assert (u_original.fetched_pulse   == u_mutant.fetched_pulse);
      assert (u_original.fetched_pointer == u_mutant.fetched_pointer);
      assert (u_original.fetched_time    == u_mutant.fetched_time);
      assert (u_original.context_valid   == u_mutant.context_valid);
      assert (u_original.context_pulse   == u_mutant.context_pulse);
      assert (u_original.context_pointer == u_mutant.context_pointer);
      assert (u_original.context_low     == u_mutant.context_low);
      assert (u_original.context_high    == u_mutant.context_high);
      assert (u_original.frame_read      == u_mutant.frame_read);
      assert (u_original.frame_claim     == u_mutant.frame_claim);
      assert (u_original.frame_addr      == u_mutant.frame_addr);
      assert (u_original.request_last    == u_mutant.request_last);
      assert (u_original.read_next       == u_mutant.read_next);
      assert (u_original.pulse_active    == u_mutant.pulse_active);
      assert (u_original.pulse_current   == u_mutant.pulse_current);
      assert (u_original.limit_low       == u_mutant.limit_low);
      assert (u_original.limit_high      == u_mutant.limit_high);
      assert (u_original.tag_valid       == u_mutant.tag_valid);
      assert (u_original.tag_last        == u_mutant.tag_last);
      assert (u_original.tag_addr        == u_mutant.tag_addr);
      assert (u_original.check_valid     == u_mutant.check_valid);
      assert (u_original.check_skip      == u_mutant.check_skip);
      assert (u_original.check_stop      == u_mutant.check_stop);
      assert (u_original.check_claimed   == u_mutant.check_claimed);
      assert (u_original.check_last      == u_mutant.check_last);
      assert (u_original.check_addr      == u_mutant.check_addr);
      assert (u_original.pointer_update  == u_mutant.pointer_update);
      assert (u_original.update_index    == u_mutant.update_index);
      assert (u_original.update_pointer  == u_mutant.update_pointer);
      assert (u_original.update_found    == u_mutant.update_found);
      assert (u_original.clean           == u_mutant.clean);
      assert (u_original.divider_state   == u_mutant.divider_state);
      assert (u_original.divider_step    == u_mutant.divider_step);
      assert (u_original.product         == u_mutant.product);
      assert (u_original.multiplier      == u_mutant.multiplier);
      assert (u_original.divider_sum     == u_mutant.divider_sum);
      assert (u_original.divisor         == u_mutant.divisor);
      assert (u_original.record_clean    == u_mutant.record_clean);
      assert (u_original.record_bin      == u_mutant.record_bin);
      assert (u_original.record_write    == u_mutant.record_write);
    end
  end

  // Queue of the original: slots outside it hold no accepted bin, and every
  // read issued is in flight, queued or passed
  always_comb begin
    if (started && rst_n) begin
      assert (u_original.queue_count <= 3'd4);
      for (int entry = 0; entry < 4; entry++) begin
        if (2'(entry - u_original.queue_head) >= u_original.queue_count[1:0] && u_original.queue_count != 3'd4) begin
          assert (u_original.queue_mask[entry] == 4'd0);
        end
      end
      assert (u_original.scan_next == u_original.head_addr + 10'(u_original.queue_count) + 10'(u_original.scan_read)
                                      + 10'(u_original.scan_flight[0]) + 10'(u_original.scan_flight[1])
                                      + 10'(u_original.scan_flight[2]));
      assert (u_original.scan_next <= 10'd512);
      if (!u_original.busy) begin
        assert (u_original.queue_count == 3'd0);
        assert (u_original.scan_flight == 3'd0);
        assert (!u_original.scan_read);
        assert (!u_original.bin_active);
      end
    end
  end
`endif

  // Outputs
  always_comb begin
    if (started) begin
      assert (busy           == busy_mutant);
      assert (accepted_bins  == accepted_bins_mutant);
      assert (scan_read      == scan_read_mutant);
      assert (scan_addr      == scan_addr_mutant);
      assert (frame_read     == frame_read_mutant);
      assert (frame_claim    == frame_claim_mutant);
      assert (frame_addr     == frame_addr_mutant);
      assert (pointer_index  == pointer_index_mutant);
      assert (pointer_update == pointer_update_mutant);
      assert (update_index   == update_index_mutant);
      assert (update_pointer == update_pointer_mutant);
      assert (update_found   == update_found_mutant);
      assert (read_group     == read_group_mutant);
      assert (record_write   == record_write_mutant);
      assert (record_data    == record_data_mutant);
    end
  end

endmodule
