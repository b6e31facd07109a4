// ============================================================================
// epd_pass.sv
// Window pass counters and peak issue
// ============================================================================

module epd_pass
  import epd_pkg::*;
(
  input  logic                  clk_vote,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [TIME_BITS:0]    window_low,
  input  logic [9:0]            frame_count,
  output logic                  busy,
  output logic [15:0]           pass_cycles,
  output logic [15:0]           stall_cycles,

  output logic                  frame_read,
  output logic [PEAK_BITS-1:0]  frame_addr,
  input  logic [63:0]           frame_data,

  output logic [GROUP_BITS-1:0] read_group,
  output logic                  peak_valid,
  output logic [TIME_BITS-1:0]  peak_time,
  output logic [AMP_BITS-1:0]   peak_amp,
  output logic [PEAK_BITS-1:0]  peak_index,
  output logic [GROUP_BITS-1:0] peak_group,
  output logic                  pointer_clear,

  input  logic                  stall,
  input  logic                  vote_busy
);

  // Register stages of the lanes behind the peak registers
  localparam int LANE_STAGES = 3;
  localparam int LAST_GROUP  = GROUPS - 1;

  // --------------------------------------------------------------------------
  // Frame reads, one in flight
  // --------------------------------------------------------------------------
  // A new peak is needed at most once every GROUPS cycles, and a request
  // reaches the staging register four edges after it is issued, so one read
  // in flight and one staged peak keep the groups back to back.
  logic [9:0]           fetch_index;
  logic [2:0]           flight;
  logic                 reads_left;
  logic                 in_flight;
  logic                 read_issue;

  logic                 staged_valid;
  logic [TIME_BITS-1:0] staged_time;
  logic [AMP_BITS-1:0]  staged_amp;
  logic [PEAK_BITS-1:0] staged_index;
  logic                 staged_take;

  assign reads_left = (fetch_index != frame_count);
  assign in_flight  = frame_read | (|flight);
  assign read_issue = busy & reads_left & ~in_flight & ~staged_valid;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      frame_read  <= 1'b0;
      frame_addr  <= '0;
      flight      <= '0;
    end else begin
      flight <= {flight[1:0], frame_read};
      if (start) begin
        fetch_index <= {9'd0, frame_count != 10'd0};
        frame_read  <= (frame_count != 10'd0);
        frame_addr  <= '0;
      end else if (read_issue) begin
        fetch_index <= fetch_index + 1'b1;
        frame_read  <= 1'b1;
        frame_addr  <= fetch_index[PEAK_BITS-1:0];
      end else begin
        frame_read  <= 1'b0;
      end
    end
  end

  // Staged peak
  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_time  <= '0;
      staged_amp   <= '0;
      staged_index <= '0;
    end else if (flight[2]) begin
      staged_valid <= 1'b1;
      staged_time  <= frame_data[23:0];
      staged_amp   <= frame_data[39:24];
      staged_index <= frame_addr;
    end else if (staged_take) begin
      staged_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Group issue
  // --------------------------------------------------------------------------
  logic                  issue;
  logic [GROUP_BITS-1:0] group;

  assign issue       = (group != '0) | staged_valid;
  assign staged_take = issue & (group == '0) & ~stall;
  assign read_group  = group;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      group      <= '0;
      peak_valid <= 1'b0;
      peak_group <= '0;
      peak_time  <= '0;
      peak_amp   <= '0;
      peak_index <= '0;
    end else if (!stall) begin
      peak_valid <= issue;
      peak_group <= group;
      if (staged_take) begin
        peak_time  <= staged_time;
        peak_amp   <= staged_amp;
        peak_index <= staged_index;
      end
      if (issue) begin
        group <= (group == GROUP_BITS'(LAST_GROUP)) ? '0 : group + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane drain and completion
  // --------------------------------------------------------------------------
  logic [LANE_STAGES-1:0] lane_stage;
  logic                   working;
  logic                   done;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      lane_stage <= '0;
    end else if (!stall) begin
      lane_stage <= {lane_stage[LANE_STAGES-2:0], peak_valid};
    end
  end

  assign working = reads_left
                 | in_flight
                 | staged_valid
                 | (group != '0)
                 | peak_valid
                 | (|lane_stage)
                 | vote_busy;
  assign done    = busy & ~working;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      pointer_clear <= 1'b0;
    end else begin
      busy          <= start | (busy & ~done);
      pointer_clear <= start;
    end
  end

  // --------------------------------------------------------------------------
  // Pass figures
  // --------------------------------------------------------------------------
  // Elapsed is 1 in the cycle of the first frame read request. The cycle
  // figure takes it in every cycle with a vote in flight, so it ends at the
  // cycle of the last bank write and stays 0 for a pass without votes.
  logic [15:0] elapsed;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      elapsed      <= '0;
      pass_cycles  <= '0;
      stall_cycles <= '0;
    end else if (start) begin
      elapsed      <= 16'd1;
      pass_cycles  <= '0;
      stall_cycles <= '0;
    end else if (busy) begin
      elapsed <= elapsed + {15'd0, ~&elapsed};
      if (vote_busy) begin
        pass_cycles <= elapsed;
      end
      if (stall) begin
        stall_cycles <= stall_cycles + {15'd0, ~&stall_cycles};
      end
    end
  end

endmodule
