// ============================================================================
// epd_bank.sv
// Histogram bank: read, add and forward, write back
// ============================================================================

module epd_bank
  import epd_pkg::*;
(
  input  logic                 clk_vote,
  input  logic                 rst_n,
  input  logic                 scan_hold,

  input  logic                 vote_valid,
  input  logic [BANK_ADDR-1:0] vote_addr,
  input  logic [AMP_BITS-1:0]  vote_amp,

  input  logic                 scan_read,
  input  logic [BANK_ADDR-1:0] scan_addr,
  output logic [31:0]          scan_data,

  output logic                 clearing,
  output logic                 busy
);

  localparam int COUNT_BITS = 8;
  localparam int SUM_BITS   = 24;

  // Saturating count [7:0] and intensity sum [31:8]
  function automatic logic [31:0] accumulate(input logic [31:0]         word,
                                             input logic [AMP_BITS-1:0] amp,
                                             input logic                count_up);
    logic [SUM_BITS:0]     sum;
    logic [COUNT_BITS-1:0] count;
    sum   = {1'b0, word[31:COUNT_BITS]} + {{(SUM_BITS + 1 - AMP_BITS){1'b0}}, amp};
    count = word[COUNT_BITS-1:0] + {{(COUNT_BITS - 1){1'b0}}, count_up & ~&word[COUNT_BITS-1:0]};
    return {sum[SUM_BITS-1:0] | {SUM_BITS{sum[SUM_BITS]}}, count};
  endfunction

  // --------------------------------------------------------------------------
  // Bank clear after reset
  // --------------------------------------------------------------------------
  logic                 clear_issue;
  logic [BANK_ADDR-1:0] clear_addr;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      clear_issue <= 1'b1;
      clear_addr  <= '0;
      clearing    <= 1'b1;
    end else begin
      if (clear_issue) begin
        clear_addr <= clear_addr + 1'b1;
      end
      if (clear_issue && &clear_addr) begin
        clear_issue <= 1'b0;
      end
      clearing <= clear_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 1: read port registers
  // --------------------------------------------------------------------------
  logic                 read_enable;
  logic [BANK_ADDR-1:0] read_addr;
  logic                 address_vote;
  logic                 address_scan;
  logic [AMP_BITS-1:0]  address_amp;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_addr    <= '0;
      address_vote <= 1'b0;
      address_scan <= 1'b0;
      address_amp  <= '0;
    end else begin
      read_enable  <= vote_valid | scan_read;
      address_vote <= vote_valid;
      address_scan <= scan_read & ~vote_valid;
      address_amp  <= vote_valid ? vote_amp : '0;
      if (vote_valid) begin
        read_addr <= vote_addr;
      end else if (scan_read) begin
        read_addr <= scan_addr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 2: macro samples the read
  // --------------------------------------------------------------------------
  logic                 access_vote;
  logic                 access_scan;
  logic [BANK_ADDR-1:0] access_addr;
  logic [AMP_BITS-1:0]  access_amp;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      access_vote <= 1'b0;
      access_scan <= 1'b0;
      access_addr <= '0;
      access_amp  <= '0;
    end else begin
      access_vote <= address_vote;
      access_scan <= address_scan;
      access_addr <= read_addr;
      access_amp  <= address_amp;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 3: read data and the two older forwards
  // --------------------------------------------------------------------------
  // The read at edge 2 misses the writes of the three older operations, and
  // the oldest of them lands at that same edge, which leaves the read data
  // undefined. The two oldest are added during the read cycle, straight from
  // the write and retire registers, so that cycle 3 only selects. A scan
  // adds zero, so the forward also returns the plain word.
  logic [31:0]          ram_data;
  logic [31:0]          stored;
  logic                 update_vote;
  logic                 update_scan;
  logic                 update_write;
  logic [BANK_ADDR-1:0] update_addr;
  logic [AMP_BITS-1:0]  update_amp;
  logic                 near_hit;
  logic                 older_hit;
  logic [31:0]          older_result;

  logic                 write_enable;
  logic                 write_vote;
  logic [BANK_ADDR-1:0] write_addr;
  logic [31:0]          write_data;
  logic                 retire_enable;
  logic [BANK_ADDR-1:0] retire_addr;
  logic [31:0]          retire_data;

  logic                 near_match;
  logic                 middle_match;
  logic                 far_match;
  logic [31:0]          middle_result;
  logic [31:0]          far_result;

  assign update_write  = update_vote | update_scan;
  assign near_match    = update_write & (update_addr == access_addr);
  assign middle_match  = write_enable & (write_addr == access_addr);
  assign far_match     = retire_enable & (retire_addr == access_addr);
  assign middle_result = accumulate(write_data, access_amp, access_vote);
  assign far_result    = accumulate(retire_data, access_amp, access_vote);

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      update_vote  <= 1'b0;
      update_scan  <= 1'b0;
      update_addr  <= '0;
      update_amp   <= '0;
      near_hit     <= 1'b0;
      older_hit    <= 1'b0;
      older_result <= '0;
    end else begin
      update_vote  <= access_vote;
      update_scan  <= access_scan;
      update_addr  <= access_addr;
      update_amp   <= access_amp;
      near_hit     <= near_match;
      older_hit    <= middle_match | far_match;
      older_result <= middle_match ? middle_result : far_result;
    end
  end

  // Read data is captured every cycle with no logic in front of the register
  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= ram_data;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: add and forward
  // --------------------------------------------------------------------------
  // The one-cycle loop runs from the write-data register through one
  // saturating adder and the final select.
  logic [31:0] loop_result;
  logic [31:0] read_result;
  logic [31:0] result;
  logic        zero_next;

  assign loop_result = accumulate(write_data, update_amp, 1'b1);
  assign read_result = accumulate(stored, update_amp, 1'b1);

  assign result    = near_hit ? loop_result : (older_hit ? older_result : read_result);
  assign scan_data = near_hit ? write_data : (older_hit ? older_result : stored);
  assign zero_next = clear_issue | update_scan;

  // --------------------------------------------------------------------------
  // Edge 4: write port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_vote   <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else begin
      write_enable <= clear_issue | update_write;
      write_vote   <= update_vote;
      write_addr   <= clear_issue ? clear_addr : update_addr;
      write_data   <= zero_next ? 32'd0 : result;
    end
  end

  // Edge 5 write, held one more cycle for the oldest forward
  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      retire_enable <= 1'b0;
      retire_addr   <= '0;
      retire_data   <= '0;
    end else begin
      retire_enable <= write_enable;
      retire_addr   <= write_addr;
      retire_data   <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  epd_dual_ram u_ram (
    .scan_hold    (scan_hold),
    .read_clk     (clk_vote),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (ram_data),
    .write_clk    (clk_vote),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  assign busy = address_vote | access_vote | update_vote | write_vote;

endmodule
