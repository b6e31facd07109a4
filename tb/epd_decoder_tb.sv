// ============================================================================
// epd_decoder_tb.sv
// Self-checking top-level testbench of the decoder
// ============================================================================

module epd_decoder_tb;

  import epd_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real LINK_PERIOD  = 10.0;
  localparam real LINK_START   = 3.1;
  localparam real SCAN_PERIOD  = 40.0;
  localparam real DRIVE_DELAY  = 1.0;
  localparam real RESET_LENGTH = 50.0;

  localparam int GROUP_COUNT   = PULSE_DEPTH / 4;
  localparam int PASS_BUDGET   = 8700 * PULSE_DEPTH / 64;
  localparam int PASS_OVERHEAD = PASS_BUDGET - FRAME_WORDS * GROUP_COUNT;
  localparam int PASS_LATENCY  = 14;
  localparam int ERROR_LIMIT   = 8;

  // Result FIFO size and almost-full level
  localparam int FIFO_WORDS = 512;
  localparam int FIFO_LIMIT = 508;

  // Re-read cost frames
  localparam int REREAD_SPACING = 4096;
  localparam int REREAD_ORIGIN  = 1000;
  localparam int REREAD_BIN     = 700;
  localparam int REREAD_SLACK   = 16;

  // ro_ready patterns
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STOP    = 2;
  localparam int READY_LOW     = 3;
  localparam int READY_PATTERN = 4;

  // pk_valid gaps
  localparam int GAP_NONE   = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_SWEEP  = 2;

  typedef logic [63:0] word_queue_t[$];

  typedef struct {
    logic [63:0] word;
    int          frame;
    int          peaks;
    bit          checked;
  } expected_t;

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

  // clk_smp and clk_link stay at 0 in test mode, and clk_scan runs only there
  real smp_period = 8.333;

  initial begin
    if ($value$plusargs("period_ns=%f", smp_period))
      $display("clk_smp period %0.3f ns", smp_period);
    forever begin
      #(smp_period / 2.0);
      if (!test_mode)
        clk_smp = ~clk_smp;
    end
  end

  // clk_link starts off phase and drifts against clk_smp
  initial begin
    #(LINK_START);
    forever begin
      if (!test_mode)
        clk_link = ~clk_link;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (test_mode)
        clk_scan = ~clk_scan;
    end
  end

  // Bench clock of each stream
  logic stream_clock;
  logic readout_clock;

  assign stream_clock  = test_mode ? clk_scan : clk_smp;
  assign readout_clock = test_mode ? clk_scan : clk_link;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name     = "workload";
  string       case_folder   = "tests/cases";
  int          error_count   = 0;
  bit          verbose       = 1'b0;
  bit          armed         = 1'b0;
  longint      smp_cycle     = 0;
  int          smp_resets    = 0;
  int          link_resets   = 0;
  int          release_edges = 2;

  // Stimulus
  logic [63:0] input_words[$];
  int          input_next     = 0;
  int          input_epoch    = 0;
  int          gap_mode      = GAP_NONE;
  int          gap_left      = 0;
  int          accepted      = 0;
  bit          offer_valid   = 1'b0;
  bit          offer_taken   = 1'b0;
  bit          offer_ready   = 1'b0;
  int          offer_epoch   = 0;
  int          offer_resets  = 0;
  logic [63:0] offer_word    = 64'h0;

  // Frame boundaries seen at the input
  bit          track_configured = 1'b0;
  bit          track_draining   = 1'b0;
  bit          track_open       = 1'b0;
  int          track_peaks      = 0;
  longint      close_cycle[$];

  // Expected records
  expected_t   expected[$];
  int          expect_next   = 0;
  bit          checking      = 1'b0;
  bit          gap_allowed   = 1'b0;
  int          records_taken = 0;
  longint      first_appear  = 0;
  longint      last_appear   = 0;

  // Records kept as the reference of a later run
  bit          capturing     = 1'b0;
  logic [63:0] captured[$];

  // Readout sampling
  int          ready_mode    = READY_ALWAYS;
  int          ready_percent = 100;
  int          ready_stop    = 0;
  int          pattern_left  = 0;
  int          pattern_kind  = 0;
  bit          seen_valid    = 1'b0;
  bit          seen_ready    = 1'b0;
  logic [63:0] seen_data     = 64'h0;
  int          seen_resets   = 0;
  longint      seen_appear   = 0;

  // Figures of the last window trailer
  int          last_pass_cycles  = 0;
  longint      last_bench_cycles = 0;
  bit          finished          = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // $finish ends the run only at the end of the time step, so the caller waits here
  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      finish_bench();
  endtask

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic logic [3:0] kind_of(logic [63:0] word);
    return word[63:60];
  endfunction

  function automatic logic [63:0] peak_word(int time_value, int intensity, int width);
    return {KIND_PEAK, 12'h0, width[7:0], intensity[15:0], time_value[23:0]};
  endfunction

  function automatic logic [63:0] eof_word();
    return {KIND_EOF, 60'h0};
  endfunction

  function automatic logic [63:0] pulse_word(int index, int time_value);
    return {KIND_PULSE, 21'h0, index[6:0], 8'h0, time_value[23:0]};
  endfunction

  function automatic logic [63:0] setup_word(int threshold, int windows, int shift, int origin);
    return {KIND_SETUP, 12'h0, origin[23:0], 4'h0, shift[3:0], windows[7:0], threshold[7:0]};
  endfunction

  function automatic logic [63:0] start_word();
    return {KIND_START, 60'h0};
  endfunction

  function automatic logic [63:0] species_word(int window, int bin, int votes, int clean, int value);
    return {KIND_SPECIES, 1'b0, window[7:0], bin[10:0], clean[7:0], votes[7:0], value[23:0]};
  endfunction

  function automatic logic [63:0] window_trailer(int window, int accepted_bins, int stalls, int cycles);
    return {KIND_WINDOW_TRAILER, 8'h0, window[7:0], accepted_bins[11:0], stalls[15:0], cycles[15:0]};
  endfunction

  // Pass cycles when issue last_issue holds the last in-window vote
  function automatic int pass_cycles(int last_issue, int stalls);
    int cycles = PASS_LATENCY + last_issue + stalls;
    return cycles > 16'hFFFF ? 16'hFFFF : cycles;
  endfunction

  function automatic logic [63:0] frame_trailer(int serial, int stored, int overflow = 0);
    return {KIND_FRAME_TRAILER, 4'h0, serial[11:0], 1'b0, overflow != 0, 16'h0, overflow[15:0], stored[9:0]};
  endfunction

  function automatic logic [63:0] with_sequence(logic [63:0] word, int serial);
    logic [63:0] result = word;
    if (kind_of(word) == KIND_FRAME_TRAILER)
      result[55:44] = serial[11:0];
    return result;
  endfunction

  function automatic logic [63:0] micro_word(int target, int condition, int ingest_op = 0, int pass_op = 0,
                                             int assign_op = 0, int fifo_op = 0, int window_op = 0);
    return {44'h0, window_op[1:0], fifo_op[1:0], assign_op[1:0], pass_op[1:0], ingest_op[1:0], condition[3:0],
            target[5:0]};
  endfunction

  function automatic word_queue_t control_store_load(word_queue_t microcode);
    word_queue_t words = {};
    foreach (microcode[address]) begin
      words.push_back({KIND_CSTORE, 19'h0, 1'b0, 2'h0, 6'(address), microcode[address][31:0]});
      words.push_back({KIND_CSTORE, 19'h0, 1'b1, 2'h0, 6'(address), microcode[address][63:32]});
    end
    return words;
  endfunction

  // The specified microprogram with one word added at 9. It branches to
  // itself while the window count is reached and increments w, so it is taken
  // once at the end of every frame and then falls through to the trailer.
  function automatic word_queue_t self_branch_program();
    return {micro_word(0, COND_FRAME_NOT_READY),
            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
            micro_word(9, COND_WINDOWS_DONE),
            micro_word(0, COND_NEVER, 0, PASS_START),
            micro_word(4, COND_PASS_BUSY),
            micro_word(0, COND_NEVER, 0, 0, ASSIGN_START),
            micro_word(6, COND_ASSIGN_BUSY),
            micro_word(7, COND_FIFO_FULL),
            micro_word(2, COND_ALWAYS, 0, 0, 0, FIFO_WINDOW, WINDOW_INCREASE),
            micro_word(9, COND_WINDOWS_DONE, 0, 0, 0, 0, WINDOW_INCREASE),
            micro_word(10, COND_FIFO_FULL),
            micro_word(0, COND_ALWAYS, INGEST_RELEASE, 0, 0, FIFO_FRAME)};
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic read_case(string name, string file, output word_queue_t words);
    string       path = {case_folder, "/", name, "/", file};
    string       line;
    logic [63:0] value;
    int          handle;
    int          count = -1;

    words = {};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        continue;
      if (count < 0)
        count = int'(value);
      else
        words.push_back(value);
    end
    $fclose(handle);
    if (count != words.size()) begin
      fail($sformatf("%s holds %0d words, its header says %0d", path, words.size(), count));
      finish_bench();
    end
  endtask

  // Configuration words run up to the last start word before the first frame word
  function automatic int configuration_length(word_queue_t words);
    int length = 0;
    foreach (words[index]) begin
      if (kind_of(words[index]) == KIND_PEAK || kind_of(words[index]) == KIND_EOF)
        break;
      if (kind_of(words[index]) == KIND_START)
        length = index + 1;
    end
    return length;
  endfunction

  function automatic word_queue_t slice(word_queue_t words, int first, int last);
    word_queue_t result = {};
    for (int index = first; index < last && index < words.size(); index++)
      result.push_back(words[index]);
    return result;
  endfunction

  function automatic word_queue_t sequenced(word_queue_t words, int first_serial);
    word_queue_t result = {};
    int          serial = first_serial;
    foreach (words[index]) begin
      result.push_back(with_sequence(words[index], serial));
      if (kind_of(words[index]) == KIND_FRAME_TRAILER)
        serial++;
    end
    return result;
  endfunction

  // ==========================================================================
  // Stream control
  // ==========================================================================

  task automatic load_stimulus(word_queue_t words);
    input_words = words;
    input_next = 0;
    gap_left = 0;
    input_epoch++;
  endtask

  task automatic append_stimulus(word_queue_t words);
    foreach (words[index])
      input_words.push_back(words[index]);
  endtask

  // Window trailers take their frame's stored peak count from the next frame trailer
  task automatic add_expected(word_queue_t words, int first_frame, bit first_unchecked);
    int frame = first_frame;
    foreach (words[index]) begin
      expected_t entry;
      entry.word = words[index];
      entry.checked = !(first_unchecked && index == 0);
      entry.frame = frame;
      entry.peaks = -1;
      if (entry.checked && kind_of(entry.word) == KIND_WINDOW_TRAILER)
        for (int later = index + 1; later < words.size(); later++)
          if (kind_of(words[later]) == KIND_FRAME_TRAILER) begin
            entry.peaks = int'(words[later][9:0]);
            break;
          end
      if (entry.checked && kind_of(entry.word) == KIND_FRAME_TRAILER)
        frame++;
      expected.push_back(entry);
    end
  endtask

  task automatic load_expected(word_queue_t words, int first_frame, bit first_unchecked = 1'b0);
    expected = {};
    expect_next = 0;
    gap_allowed = 1'b0;
    add_expected(words, first_frame, first_unchecked);
    checking = 1'b1;
  endtask

  task automatic append_expected(word_queue_t words);
    int frame = expected.size() == 0 ? close_cycle.size() : expected[$].frame;
    if (expected.size() != 0 && kind_of(expected[$].word) == KIND_FRAME_TRAILER)
      frame++;
    add_expected(words, frame, 1'b0);
  endtask

  // Window trailers still due lose their frame's close time at a clk_smp reset
  task automatic forget_frames();
    foreach (expected[index])
      if (index >= expect_next)
        expected[index].peaks = -1;
    clear_tracker();
  endtask

  task automatic clear_tracker();
    track_configured = 1'b0;
    track_draining = 1'b0;
    track_open = 1'b0;
    track_peaks = 0;
    close_cycle = {};
  endtask

  // ==========================================================================
  // Frame tracker
  // ==========================================================================

  // Marks the clk_smp cycle that closes each frame, for the pass-cycle bound
  task automatic track_word(logic [63:0] word);
    case (kind_of(word))
      KIND_PEAK: begin
        if (track_configured && !track_draining) begin
          track_open = 1'b1;
          track_peaks++;
        end
      end
      KIND_EOF: begin
        if (!track_configured || track_draining) begin
          track_draining = 1'b0;
        end
        else begin
          close_cycle.push_back(smp_cycle);
          track_open = 1'b0;
          track_peaks = 0;
        end
      end
      KIND_PULSE, KIND_SETUP, KIND_CSTORE, KIND_START: begin
        if (track_configured && track_open) begin
          close_cycle.push_back(smp_cycle);
          track_open = 1'b0;
          track_peaks = 0;
          track_draining = 1'b1;
        end
        if (kind_of(word) == KIND_CSTORE)
          track_configured = 1'b0;
        if (kind_of(word) == KIND_START)
          track_configured = 1'b1;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Peak stream driver
  // ==========================================================================

  function automatic int draw_gap();
    int draw;
    case (gap_mode)
      GAP_RANDOM: begin
        draw = $urandom_range(0, 99);
        if (draw < 55)
          return 0;
        if (draw < 97)
          return $urandom_range(1, 4);
        return $urandom_range(10, 60);
      end
      GAP_SWEEP:
        return accepted % 5;
      default:
        return 0;
    endcase
  endfunction

  // Inputs change DRIVE_DELAY after the rising edge, and pk_ready is read
  // there too, because it comes from a register and holds until the next edge
  initial begin : peak_driver
    forever begin
      @(posedge stream_clock);
      smp_cycle++;
      if (rst_smp_n && release_edges < 2)
        release_edges++;
      if (offer_valid && !offer_taken && offer_ready && offer_resets == smp_resets && rst_smp_n) begin
        track_word(offer_word);
        input_next++;
        accepted++;
        offer_taken = 1'b1;
        gap_left = draw_gap();
      end

      #(DRIVE_DELAY);
      offer_ready = pk_ready;
      offer_resets = smp_resets;
      if (!offer_valid || offer_taken || offer_epoch != input_epoch) begin
        offer_valid = 1'b0;
        offer_taken = 1'b0;
        if (gap_left > 0) begin
          gap_left--;
        end
        else if (input_next < input_words.size()) begin
          offer_valid = 1'b1;
          offer_word = input_words[input_next];
          offer_epoch = input_epoch;
        end
      end
      pk_valid = offer_valid;
      if (offer_valid)
        pk_data = offer_word;

      // With random gaps the word may change or go away while pk_ready is 0,
      // and data without pk_valid is junk
      if (gap_mode == GAP_RANDOM && (!offer_valid || !offer_ready) && $urandom_range(0, 3) == 0) begin
        pk_valid = offer_valid ? 1'($urandom_range(0, 1)) : 1'b0;
        pk_data = {32'($urandom), 32'($urandom)};
      end

      if (armed && !rst_smp_n && pk_ready !== 1'b0)
        fail("pk_ready is not 0 while rst_smp_n is asserted");
      // Test mode bypasses the release synchronizer, so no edge count applies
      if (armed && !test_mode && rst_smp_n && release_edges < 2 && pk_ready !== 1'b0)
        fail("pk_ready rose before the rst_smp_n release passed two clk_smp edges");
      if (armed && rst_smp_n && $isunknown(pk_ready))
        fail("pk_ready is unknown after reset");
    end
  end

  // ==========================================================================
  // Readout driver and checker
  // ==========================================================================

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM:
        return $urandom_range(0, 99) < ready_percent;
      READY_STOP:
        return expect_next < ready_stop;
      READY_LOW:
        return 1'b0;
      READY_PATTERN: begin
        if (pattern_left == 0) begin
          pattern_kind = $urandom_range(0, 3);
          case (pattern_kind)
            0: pattern_left = $urandom_range(20, 200);
            1: pattern_left = $urandom_range(200, 1500);
            2: pattern_left = $urandom_range(10, 100);
            default: pattern_left = $urandom_range(20, 80);
          endcase
        end
        pattern_left--;
        case (pattern_kind)
          0: return $urandom_range(0, 1) == 1;
          1: return 1'b0;
          2: return 1'b1;
          default: return pattern_left[0];
        endcase
      end
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic bit same_record(expected_t entry, logic [63:0] word);
    return entry.word == word;
  endfunction

  task automatic check_pass_cycles(expected_t entry, logic [63:0] word, longint appear);
    int     cycles = int'(word[15:0]);
    int     stalls = int'(word[31:16]);
    int     limit;
    longint bench_cycles;

    if (entry.peaks < 0)
      return;
    last_pass_cycles = cycles;
    if (entry.peaks == 0) begin
      if (cycles != 0)
        fail($sformatf("window trailer %h of an empty frame counts %0d pass cycles", word, cycles));
      return;
    end

    // Budget of the frame size
    limit = entry.peaks * GROUP_COUNT + stalls + PASS_OVERHEAD;
    if (stalls < 16'hFFFF && cycles > limit)
      fail($sformatf("window trailer %h counts %0d pass cycles, over %0d for %0d peaks and %0d stalls",
                     word, cycles, limit, entry.peaks, stalls));

    if (entry.frame >= close_cycle.size()) begin
      fail($sformatf("window trailer %h appeared before its frame was closed at the input", word));
      return;
    end
    bench_cycles = appear - close_cycle[entry.frame];
    last_bench_cycles = bench_cycles;
    if (longint'(cycles) > bench_cycles)
      fail($sformatf("window trailer %h counts %0d pass cycles, but it appeared %0d clk_smp cycles after its frame closed",
                     word, cycles, bench_cycles));
  endtask

  task automatic record_taken(logic [63:0] word, longint appear);
    int found;

    records_taken++;
    if (verbose)
      $display("%0.1f ns: record %h", $realtime, word);
    if (capturing)
      captured.push_back(word);
    if (!checking)
      return;
    if (expect_next == 0)
      first_appear = appear;
    last_appear = appear;
    if (expect_next >= expected.size()) begin
      fail($sformatf("unexpected record %h after the last expected one", word));
      return;
    end

    // After a clk_link reset the records that follow are a suffix of the stream
    if (gap_allowed) begin
      found = -1;
      for (int index = expect_next; index < expected.size(); index++)
        if (same_record(expected[index], word)) begin
          found = index;
          break;
        end
      gap_allowed = 1'b0;
      if (found < 0) begin
        fail($sformatf("record %h after the clk_link reset is no later record of the expected stream", word));
        return;
      end
      if (found > expect_next)
        $display("clk_link reset dropped records %0d to %0d", expect_next, found - 1);
      expect_next = found;
    end

    if (!same_record(expected[expect_next], word)) begin
      fail($sformatf("record %0d: expected %h, seen %h", expect_next, expected[expect_next].word, word));
    end
    else if (expected[expect_next].checked && kind_of(word) == KIND_WINDOW_TRAILER) begin
      check_pass_cycles(expected[expect_next], word, appear);
    end
    expect_next++;
  endtask

  // Outputs are read DRIVE_DELAY after the rising edge, where they hold until
  // the next one. ro_ready changes there as well.
  initial begin : readout_driver
    bit hold;
    forever begin
      @(posedge readout_clock);
      hold = 1'b0;
      if (seen_valid && seen_resets == link_resets && rst_link_n) begin
        if (seen_ready)
          record_taken(seen_data, seen_appear);
        else
          hold = 1'b1;
      end

      #(DRIVE_DELAY);
      if (armed && hold && seen_resets == link_resets && rst_link_n && (ro_valid !== 1'b1 || ro_data !== seen_data))
        fail($sformatf("ro_valid/ro_data changed from 1/%h to %b/%h while ro_ready was 0", seen_data, ro_valid, ro_data));
      if (armed && !rst_link_n && ro_valid !== 1'b0)
        fail("ro_valid is not 0 while rst_link_n is asserted");
      if (armed && rst_link_n && $isunknown(ro_valid))
        fail("ro_valid is unknown after reset");

      if (ro_valid && !(hold && ro_data == seen_data))
        seen_appear = smp_cycle;
      ro_ready = next_ready();
      seen_ready = ro_ready;
      seen_valid = ro_valid === 1'b1;
      seen_data = ro_data;
      seen_resets = link_resets;
    end
  end

  // ==========================================================================
  // Output phase
  // ==========================================================================

  // Every output comes from a register on its stream's clock tree, which
  // carries clk_scan in test mode, so it changes only at a rising edge. It is
  // read again DRIVE_DELAY after the falling edge. A reset that starts in
  // between clears it at once, so that cycle is not judged.
  initial begin : readout_phase
    logic        edge_valid;
    logic [63:0] edge_data;
    int          edge_resets;
    forever begin
      @(posedge readout_clock);
      #(DRIVE_DELAY);
      edge_valid = ro_valid;
      edge_data = ro_data;
      edge_resets = link_resets;

      @(negedge readout_clock);
      #(DRIVE_DELAY);
      if (armed && rst_link_n && edge_resets == link_resets && (ro_valid !== edge_valid || ro_data !== edge_data))
        fail($sformatf("ro_valid/ro_data changed from %b/%h to %b/%h away from a rising edge of the readout clock",
                       edge_valid, edge_data, ro_valid, ro_data));
    end
  end

  initial begin : stream_phase
    logic edge_ready;
    int   edge_resets;
    forever begin
      @(posedge stream_clock);
      #(DRIVE_DELAY);
      edge_ready = pk_ready;
      edge_resets = smp_resets;

      @(negedge stream_clock);
      #(DRIVE_DELAY);
      if (armed && rst_smp_n && edge_resets == smp_resets && pk_ready !== edge_ready)
        fail($sformatf("pk_ready changed from %b to %b away from a rising edge of the stream clock", edge_ready,
                       pk_ready));
    end
  end

  always @(negedge rst_smp_n)
    smp_resets++;

  always @(posedge rst_smp_n)
    release_edges = 0;

  always @(negedge rst_link_n)
    link_resets++;

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_smp(int cycles);
    repeat (cycles) @(posedge stream_clock);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge readout_clock);
  endtask

  task automatic wait_ns(real length);
    #(length);
  endtask

  // Waits for a record on ro_data, read after the next clk_link edge
  task automatic wait_presented(real limit_ns);
    real deadline = $realtime + limit_ns;
    do begin
      @(posedge readout_clock);
      #(DRIVE_DELAY + 0.1);
    end while (!seen_valid && $realtime < deadline);
    if (!seen_valid) begin
      fail($sformatf("no record presented within %0.0f ns", limit_ns));
      finish_bench();
    end
  endtask

  // Waits until records_taken reaches target
  task automatic wait_records(int target, string what);
    real deadline = $realtime + 100000.0;
    while (records_taken < target && $realtime < deadline)
      wait_link(16);
    if (records_taken < target) begin
      fail($sformatf("%0d of %0d records taken %s", records_taken, target, what));
      finish_bench();
    end
  endtask

  task automatic pulse_resets(bit smp, bit link, real length = RESET_LENGTH);
    if (smp)
      rst_smp_n = 1'b0;
    if (link)
      rst_link_n = 1'b0;
    #(length);
    if (smp)
      rst_smp_n = 1'b1;
    if (link)
      rst_link_n = 1'b1;
  endtask

  // Waits until every stimulus word is taken and every expected record seen
  task automatic wait_stream(string what, real limit_ns);
    real deadline = $realtime + limit_ns;
    while ((input_next < input_words.size() || expect_next < expected.size()) && $realtime < deadline)
      wait_link(16);
    if (input_next < input_words.size() || expect_next < expected.size()) begin
      fail($sformatf("%s: %0d of %0d words taken, %0d of %0d records seen after %0.0f ns",
                     what, input_next, input_words.size(), expect_next, expected.size(), limit_ns));
      finish_bench();
    end
  endtask

  task automatic run_case(string name, int gap, int ready, int percent = 100);
    word_queue_t stimulus;
    word_queue_t results;
    read_case(name, "stimulus.hex", stimulus);
    read_case(name, "expected.hex", results);
    gap_mode = gap;
    ready_mode = ready;
    ready_percent = percent;
    load_expected(results, 0);
    load_stimulus(stimulus);
  endtask

  // The resets fall after time 0, because a flop behind a closed clock gate
  // in simulation takes its asynchronous reset only from that edge
  task automatic start_bench();
    #(1.0);
    rst_smp_n = 1'b0;
    rst_link_n = 1'b0;
    #(19.0);
    armed = 1'b1;
    #(83.7);
    rst_smp_n = 1'b1;
    #(2.4);
    rst_link_n = 1'b1;
  endtask

  // A quiet stretch at the end catches records beyond the expected stream
  task automatic end_bench();
    ready_mode = READY_ALWAYS;
    wait_ns(2000.0);
    finish_bench();
  endtask

  // ==========================================================================
  // Generated frames
  // ==========================================================================

  // One vote per peak from pulse 0 into a distinct bin, so every peak becomes
  // a record of its own with n = c = 1. Early peaks lie below the window and
  // move the first in-window peak, and with it the pointer of pulse 0. A late
  // peak lies above the window, where the re-read of the last bin stops.
  task automatic single_vote_frame(int origin, int count, int early, int serial,
                                   output word_queue_t stimulus, output word_queue_t results, input bit late = 1'b0);
    bit [2047:0] used = '0;
    int          chosen[$];
    int          times[$];
    int          bin;

    while (chosen.size() < count) begin
      bin = $urandom_range(0, 2047);
      if (!used[bin]) begin
        used[bin] = 1'b1;
        chosen.push_back(bin);
      end
    end
    chosen.sort();
    repeat (early)
      times.push_back($urandom_range(0, origin - 1));
    times.sort();

    stimulus = {};
    results = {};
    foreach (times[index])
      stimulus.push_back(peak_word(times[index], $urandom_range(1, 65535), 2));
    foreach (chosen[index]) begin
      int intensity = $urandom_range(1, 65535);
      stimulus.push_back(peak_word(origin + chosen[index], intensity, $urandom_range(1, 9)));
      results.push_back(species_word(0, chosen[index], 1, 1, intensity));
    end
    if (late)
      stimulus.push_back(peak_word(origin + 2048 + $urandom_range(0, 999), $urandom_range(1, 65535), 2));
    stimulus.push_back(eof_word());
    results.push_back(window_trailer(0, count, 0, pass_cycles((early + count - 1) * GROUP_COUNT, 0)));
    results.push_back(frame_trailer(serial, early + count + int'(late)));
  endtask

  function automatic word_queue_t control_store_words(word_queue_t words);
    word_queue_t result = {};
    foreach (words[index])
      if (kind_of(words[index]) == KIND_CSTORE)
        result.push_back(words[index]);
    return result;
  endfunction

  // Pulses from 1 on lie after every peak of the frame and never vote
  function automatic word_queue_t far_pulses();
    word_queue_t words = {};
    for (int index = 1; index < PULSE_DEPTH; index++)
      words.push_back(pulse_word(index, 24'h800000 + 16 * index));
    return words;
  endfunction

  // Pulse 0 at time 0, one window at origin, threshold 1
  function automatic word_queue_t single_vote_configuration(word_queue_t case_words, int origin);
    word_queue_t words = control_store_words(case_words);
    word_queue_t others = far_pulses();
    words.push_back(pulse_word(0, 0));
    foreach (others[index])
      words.push_back(others[index]);
    words.push_back(setup_word(1, 1, 0, origin));
    words.push_back(start_word());
    return words;
  endfunction

  // Random kinds and fields after a valid configuration
  function automatic word_queue_t random_traffic(int count);
    word_queue_t words = {};
    int          time_value = $urandom_range(0, 4000);
    int          draw;
    for (int index = 0; index < count; index++) begin
      draw = $urandom_range(0, 999);
      if (draw < 800) begin
        time_value = (time_value + $urandom_range(0, 300)) % (1 << 24);
        words.push_back(peak_word(time_value, $urandom_range(0, 65535), $urandom_range(0, 255)));
      end
      else if (draw < 880) begin
        words.push_back(eof_word());
      end
      else if (draw < 920) begin
        words.push_back(pulse_word($urandom_range(0, 127), $urandom_range(0, 20000)));
      end
      else if (draw < 950) begin
        words.push_back(setup_word($urandom_range(0, 40), $urandom_range(0, 3), $urandom_range(0, 15),
                                   $urandom_range(0, 5000)));
      end
      else if (draw < 965) begin
        words.push_back(start_word());
      end
      else if (draw < 975) begin
        words.push_back({KIND_CSTORE, 19'h0, 1'($urandom_range(0, 1)), 2'h0, 6'($urandom_range(0, 63)),
                         32'($urandom)});
      end
      else begin
        words.push_back({4'($urandom_range(7, 15)), 28'h0, 32'($urandom)});
        words[$][63:60] = words[$][63:60] == 4'h7 ? 4'h0 : words[$][63:60];
      end
    end
    return words;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    run_case("workload", GAP_NONE, READY_ALWAYS);
    wait_stream("workload", 400000.0);
    if (last_pass_cycles > PASS_BUDGET)
      fail($sformatf("pass of a full frame takes %0d cycles, over %0d", last_pass_cycles, PASS_BUDGET));
    $display("FIGURE pass_cycles %0d", last_pass_cycles);
    $display("FIGURE depth %0d", PULSE_DEPTH);
    $display("FIGURE eof_to_trailer_cycles %0d", last_bench_cycles);
  endtask

  task automatic test_idle();
    word_queue_t stimulus;
    word_queue_t results;
    real         idle_start;

    read_case("small", "stimulus.hex", stimulus);
    read_case("small", "expected.hex", results);
    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    load_expected(results, 0);
    load_stimulus(stimulus);
    wait_stream("small", 100000.0);

    wait_ns(1000.0);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    wait_ns(8000.0);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // The same frame again after the idle stretch, with every gap from 0 to 4
    gap_mode = GAP_SWEEP;
    append_expected(sequenced(results, 1));
    append_stimulus(slice(stimulus, configuration_length(stimulus), stimulus.size()));
    wait_stream("small after idle", 100000.0);
  endtask

  task automatic test_random();
    run_case("random", GAP_RANDOM, READY_RANDOM, 60);
    wait_stream("random", 800000.0);
  endtask

  // After the case, four frames whose one vote is the last of the pass, from
  // pulse D - 1 into bin b at bank address 0, so the scan reads that address
  // right after the pass ends. The conflict case follows with its own
  // configuration.
  task automatic test_forward();
    word_queue_t forward_case;
    word_queue_t conflict_case;
    word_queue_t conflict_results;
    word_queue_t words;
    word_queue_t results = {};
    int          intensity;

    read_case("forward", "stimulus.hex", forward_case);
    read_case("conflict", "stimulus.hex", conflict_case);
    read_case("conflict", "expected.hex", conflict_results);
    run_case("forward", GAP_NONE, READY_ALWAYS);
    words = control_store_words(forward_case);
    for (int index = 0; index < PULSE_DEPTH - 1; index++)
      words.push_back(pulse_word(index, 24'h800000 + 16 * index));
    words.push_back(setup_word(1, 1, 0, 1000));
    for (int bank = 0; bank < 4; bank++) begin
      intensity = $urandom_range(1, 65535);
      words.push_back(pulse_word(PULSE_DEPTH - 1, 4000 - bank));
      if (bank == 0)
        words.push_back(start_word());
      words.push_back(peak_word(5000, intensity, 4));
      words.push_back(eof_word());
      results.push_back(species_word(0, bank, 1, 1, intensity));
      results.push_back(window_trailer(0, 1, 0, pass_cycles(GROUP_COUNT - 1, 0)));
      results.push_back(frame_trailer(1 + bank, 1));
    end
    append_stimulus(words);
    append_expected(results);

    append_stimulus(conflict_case);
    append_expected(sequenced(conflict_results, 5));
  endtask

  // A frame of 1023 peaks sets every bit of the overflow count below 512,
  // and one of 600 peaks follows it into the other frame memory
  task automatic test_overflow();
    word_queue_t words = {setup_word(0, 0, 0, 0)};
    word_queue_t results = {frame_trailer(2, FRAME_WORDS, 511), frame_trailer(3, FRAME_WORDS, 88)};

    run_case("overflow", GAP_RANDOM, READY_RANDOM, 80);
    for (int index = 0; index < 2 * FRAME_WORDS - 1; index++)
      words.push_back(peak_word(index, 100, 1));
    words.push_back(eof_word());
    for (int index = 0; index < FRAME_WORDS + 88; index++)
      words.push_back(peak_word(index, 200, 1));
    words.push_back(eof_word());
    append_stimulus(words);
    append_expected(results);
    wait_stream("overflow", 800000.0);

    reset_independence();
  endtask

  // Frame trailer before the take as well as after the decode, so the
  // first trailer after a reset reports a frame memory that no frame has
  // reached since the reset
  function automatic word_queue_t early_trailer_program();
    return {micro_word(0, COND_FRAME_NOT_READY),
            micro_word(1, COND_FIFO_FULL),
            micro_word(0, COND_NEVER, 0, 0, 0, FIFO_FRAME),
            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
            micro_word(4, COND_FIFO_FULL),
            micro_word(0, COND_ALWAYS, INGEST_RELEASE, 0, 0, FIFO_FRAME)};
  endfunction

  // The outcome of a clk_smp reset does not depend on the state before it.
  // The same words follow a reset after the two overflowing frames and a
  // reset after two frames without overflow, and both streams must match.
  // The first stream serves as the reference, since the specification gives
  // only its trailers after a decode. The second frame is sent once the
  // first two records are out, so no frame reaches the second frame memory
  // before the first trailer reports it.
  task automatic reset_independence();
    word_queue_t first = control_store_load(early_trailer_program());
    word_queue_t second = {};
    word_queue_t none;

    first.push_back(setup_word(0, 0, 0, 0));
    first.push_back(start_word());
    for (int index = 0; index < 5; index++)
      first.push_back(peak_word(1000 + index, 300, 1));
    first.push_back(eof_word());
    for (int index = 0; index < 3; index++)
      second.push_back(peak_word(2000 + index, 400, 1));
    second.push_back(eof_word());

    // After the overflowing frames
    rst_smp_n = 1'b0;
    clear_tracker();
    load_expected(none, 0);
    checking = 1'b0;
    capturing = 1'b1;
    captured = {};
    load_stimulus(first);
    wait_ns(RESET_LENGTH);
    rst_smp_n = 1'b1;
    wait_records(records_taken + 2, "after the first reset");
    append_stimulus(second);
    wait_records(records_taken + 2, "after the first reset");
    wait_ns(3000.0);
    capturing = 1'b0;
    if (captured.size() != 4 || captured[1] != frame_trailer(1, 5) || captured[3] != frame_trailer(3, 3)) begin
      fail($sformatf("%0d records after the first reset, expected four with the trailers of 5 and 3 peaks",
                     captured.size()));
      finish_bench();
    end

    // After the frames of the first run, without overflow
    rst_smp_n = 1'b0;
    clear_tracker();
    load_expected(captured, 0);
    load_stimulus(first);
    wait_ns(RESET_LENGTH);
    rst_smp_n = 1'b1;
    wait_records(records_taken + 2, "after the second reset");
    append_stimulus(second);
    wait_stream("second reset", 100000.0);
  endtask

  // Two generated frames, the first with its in-window peaks from index 100
  // on and the second from index 0. The frames of the re-read cost follow.
  task automatic test_claim();
    word_queue_t claim_case;
    word_queue_t stimulus;
    word_queue_t results;

    read_case("claim", "stimulus.hex", claim_case);
    run_case("claim", GAP_RANDOM, READY_RANDOM, 50);
    append_stimulus(single_vote_configuration(claim_case, 1000));
    single_vote_frame(1000, 10, 100, 2, stimulus, results);
    append_stimulus(stimulus);
    append_expected(results);
    single_vote_frame(1000, 10, 0, 3, stimulus, results);
    append_stimulus(stimulus);
    append_expected(results);
    wait_stream("claim", 800000.0);

    reread_cost(4);
  endtask

  // Pulse i at i x 4096 and two peaks of each pulse in bin REREAD_BIN, so
  // every pulse has a pointer and no peak votes for another pulse. The other
  // peaks of the 512 lie before the window for every pulse, or beyond it.
  function automatic word_queue_t reread_configuration();
    word_queue_t words = {};
    for (int index = 0; index < PULSE_DEPTH; index++)
      words.push_back(pulse_word(index, REREAD_SPACING * index));
    words.push_back(setup_word(2 * PULSE_DEPTH, 1, 0, REREAD_ORIGIN));
    words.push_back(start_word());
    return words;
  endfunction

  task automatic reread_frame(bit early, int serial, output word_queue_t stimulus, output word_queue_t results);
    int others = FRAME_WORDS - 2 * PULSE_DEPTH;
    int last_issue;
    int sum = 0;
    int intensity;

    stimulus = {};
    if (early)
      for (int index = 0; index < others; index++)
        stimulus.push_back(peak_word(index, $urandom_range(1, 65535), 1));
    for (int index = 0; index < 2 * PULSE_DEPTH; index++) begin
      intensity = $urandom_range(1, 65535);
      sum += intensity;
      stimulus.push_back(peak_word(REREAD_ORIGIN + REREAD_SPACING * (index / 2) + REREAD_BIN, intensity, 3));
    end
    if (!early)
      for (int index = 0; index < others; index++)
        stimulus.push_back(peak_word(REREAD_ORIGIN + REREAD_SPACING * (PULSE_DEPTH - 1) + 2048 + index,
                                     $urandom_range(1, 65535), 1));
    stimulus.push_back(eof_word());

    last_issue = ((early ? FRAME_WORDS : 2 * PULSE_DEPTH) - 1) * GROUP_COUNT + GROUP_COUNT - 1;
    results = {species_word(0, REREAD_BIN, 2 * PULSE_DEPTH, 2 * PULSE_DEPTH, sum),
               window_trailer(0, 1, 0, pass_cycles(last_issue, 0)),
               frame_trailer(serial, FRAME_WORDS)};
  endtask

  // The re-read of a pulse starts at its pointer, so the peaks before the
  // window cost the early frame no re-read. Both frames store 512 peaks, so
  // their passes take equally long, and each is sent to an idle decoder.
  // Their records must then appear equally late, within the jitter of the
  // clock crossing.
  task automatic reread_cost(int serial);
    word_queue_t stimulus;
    word_queue_t results;
    longint      delay[2];

    load_stimulus(reread_configuration());
    for (int early = 0; early < 2; early++) begin
      reread_frame(early, serial + early, stimulus, results);
      load_expected(results, close_cycle.size());
      append_stimulus(stimulus);
      wait_stream("re-read cost", 400000.0);
      delay[early] = first_appear - close_cycle[$];
    end
    $display("first record %0d clk_smp cycles after the close with the peaks after the window, %0d with them before",
             delay[0], delay[1]);
    if (delay[1] > delay[0] + REREAD_SLACK)
      fail($sformatf("peaks before the window delay the first record by %0d cycles, over %0d",
                     delay[1] - delay[0], REREAD_SLACK));
  endtask

  // Frame trailers at the start and after a wait for a window count that
  // only a SETUP can change. Both are written while no frame is pending or
  // in decode, so the FIFO write-side gate is closed until the word requests it.
  function automatic word_queue_t idle_trailer_program();
    return {micro_word(0, COND_FIFO_FULL),
            micro_word(0, COND_NEVER, 0, 0, 0, FIFO_FRAME),
            micro_word(2, COND_FRAME_NOT_READY),
            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
            micro_word(0, COND_NEVER, INGEST_RELEASE),
            micro_word(5, COND_WINDOWS_DONE),
            micro_word(6, COND_FIFO_FULL),
            micro_word(2, COND_ALWAYS, 0, 0, 0, FIFO_FRAME)};
  endfunction

  // The frame follows the first trailer and is taken and released at once.
  // The SETUP comes well after the release, so the program is waiting in its
  // window count loop.
  task automatic idle_trailers(logic [63:0] last_trailer, int serial);
    word_queue_t words = control_store_load(idle_trailer_program());

    words.push_back(setup_word(0, 0, 0, 0));
    words.push_back(start_word());
    append_stimulus(words);
    append_expected({with_sequence(last_trailer, serial)});
    wait_stream("trailer at the start", 100000.0);

    words = {};
    for (int index = 0; index < 3; index++)
      words.push_back(peak_word(3000 + index, 500, 1));
    words.push_back(eof_word());
    append_stimulus(words);
    wait_stream("frame", 100000.0);
    wait_ns(1000.0);
    append_stimulus({setup_word(0, 1, 0, 0)});
    append_expected({frame_trailer(serial + 1, 3)});
    wait_stream("trailer after the SETUP", 100000.0);
  endtask

  // START with the configured flag set restarts the same program at address
  // 0, which writes one more frame trailer. The first START finds the
  // sequencer parked in its frame wait with its clock gated. The second finds
  // it in the window count loop after a frame of 2 peaks.
  task automatic restarts(int serial);
    word_queue_t words = {};

    append_stimulus({start_word()});
    append_expected({frame_trailer(serial, 3)});
    wait_stream("restart from the frame wait", 100000.0);

    words.push_back(setup_word(0, 0, 0, 0));
    for (int index = 0; index < 2; index++)
      words.push_back(peak_word(4000 + index, 600, 1));
    words.push_back(eof_word());
    append_stimulus(words);
    wait_stream("frame before the second restart", 100000.0);
    wait_ns(1000.0);
    append_stimulus({start_word()});
    append_expected({frame_trailer(serial + 1, 2)});
    wait_stream("restart from the window count loop", 100000.0);
  endtask

  // A microprogram that releases its frame in the word after the assignment
  // start, so that every record of the window is written after the release.
  // It then waits for the assignment, as the specified microprogram does
  // before its window trailer, and writes both trailers.
  function automatic word_queue_t early_release_program();
    return {micro_word(0, COND_FRAME_NOT_READY),
            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
            micro_word(0, COND_NEVER, 0, PASS_START),
            micro_word(3, COND_PASS_BUSY),
            micro_word(0, COND_NEVER, 0, 0, ASSIGN_START),
            micro_word(0, COND_NEVER, INGEST_RELEASE),
            micro_word(6, COND_ASSIGN_BUSY),
            micro_word(7, COND_FIFO_FULL),
            micro_word(0, COND_NEVER, 0, 0, 0, FIFO_WINDOW, WINDOW_INCREASE),
            micro_word(9, COND_FIFO_FULL),
            micro_word(0, COND_ALWAYS, 0, 0, 0, FIFO_FRAME)};
  endfunction

  // Set for a quiet stretch after the records of the early release, while no
  // frame is pending or in decode and no word is sent. The FIFO write-side
  // gate must be closed then. The bench sees only the ports, where the gate
  // does not show, so a check of the project's own counts the gate's clock
  // edges while this is set.
  bit after_early_release = 1'b0;

  // Interface specification, section 7: a release while assignment is busy.
  // One frame of single-vote peaks and no other frame pending. Assignment goes
  // on after the release and every record reaches the link in bin order,
  // followed by the window trailer and the frame trailer.
  task automatic early_release(int serial);
    word_queue_t words = control_store_load(early_release_program());
    word_queue_t others = far_pulses();
    word_queue_t stimulus;
    word_queue_t results;

    words.push_back(pulse_word(0, 0));
    foreach (others[index])
      words.push_back(others[index]);
    words.push_back(setup_word(1, 1, 0, 1000));
    words.push_back(start_word());
    single_vote_frame(1000, 10, 20, serial, stimulus, results);
    foreach (stimulus[index])
      words.push_back(stimulus[index]);
    load_expected(results, close_cycle.size());
    append_stimulus(words);
    wait_stream("records of a frame released during its assignment", 200000.0);
    after_early_release = 1'b1;
    wait_ns(2000.0);
    after_early_release = 1'b0;
  endtask

  // ==========================================================================
  // Release during assignment
  // ==========================================================================

  // Each program below releases its frame in the word after the assignment
  // start. The release may take effect only once that assignment has ended,
  // so the next take, a held configuration word or a frame that would refill
  // the released memory must all wait for it.

  // Pass and assignment take about 1.6 us for each single-vote peak at
  // D = 80, and both scale with D
  localparam real RELEASE_NS_PER_PEAK = 25.0 * PULSE_DEPTH;
  localparam real RELEASE_NS_EXTRA    = 50000.0;

  // Pulse 0 at time 0, the others far beyond every peak, one window at 0
  function automatic word_queue_t release_configuration(word_queue_t microcode);
    word_queue_t words = control_store_load(microcode);
    word_queue_t others = far_pulses();

    words.push_back(pulse_word(0, 0));
    foreach (others[index])
      words.push_back(others[index]);
    words.push_back(setup_word(1, 1, 0, 0));
    words.push_back(start_word());
    return words;
  endfunction

  // Peaks at 4q + bank for q = first to first + count - 1, all in one bank.
  // With pulse 0 at offset, each peak is a record of its own.
  task automatic bank_frame(int bank, int count, output word_queue_t stimulus, output word_queue_t records,
                            input int first = 0, input int offset = 0);
    int intensity;

    stimulus = {};
    records = {};
    for (int q = first; q < first + count; q++) begin
      intensity = $urandom_range(1, 65535);
      stimulus.push_back(peak_word(4 * q + bank, intensity, $urandom_range(1, 9)));
      records.push_back(species_word(0, 4 * q + bank - offset, 1, 1, intensity));
    end
    stimulus.push_back(eof_word());
  endtask

  // Frame trailer, records and window trailer of one bank frame, as the
  // trailer-first program writes them
  function automatic word_queue_t trailer_first_results(word_queue_t records, int serial);
    word_queue_t results = {frame_trailer(serial, records.size())};

    foreach (records[index])
      results.push_back(records[index]);
    results.push_back(window_trailer(0, records.size(), 0, pass_cycles((records.size() - 1) * GROUP_COUNT, 0)));
    return results;
  endfunction

  // A window trailer that follows its frame trailer takes the peak count and
  // close time of that frame, not of the next
  task automatic attach_trailers(int first_frame);
    int frame = first_frame - 1;
    int peaks = -1;

    for (int index = expect_next; index < expected.size(); index++) begin
      if (kind_of(expected[index].word) == KIND_FRAME_TRAILER) begin
        frame++;
        peaks = int'(expected[index].word[9:0]);
      end
      expected[index].frame = frame;
      if (kind_of(expected[index].word) == KIND_WINDOW_TRAILER)
        expected[index].peaks = peaks;
    end
  endtask

  // Take of the next frame right after the release
  function automatic word_queue_t release_take_program();
    return {micro_word(0, COND_FRAME_NOT_READY),
            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
            micro_word(2, COND_ASSIGN_BUSY),
            micro_word(0, COND_NEVER, 0, PASS_START),
            micro_word(4, COND_PASS_BUSY),
            micro_word(0, COND_NEVER, 0, 0, ASSIGN_START),
            micro_word(0, COND_ALWAYS, INGEST_RELEASE)};
  endfunction

  // Pass start without a wait for the previous assignment
  function automatic word_queue_t release_pass_program();
    return {micro_word(0, COND_FRAME_NOT_READY),
            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
            micro_word(0, COND_NEVER),
            micro_word(0, COND_NEVER, 0, PASS_START),
            micro_word(4, COND_PASS_BUSY),
            micro_word(5, COND_ASSIGN_BUSY),
            micro_word(0, COND_NEVER, 0, 0, ASSIGN_START),
            micro_word(0, COND_ALWAYS, INGEST_RELEASE)};
  endfunction

  // Frame trailer before the pass, window trailer after the assignment
  function automatic word_queue_t trailer_first_program();
    return {micro_word(0, COND_FRAME_NOT_READY),
            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
            micro_word(2, COND_FIFO_FULL),
            micro_word(0, COND_NEVER, 0, 0, 0, FIFO_FRAME),
            micro_word(0, COND_NEVER, 0, PASS_START),
            micro_word(5, COND_PASS_BUSY),
            micro_word(0, COND_NEVER, 0, 0, ASSIGN_START),
            micro_word(0, COND_NEVER, INGEST_RELEASE),
            micro_word(8, COND_ASSIGN_BUSY),
            micro_word(9, COND_FIFO_FULL),
            micro_word(0, COND_ALWAYS, 0, 0, 0, FIFO_WINDOW)};
  endfunction

  // Interface specification, section 7: a release while assignment is busy.
  // Frame B is pending when A is released, and its take must wait for A's
  // assignment.
  task automatic release_take();
    word_queue_t first_stimulus;
    word_queue_t first_records;
    word_queue_t second_stimulus;
    word_queue_t second_records;

    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    bank_frame(1, 60, first_stimulus, first_records);
    bank_frame(2, 60, second_stimulus, second_records);
    load_expected(first_records, close_cycle.size());
    append_expected(second_records);
    append_stimulus(release_configuration(release_take_program()));
    append_stimulus(first_stimulus);
    append_stimulus(second_stimulus);
    wait_stream("take after a release during the assignment",
                RELEASE_NS_EXTRA + RELEASE_NS_PER_PEAK * expected.size());
  endtask

  // Frame B's pass would vote into the banks that A's assignment still scans
  // and clears
  task automatic release_pass();
    word_queue_t first_stimulus;
    word_queue_t first_records;
    word_queue_t second_stimulus;
    word_queue_t second_records;

    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    bank_frame(1, $urandom_range(30, 80), first_stimulus, first_records);
    bank_frame(2, $urandom_range(30, 80), second_stimulus, second_records);
    load_expected(first_records, close_cycle.size());
    append_expected(second_records);
    append_stimulus(release_configuration(release_pass_program()));
    append_stimulus(first_stimulus);
    append_stimulus(second_stimulus);
    wait_stream("pass after a release during the assignment",
                RELEASE_NS_EXTRA + RELEASE_NS_PER_PEAK * expected.size());
  endtask

  // A PULSE word sent once the first record is out meets the assignment of
  // the released frame. It must be held until that assignment ends, and a
  // later frame then decodes with the new pulse time.
  task automatic release_pulse(int serial);
    word_queue_t stimulus;
    word_queue_t records;
    int          pulse_time = $urandom_range(1, 3);
    int          taken;

    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    bank_frame(1, 120, stimulus, records);
    load_expected(trailer_first_results(records, serial), close_cycle.size());
    attach_trailers(close_cycle.size());
    taken = records_taken;
    append_stimulus(release_configuration(trailer_first_program()));
    append_stimulus(stimulus);
    wait_records(taken + 2, "before the PULSE word");
    append_stimulus({pulse_word(0, pulse_time)});
    wait_stream("PULSE word during the assignment of a released frame",
                RELEASE_NS_EXTRA + RELEASE_NS_PER_PEAK * expected.size());

    bank_frame(1, 20, stimulus, records, 1, pulse_time);
    append_expected(trailer_first_results(records, serial + 1));
    attach_trailers(close_cycle.size());
    append_stimulus(stimulus);
    wait_stream("frame after the PULSE word", RELEASE_NS_EXTRA + RELEASE_NS_PER_PEAK * records.size());
  endtask

  // Frame C is held behind A in decode and B pending, and must not fill A's
  // memory before A's assignment ends
  task automatic release_frames(int serial);
    word_queue_t stimulus;
    word_queue_t records;
    word_queue_t words = release_configuration(trailer_first_program());
    word_queue_t none;
    int          first_frame = close_cycle.size();

    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    load_expected(none, first_frame);
    for (int bank = 1; bank <= 3; bank++) begin
      case (bank)
        1:       bank_frame(bank, 100, stimulus, records);
        2:       bank_frame(bank, $urandom_range(20, 70), stimulus, records);
        default: bank_frame(bank, $urandom_range(100, 150), stimulus, records);
      endcase
      append_expected(trailer_first_results(records, serial + bank - 1));
      foreach (stimulus[index])
        words.push_back(stimulus[index]);
    end
    attach_trailers(first_frame);
    append_stimulus(words);
    wait_stream("frames back to back with a release during the assignment",
                RELEASE_NS_EXTRA + RELEASE_NS_PER_PEAK * expected.size());
  endtask

  // The case, then the small case under a microprogram of the bench's own,
  // then trailers written with no frame pending or in decode, restarts, a
  // frame released while its assignment writes, and the take, pass, PULSE
  // word and frames that meet such an assignment
  task automatic test_config();
    word_queue_t config_results;
    word_queue_t small_case;
    word_queue_t small_results;
    word_queue_t words;
    int          frames = 0;

    read_case("config", "expected.hex", config_results);
    read_case("small", "stimulus.hex", small_case);
    read_case("small", "expected.hex", small_results);
    foreach (config_results[index])
      if (kind_of(config_results[index]) == KIND_FRAME_TRAILER)
        frames++;

    run_case("config", GAP_NONE, READY_ALWAYS);
    words = control_store_load(self_branch_program());
    foreach (small_case[index])
      if (kind_of(small_case[index]) != KIND_CSTORE)
        words.push_back(small_case[index]);
    append_stimulus(words);
    append_expected(sequenced(small_results, frames));
    wait_stream("config", 800000.0);

    idle_trailers(small_results[$], frames + 1);
    restarts(frames + 3);
    early_release(frames + 5);
    release_take();
    release_pass();
    release_pulse(frames + 6);
    release_frames(frames + 8);
  endtask

  // A full frame and the claim case behind ro_ready held low, then released
  // in patterns. The FIFO-full wait outside decode and a branch on the flag
  // after a slow drain follow, each with its own configuration.
  task automatic test_backpressure();
    word_queue_t small_case;
    word_queue_t stimulus;
    word_queue_t results;
    word_queue_t claim_stimulus;
    word_queue_t claim_results;
    int          frames = 0;

    read_case("small", "stimulus.hex", small_case);
    read_case("claim", "stimulus.hex", claim_stimulus);
    read_case("claim", "expected.hex", claim_results);
    foreach (claim_results[index])
      if (kind_of(claim_results[index]) == KIND_FRAME_TRAILER)
        frames++;
    single_vote_frame(1000, FRAME_WORDS, 0, 0, stimulus, results);
    gap_mode = GAP_RANDOM;

    // The first frame fills the result FIFO while ro_ready stays low
    ready_mode = READY_LOW;
    load_expected(results, 0);
    load_stimulus(single_vote_configuration(small_case, 1000));
    append_stimulus(stimulus);
    append_stimulus(claim_stimulus);
    append_expected(sequenced(claim_results, 1));
    // The stall covers the pass and 520 accepted bins at 10 cycles per group
    wait (close_cycle.size() >= 1);
    wait_ns((FRAME_WORDS + 520 * 10) * GROUP_COUNT * smp_period);
    if (records_taken != 0)
      fail("a record was taken while ro_ready was 0");

    ready_mode = READY_ALWAYS;
    wait_ns(12000.0);
    $display("%0d records taken in the first 12 us after the stall", records_taken);
    ready_mode = READY_PATTERN;
    wait_stream("backpressure", 1500000.0);

    fifo_wait(1 + frames);
    drained_flag();
  endtask

  // A FIFO-full wait with no frame in decode, and a word between the wait
  // and its trailer
  function automatic word_queue_t drained_wait_program();
    return {micro_word(0, COND_FIFO_FULL),
            micro_word(0, COND_NEVER),
            micro_word(0, COND_NEVER, 0, 0, 0, FIFO_FRAME),
            micro_word(3, COND_FRAME_NOT_READY)};
  endfunction

  // Empty frames without windows fill the FIFO while ro_ready is low. Single
  // records are then let out until the last frame trailer is in, so the FIFO
  // is almost full when the last decode ends, and it drains after that. A
  // program that waits while the FIFO is almost full must then go on to its
  // trailer. The frame sequence numbers go on from serial.
  task automatic fifo_wait(int serial);
    word_queue_t small_case;
    word_queue_t words;
    word_queue_t results = {};
    int          frames = FIFO_WORDS + 8;
    int          taken;
    real         deadline;

    read_case("small", "stimulus.hex", small_case);
    words = control_store_words(small_case);
    words.push_back(setup_word(0, 0, 0, 0));
    words.push_back(start_word());
    for (int index = 0; index < frames; index++) begin
      words.push_back(eof_word());
      results.push_back(frame_trailer(serial + index, 0));
    end
    gap_mode = GAP_NONE;
    ready_mode = READY_STOP;
    ready_stop = 0;
    load_expected(results, close_cycle.size());
    load_stimulus(words);
    do begin
      taken = input_next;
      wait_ns(5000.0);
    end while (input_next != taken);
    if (expect_next != 0 || input_next == input_words.size())
      fail("the FIFO did not fill while ro_ready was low");

    // One record at a time. Steps after the last trailer change nothing.
    while (ready_stop < frames - FIFO_LIMIT) begin
      ready_stop++;
      wait_ns(1000.0);
    end
    ready_mode = READY_ALWAYS;
    wait_stream("empty frames", 100000.0);

    words = control_store_load(drained_wait_program());
    words.push_back(start_word());
    append_stimulus(words);
    append_expected({frame_trailer(serial + frames, 0)});
    wait (input_next == input_words.size());
    deadline = $realtime + 2000.0;
    while (expect_next < expected.size() && $realtime < deadline)
      wait_link(1);
    if (expect_next < expected.size()) begin
      fail("a FIFO-full wait with the FIFO empty and no frame in decode did not end within 2 us");
      finish_bench();
    end
  endtask

  // Trailer, then a branch on the almost-full flag that writes a window
  // trailer only if the flag is set
  function automatic word_queue_t flag_branch_program();
    return {micro_word(0, COND_NEVER, 0, 0, 0, FIFO_FRAME),
            micro_word(4, COND_FIFO_FULL),
            micro_word(3, COND_ALWAYS, 0, 0, 0, FIFO_FRAME),
            micro_word(3, COND_FRAME_NOT_READY),
            micro_word(3, COND_ALWAYS, 0, 0, 0, FIFO_WINDOW)};
  endfunction

  // The FIFO fills again behind ro_ready low, and records are let out one at
  // a time until the last trailer is in and one more record has left. The
  // flag thus clears with no frame in decode, and the link empties the FIFO
  // after that. One entry is in use after the first trailer of the branch
  // program, so the branch must find the flag clear. The frame sequence
  // numbers go on from the last expected trailer.
  task automatic drained_flag();
    word_queue_t small_case;
    word_queue_t words;
    word_queue_t results = {};
    int          serial = int'(expected[$].word[55:44]) + 1;
    int          frames = FIFO_WORDS + 8;
    int          taken;

    // Specified program, empty frames
    read_case("small", "stimulus.hex", small_case);
    words = control_store_words(small_case);
    words.push_back(setup_word(0, 0, 0, 0));
    words.push_back(start_word());
    for (int index = 0; index < frames; index++) begin
      words.push_back(eof_word());
      results.push_back(frame_trailer(serial + index, 0));
    end
    gap_mode = GAP_NONE;
    ready_mode = READY_STOP;
    ready_stop = 0;
    load_expected(results, close_cycle.size());
    load_stimulus(words);
    do begin
      taken = input_next;
      wait_ns(5000.0);
    end while (input_next != taken);
    if (expect_next != 0 || input_next == input_words.size())
      fail("the FIFO did not fill again while ro_ready was low");

    // Slow drain past the last trailer
    while (ready_stop <= frames - FIFO_LIMIT) begin
      ready_stop++;
      wait_ns(1000.0);
    end

    // Fast drain
    ready_mode = READY_ALWAYS;
    wait_stream("empty frames before the flag branch", 100000.0);
    wait_ns(1000.0);

    // Flag branch
    words = control_store_load(flag_branch_program());
    words.push_back(start_word());
    append_stimulus(words);
    append_expected({frame_trailer(serial + frames, 0), frame_trailer(serial + frames + 1, 0)});
    wait_stream("trailers around the flag branch", 100000.0);
  endtask

  task automatic test_reset_smp();
    word_queue_t stimulus;
    word_queue_t results;
    word_queue_t small_case;
    word_queue_t small_results;
    word_queue_t carried;

    read_case("random", "stimulus.hex", stimulus);
    read_case("random", "expected.hex", results);
    read_case("small", "stimulus.hex", small_case);
    read_case("small", "expected.hex", small_results);

    // The second record stays on ro_data while the rest of the first frame
    // fills the FIFO, and the second frame decodes
    gap_mode = GAP_RANDOM;
    ready_mode = READY_STOP;
    ready_stop = 1;
    load_expected(results, 0);
    load_stimulus(stimulus);
    wait (close_cycle.size() >= 2 && track_peaks >= 10);
    wait_presented(20000.0);
    if (!same_record(expected[1], seen_data))
      fail($sformatf("presented record %h, expected %h", seen_data, expected[1].word));
    ready_mode = READY_LOW;
    wait_smp($urandom_range(0, 12));
    wait_ns($urandom_range(0, 8000) / 1000.0);
    if (input_next >= stimulus.size())
      fail("the peak stream ended before the clk_smp reset");

    // The presented record survives the reset, and nothing older follows it
    carried = {seen_data};
    foreach (small_results[index])
      carried.push_back(small_results[index]);
    rst_smp_n = 1'b0;
    clear_tracker();
    load_expected(carried, 0, 1'b1);
    load_stimulus(small_case);
    wait_ns(RESET_LENGTH);
    rst_smp_n = 1'b1;

    wait_link(40);
    if (expect_next != 0)
      fail("a record was taken while ro_ready was 0");
    ready_mode = READY_ALWAYS;
    wait_stream("small after the clk_smp reset", 100000.0);

    sweep_resets(1'b0);
    reset_values();
    reset_defaults();
    reset_write();
  endtask

  // ==========================================================================
  // Reset at a macro write
  // ==========================================================================

  // The reset falls this long after a clk_smp edge, well inside the hold
  // time of the macro inputs
  localparam real WRITE_RESET_DELAY = 0.3;

  // Control-store address that no microprogram of the bench uses
  localparam int SPARE_ADDRESS = 45;

  // Frame trailer at every START, then a park
  function automatic word_queue_t start_trailer_program();
    return {micro_word(0, COND_FIFO_FULL),
            micro_word(0, COND_NEVER, 0, 0, 0, FIFO_FRAME),
            micro_word(2, COND_ALWAYS)};
  endfunction

  // Asserts rst_smp_n WRITE_RESET_DELAY after the clk_smp edge that lies
  // edges after the take of the last stimulus word
  task automatic reset_after_take(int edges);
    wait (input_next == input_words.size());
    repeat (edges) @(posedge clk_smp);
    #(WRITE_RESET_DELAY);
    rst_smp_n = 1'b0;
    clear_tracker();
    wait_ns(RESET_LENGTH);
    rst_smp_n = 1'b1;
  endtask

  // A clk_smp reset just after the edge at which the FIFO takes a trailer,
  // then just after the edge at which the control store takes a CSTORE half.
  // The port sees neither edge, so the reset is swept over the edges after
  // the START or CSTORE word. A check of the project's own watches the macro
  // inputs in their hold time. Here the specified microprogram, loaded before
  // the CSTORE sweep, must then decode a frame as if no reset had met it.
  task automatic reset_write();
    word_queue_t small_case;
    word_queue_t stimulus;
    word_queue_t results;
    word_queue_t none;

    read_case("small", "stimulus.hex", small_case);
    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    checking = 1'b0;

    // FIFO writes
    append_stimulus(control_store_load(start_trailer_program()));
    for (int edges = 0; edges < 16; edges++) begin
      append_stimulus({start_word()});
      reset_after_take(edges);
    end

    // Control-store writes
    append_stimulus(control_store_words(small_case));
    for (int edges = 0; edges < 8; edges++) begin
      append_stimulus({{KIND_CSTORE, 19'h0, 1'(edges), 2'h0, 6'(SPARE_ADDRESS), 32'($urandom)}});
      reset_after_take(edges);
    end

    // Program kept
    wait_ns(2000.0);
    single_vote_frame(1000, 12, 0, 0, stimulus, results);
    load_expected(results, 0);
    append_stimulus(single_vote_configuration(none, 1000));
    append_stimulus(stimulus);
    wait_stream("frame under the program kept through the resets", 100000.0);
  endtask

  // A clk_smp reset meets an open frame over 512 peaks, with every pulse time
  // nonzero. The defaults case then sends no PULSE word, so its frame decodes
  // with every pulse time at its reset value of 0.
  task automatic reset_defaults();
    word_queue_t defaults_case;
    word_queue_t defaults_results;
    word_queue_t none;
    word_queue_t words = {pulse_word(0, 777)};

    read_case("defaults", "stimulus.hex", defaults_case);
    read_case("defaults", "expected.hex", defaults_results);
    for (int index = 0; index < FRAME_WORDS + 88; index++)
      words.push_back(peak_word(3000 + 5 * index, 1000, 2));
    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    load_expected(none, close_cycle.size());
    load_stimulus(words);
    wait (input_next == input_words.size());
    wait_smp(20);

    rst_smp_n = 1'b0;
    forget_frames();
    load_expected(defaults_results, 0);
    load_stimulus(defaults_case);
    wait_ns(RESET_LENGTH);
    rst_smp_n = 1'b1;
    wait_stream("defaults after a reset in an open frame", 100000.0);
  endtask

  // A reset in mid-pass of an overflowing frame, after a configuration with
  // a nonzero pulse 0 and two windows. Two empty frames then meet both frame
  // memories without a peak, and the frames after them rely on the reset
  // values of pulse 0 and of the window count, and on cleared banks. The
  // first pass after the reset leaves pulse 0's pointer at its last peak,
  // which the next frame must not inherit.
  task automatic reset_values();
    word_queue_t random_case;
    word_queue_t small_case;
    word_queue_t none;
    word_queue_t words;
    word_queue_t stimulus;
    word_queue_t results;
    word_queue_t late_stimulus;
    word_queue_t late_results;
    word_queue_t early_stimulus;
    word_queue_t early_results;
    word_queue_t expected_words;
    word_queue_t pulses = far_pulses();
    int          time_value = 0;

    read_case("random", "stimulus.hex", random_case);
    read_case("small", "stimulus.hex", small_case);
    words = slice(random_case, 0, configuration_length(random_case));
    words.push_back(pulse_word(0, 12345));
    for (int index = 0; index < 600; index++) begin
      time_value += $urandom_range(0, 60);
      words.push_back(peak_word(time_value, $urandom_range(1, 65535), 3));
    end
    words.push_back(eof_word());
    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    load_expected(none, close_cycle.size());
    load_stimulus(words);
    wait (close_cycle.size() == 1);
    wait_smp(2000);

    rst_smp_n = 1'b0;
    forget_frames();
    single_vote_frame(1000, 24, 0, 2, stimulus, results);
    single_vote_frame(1000, 12, 100, 3, late_stimulus, late_results, 1'b1);
    single_vote_frame(1000, 12, 0, 4, early_stimulus, early_results);
    words = control_store_words(small_case);
    foreach (pulses[index])
      words.push_back(pulses[index]);
    words.push_back(start_word());
    words.push_back(eof_word());
    words.push_back(eof_word());
    foreach (stimulus[index])
      words.push_back(stimulus[index]);
    words.push_back(setup_word(1, 1, 0, 1000));
    foreach (late_stimulus[index])
      words.push_back(late_stimulus[index]);
    foreach (early_stimulus[index])
      words.push_back(early_stimulus[index]);
    expected_words = {frame_trailer(0, 0), frame_trailer(1, 0), frame_trailer(2, 24)};
    foreach (late_results[index])
      expected_words.push_back(late_results[index]);
    foreach (early_results[index])
      expected_words.push_back(early_results[index]);
    load_expected(expected_words, 0);
    load_stimulus(words);
    wait_ns(RESET_LENGTH);
    rst_smp_n = 1'b1;
    wait_stream("frames after a reset in mid-pass", 200000.0);
  endtask

  // Reset start swept over ten clk_link cycles around the crossing of the
  // small case's first record, with the configuration sent before each frame
  task automatic sweep_resets(bit link);
    word_queue_t small_case;
    word_queue_t small_results;
    word_queue_t none;
    longint      first_delay;
    longint      last_delay;
    real         eof_time;

    read_case("small", "stimulus.hex", small_case);
    read_case("small", "expected.hex", small_results);
    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;

    for (int step = -1; step <= 10; step++) begin
      load_expected(sequenced(small_results, close_cycle.size()), close_cycle.size());
      load_stimulus(small_case);
      if (step < 0 || step == 10) begin
        wait_stream("small around the reset sweep", 100000.0);
        first_delay = first_appear - close_cycle[$];
        last_delay = last_appear - close_cycle[$];
        continue;
      end

      wait (close_cycle.size() == expected[0].frame + 1);
      eof_time = $realtime;
      wait_ns(first_delay * smp_period - 5.0 * LINK_PERIOD + step * (LINK_PERIOD + 0.37));
      if (verbose)
        $display("%0.1f ns: reset at step %0d, %0.1f ns after the frame closed", $realtime, step, $realtime - eof_time);

      // Alone, clk_smp lets the old stream end early but never skip a record
      rst_smp_n = 1'b0;
      rst_link_n = !link;
      forget_frames();
      if (link)
        load_expected(none, 0);
      wait_ns(RESET_LENGTH);
      rst_smp_n = 1'b1;
      rst_link_n = 1'b1;
      while (expect_next < expected.size() && $realtime < eof_time + last_delay * smp_period + 3000.0)
        wait_link(8);
      wait_ns(1000.0);
      if (verbose && expect_next != expected.size())
        $display("reset at step %0d cut the last %0d records", step, expected.size() - expect_next);
    end
  endtask

  task automatic test_reset_link();
    word_queue_t stimulus;
    word_queue_t results;
    word_queue_t small_case;
    word_queue_t small_results;
    word_queue_t frame;
    int          serial;
    longint      first_delay;
    longint      last_delay;
    real         eof_time;

    read_case("random", "stimulus.hex", stimulus);
    read_case("random", "expected.hex", results);
    read_case("small", "stimulus.hex", small_case);
    read_case("small", "expected.hex", small_results);
    frame = slice(small_case, configuration_length(small_case), small_case.size());

    // Ten peaks of the third frame are in only after the first frame is
    // released, so its records then wait in the FIFO behind ro_ready low
    gap_mode = GAP_RANDOM;
    ready_mode = READY_LOW;
    load_expected(results, 0);
    load_stimulus(stimulus);
    wait (close_cycle.size() >= 2 && track_peaks >= 10);
    wait_smp($urandom_range(0, 20));
    wait_ns($urandom_range(0, 9000) / 1000.0);
    if (input_next >= stimulus.size())
      fail("the peak stream ended before the clk_link reset");
    gap_allowed = 1'b1;
    pulse_resets(1'b0, 1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_stream("random after the clk_link reset", 800000.0);

    // Idle with both FIFO pointers away from 0, so a stale record would show
    ready_mode = READY_ALWAYS;
    wait_ns(1500.0);
    wait_ns($urandom_range(0, 9000) / 1000.0);
    pulse_resets(1'b0, 1'b1);
    wait_ns(3000.0);

    // Configuration of the small case, then its frame as the timing reference
    serial = 3;
    gap_mode = GAP_NONE;
    load_expected(sequenced(small_results, serial), close_cycle.size());
    load_stimulus(small_case);
    wait_stream("small", 100000.0);
    first_delay = first_appear - close_cycle[$];
    last_delay = last_appear - close_cycle[$];
    serial++;

    // Reset start swept over ten clk_link cycles around the first record's crossing
    for (int step = 0; step < 10; step++) begin
      load_expected(sequenced(small_results, serial), close_cycle.size());
      load_stimulus(frame);
      wait (close_cycle.size() == expected[0].frame + 1);
      eof_time = $realtime;
      wait_ns(first_delay * smp_period - 5.0 * LINK_PERIOD + step * (LINK_PERIOD + 0.37));
      gap_allowed = 1'b1;
      if (verbose)
        $display("%0.1f ns: clk_link reset at step %0d, %0.1f ns after the frame closed", $realtime, step,
                 $realtime - eof_time);
      pulse_resets(1'b0, 1'b1);
      while (expect_next < expected.size() && $realtime < eof_time + last_delay * smp_period + 3000.0)
        wait_link(8);
      if (expect_next != expected.size())
        $display("clk_link reset at step %0d dropped the last %0d records", step, expected.size() - expect_next);
      serial++;
    end

    // Decode goes on exactly after the sweep
    load_expected(sequenced(small_results, serial), close_cycle.size());
    load_stimulus(frame);
    wait_stream("small after the sweep", 100000.0);
  endtask

  task automatic test_reset_both();
    word_queue_t random_case;
    word_queue_t small_case;
    word_queue_t small_results;
    word_queue_t traffic;
    word_queue_t extra;

    read_case("random", "stimulus.hex", random_case);
    read_case("small", "stimulus.hex", small_case);
    read_case("small", "expected.hex", small_results);

    // Random start state, whose records are not checked
    traffic = slice(random_case, 0, configuration_length(random_case));
    extra = random_traffic(800);
    foreach (extra[index])
      traffic.push_back(extra[index]);
    checking = 1'b0;
    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    load_stimulus(traffic);
    wait_ns(8000.0 + $urandom_range(0, 12000));
    wait_ns($urandom_range(0, 9000) / 1000.0);

    rst_smp_n = 1'b0;
    rst_link_n = 1'b0;
    clear_tracker();
    load_expected(small_results, 0);
    load_stimulus(small_case);
    ready_mode = READY_ALWAYS;
    wait_ns(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_link_n = 1'b1;
    wait_stream("small after both resets", 100000.0);

    sweep_resets(1'b1);
  endtask

  // Capture in test mode, with clk_scan on both trees and scan_en at 0. The
  // small case runs after the power-up reset and again after both resets are
  // pulsed in mid-pass. That pulse starts and ends DRIVE_DELAY after a
  // clk_scan edge, as a tester drives it, and lasts four cycles because the
  // specification gives no minimum length for test mode.
  task automatic test_scan_capture();
    word_queue_t small_case;
    word_queue_t small_results;

    read_case("small", "stimulus.hex", small_case);
    read_case("small", "expected.hex", small_results);
    gap_mode = GAP_NONE;
    ready_mode = READY_ALWAYS;
    load_expected(small_results, 0);
    load_stimulus(small_case);
    wait_stream("small in test mode", 400000.0);

    // Same frame again, cut by both resets while it decodes
    checking = 1'b0;
    load_stimulus(slice(small_case, configuration_length(small_case), small_case.size()));
    wait (close_cycle.size() == 2);
    repeat ($urandom_range(20, 400)) @(posedge clk_scan);

    @(posedge clk_scan);
    #(DRIVE_DELAY);
    rst_smp_n = 1'b0;
    rst_link_n = 1'b0;
    clear_tracker();
    load_expected(small_results, 0);
    load_stimulus(small_case);
    repeat (4) @(posedge clk_scan);
    #(DRIVE_DELAY);
    rst_smp_n = 1'b1;
    rst_link_n = 1'b1;
    wait_stream("small after both resets in test mode", 400000.0);

    // Quiet stretch for stray records
    repeat (250) @(posedge clk_scan);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    real limit = 2000000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.0f ns (%0d of %0d words taken, %0d of %0d records seen)",
                   limit, input_next, input_words.size(), expect_next, expected.size()));
    finish_bench();
  end

  initial begin : main
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s, seed %0d, PULSE_DEPTH %0d", test_name, seed, PULSE_DEPTH);
    test_mode = test_name == "test_mode";

    start_bench();
    case (test_name)
      "workload":       test_workload();
      "idle":           test_idle();
      "random":         test_random();
      "forward":        test_forward();
      "overflow":       test_overflow();
      "claim":          test_claim();
      "config":         test_config();
      "backpressure":   test_backpressure();
      "reset_smp":      test_reset_smp();
      "reset_link":     test_reset_link();
      "reset_both":     test_reset_both();
      "test_mode":      test_scan_capture();
      "release_take":   release_take();
      "release_pass":   release_pass();
      "release_pulse":  release_pulse(0);
      "release_frames": release_frames(0);
      "reset_write":    reset_write();
      default: begin
        fail({"unknown test ", test_name});
        finish_bench();
      end
    endcase
    wait_stream(test_name, 800000.0);
    end_bench();
  end

endmodule
