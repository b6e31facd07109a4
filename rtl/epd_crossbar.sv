// ============================================================================
// epd_crossbar.sv
// Vote crossbar to four banks with conflict stall
// ============================================================================

module epd_crossbar
  import epd_pkg::*;
(
  input  logic                      clk_vote,
  input  logic                      rst_n,

  input  logic [3:0]                lane_valid,
  input  logic [3:0][BIN_BITS-1:0]  lane_bin,
  input  logic [3:0][AMP_BITS-1:0]  lane_amp,
  output logic                      stall,

  output logic [3:0]                bank_valid,
  output logic [3:0][BANK_ADDR-1:0] bank_addr,
  output logic [3:0][AMP_BITS-1:0]  bank_amp,
  output logic                      busy
);

  // --------------------------------------------------------------------------
  // Pending votes and lane pairs on one bank
  // --------------------------------------------------------------------------
  logic [3:0] served;
  logic [3:0] pending;
  logic [3:0] same_bank [4];

  assign pending = lane_valid & ~served;

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        same_bank[first][second] = pending[first]
                                 & pending[second]
                                 & (lane_bin[first][1:0] == lane_bin[second][1:0]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lowest lane first, stall while a bank has two
  // --------------------------------------------------------------------------
  logic [3:0] granted;

  assign granted[0] = pending[0];
  assign granted[1] = pending[1] & ~same_bank[0][1];
  assign granted[2] = pending[2] & ~same_bank[0][2] & ~same_bank[1][2];
  assign granted[3] = pending[3] & ~same_bank[0][3] & ~same_bank[1][3] & ~same_bank[2][3];

  assign stall = same_bank[0][1]
               | same_bank[0][2]
               | same_bank[0][3]
               | same_bank[1][2]
               | same_bank[1][3]
               | same_bank[2][3];

  // The lanes hold their outputs while stalled, so the lanes sent so far are
  // remembered until the last vote of the group leaves.
  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
    end else if (stall) begin
      served <= served | granted;
    end else begin
      served <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Bank output registers
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]           select;
    logic [BIN_BITS-1:0]  bin;
    logic [AMP_BITS-1:0]  amp;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        select[lane] = granted[lane] & (lane_bin[lane][1:0] == 2'(bank));
      end
    end

    always_comb begin
      bin = '0;
      amp = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bin = bin | ({BIN_BITS{select[lane]}} & lane_bin[lane]);
        amp = amp | ({AMP_BITS{select[lane]}} & lane_amp[lane]);
      end
    end

    always_ff @(posedge clk_vote or negedge rst_n) begin
      if (!rst_n) begin
        bank_valid[bank] <= 1'b0;
        bank_addr[bank]  <= '0;
        bank_amp[bank]   <= '0;
      end else begin
        bank_valid[bank] <= |select;
        if (|select) begin
          bank_addr[bank] <= bin[BIN_BITS-1:2];
          bank_amp[bank]  <= amp;
        end
      end
    end
  end

  assign busy = |bank_valid;

endmodule
