// ============================================================================
// epd_scan_tb.sv
// Shift test of the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module epd_scan_tb;

  localparam real SCAN_PERIOD  = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 256;
  localparam int  LENGTH_LIMIT = 4096;

  // ==========================================================================
  // Device under test in shift mode
  // ==========================================================================

  logic        clk_smp    = 1'b0;
  logic        clk_link   = 1'b0;
  logic        clk_scan   = 1'b0;
  logic        rst_smp_n  = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = 8'h00;
  logic [7:0]  scan_out;
  logic [63:0] pk_data    = 64'h0;
  logic        pk_valid   = 1'b0;
  logic        pk_ready;
  logic [63:0] ro_data;
  logic        ro_valid;
  logic        ro_ready   = 1'b0;

  epd_decoder dut (
    .clk_smp    (clk_smp),
    .clk_link   (clk_link),
    .clk_scan   (clk_scan),
    .rst_smp_n  (rst_smp_n),
    .rst_link_n (rst_link_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pk_data    (pk_data),
    .pk_valid   (pk_valid),
    .pk_ready   (pk_ready),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_ready   (ro_ready)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Cycle c starts with the falling edge at 40c ns, where scan_in changes, and
  // ends with the rising edge at 40c + 20 ns. scan_out is read at 40c + 10 ns,
  // so a chain of L flops shows in cycle c what entered in cycle c - L.
  int lengths [CHAINS];
  bit sent [CHAINS][LENGTH_LIMIT + PATTERN_BITS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_miss [CHAINS];

  initial begin : main
    int    longest;
    int    seed;
    int    length;
    string name;

    longest = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      length = 0;
      if (!$value$plusargs(name, length) || length < 1 || length > LENGTH_LIMIT) begin
        $display("summary: no usable length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      longest = length > longest ? length : longest;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_miss[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(0, 1);
        scan_in[chain] = sent[chain][cycle];
      end
      #(SCAN_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
          else if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
      end
      #(SCAN_PERIOD / 4.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d first_miss %0d",
               chain, lengths[chain], PATTERN_BITS, mismatches[chain], unknowns[chain], first_miss[chain]);
    $display("summary: %0d cycles shifted", longest + PATTERN_BITS);
    $finish;
  end

endmodule
