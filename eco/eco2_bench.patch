--- a/tb/occlusion_blender_tb.sv
+++ b/tb/occlusion_blender_tb.sv
@@ -48,8 +48,10 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  // STATUS busy bit
+  // STATUS bits
   localparam int BUSY = 0;
+  localparam int STRIPE_DONE = 4;
+  localparam logic [31:0] FLAG_BITS = 32'h0000_001E;
 
   // Input pacing and output ready policies
   localparam int PACE_STEADY = 0;
@@ -273,6 +275,7 @@
   int hook_stripe;
   int progress_edge;
   int fail_count;
+  bit keep_going;
   longint unsigned random_state [4];
 
   //--------------------------------------------------------------------------
@@ -288,10 +291,14 @@
     $finish;
   endtask
 
+  // With +keep_going a run reports every failed check, up to FAIL_LIMIT, instead of stopping at the first
+  localparam int FAIL_LIMIT = 40;
+
   task automatic fail(input string message);
     $display("[%0d] FAIL: %s", edge_count, message);
     fail_count++;
-    finish_bench();
+    if (!keep_going || fail_count >= FAIL_LIMIT)
+      finish_bench();
   endtask
 
   //--------------------------------------------------------------------------
@@ -509,12 +516,20 @@
       fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, wanted));
   endtask
 
-  // Compare the error flags, whatever busy reads
-  task automatic status_expect(input logic [3:0] wanted, input string when);
+  // Compare the flags (stripe_done, dropped, geometry, pair), whatever busy reads
+  task automatic status_expect(input logic [4:0] wanted, input string when);
+    logic [31:0] data;
+    csr_read(STATUS, data);
+    if (data[31:1] !== {27'h0, wanted[4:1]})
+      fail($sformatf("STATUS reads 0x%08h %s, expected flags %04b", data, when, wanted[4:1]));
+  endtask
+
+  // Compare the whole word, busy included
+  task automatic status_word_expect(input logic [31:0] wanted, input string when);
     logic [31:0] data;
     csr_read(STATUS, data);
-    if (data[31:1] !== {28'h0, wanted[3:1]})
-      fail($sformatf("STATUS reads 0x%08h %s, expected flags %03b", data, when, wanted[3:1]));
+    if (data !== wanted)
+      fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", data, when, wanted));
   endtask
 
   //--------------------------------------------------------------------------
@@ -1162,12 +1177,14 @@
     csr_read(STATUS, data);
     if (data[BUSY])
       fail("STATUS.busy still set after the last output beat");
-    if (known && data[3:1] !== wanted[3:1])
-      fail($sformatf("STATUS error bits read %03b, expected %03b (dropped, geometry, pair)", data[3:1], wanted[3:1]));
+    if (data[31:5] !== 27'h0)
+      fail($sformatf("STATUS reads 0x%08h, bits 31:5 must read 0", data));
+    if (known && (data & FLAG_BITS) !== (wanted & FLAG_BITS))
+      fail($sformatf("STATUS flags read %04b, expected %04b (stripe_done, dropped, geometry, pair)", data[4:1], wanted[4:1]));
     if (known)
       $display("[%0d] STATUS 0x%08h matches", edge_count, data);
     else
-      $display("[%0d] STATUS 0x%08h, no status.hex, error bits not compared", edge_count, data);
+      $display("[%0d] STATUS 0x%08h, no status.hex, flags not compared", edge_count, data);
   endtask
 
   //--------------------------------------------------------------------------
@@ -1266,9 +1283,9 @@
       while (out_pos < out_start[2])
         @(posedge clk);
       wait_cycles(20);
-      status_expect(4'b1000, "after the beats left over from the reset were dropped");
+      status_expect(5'b11000, "after the beats left over from the reset were dropped and stripe 1 ended");
       csr_write(STATUS, 32'h8);
-      status_expect(4'b0000, "after clearing dropped");
+      status_expect(5'b10000, "after clearing dropped, which leaves stripe_done");
 
       // Present the next stripe in the first cycle after a second reset ends
       pulse_core_reset(10, fall_edge, rise_edge);
@@ -1382,7 +1399,7 @@
 
     // Check that nothing is taken with enable clear
     wait_cycles(40);
-    status_expect(4'b0000, "with enable clear after stripe 0");
+    status_expect(5'b10000, "with enable clear after stripe 0");
     if (cam_pos != cam_start[1] + 2 || rnd_pos != rnd_start[1] + 2)
       fail($sformatf("with enable clear %0d camera and %0d rendered beats of stripe 1 accepted, expected 2 each",
                      cam_pos - cam_start[1], rnd_pos - rnd_start[1]));
@@ -1432,7 +1449,7 @@
 
   task automatic clear_flags(input logic [3:0] flags);
     csr_write(STATUS, {28'h0, flags});
-    status_expect(4'b0000, "after clearing");
+    status_expect(5'b00000, "after clearing");
   endtask
 
   // Find the edge offset from a beat's acceptance to its flag being readable
@@ -1451,7 +1468,7 @@
       wait_cycles(12);
       check_error_placed();
       flags = kind_flags(kind);
-      if ((data[3:1] & ~flags[3:1]) != 0)
+      if ((data[4:1] & ~{1'b0, flags[3:1]}) != 0)
         fail($sformatf("STATUS reads 0x%08h after a placed fault for flags %03b, other flags set", data, flags[3:1]));
       if (data[3:1] == flags[3:1]) begin
         error_delay[kind] = offset - 1;
@@ -1509,7 +1526,8 @@
     while (cam_pos < cam_start[trial_stripe] + 4 || rnd_pos < rnd_start[trial_stripe] + 4)
       @(posedge clk);
     $display("[%0d] placing framing faults in stripe %0d", edge_count, trial_stripe);
-    status_expect(4'b0000, "before the placed errors");
+    csr_write(STATUS, 32'h10);
+    status_expect(5'b00000, "before the placed errors, stripe_done cleared");
 
     measure_error_delay(KIND_PAIR);
     measure_error_delay(KIND_GEOMETRY);
@@ -1533,6 +1551,430 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Stripe-done flag, on stripes that the bench builds itself
+
+  // One row of 24 beats, so a stripe has no output and ends soon after its last pair, but lasts
+  // longer than a STATUS poll and a clear
+  localparam logic [31:0] SHORT_GEOMETRY = 32'h0001_0018;
+  localparam int SHORT_BEATS = 24;
+  localparam int END_DELAY_LIMIT = 64;
+  localparam int POLL_EDGES = 8;
+
+  // Edges from the acceptance of a stripe's last pair to the edge at which busy falls
+  int end_delay;
+  int cam_queued;
+  int rnd_queued;
+  int held_cam;
+  int held_rnd;
+
+  // Start both inputs again at position 0, once the case's beats are all taken
+  task automatic own_stripes_start();
+    while (cam_pos < cam_count || rnd_pos < rnd_count)
+      @(posedge clk);
+    wait_cycles(4);
+    streams_on = 0;
+    clear_case();
+    cam_pos = 0;
+    rnd_pos = 0;
+    out_pos = 0;
+    cam_queued = 0;
+    rnd_queued = 0;
+    pace = PACE_STEADY;
+    trial_hold = 0;
+    present_from_edge = 0;
+    csr_write(GEOMETRY, SHORT_GEOMETRY);
+    csr_write(CTRL, 32'h1);
+    streams_on = 1;
+  endtask
+
+  // Queue a short stripe, with a camera tlast on the wrong beat or a camera beat without tuser ahead if asked
+  task automatic queue_short_stripe(input bit fault, input bit lead);
+    if (lead) begin
+      cam_file[cam_queued] = {2'b01, 2'b00, 80'h0};
+      cam_queued++;
+    end
+    for (int beat = 0; beat < SHORT_BEATS; beat++) begin
+      cam_file[cam_queued + beat] = {2'b01, beat == 0, beat == SHORT_BEATS - 1 || (fault && beat == 2), 80'h0};
+      rnd_file[rnd_queued + beat] = {2'b01, beat == 0, beat == SHORT_BEATS - 1, 96'h0};
+    end
+    cam_queued += SHORT_BEATS;
+    rnd_queued += SHORT_BEATS;
+  endtask
+
+  task automatic release_all();
+    cam_count = cam_queued;
+    rnd_count = rnd_queued;
+  endtask
+
+  // Let every queued beat but the last pair in, and wait until they are taken
+  task automatic release_all_but_last();
+    held_cam = cam_queued - 1;
+    held_rnd = rnd_queued - 1;
+    cam_count = held_cam;
+    rnd_count = held_rnd;
+    while (cam_pos < cam_count || rnd_pos < rnd_count)
+      @(posedge clk);
+  endtask
+
+  // Present the held pair so that it is accepted at the given edge, and everything queued behind it after
+  task automatic release_last_at(input int accept_edge);
+    if (accept_edge < edge_count + 2)
+      fail($sformatf("last pair planned for edge %0d, too late at edge %0d", accept_edge, edge_count));
+    present_from_edge = accept_edge - 1;
+    release_all();
+  endtask
+
+  task automatic check_last_placed(input int accept_edge);
+    if (cam_edge[held_cam] != accept_edge || rnd_edge[held_rnd] != accept_edge)
+      fail($sformatf("last pair of a short stripe accepted at edges %0d and %0d, planned %0d",
+                     cam_edge[held_cam], rnd_edge[held_rnd], accept_edge));
+  endtask
+
+  // Poll STATUS until busy is low
+  task automatic wait_not_busy(output logic [31:0] data);
+    int polls;
+    polls = 0;
+    do begin
+      csr_read(STATUS, data);
+      polls++;
+      if (polls > 100) begin
+        fail("busy still set 100 reads after a short stripe was released");
+        break;
+      end
+    end while (data[BUSY]);
+  endtask
+
+  task automatic end_short_stripe(input logic [31:0] wanted, input string when);
+    logic [31:0] data;
+    wait_not_busy(data);
+    if (data !== wanted)
+      fail($sformatf("STATUS reads 0x%08h once busy is low %s, expected 0x%08h", data, when, wanted));
+  endtask
+
+  // First csr_clk edge that an access started now can use
+  function automatic int next_csr_edge();
+    return edge_count % 2 == 1 ? edge_count + 2 : edge_count + 1;
+  endfunction
+
+  task automatic access_delay(input int done_edge, output int delay);
+    int lead;
+    lead = done_edge - next_csr_edge() - 4;
+    delay = lead / 2;
+    if (lead < 0 || lead % 2 != 0) begin
+      fail($sformatf("access planned for edge %0d cannot start at edge %0d", done_edge, edge_count));
+      delay = 0;
+    end
+  endtask
+
+  // Read STATUS with the read performed at the given edge
+  task automatic read_status_at(input int read_edge, output logic [31:0] data);
+    logic [1:0] response;
+    int delay;
+    access_delay(read_edge, delay);
+    ar_send(STATUS, delay);
+    r_receive(data, response, 0);
+    check_read_response(STATUS, data, response);
+    if (read_done_edge != read_edge)
+      fail($sformatf("STATUS read performed at edge %0d, planned %0d", read_done_edge, read_edge));
+  endtask
+
+  // Write STATUS with the write performed at the given edge, and read it at that edge too if asked
+  task automatic write_status_at(input int write_edge, input logic [31:0] value, input bit with_read, output logic [31:0] data);
+    logic [1:0] response;
+    logic [1:0] write_response;
+    int delay;
+    access_delay(write_edge, delay);
+    fork
+      aw_send(STATUS, delay);
+      w_send(value, 4'hF, delay);
+      if (with_read)
+        ar_send(STATUS, delay);
+    join
+    fork
+      b_receive(write_response, 0);
+      if (with_read)
+        r_receive(data, response, 0);
+    join
+    check_write_response(STATUS, write_response);
+    if (write_done_edge != write_edge)
+      fail($sformatf("STATUS write performed at edge %0d, planned %0d", write_done_edge, write_edge));
+    if (with_read && read_done_edge != write_edge)
+      fail($sformatf("STATUS read performed at edge %0d, planned with the write at %0d", read_done_edge, write_edge));
+  endtask
+
+  // Find the edge offset from a stripe's last pair to busy low, with one short stripe for each offset tried
+  task automatic measure_end_delay();
+    int read_edge;
+    int accept_edge;
+    logic [31:0] data;
+    for (int offset = 1; offset <= END_DELAY_LIMIT; offset++) begin
+      queue_short_stripe(0, 0);
+      release_all_but_last();
+      @(posedge csr_clk);
+      read_edge = edge_count + 6 + 2 * ((offset + 1) / 2);
+      accept_edge = read_edge - offset;
+      release_last_at(accept_edge);
+      read_status_at(read_edge, data);
+      check_last_placed(accept_edge);
+      if (!data[BUSY]) begin
+        end_delay = offset - 1;
+        if (data !== 32'h10)
+          fail($sformatf("STATUS reads 0x%08h at the first read with busy low after a stripe, expected 0x00000010", data));
+        $display("[%0d] busy falls %0d edges after the last pair of a short stripe, stripe_done with it", edge_count, end_delay);
+        csr_write(STATUS, 32'h10);
+        status_word_expect(32'h0, "after clearing stripe_done");
+        return;
+      end
+      if (data !== 32'h1)
+        fail($sformatf("STATUS reads 0x%08h %0d edges after the last pair with busy still set, expected 0x00000001", data, offset));
+      end_short_stripe(32'h10, "after a short stripe");
+      csr_write(STATUS, 32'h10);
+    end
+    fail($sformatf("busy never fell within %0d edges of the last pair of a short stripe", END_DELAY_LIMIT));
+  endtask
+
+  // Run two stripes back to back under a STATUS poll every four csr_clk cycles, with the first stripe
+  // ending four edges before a poll samples, so that no poll can see busy low between them
+  task automatic back_to_back_poll();
+    int poll_edge;
+    int end_edge;
+    int accept_edge;
+    int second_end;
+    int write_edge;
+    logic [31:0] data;
+    logic [31:0] wanted;
+
+    queue_short_stripe(0, 0);
+    release_all_but_last();
+    queue_short_stripe(0, 0);
+    @(posedge csr_clk);
+    poll_edge = edge_count + 6;
+    while (poll_edge + 2 * POLL_EDGES - 5 - end_delay < edge_count + 2)
+      poll_edge += 2;
+    end_edge = poll_edge + 2 * POLL_EDGES - 5;
+    accept_edge = end_edge - end_delay;
+    release_last_at(accept_edge);
+
+    // Poll three times, then clear with a read at the same edge
+    for (int poll = 0; poll < 3; poll++) begin
+      read_status_at(poll_edge + poll * POLL_EDGES, data);
+      wanted = poll_edge + poll * POLL_EDGES - 1 >= end_edge ? 32'h11 : 32'h1;
+      if (data[BUSY] !== 1'b1)
+        fail($sformatf("poll at edge %0d saw busy low, the poll plan was to miss the stripe end at edge %0d",
+                       read_done_edge, end_edge));
+      if (data !== wanted)
+        fail($sformatf("poll at edge %0d reads 0x%08h, expected 0x%08h (first stripe ends at edge %0d)",
+                       read_done_edge, data, wanted, end_edge));
+    end
+    write_edge = poll_edge + 3 * POLL_EDGES;
+    write_status_at(write_edge, 32'h10, 1, data);
+    if (data !== 32'h11)
+      fail($sformatf("STATUS read at the edge of the clear reads 0x%08h, expected 0x00000011 (the flag before the clear)", data));
+    check_last_placed(accept_edge);
+
+    // Require the second stripe to end after the clear, from its own last pair
+    end_short_stripe(32'h10, "after the second of two stripes back to back");
+    second_end = (cam_edge[held_cam + SHORT_BEATS] > rnd_edge[held_rnd + SHORT_BEATS] ?
+                  cam_edge[held_cam + SHORT_BEATS] : rnd_edge[held_rnd + SHORT_BEATS]) + end_delay;
+    if (second_end <= write_edge + 2)
+      fail($sformatf("second stripe ends at edge %0d, not after the clear at edge %0d", second_end, write_edge));
+    $display("[%0d] polls every %0d edges missed busy low at edge %0d and saw stripe_done, the second stripe set it again at edge %0d",
+             edge_count, POLL_EDGES, end_edge, second_end);
+    csr_write(STATUS, 32'h10);
+    status_word_expect(32'h0, "after clearing stripe_done");
+  endtask
+
+  // Check that each STATUS flag is cleared on its own and only with strobe 0
+  task automatic stripe_done_clears();
+    logic [31:0] data;
+
+    // End a stripe with a framing fault after a camera beat without tuser
+    queue_short_stripe(1, 1);
+    release_all();
+    end_short_stripe(32'h1E, "after a stripe with a framing fault and a dropped beat");
+    csr_write_strobed(STATUS, 32'h10, 4'b1110);
+    status_word_expect(32'h1E, "after writing 0x10 with wstrb[0] low");
+    csr_write_strobed(STATUS, 32'hFFFF_FFFF, 4'b1110);
+    status_word_expect(32'h1E, "after writing ones with wstrb[0] low");
+    @(posedge csr_clk);
+    write_status_at(edge_count + 6, 32'h10, 1, data);
+    if (data !== 32'h1E)
+      fail($sformatf("STATUS read at the edge of a clear of 0x10 reads 0x%08h, expected 0x0000001e", data));
+    status_word_expect(32'hE, "after writing 0x10, which leaves the error flags");
+
+    // Clear each error flag while stripe_done is set
+    queue_short_stripe(0, 0);
+    release_all();
+    end_short_stripe(32'h1E, "after a stripe without faults");
+    csr_write(STATUS, 32'h2);
+    status_word_expect(32'h1C, "after writing 0x2");
+    csr_write(STATUS, 32'h4);
+    status_word_expect(32'h18, "after writing 0x4");
+    csr_write(STATUS, 32'h8);
+    status_word_expect(32'h10, "after writing 0x8, which leaves stripe_done");
+    csr_write_strobed(STATUS, 32'h10, 4'b0001);
+    status_word_expect(32'h0, "after writing 0x10 with wstrb 0001");
+    $display("[%0d] stripe_done and the error flags cleared independently, never with wstrb[0] low", edge_count);
+  endtask
+
+  // End a stripe in core cycle -1, 0, 1 or 2 of a clear request, the write performed at the edge before
+  // cycle 0, with a read at that edge and one after it
+  task automatic clear_against_end(input int request_cycle, input bit flag_before);
+    int write_edge;
+    int accept_edge;
+    int margin;
+    logic [31:0] data;
+    logic [31:0] at_write;
+    logic [31:0] wanted_at_write;
+    logic [31:0] wanted_after;
+
+    queue_short_stripe(0, 0);
+    release_all_but_last();
+    @(posedge csr_clk);
+    margin = end_delay - request_cycle - 4;
+    write_edge = edge_count + 6 + (margin > 0 ? 2 * ((margin + 1) / 2) : 0);
+    accept_edge = write_edge + request_cycle - end_delay;
+    release_last_at(accept_edge);
+    write_status_at(write_edge, 32'h10, 1, at_write);
+    csr_read(STATUS, data);
+    check_last_placed(accept_edge);
+
+    // The read at the write samples before that edge, so it sees a stripe end at an earlier edge only
+    wanted_at_write = request_cycle < 0 ? 32'h10 : {27'h0, flag_before, 4'h1};
+    wanted_after = request_cycle >= 1 ? 32'h10 : 32'h0;
+    if (at_write !== wanted_at_write)
+      fail($sformatf("STATUS read at the clear (edge %0d) reads 0x%08h with the stripe end at edge %0d, expected 0x%08h",
+                     write_edge, at_write, write_edge + request_cycle, wanted_at_write));
+    if (data !== wanted_after)
+      fail($sformatf("STATUS read at edge %0d reads 0x%08h after a clear at edge %0d met a stripe end at edge %0d, expected 0x%08h",
+                     read_done_edge, data, write_edge, write_edge + request_cycle, wanted_after));
+    $display("[%0d] clear at edge %0d, stripe end at edge %0d: read 0x%08h at the clear and 0x%08h after", edge_count,
+             write_edge, write_edge + request_cycle, at_write, data);
+  endtask
+
+  task automatic test_stripe_done();
+    own_stripes_start();
+    measure_end_delay();
+    back_to_back_poll();
+    stripe_done_clears();
+
+    // A stripe end one cycle before the clear is lost, as is one in the cycle before the write
+    clear_against_end(0, 0);
+    clear_against_end(-1, 0);
+    clear_against_end(1, 0);
+    clear_against_end(2, 1);
+    clear_against_end(0, 1);
+    csr_write(STATUS, 32'hFFFF_FFFF);
+    status_word_expect(32'h0, "after writing ones to STATUS with no stripe in progress");
+  endtask
+
+  // Reset the core in a short stripe with stripe_done set, reading STATUS before, in and after the reset
+  task automatic core_reset_on_stripe_done();
+    int planned_fall;
+    int fall_edge;
+    int rise_edge;
+    logic [31:0] in_reset;
+    logic [31:0] first_read;
+
+    own_stripes_start();
+    queue_short_stripe(0, 0);
+    release_all_but_last();
+    status_word_expect(32'h11, "in a short stripe after the case, before the core reset");
+
+    // Release the rest of the stripe and the next one for the first cycle after the reset
+    queue_short_stripe(0, 0);
+    @(posedge csr_clk);
+    planned_fall = edge_count + 1;
+    present_from_edge = planned_fall + 16;
+    release_all();
+    fork
+      pulse_core_reset(14, fall_edge, rise_edge);
+      begin
+        read_status_at(planned_fall + 7, in_reset);
+        read_status_at(planned_fall + 17, first_read);
+      end
+    join
+    if (fall_edge != planned_fall || rise_edge != planned_fall + 14)
+      fail($sformatf("core reset held edges %0d to %0d, planned %0d to %0d", fall_edge, rise_edge, planned_fall, planned_fall + 14));
+    if (in_reset !== 32'h0)
+      fail($sformatf("STATUS reads 0x%08h in core reset, expected 0", in_reset));
+    if (first_read !== 32'h0)
+      fail($sformatf("STATUS read in the first cycle after the core reset reads 0x%08h, expected 0 (stripe_done cleared)", first_read));
+    if (cam_edge[held_cam] < rise_edge + 3 || cam_edge[held_cam] > rise_edge + 4)
+      fail($sformatf("beat presented in the first cycle after the core reset accepted at edge %0d, reset rose after %0d",
+                     cam_edge[held_cam], rise_edge));
+
+    // The rest of the forgotten stripe is dropped and the next one ends
+    end_short_stripe(32'h18, "after the stripe that follows the core reset");
+    csr_write(STATUS, 32'h18);
+    status_word_expect(32'h0, "after clearing dropped and stripe_done");
+    $display("[%0d] core reset at edge %0d cleared stripe_done, STATUS read 0 at edges %0d and %0d", edge_count,
+             fall_edge, planned_fall + 7, planned_fall + 17);
+  endtask
+
+  // Hold the register file in reset for six csr_clk cycles
+  task automatic pulse_csr_reset(output int fall_edge, output int rise_edge);
+    leave_edge();
+    csr_rst_n <= 1'b0;
+    fall_edge = edge_count;
+    csr_window_first = fall_edge + 6;
+    csr_window_last = 1 << 30;
+    repeat (6) @(posedge csr_clk);
+    leave_edge();
+    csr_rst_n <= 1'b1;
+    rise_edge = edge_count;
+    csr_window_last = rise_edge + 4;
+    shadow_reset();
+  endtask
+
+  // Reset the register file in a short stripe with stripe_done set and a clearing write half taken
+  task automatic csr_reset_on_stripe_done();
+    int fall_edge;
+    int rise_edge;
+    int write_edge;
+    logic [31:0] data;
+    logic [1:0] response;
+
+    own_stripes_start();
+    queue_short_stripe(0, 0);
+    release_all_but_last();
+    status_word_expect(32'h11, "in a short stripe after the case, before the register-file reset");
+
+    // Take the data of a clear, never its address, then reset and read STATUS at the first chance
+    w_send(32'h10, 4'hF, 0);
+    @(posedge csr_clk);
+    pulse_csr_reset(fall_edge, rise_edge);
+    ar_send(STATUS, 0);
+    r_receive(data, response, 0);
+    if (response !== OKAY || data !== 32'h11)
+      fail($sformatf("first STATUS read after the register-file reset reads 0x%08h response %b, expected 0x00000011 (flag kept)",
+                     data, response));
+    if (ar_edge > rise_edge + 8)
+      fail($sformatf("first read after the register-file reset accepted at edge %0d, reset rose after %0d", ar_edge, rise_edge));
+    $display("[%0d] register-file reset at edge %0d kept stripe_done and dropped the half-taken clear, read at edge %0d",
+             edge_count, fall_edge, read_done_edge);
+
+    // The stripe ends on the settings copy
+    release_all();
+    end_short_stripe(32'h10, "after the stripe that the register-file reset met");
+
+    // A clear already performed reaches the core though the reset follows at once
+    @(posedge csr_clk);
+    write_edge = edge_count + 6;
+    fork
+      write_status_at(write_edge, 32'h10, 0, data);
+      begin
+        while (edge_count < write_edge)
+          @(posedge csr_clk);
+        pulse_csr_reset(fall_edge, rise_edge);
+      end
+    join
+    repeat (2) @(posedge csr_clk);
+    status_word_expect(32'h0, "after a clear performed just before a register-file reset");
+    $display("[%0d] clear performed at edge %0d reached the core across the reset from edge %0d", edge_count, write_edge, fall_edge);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Register test
 
   task automatic test_registers();
@@ -1718,7 +2160,7 @@
 
     // Clear STATUS flags, which need strobe 0 and the data bit
     csr_write(STATUS, 32'hFFFF_FFFF);
-    status_expect(4'b0000, "after writing ones to an idle STATUS");
+    status_expect(5'b00000, "after writing ones to an idle STATUS");
     csr_write(GEOMETRY, GEOMETRY_RESET);
     csr_write(CTRL, 32'h1);
     cam_file[0] = {2'b01, 2'b00, 80'h0};
@@ -1727,14 +2169,16 @@
     while (cam_pos < 1)
       @(posedge clk);
     wait_cycles(8);
-    status_expect(4'b1000, "after a camera beat without tuser");
+    status_expect(5'b01000, "after a camera beat without tuser");
     csr_write_strobed(STATUS, 32'h8, 4'b1110);
-    status_expect(4'b1000, "after a clear without strobe 0");
-    csr_write(STATUS, 32'h6);
-    status_expect(4'b1000, "after clearing the other flags");
+    status_expect(5'b01000, "after a clear without strobe 0");
+    csr_write(STATUS, 32'h16);
+    status_expect(5'b01000, "after clearing the other flags");
     csr_write_strobed(STATUS, 32'h8, 4'b0001);
-    status_expect(4'b0000, "after clearing dropped");
+    status_expect(5'b00000, "after clearing dropped");
     $display("[%0d] STATUS write-1-to-clear checked", edge_count);
+
+    test_stripe_done();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1772,7 +2216,7 @@
     csr_window_last = rise_edge + 4;
     shadow_reset();
     repeat (4) @(posedge csr_clk);
-    csr_write(STATUS, 32'hE);
+    csr_write(STATUS, 32'h1E);
 
     // Start the positions and measurements again for the new case
     streams_on = 0;
@@ -1887,7 +2331,7 @@
       run_stripes();
       wait_all_output();
     join
-    check_final_status(1, 32'h0);
+    check_final_status(1, 32'h10);
   endtask
 
   // Require a stripe tall enough for bit 11 of the row count, once all its output has matched
@@ -1918,12 +2362,14 @@
 
   task automatic test_core_reset();
     run_case("resets");
-    check_final_status(1, 32'h0);
+    check_final_status(1, 32'h10);
+    core_reset_on_stripe_done();
   endtask
 
   task automatic test_csr_reset();
     run_case("resets");
     check_final_status(status_known, status_expected);
+    csr_reset_on_stripe_done();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1932,6 +2378,7 @@
   initial begin : main
     // Start every bench variable from a known value
     fail_count = 0;
+    keep_going = 0;
     main_ready = 0;
     hook_busy = 0;
     hook_stripe = 0;
@@ -2045,6 +2492,7 @@
       case_root = "tests/cases";
     if (!$value$plusargs("extra_case=%s", extra_case))
       extra_case = "";
+    keep_going = $test$plusargs("keep_going");
     for (int user = 0; user < 4; user++)
       random_state[user] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 4 + user + 1);
     $display("[%0d] test %s, seed %0d", edge_count, test_name, seed);
