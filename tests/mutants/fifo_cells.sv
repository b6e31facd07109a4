// ============================================================================
// fifo_cells.sv
// Proof models of the kit clock cells and FIFO macro wrapper
// ============================================================================

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

// Enable latch transparent while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The macro keeps one word, at a free but fixed address, and reads 0
// elsewhere. A miter ties the address of each macro to that of its twin, so
// equal words there prove equal contents everywhere.
module epd_dual_ram (
  input  logic        scan_hold,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [8:0]  watch;
  logic [31:0] word      = 32'd0;
  logic [31:0] read_word = 32'd0;

  free_constant u_watch (
    .q (watch)
  );

  always_ff @(posedge write_clk) begin
    if (write_enable && !scan_hold && write_addr == watch) begin
      word <= write_data;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable && !scan_hold) begin
      read_word <= (read_addr == watch) ? word : 32'd0;
    end
  end

  assign read_data = read_word;

endmodule
