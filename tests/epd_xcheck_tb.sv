// ============================================================================
// epd_xcheck_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module epd_xcheck_tb;

  import epd_pkg::*;

  localparam real SMP_PERIOD   = 8.333;
  localparam real LINK_PERIOD  = 10.0;
  localparam real LINK_START   = 3.1;
  localparam real RESET_LENGTH = 100.0;
  localparam real DRIVE_DELAY  = 1.0;
  localparam int  IDLE_CYCLES  = 600;
  localparam int  TAIL_CYCLES  = 300;
  localparam int  CYCLE_LIMIT  = 40000;
  localparam int  REPORT_LIMIT = 10;
  localparam int  WORD_LIMIT   = 1024;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_smp    = 1'b0;
  logic        clk_link   = 1'b0;
  logic        clk_scan   = 1'b0;
  logic        rst_smp_n  = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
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
  // Clocks
  // ==========================================================================

  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;

  initial begin
    #(LINK_START);
    forever begin
      clk_link = ~clk_link;
      #(LINK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit checking      = 1'b0;
  int smp_checks    = 0;
  int link_checks   = 0;
  int unknown_count = 0;
  int records       = 0;
  bit trailer_seen  = 1'b0;

  task automatic unknown(input string name, input logic [63:0] value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("unknown %s = %h at %0.1f ns", name, value, $realtime);
  endtask

  // Outputs come from registers, so they are sampled half a cycle after the edge
  always @(negedge clk_smp) begin
    if (checking) begin
      smp_checks++;
      if ((^pk_ready) === 1'bx)
        unknown("pk_ready", {63'h0, pk_ready});
      if ((^scan_out) === 1'bx)
        unknown("scan_out", {56'h0, scan_out});
    end
  end

  always @(negedge clk_link) begin
    if (checking) begin
      link_checks++;
      if ((^ro_valid) === 1'bx)
        unknown("ro_valid", {63'h0, ro_valid});
      if (ro_valid === 1'b1 && (^ro_data) === 1'bx)
        unknown("ro_data", ro_data);
    end
  end

  always @(posedge clk_link) begin
    if (checking && ro_valid === 1'b1 && ro_ready) begin
      records++;
      if (ro_data[63:60] === KIND_FRAME_TRAILER)
        trailer_seen = 1'b1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [63:0] words [WORD_LIMIT];
  int          word_count;
  int          sent = 0;

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  initial begin : main
    string case_file = "tests/cases/small/stimulus.hex";
    int    waited    = 0;

    void'($value$plusargs("case=%s", case_file));
    for (int index = 0; index < WORD_LIMIT; index++)
      words[index] = 'x;
    $readmemh(case_file, words);
    word_count = int'(words[0]);
    if ((^words[0]) === 1'bx || word_count < 1 || word_count >= WORD_LIMIT) begin
      $display("summary: cannot read %s", case_file);
      $finish;
    end

    // Both resets after time 0, so that every flop sees the edge
    #1.0;
    rst_smp_n  = 1'b0;
    rst_link_n = 1'b0;
    #(RESET_LENGTH);
    rst_smp_n  = 1'b1;
    rst_link_n = 1'b1;
    checking   = 1'b1;

    // Idle inputs, then the case's configuration and frame
    smp_cycles(IDLE_CYCLES);
    ro_ready = 1'b1;
    while (sent < word_count && waited < CYCLE_LIMIT) begin
      #(DRIVE_DELAY);
      pk_valid = 1'b1;
      pk_data  = words[sent + 1];
      @(posedge clk_smp);
      waited++;
      if (pk_ready === 1'b1)
        sent++;
    end
    #(DRIVE_DELAY);
    pk_valid = 1'b0;
    pk_data  = 64'h0;

    while (!trailer_seen && waited < CYCLE_LIMIT) begin
      @(posedge clk_smp);
      waited++;
    end
    smp_cycles(TAIL_CYCLES);

    $display("summary: %0d clk_smp and %0d clk_link edges checked, %0d unknown, %0d of %0d words sent, %0d records, frame trailer %0d",
             smp_checks, link_checks, unknown_count, sent, word_count, records, trailer_seen);
    $finish;
  end

endmodule
