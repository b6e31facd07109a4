Functional change of release 1.1 (design review case S10), applied by make
to a copy of rtl/ and tb/ under build/eco/src with patch -p1.

A frame that a loaded microprogram releases while its assignment still
writes records stays with the assignment until its busy flag clears: the
clock requests of the units that assignment uses and the FIFO write-side
gate request include the busy flag, and the frame memory that assignment
reads keeps its port. The bench's config run adds a microprogram that
releases its frame in the word after the assignment start.

--- a/rtl/epd_decoder.sv
+++ b/rtl/epd_decoder.sv
@@ -54,6 +54,8 @@
   logic request_fifo;
   logic request_trailer;
   logic bank_clearing;
+  logic request_assignment;
+  logic request_frame_memory;
 
   epd_clocks u_clocks (
     .clk_smp           (clk_smp),
@@ -63,10 +65,10 @@
     .rst_link_n        (rst_link_n),
     .test_mode         (test_mode),
     .request_pulse     (request_pulse),
-    .request_pointer   (request_decode),
-    .request_vote      (request_decode | bank_clearing),
-    .request_assign    (request_decode),
-    .request_frame     (request_frame),
+    .request_pointer   (request_assignment),
+    .request_vote      (request_assignment | bank_clearing),
+    .request_assign    (request_assignment),
+    .request_frame     (request_frame_memory),
     .request_sequencer (request_sequencer),
     .request_fifo      (request_fifo | request_trailer),
     .clk_smp_free      (clk_smp_free),
@@ -106,6 +108,7 @@
   logic                  restart;
   logic                  take_frame;
   logic                  release_frame;
+  logic                  assign_busy;
   logic                  frame_ready;
   logic [9:0]            frame_count;
   logic [9:0]            stat_peaks;
@@ -161,6 +164,7 @@
     .restart           (restart),
     .take_frame        (take_frame),
     .release_frame     (release_frame),
+    .assign_busy       (assign_busy),
     .frame_ready       (frame_ready),
     .frame_count       (frame_count),
     .stat_peaks        (stat_peaks),
@@ -223,7 +227,6 @@
   logic [7:0]            window;
   logic [TIME_BITS:0]    window_low;
   logic                  pass_busy;
-  logic                  assign_busy;
   logic                  fifo_full;
   logic [15:0]           pass_cycles;
   logic [15:0]           stall_cycles;
@@ -271,6 +274,14 @@
     .request_trailer   (request_trailer)
   );
 
+  // An assignment can outlast the decode of its frame, when a loaded
+  // microprogram releases the frame while assignment still writes records
+  // (design review case S10). Until its busy flag clears, the units that it
+  // reads and writes keep their clocks, and the FIFO write-side gate its
+  // request, as they do in decode.
+  assign request_assignment   = request_decode | assign_busy;
+  assign request_frame_memory = request_frame | assign_busy;
+
   // --------------------------------------------------------------------------
   // Window pass: pass control, pulse table, lanes, crossbar, banks
   // --------------------------------------------------------------------------
@@ -515,7 +526,7 @@
     .scan_hold      (scan_en),
     .link_reset_smp (link_reset_smp),
     .smp_reset_link (smp_reset_link),
-    .decode_active  (request_decode),
+    .decode_active  (request_assignment),
     .write          (record_write | trailer_write),
     .write_data     (record_write ? record_data : trailer_data),
     .almost_full    (fifo_full),
--- a/rtl/epd_ingest.sv
+++ b/rtl/epd_ingest.sv
@@ -36,6 +36,7 @@
 
   input  logic                  take_frame,
   input  logic                  release_frame,
+  input  logic                  assign_busy,
   output logic                  frame_ready,
   output logic [9:0]            frame_count,
   output logic [9:0]            stat_peaks,
@@ -410,6 +411,7 @@
   logic [1:0]           ram_whole;
   logic [WORD_BITS-1:0] ram_word;
   logic [1:0]           fill_hit;
+  logic [1:0]           decode_owner;
   logic [1:0]           decode_hit;
 
   assign decode_request = pass_read | assign_read;
@@ -417,7 +419,12 @@
   assign decode_addr    = (assign_read | assign_claim) ? assign_addr : pass_addr;
   assign fill_hit[0]    = peak_write & ~fill_select;
   assign fill_hit[1]    = peak_write & fill_select;
-  assign decode_hit     = {2{decode_any}} & decoding;
+
+  // A frame released while its assignment still runs keeps its memory port
+  // until the assignment ends (design review case S10). Otherwise the frame
+  // in decode owns it, which is the frame that assignment reads.
+  assign decode_owner   = decoding | ({2{assign_busy}} & {decode_select, ~decode_select});
+  assign decode_hit     = {2{decode_any}} & decode_owner;
 
   // Macro input registers
   // A peak writes the whole word with the claim flag clear. A claim writes
--- a/tb/epd_decoder_tb.sv
+++ b/tb/epd_decoder_tb.sv
@@ -1274,8 +1274,60 @@
     wait_stream("restart from the window count loop", 100000.0);
   endtask
 
+  // A microprogram that releases its frame in the word after the assignment
+  // start, so that every record of the window is written after the release.
+  // It then waits for the assignment, as the specified microprogram does
+  // before its window trailer, and writes both trailers.
+  function automatic word_queue_t early_release_program();
+    return {micro_word(0, COND_FRAME_NOT_READY),
+            micro_word(0, COND_NEVER, INGEST_TAKE, 0, 0, 0, WINDOW_CLEAR),
+            micro_word(0, COND_NEVER, 0, PASS_START),
+            micro_word(3, COND_PASS_BUSY),
+            micro_word(0, COND_NEVER, 0, 0, ASSIGN_START),
+            micro_word(0, COND_NEVER, INGEST_RELEASE),
+            micro_word(6, COND_ASSIGN_BUSY),
+            micro_word(7, COND_FIFO_FULL),
+            micro_word(0, COND_NEVER, 0, 0, 0, FIFO_WINDOW, WINDOW_INCREASE),
+            micro_word(9, COND_FIFO_FULL),
+            micro_word(0, COND_ALWAYS, 0, 0, 0, FIFO_FRAME)};
+  endfunction
+
+  // Set for a quiet stretch after the records of the early release, while no
+  // frame is pending or in decode and no word is sent. The FIFO write-side
+  // gate must be closed then. The bench sees only the ports, where the gate
+  // does not show, so a check of the project's own counts the gate's clock
+  // edges while this is set.
+  bit after_early_release = 1'b0;
+
+  // Interface specification, section 7: a release while assignment is busy.
+  // One frame of single-vote peaks and no other frame pending. Assignment goes
+  // on after the release and every record reaches the link in bin order,
+  // followed by the window trailer and the frame trailer.
+  task automatic early_release(int serial);
+    word_queue_t words = control_store_load(early_release_program());
+    word_queue_t others = far_pulses();
+    word_queue_t stimulus;
+    word_queue_t results;
+
+    words.push_back(pulse_word(0, 0));
+    foreach (others[index])
+      words.push_back(others[index]);
+    words.push_back(setup_word(1, 1, 0, 1000));
+    words.push_back(start_word());
+    single_vote_frame(1000, 10, 20, serial, stimulus, results);
+    foreach (stimulus[index])
+      words.push_back(stimulus[index]);
+    load_expected(results, close_cycle.size());
+    append_stimulus(words);
+    wait_stream("records of a frame released during its assignment", 200000.0);
+    after_early_release = 1'b1;
+    wait_ns(2000.0);
+    after_early_release = 1'b0;
+  endtask
+
   // The case, then the small case under a microprogram of the bench's own,
-  // then trailers written with no frame pending or in decode and restarts
+  // then trailers written with no frame pending or in decode, restarts, and
+  // a frame released while its assignment writes
   task automatic test_config();
     word_queue_t config_results;
     word_queue_t small_case;
@@ -1301,6 +1353,7 @@
 
     idle_trailers(small_results[$], frames + 1);
     restarts(frames + 3);
+    early_release(frames + 5);
   endtask
 
   // A full frame and the claim case behind ro_ready held low, then released
