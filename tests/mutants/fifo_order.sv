// ============================================================================
// fifo_order.sv
// Reset and pointer order invariants of one FIFO copy
// ============================================================================

// Each pointer is measured by how far it lags the write pointer, modulo 1024.
// With both resets high the lags grow along the path of the read pointer
// into clk_smp and of the write pointer into clk_link, so no pointer passes
// the next one. A reset clears each side after a fixed count of edges of the
// other clock, which the edge counters of the miter give. The registers of
// the macro write port clear at a write-side edge, not with the reset, so
// their invariants hold from the second clk_smp edge of a clk_smp reset. The
// first edge may still sample the reset high.
//
// Without ALMOST_FULL the reset invariants are proved. With it they are
// assumed, as proved by the run without it, and the order is proved.
module fifo_order (
  input  logic       clk_smp,
  input  logic       clk_link,
  input  logic       past_valid,
  input  logic       rst_smp_n,
  input  logic       rst_link_n,
  input  logic [3:0] smp_edges_in_smp_reset,
  input  logic [3:0] smp_edges_in_link_reset,
  input  logic [3:0] link_edges_in_smp_reset,
  input  logic       full_before,
  input  logic       request_before,

  input  logic       smp_release_first,
  input  logic       smp_rst_n,
  input  logic       link_release_first,
  input  logic       link_rst_n,
  input  logic       link_alive_first,
  input  logic       link_alive,
  input  logic       smp_alive_first,
  input  logic       smp_alive,
  input  logic       gate_enable,
  input  logic       clear_after,

  input  logic [9:0] write_count,
  input  logic [9:0] write_gray,
  input  logic       write_enable,
  input  logic       full,
  input  logic [8:0] write_address,
  input  logic [9:0] read_sync_first,
  input  logic [9:0] read_sync,
  input  logic [9:0] read_count_smp,

  input  logic [9:0] write_sync_first,
  input  logic [9:0] write_sync,
  input  logic [9:0] read_count,
  input  logic [9:0] read_gray,
  input  logic       read
);

  logic [9:0] write_written;
  logic [9:0] write_pointer;
  logic [9:0] shadow_sync_first;
  logic [9:0] shadow_sync;
  logic [9:0] shadow_copy;
  logic [9:0] shadow_write_sync_first;
  logic [9:0] shadow_write_sync;
  logic [9:0] ahead_copy;
  logic [9:0] ahead_sync;
  logic [9:0] ahead_sync_first;
  logic [9:0] ahead_read;
  logic [9:0] ahead_write_sync;
  logic [9:0] ahead_write_sync_first;
  logic       chain_in_link_reset;
  logic       chain_after_first_edge;
  logic       write_side_clear;
  logic       link_side_clear;
  logic       port_settled;

  assign write_written = write_count - {9'd0, write_enable};
  assign port_settled  = rst_smp_n || smp_edges_in_smp_reset >= 4'd2;

  // Binary value of the Gray write pointer. A clk_smp reset clears the
  // pointer at once and the write enable only at the next write-side edge.
  assign write_pointer = smp_rst_n ? write_written : '0;

  // Binary shadows of the synchronizer stages, so that no invariant decodes
  // a Gray value
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      shadow_sync_first <= '0;
      shadow_sync       <= '0;
      shadow_copy       <= '0;
    end else begin
      shadow_sync_first <= read_count;
      shadow_sync       <= shadow_sync_first;
      shadow_copy       <= shadow_sync;
    end
  end

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      shadow_write_sync_first <= '0;
      shadow_write_sync       <= '0;
    end else begin
      shadow_write_sync_first <= write_pointer;
      shadow_write_sync       <= shadow_write_sync_first;
    end
  end

  // Distance of each pointer behind the write pointer
  assign ahead_copy             = write_count - read_count_smp;
  assign ahead_sync             = write_count - shadow_sync;
  assign ahead_sync_first       = write_count - shadow_sync_first;
  assign ahead_read             = write_count - read_count;
  assign ahead_write_sync       = write_count - shadow_write_sync;
  assign ahead_write_sync_first = write_count - shadow_write_sync_first;

  // Link side already cleared, clk_smp side still holding its copies
  assign chain_in_link_reset = ahead_copy <= 10'd509
                             && ahead_sync <= ahead_copy
                             && ahead_sync_first <= ahead_sync;

  assign chain_after_first_edge = ahead_copy <= 10'd509
                                && ahead_sync <= ahead_copy;

  assign write_side_clear = write_count == '0 && write_gray == '0 && !write_enable && !full;
  assign link_side_clear  = write_sync_first == '0 && write_sync == '0 && read_count == '0 && !read;

`ifdef ALMOST_FULL
  `define RESET_CHECK assume
`else
  `define RESET_CHECK assert
`endif

  always_comb begin
    if (past_valid) begin
      // Pointer pairs
      `RESET_CHECK (read_gray == (read_count ^ (read_count >> 1)));
      `RESET_CHECK (write_gray == (write_pointer ^ (write_pointer >> 1)));
      if (port_settled) begin
        `RESET_CHECK (!write_enable || write_address == write_written[8:0]);
      end

      // Write port idle in a clk_smp reset
      if (!rst_smp_n && port_settled) begin
        `RESET_CHECK (!write_enable && write_address == '0);
      end

      // Gate request
      `RESET_CHECK (!smp_rst_n || !request_before || gate_enable);
      `RESET_CHECK (!smp_rst_n || !write_enable || gate_enable);

      // Synchronizer stages after a release
      if (rst_smp_n && !smp_release_first) begin
        `RESET_CHECK (!smp_rst_n);
      end
      if (rst_link_n && !link_release_first) begin
        `RESET_CHECK (!link_rst_n);
      end
      if (rst_link_n && !link_alive_first) begin
        `RESET_CHECK (!link_alive);
      end
      if (rst_smp_n && rst_link_n && !smp_alive_first) begin
        `RESET_CHECK (!smp_alive);
      end

      // rst_link_n low, link side cleared at once and clk_smp side in turn
      if (!link_alive_first) begin
        `RESET_CHECK (read_sync_first == '0);
      end
      if (!link_alive) begin
        `RESET_CHECK (read_sync == '0);
      end
      if (clear_after) begin
        `RESET_CHECK (read_count_smp == '0);
      end
      if (!rst_link_n && smp_edges_in_link_reset >= 4'd2) begin
        `RESET_CHECK (!link_alive_first);
      end
      if (!rst_link_n && smp_edges_in_link_reset >= 4'd3) begin
        `RESET_CHECK (!link_alive);
      end
      if (!rst_link_n && smp_edges_in_link_reset >= 4'd4) begin
        `RESET_CHECK (gate_enable && read_count_smp == '0);
      end
      if (!rst_link_n && smp_edges_in_link_reset >= 4'd5) begin
        `RESET_CHECK (write_side_clear);
      end
      if (rst_smp_n && (rst_link_n || link_alive_first) && !link_alive) begin
        `RESET_CHECK (write_side_clear && link_side_clear && read_count_smp == '0);
      end

      // rst_smp_n low, clk_smp side cleared at once and link side in turn
      if (!rst_smp_n && link_edges_in_smp_reset >= 4'd2) begin
        `RESET_CHECK (!smp_alive_first && write_sync_first == '0);
      end
      if (!rst_smp_n && link_edges_in_smp_reset >= 4'd3) begin
        `RESET_CHECK (!smp_alive && write_sync == '0);
      end
      if (!rst_smp_n && link_edges_in_smp_reset >= 4'd4) begin
        `RESET_CHECK (link_side_clear);
      end
      if (rst_smp_n && !smp_rst_n) begin
        `RESET_CHECK (link_side_clear);
      end
      if (rst_smp_n && rst_link_n && !smp_alive) begin
        `RESET_CHECK (read_count == '0 && !read && read_sync_first == '0 && read_sync == '0 && read_count_smp == '0);
      end
    end
  end

`ifdef ALMOST_FULL
  always_comb begin
    if (past_valid) begin
      // Shadows
      assert (read_sync_first == (shadow_sync_first ^ (shadow_sync_first >> 1)));
      assert (read_sync == (shadow_sync ^ (shadow_sync >> 1)));
      assert (read_count_smp == shadow_copy);
      assert (write_sync_first == (shadow_write_sync_first ^ (shadow_write_sync_first >> 1)));
      assert (write_sync == (shadow_write_sync ^ (shadow_write_sync >> 1)));
      assert (!smp_rst_n || !full || gate_enable);

      // Order with both resets high
      if (rst_smp_n && rst_link_n) begin
        assert (ahead_copy <= 10'd509);
        assert (ahead_sync <= ahead_copy);
        assert (ahead_sync_first <= ahead_sync);
        assert (ahead_read <= ahead_sync_first);
        assert (ahead_write_sync <= ahead_read);
        assert (ahead_write_sync_first <= ahead_write_sync);
        assert ({9'd0, write_enable} <= ahead_write_sync_first);
        assert (!read || read_count != shadow_write_sync);
      end

      // Almost-full count
      if (smp_rst_n && link_alive && !full) begin
        assert (ahead_copy <= 10'd507);
      end
      if (smp_rst_n && link_alive && !full_before) begin
        assert (ahead_copy <= 10'd508);
      end

      // Order while rst_link_n is low and the clk_smp side still holds pointers
      if (rst_smp_n && !rst_link_n && link_alive_first) begin
        assert (chain_in_link_reset);
      end
      if (rst_smp_n && !rst_link_n && !link_alive_first && link_alive) begin
        assert (chain_after_first_edge);
      end
    end
  end
`endif

endmodule
