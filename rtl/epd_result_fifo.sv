// ============================================================================
// epd_result_fifo.sv
// Dual-clock result FIFO with Gray pointers
// ============================================================================

module epd_result_fifo
  import epd_pkg::*;
(
  input  logic        clk_fifo,
  input  logic        clk_smp_free,
  input  logic        clk_link,
  input  logic        smp_rst_n,
  input  logic        write_rst_n,
  input  logic        link_rst_n,
  input  logic        scan_hold,
  input  logic        link_reset_smp,
  input  logic        smp_reset_link,
  input  logic        decode_active,

  input  logic        write,
  input  logic [63:0] write_data,
  output logic        almost_full,
  output logic        request_fifo,

  input  logic        read,
  output logic        empty,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Write side, clk_fifo
  // --------------------------------------------------------------------------
  logic [9:0]  write_count;
  logic [9:0]  write_count_next;
  logic [9:0]  write_gray;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_word;
  logic [9:0]  read_gray;
  logic [9:0]  read_gray_smp;
  logic [9:0]  read_count_smp;
  logic [9:0]  used;
  // Kept as a net, so that the clear is the last gate ahead of the enable
  (* keep *) logic accept;
  logic        full;

  // A write while the link side is in reset is dropped
  assign accept           = write & ~link_reset_smp;
  assign write_count_next = write_count + {9'd0, accept};
  assign used             = write_count_next - read_count_smp;

  // The Gray pointer advances at the edge at which the macro takes the write
  always_ff @(posedge clk_fifo or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
      full        <= 1'b0;
    end else if (link_reset_smp) begin
      write_count <= '0;
      write_gray  <= '0;
      full        <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray  <= write_count ^ (write_count >> 1);
      full        <= used >= 10'(FIFO_ALMOST_FULL);
    end
  end

  // Macro write port
  // The enable clears at an edge, not when the reset asserts, so that the
  // macro's inputs hold through its hold time after a write edge. It clears
  // under write_rst_n, the reset's tap, which the assertion reaches before
  // the reset tree reaches write_count or the record path, so a write edge
  // sees either the enable cleared or the address and data of the record
  // being written. The write-side clock runs during a reset. Address and data
  // follow every cycle and matter only with the enable, so they need no reset.
  always_ff @(posedge clk_fifo) begin
    write_enable <= write_rst_n & accept;
  end

  always_ff @(posedge clk_fifo) begin
    write_address <= write_count[8:0];
    write_word    <= write_data;
  end

  assign almost_full = full | link_reset_smp;

  // Read pointer into the write side
  epd_sync #(
    .WIDTH (10)
  ) u_read_pointer_sync (
    .clk   (clk_smp_free),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  // The binary copy runs on the free clock like its synchronizer, so it is
  // current on the first edge after the write-side gate reopens
  always_ff @(posedge clk_smp_free or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_count_smp <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        read_count_smp[bit_index] <= ^(read_gray_smp >> bit_index);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-side clock request
  // --------------------------------------------------------------------------
  // The gate stays open through a link-side clear and one cycle after it, so
  // the write pointer is cleared even when no frame is in decode. It also
  // stays open while the FIFO is almost full, so the flag follows the read
  // pointer and a wait for it ends once the link drains the FIFO.
  logic clear_after;

  always_ff @(posedge clk_smp_free or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      clear_after <= 1'b0;
    end else begin
      clear_after <= link_reset_smp;
    end
  end

  assign request_fifo = decode_active | write | full | link_reset_smp | clear_after;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [9:0]  read_count;
  logic [31:0] low_data;
  logic [31:0] high_data;

  epd_dual_ram u_fifo_lo (
    .scan_hold    (scan_hold),
    .read_clk     (clk_link),
    .read_enable  (read),
    .read_addr    (read_count[8:0]),
    .read_data    (low_data),
    .write_clk    (clk_fifo),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_word[31:0])
  );

  epd_dual_ram u_fifo_hi (
    .scan_hold    (scan_hold),
    .read_clk     (clk_link),
    .read_enable  (read),
    .read_addr    (read_count[8:0]),
    .read_data    (high_data),
    .write_clk    (clk_fifo),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_word[63:32])
  );

  // --------------------------------------------------------------------------
  // Read side, clk_link
  // --------------------------------------------------------------------------
  logic [9:0] read_count_next;
  logic [9:0] read_gray_next;
  logic [9:0] write_gray_link;
  logic       read_pending;

  assign read_count_next = read_count + 10'd1;
  assign read_gray_next  = read_count_next ^ (read_count_next >> 1);

  // Write pointer into the read side
  epd_sync #(
    .WIDTH (10)
  ) u_write_pointer_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (write_gray),
    .q     (write_gray_link)
  );

  // empty already counts a read in this cycle, so a read may follow every cycle
  assign empty = smp_reset_link
               | (read ? read_gray_next == write_gray_link
                       : read_gray == write_gray_link);

  // read is a register in the readout and drives the macros directly
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_count   <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else if (smp_reset_link) begin
      read_count   <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      if (read) begin
        read_count <= read_count_next;
        read_gray  <= read_gray_next;
      end
      read_pending <= read;
      read_valid   <= read_pending;
    end
  end

  // Read data registered at once
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= {high_data, low_data};
    end
  end

endmodule
