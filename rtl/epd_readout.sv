// ============================================================================
// epd_readout.sv
// Readout output stage with skid buffer
// ============================================================================

module epd_readout (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        smp_reset_link,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,

  output logic [63:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready
);

  // --------------------------------------------------------------------------
  // Output register and skid buffer
  // --------------------------------------------------------------------------
  // ro_ready goes straight to the load enables. A registered copy would be one
  // cycle late, so a word would be sent twice or lost.
  logic        out_valid;
  logic [63:0] out_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        arrival;
  logic        skid_live;
  logic        out_load;
  logic        skid_load;

  // A clk_smp reset drops the skid buffer and every read in flight
  assign arrival   = fifo_valid & ~smp_reset_link;
  assign skid_live = skid_valid & ~smp_reset_link;

  // The read credit below never lets a word arrive while the skid buffer is
  // full, so the skid buffer fills only while the output register holds.
  assign out_load  = ~out_valid | ro_ready;
  assign skid_load = arrival & ~out_load;

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_live | arrival;
      end
      skid_valid <= ~out_load & (skid_live | arrival);
    end
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_load & (skid_live | arrival)) begin
      out_data <= skid_live ? skid_data : fifo_data;
    end
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (skid_load) begin
      skid_data <= fifo_data;
    end
  end

  assign ro_valid = out_valid;
  assign ro_data  = out_data;

  // --------------------------------------------------------------------------
  // FIFO reads
  // --------------------------------------------------------------------------
  // Every word held or in flight owns one of the two places. A read is issued
  // only when a place stays free for its word even if ro_ready never rises.
  logic       read_wait;
  logic [2:0] committed;
  logic       room;

  assign committed = {2'd0, out_valid}
                   + {2'd0, skid_valid}
                   + {2'd0, fifo_valid}
                   + {2'd0, read_wait}
                   + {2'd0, fifo_read};

  assign room = (committed <= 3'd1) | (out_valid & ro_ready);

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      fifo_read <= room & ~fifo_empty;
      read_wait <= fifo_read;
    end
  end

endmodule
