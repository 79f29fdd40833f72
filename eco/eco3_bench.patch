--- a/tb/occlusion_blender_tb.sv
+++ b/tb/occlusion_blender_tb.sv
@@ -206,8 +206,12 @@
   int long_gap_position;
   int long_gap_cycles;
   int present_from_edge;
+  int cam_present_from;
+  int rnd_present_from;
   int cam_edge [MAX_BEATS];
   int rnd_edge [MAX_BEATS];
+  int cam_offer_edge [MAX_BEATS];
+  int rnd_offer_edge [MAX_BEATS];
   real first_input_ns;
 
   // Input hold-off inside the stripes of the stall run
@@ -245,6 +249,13 @@
   bit hold_first_beats;
   int hold_count;
 
+  // Output beats of the sub-runs, which several outcomes can follow, kept for checking at their end
+  localparam int MAX_CAPTURED = 1024;
+  bit capture_on;
+  int captured_count;
+  logic [49:0] captured [MAX_CAPTURED];
+  int captured_edge [MAX_CAPTURED];
+
   // Reset windows, as clock edge numbers
   int core_window_first;
   int core_window_last;
@@ -632,7 +643,7 @@
 
   function automatic bit cam_may_present();
     int stripe;
-    if (!streams_on || cam_pos >= cam_count || edge_count < present_from_edge)
+    if (!streams_on || cam_pos >= cam_count || edge_count < present_from_edge || edge_count < cam_present_from)
       return 0;
     stripe = cam_stripe_at[cam_pos];
     return stripe < 0 || stripe_release[stripe];
@@ -640,7 +651,7 @@
 
   function automatic bit rnd_may_present();
     int stripe;
-    if (!streams_on || rnd_pos >= rnd_count || edge_count < present_from_edge)
+    if (!streams_on || rnd_pos >= rnd_count || edge_count < present_from_edge || edge_count < rnd_present_from)
       return 0;
     stripe = rnd_stripe_at[rnd_pos];
     return stripe < 0 || stripe_release[stripe];
@@ -743,6 +754,8 @@
         cam_word[80] = cam_word[80] ^ (flip_kind == KIND_GEOMETRY || flip_kind == KIND_BOTH);
         cam_flip_pos = cam_pos;
       end
+      if (cam_go)
+        cam_offer_edge[cam_pos] = edge_count;
       cam_tvalid <= cam_go;
       cam_tuser <= cam_go ? cam_word[81] : 1'b0;
       cam_tlast <= cam_go ? cam_word[80] : 1'b0;
@@ -754,6 +767,8 @@
         rnd_word[96] = rnd_word[96] ^ (flip_kind == KIND_GEOMETRY || flip_kind == KIND_PAIR);
         rnd_flip_pos = rnd_pos;
       end
+      if (rnd_go)
+        rnd_offer_edge[rnd_pos] = edge_count;
       rnd_tvalid <= rnd_go;
       rnd_tuser <= rnd_go ? rnd_word[97] : 1'b0;
       rnd_tlast <= rnd_go ? rnd_word[96] : 1'b0;
@@ -944,6 +959,17 @@
     end
   end
 
+  always @(posedge clk) begin : output_capture
+    if (capture_on && out_tvalid === 1'b1 && out_tready === 1'b1) begin
+      if (captured_count < MAX_CAPTURED) begin
+        captured[captured_count] = {out_tuser, out_tlast, out_tdata};
+        captured_edge[captured_count] = edge_count;
+      end
+      captured_count++;
+      progress_edge = edge_count;
+    end
+  end
+
   //--------------------------------------------------------------------------
   // Watchdog
 
@@ -981,6 +1007,8 @@
       rnd_file[i] = '0;
       cam_edge[i] = -1;
       rnd_edge[i] = -1;
+      cam_offer_edge[i] = -1;
+      rnd_offer_edge[i] = -1;
       cam_stripe_at[i] = -1;
       rnd_stripe_at[i] = -1;
     end
@@ -1646,6 +1674,11 @@
 
   task automatic end_short_stripe(input logic [31:0] wanted, input string when);
     logic [31:0] data;
+
+    // Wait for the released beats before the first poll. The first beats of a stripe wait at the ports
+    // until both inputs offer theirs, so busy can still be low for some cycles after the release.
+    while (cam_pos < cam_count || rnd_pos < rnd_count)
+      @(posedge clk);
     wait_not_busy(data);
     if (data !== wanted)
       fail($sformatf("STATUS reads 0x%08h once busy is low %s, expected 0x%08h", data, when, wanted));
@@ -1914,12 +1947,16 @@
 
   // Hold the register file in reset for six csr_clk cycles
   task automatic pulse_csr_reset(output int fall_edge, output int rise_edge);
+    pulse_csr_reset_for(6, fall_edge, rise_edge);
+  endtask
+
+  task automatic pulse_csr_reset_for(input int cycles, output int fall_edge, output int rise_edge);
     leave_edge();
     csr_rst_n <= 1'b0;
     fall_edge = edge_count;
     csr_window_first = fall_edge + 6;
     csr_window_last = 1 << 30;
-    repeat (6) @(posedge csr_clk);
+    repeat (cycles) @(posedge csr_clk);
     leave_edge();
     csr_rst_n <= 1'b1;
     rise_edge = edge_count;
@@ -1975,6 +2012,583 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Sub-runs around resets, each on the first stripes of a case from position 0
+
+  localparam int JOIN_GAP = 6;
+  localparam int FINISH_CYCLES = 1500;
+  localparam int SETTLE_CYCLES = 150;
+  localparam int IDLE_POLLS = 20;
+
+  // Outcomes of a register-file reset at a stripe start
+  localparam int SETTINGS_OLD = 0;
+  localparam int SETTINGS_WAITED = 1;
+  localparam int SETTINGS_NEITHER = 2;
+
+  // Start of the last stripe against the register-file reset after csr_clk edge K. The registers take
+  // their reset values at edge K + 6 and have been reset for two core cycles from edge K + 8.
+  localparam int REGISTERS_RESET_EDGE = 6;
+  localparam int REGISTERS_SETTLED_EDGE = 8;
+  localparam int START_EARLY = 0;
+  localparam int START_BETWEEN = 1;
+  localparam int START_LATE = 2;
+
+  // Stripes that the sub-run plays
+  int sub_stripes;
+  // Edges from the offer of stripe 0 to the end of stripe 0, with stripe 1 behind it
+  int end_offset;
+
+  function automatic int stripe_length(input int stripe);
+    return stripe_row_beats[stripe] * stripe_rows[stripe];
+  endfunction
+
+  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
+    return address[11:2] == GEOMETRY[11:2] ? stored_geometry(data) : data & field_mask(address);
+  endfunction
+
+  // Choose between two texts. A conditional of two literals pads the shorter one.
+  function automatic string choose_text(input bit condition, input string when_set, input string when_clear);
+    return condition ? when_set : when_clear;
+  endfunction
+
+  // Name an edge by its distance from a reference edge
+  function automatic string edge_name(input string reference, input int distance);
+    if (distance == 0)
+      return reference;
+    return $sformatf("%s %s %0d", reference, distance > 0 ? "+" : "-", distance > 0 ? distance : -distance);
+  endfunction
+
+  // Count the beats accepted up to an edge
+  function automatic int cam_accepted_by(input int last_edge);
+    int count;
+    count = 0;
+    while (count < cam_count && cam_edge[count] >= 0 && cam_edge[count] <= last_edge)
+      count++;
+    return count;
+  endfunction
+
+  function automatic int rnd_accepted_by(input int last_edge);
+    int count;
+    count = 0;
+    while (count < rnd_count && rnd_edge[count] >= 0 && rnd_edge[count] <= last_edge)
+      count++;
+    return count;
+  endfunction
+
+  // Find the next stripe start from a position
+  function automatic int cam_stripe_from(input int position);
+    for (int stripe = 0; stripe < sub_stripes; stripe++)
+      if (cam_start[stripe] >= position)
+        return stripe;
+    return sub_stripes;
+  endfunction
+
+  function automatic int rnd_stripe_from(input int position);
+    for (int stripe = 0; stripe < sub_stripes; stripe++)
+      if (rnd_start[stripe] >= position)
+        return stripe;
+    return sub_stripes;
+  endfunction
+
+  function automatic int captured_by(input int last_edge);
+    int count;
+    count = 0;
+    while (count < captured_count && count < MAX_CAPTURED && captured_edge[count] <= last_edge)
+      count++;
+    return count;
+  endfunction
+
+  task automatic start_sub_runs(input string name);
+    load_case(name);
+    out_checks_on = 0;
+    capture_on = 1;
+  endtask
+
+  task automatic end_sub_runs();
+    streams_on = 0;
+    capture_on = 0;
+    cam_present_from = 0;
+    rnd_present_from = 0;
+    out_checks_on = 1;
+  endtask
+
+  // Stop both streams, drop any beat still offered and reset the core, so that the next sub-run starts
+  // at position 0 of the case with the block idle. Upstream may drop tvalid while the core is in reset.
+  task automatic restart_sub_run(input int stripes);
+    int fall_edge;
+    int rise_edge;
+    int length;
+
+    streams_on = 0;
+    fork
+      pulse_core_reset(5, fall_edge, rise_edge);
+      begin
+        wait_cycles(3);
+        leave_edge();
+        cam_tvalid <= 1'b0;
+        rnd_tvalid <= 1'b0;
+      end
+    join
+    wait_cycles(8);
+
+    // Clear positions, records and captured beats
+    sub_stripes = stripes;
+    length = cam_start[stripes - 1] + stripe_length(stripes - 1);
+    for (int i = 0; i < MAX_BEATS && (i < cam_count || i < rnd_count || i < length); i++) begin
+      cam_edge[i] = -1;
+      rnd_edge[i] = -1;
+      cam_offer_edge[i] = -1;
+      rnd_offer_edge[i] = -1;
+    end
+    cam_pos = 0;
+    rnd_pos = 0;
+    cam_count = length;
+    rnd_count = rnd_start[stripes - 1] + stripe_length(stripes - 1);
+    for (int stripe = 0; stripe < stripe_count; stripe++)
+      stripe_release[stripe] = 1;
+    cam_present_from = 0;
+    rnd_present_from = 0;
+    captured_count = 0;
+  endtask
+
+  task automatic core_reset_at(input int planned_fall, input int cycles, output int fall_edge, output int rise_edge);
+    while (edge_count < planned_fall - 1)
+      @(posedge clk);
+    pulse_core_reset(cycles, fall_edge, rise_edge);
+    if (fall_edge != planned_fall)
+      fail($sformatf("core reset planned to fall at edge %0d fell at edge %0d", planned_fall, fall_edge));
+  endtask
+
+  // Compare the captured output with the first beats of the case up to earlier, then with the beats
+  // from resume_beat to end_beat
+  task automatic check_outputs(input string label, input int earlier, input int resume_beat, input int end_beat);
+    int total;
+    int index;
+    int mismatches;
+
+    total = earlier + end_beat - resume_beat;
+    mismatches = 0;
+    for (int i = 0; i < captured_count && i < total && i < MAX_CAPTURED; i++) begin
+      index = i < earlier ? i : resume_beat + i - earlier;
+      if (captured[i] !== out_file[index][49:0]) begin
+        if (mismatches < 3)
+          $display("[%0d] MISMATCH %s: output beat %0d at edge %0d is {tuser,tlast,tdata} = %013h, expected beat %0d of stripe %0d, %013h",
+                   edge_count, label, i, captured_edge[i], captured[i], index - out_start[out_stripe[index]], out_stripe[index],
+                   out_file[index][49:0]);
+        mismatches++;
+      end
+    end
+    if (mismatches > 0 || captured_count != total)
+      fail($sformatf("%s: %0d output beats, %0d of them unlike the model's, expected %0d (%0d before the reset, then stripes %0d to %0d)",
+                     label, captured_count, mismatches, total, earlier, out_stripe[resume_beat], sub_stripes - 1));
+  endtask
+
+  // Poll STATUS until busy is low, for a bounded number of reads
+  task automatic read_idle_status(output logic [31:0] data);
+    int polls;
+    polls = 0;
+    do begin
+      csr_read(STATUS, data);
+      polls++;
+    end while (data[BUSY] && polls < IDLE_POLLS);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Core reset around the first beats of a stripe
+
+  // Check a sub-run with one core reset. The reset loses every beat accepted up to the edge at which
+  // its state begins, two edges after rst_n falls. The first stripe whose first beats were not both
+  // among them must run whole, with every stripe after it, and an input drops beats only to reach it.
+  task automatic check_join_outcome(input string label, input int fall_edge, input int rise_edge, output int resume);
+    int lost_edge;
+    int cam_first;
+    int rnd_first;
+    int offer;
+    int cam_resume;
+    int rnd_resume;
+    int cam_next;
+    int rnd_next;
+    int wanted;
+    int limit;
+    logic [31:0] flags;
+    logic [31:0] data;
+
+    lost_edge = fall_edge + 2;
+    resume = 0;
+    while (resume < sub_stripes && cam_edge[cam_start[resume]] >= 0 && cam_edge[cam_start[resume]] <= lost_edge &&
+           rnd_edge[rnd_start[resume]] >= 0 && rnd_edge[rnd_start[resume]] <= lost_edge)
+      resume++;
+    cam_resume = cam_accepted_by(lost_edge);
+    rnd_resume = rnd_accepted_by(lost_edge);
+
+    // Wait for the remaining beats and output
+    wanted = out_start[sub_stripes] - out_start[resume < sub_stripes ? resume : sub_stripes];
+    limit = edge_count + FINISH_CYCLES;
+    while ((cam_pos < cam_count || rnd_pos < rnd_count || captured_count - captured_by(lost_edge) < wanted) && edge_count < limit)
+      @(posedge clk);
+    if (edge_count >= limit)
+      fail($sformatf("%s: sub-run not finished %0d cycles after the core reset (camera %0d/%0d, rendered %0d/%0d, %0d of %0d output beats after the reset)",
+                     label, FINISH_CYCLES, cam_pos, cam_count, rnd_pos, rnd_count, captured_count - captured_by(lost_edge), wanted));
+    wait_cycles(DRAIN_CYCLES);
+
+    // Check first beats accepted together
+    for (int stripe = 0; stripe < sub_stripes; stripe++) begin
+      cam_first = cam_edge[cam_start[stripe]];
+      rnd_first = rnd_edge[rnd_start[stripe]];
+      if (cam_first != rnd_first) begin
+        fail($sformatf("%s: first beats of stripe %0d accepted at edges %0d (camera) and %0d (rendered), expected at one edge",
+                       label, stripe, cam_first, rnd_first));
+        break;
+      end
+    end
+
+    // Check their acceptance two edges after the later offer, unless the reset came between
+    for (int stripe = 0; stripe < sub_stripes; stripe++) begin
+      cam_first = cam_edge[cam_start[stripe]];
+      offer = cam_offer_edge[cam_start[stripe]] > rnd_offer_edge[rnd_start[stripe]] ?
+              cam_offer_edge[cam_start[stripe]] : rnd_offer_edge[rnd_start[stripe]];
+      if (cam_first >= 0 && cam_first == rnd_edge[rnd_start[stripe]] && (cam_first <= lost_edge || offer > rise_edge + 2) &&
+          cam_first != offer + 2) begin
+        fail($sformatf("%s: first beats of stripe %0d offered by edge %0d and accepted at edge %0d, expected at edge %0d",
+                       label, stripe, offer, cam_first, offer + 2));
+        break;
+      end
+    end
+
+    // Check both inputs resume in one stripe
+    cam_next = cam_stripe_from(cam_resume);
+    rnd_next = rnd_stripe_from(rnd_resume);
+    if (cam_next != rnd_next)
+      fail($sformatf("%s: after the core reset the camera resumes at beat %0d and the rendered input at beat %0d, so the next first beats are those of stripes %0d and %0d",
+                     label, cam_resume, rnd_resume, cam_next, rnd_next));
+
+    check_outputs(label, captured_by(lost_edge), out_start[resume < sub_stripes ? resume : sub_stripes], out_start[sub_stripes]);
+
+    // Check stripe_done and dropped
+    flags = 32'h10;
+    if (resume < sub_stripes && (cam_resume < cam_start[resume] || rnd_resume < rnd_start[resume]))
+      flags |= 32'h8;
+    read_idle_status(data);
+    if (data !== flags)
+      fail($sformatf("%s: STATUS reads 0x%08h after the sub-run, expected 0x%08h", label, data, flags));
+    $display("[%0d] %s: reset state from edge %0d, first beats of stripe 1 accepted at edge %0d, stripe %0d expected whole after the reset%s",
+             edge_count, label, lost_edge, cam_edge[cam_start[1]], resume, choose_text(flags[3], ", the rest of the stripe before dropped", ""));
+  endtask
+
+  // Send stripe 0 of the join_reset case whole, offer the first beats of stripe 1 on the leading input
+  // and JOIN_GAP edges later on the other, and pulse rst_n for five cycles from offset edges after the
+  // leading offer. Stripe 1 is offered with the block idle, or while stripe 0 drains.
+  task automatic join_reset_point(input string label, input bit rendered_first, input bit draining, input int offset,
+                                  output int resume);
+    int leading_edge;
+    int following_edge;
+    int fall_edge;
+    int rise_edge;
+    int limit;
+
+    restart_sub_run(4);
+    for (int stripe = 1; stripe < sub_stripes; stripe++)
+      stripe_release[stripe] = 0;
+    streams_on = 1;
+
+    // Wait for stripe 0 to drain or end
+    limit = edge_count + FINISH_CYCLES;
+    while ((draining ? cam_pos < cam_start[1] || rnd_pos < rnd_start[1] : captured_count < out_start[1]) && edge_count < limit)
+      @(posedge clk);
+    if (!draining)
+      wait_cycles(12);
+
+    // Offer stripe 1 around a core reset
+    leading_edge = edge_count + 10;
+    following_edge = leading_edge + JOIN_GAP;
+    cam_present_from = rendered_first ? following_edge : leading_edge;
+    rnd_present_from = rendered_first ? leading_edge : following_edge;
+    for (int stripe = 1; stripe < sub_stripes; stripe++)
+      stripe_release[stripe] = 1;
+    core_reset_at(leading_edge + offset, 5, fall_edge, rise_edge);
+    check_join_outcome(label, fall_edge, rise_edge, resume);
+    if (cam_offer_edge[cam_start[1]] != cam_present_from || rnd_offer_edge[rnd_start[1]] != rnd_present_from)
+      fail($sformatf("%s: first beats of stripe 1 offered at edges %0d and %0d, planned %0d and %0d", label,
+                     cam_offer_edge[cam_start[1]], rnd_offer_edge[rnd_start[1]], cam_present_from, rnd_present_from));
+  endtask
+
+  // Reset the core 30 cycles after the camera offers the first beat of stripe 1 with the block idle,
+  // while the rendered input holds stripe 1 back for 60 cycles
+  task automatic join_reset_case();
+    int leading_edge;
+    int fall_edge;
+    int rise_edge;
+    int resume;
+    int limit;
+
+    start_sub_runs("join_reset");
+    restart_sub_run(stripe_count);
+    apply_settings(0);
+    for (int stripe = 1; stripe < sub_stripes; stripe++)
+      stripe_release[stripe] = 0;
+    streams_on = 1;
+    limit = edge_count + FINISH_CYCLES;
+    while (captured_count < out_start[1] && edge_count < limit)
+      @(posedge clk);
+    wait_cycles(16);
+
+    leading_edge = edge_count + 4;
+    cam_present_from = leading_edge;
+    rnd_present_from = leading_edge + 60;
+    for (int stripe = 1; stripe < sub_stripes; stripe++)
+      stripe_release[stripe] = 1;
+    core_reset_at(leading_edge + 30, 5, fall_edge, rise_edge);
+    check_join_outcome("camera first by 60 cycles, block idle, reset after 30", fall_edge, rise_edge, resume);
+  endtask
+
+  // Sweep the core reset over the offers of stripe 1, with either input first and with stripe 0 idle
+  // or draining
+  task automatic join_reset_sweep();
+    int resume;
+    int kept;
+    int dropped;
+    string label;
+
+    for (int order = 0; order < 2; order++) begin
+      for (int draining = 0; draining < 2; draining++) begin
+        kept = 0;
+        dropped = 0;
+        for (int offset = -6; offset <= JOIN_GAP + 6; offset++) begin
+          label = $sformatf("%s first at L, %s, rst_n falls after %s", choose_text(order == 1, "rendered", "camera"),
+                            choose_text(draining == 1, "stripe 0 draining", "block idle"), edge_name("L", offset));
+          join_reset_point(label, order == 1, draining == 1, offset, resume);
+          if (resume == 1)
+            kept++;
+          else
+            dropped++;
+        end
+        $display("[%0d] %s first, %s: stripe 1 kept for %0d reset edges and dropped on both inputs for %0d",
+                 edge_count, choose_text(order == 1, "rendered", "camera"), choose_text(draining == 1, "stripe 0 draining", "block idle"),
+                 kept, dropped);
+      end
+    end
+    end_sub_runs();
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Register-file reset at the start of a stripe
+
+  // Write the settings of stripe 0 that the registers do not hold, CTRL last, so that a stripe
+  // waiting at the inputs starts with all of them
+  task automatic rewrite_settings();
+    logic [11:0] address;
+    logic [31:0] data;
+    for (int pass = 0; pass < 2; pass++)
+      for (int i = 0; i < write_count; i++) begin
+        address = write_file[i][43:32];
+        data = write_file[i][31:0];
+        if (int'(write_file[i][55:44]) == 0 && (address == CTRL) == (pass == 1) && shadow[address[11:2]] !== stored_value(address, data))
+          csr_write(address, data);
+      end
+  endtask
+
+  // Measure when stripe 0 ends with stripe 1 behind it, with no reset
+  task automatic measure_settings_end();
+    int offer_edge;
+    int limit;
+
+    restart_sub_run(2);
+    rewrite_settings();
+    @(posedge csr_clk);
+    offer_edge = edge_count + 8;
+    cam_present_from = offer_edge;
+    rnd_present_from = offer_edge;
+    streams_on = 1;
+    limit = edge_count + FINISH_CYCLES;
+    while (captured_count < out_start[2] && edge_count < limit)
+      @(posedge clk);
+    end_offset = captured_count >= out_start[1] ? captured_edge[out_start[1] - 1] + 1 - offer_edge : 0;
+    $display("[%0d] two stripes back to back: stripe 0 ends %0d edges after its first beats are offered", edge_count, end_offset);
+  endtask
+
+  function automatic string outcome_text(input int outcome);
+    case (outcome)
+      SETTINGS_OLD: return "ran with the old settings";
+      SETTINGS_WAITED: return "waited and ran after CTRL.enable was written again";
+      default: return "neither ran with the old settings nor waited";
+    endcase
+  endfunction
+
+  function automatic string start_text(input int timing);
+    case (timing)
+      START_EARLY: return "old settings required";
+      START_LATE: return "wait required";
+      default: return "either outcome allowed";
+    endcase
+  endfunction
+
+  // Reset the register file for four csr_clk cycles from csr_clk edge K. Back to back, stripes 0 and 1
+  // are offered so that stripe 0 ends at edge K + 5 - offset, with the first beats of stripe 1 waiting
+  // behind it. From idle, stripe 0 alone is offered at edge K + offset. The last stripe must run with
+  // the old settings, or wait with enable clear and then run with the settings written again. Which
+  // of the two is decided by the edge at which the last stripe starts, or would start if it ran.
+  task automatic settings_reset_point(input string label, input bit back_to_back, input int offset, output int outcome,
+                                      output int timing);
+    int stripe;
+    int offer_edge;
+    int reset_edge;
+    int end_edge;
+    int fall_edge;
+    int rise_edge;
+    int limit;
+    int accept_edge;
+    int start_edge;
+    logic [31:0] data;
+
+    restart_sub_run(back_to_back ? 2 : 1);
+    rewrite_settings();
+    stripe = sub_stripes - 1;
+    outcome = SETTINGS_OLD;
+
+    // Plan the offer and the reset edge
+    @(posedge csr_clk);
+    if (back_to_back) begin
+      offer_edge = edge_count + 8;
+      reset_edge = offer_edge + end_offset - 5 + offset;
+      if (reset_edge % 2 == 0) begin
+        offer_edge++;
+        reset_edge++;
+      end
+    end else begin
+      reset_edge = edge_count + 20;
+      offer_edge = reset_edge + offset;
+    end
+    cam_present_from = offer_edge;
+    rnd_present_from = offer_edge;
+    streams_on = 1;
+    while (edge_count < reset_edge)
+      @(posedge csr_clk);
+    pulse_csr_reset_for(4, fall_edge, rise_edge);
+    if (fall_edge != reset_edge)
+      fail($sformatf("%s: register-file reset planned after edge %0d fell after edge %0d", label, reset_edge, fall_edge));
+
+    // Wait for the last stripe's output
+    limit = (offer_edge > reset_edge ? offer_edge : reset_edge) + (back_to_back ? end_offset : 0) + SETTLE_CYCLES;
+    while (captured_count < out_start[stripe + 1] && edge_count < limit)
+      @(posedge clk);
+
+    // Without output, require a waiting stripe with nothing taken from the skid buffers
+    if (captured_count < out_start[stripe + 1]) begin
+      csr_read(STATUS, data);
+      if (data[BUSY] || captured_count > out_start[stripe] || cam_pos > cam_start[stripe] + 2 || rnd_pos > rnd_start[stripe] + 2) begin
+        outcome = SETTINGS_NEITHER;
+        fail($sformatf("%s: stripe %0d neither ran with the old settings nor waited for CTRL.enable (busy %b, %0d camera and %0d rendered beats of it accepted, %0d output beats of it)",
+                       label, stripe, data[BUSY], cam_pos - cam_start[stripe], rnd_pos - rnd_start[stripe],
+                       captured_count > out_start[stripe] ? captured_count - out_start[stripe] : 0));
+      end else begin
+        outcome = SETTINGS_WAITED;
+        rewrite_settings();
+        limit = edge_count + SETTLE_CYCLES;
+        while (captured_count < out_start[stripe + 1] && edge_count < limit)
+          @(posedge clk);
+      end
+    end
+    wait_cycles(DRAIN_CYCLES);
+    check_outputs(label, 0, 0, out_start[stripe + 1]);
+    read_idle_status(data);
+    if (data !== 32'h10)
+      fail($sformatf("%s: STATUS reads 0x%08h after the last stripe, expected 0x00000010", label, data));
+
+    // Check the planned end of stripe 0
+    end_edge = captured_count >= out_start[1] && out_start[1] > 0 ? captured_edge[out_start[1] - 1] + 1 : -1;
+    if (back_to_back && end_edge != offer_edge + end_offset)
+      fail($sformatf("%s: stripe 0 ended at edge %0d, planned %0d", label, end_edge, offer_edge + end_offset));
+
+    // Place the start at the edge after both first beats are taken, and behind stripe 0 no earlier
+    // than the second edge after busy falls
+    accept_edge = cam_edge[cam_start[stripe]] > rnd_edge[rnd_start[stripe]] ? cam_edge[cam_start[stripe]] : rnd_edge[rnd_start[stripe]];
+    start_edge = accept_edge + 1;
+    if (back_to_back && end_edge + 2 > start_edge)
+      start_edge = end_edge + 2;
+
+    // Classify the start. A point whose first beats or stripe 0 output never came has failed above,
+    // and is counted in between.
+    if (cam_edge[cam_start[stripe]] < 0 || rnd_edge[rnd_start[stripe]] < 0 || (back_to_back && end_edge < 0))
+      timing = START_BETWEEN;
+    else if (start_edge < fall_edge + REGISTERS_RESET_EDGE)
+      timing = START_EARLY;
+    else if (start_edge >= fall_edge + REGISTERS_SETTLED_EDGE)
+      timing = START_LATE;
+    else
+      timing = START_BETWEEN;
+
+    // Check the decided outcomes
+    if (timing == START_EARLY && outcome == SETTINGS_WAITED)
+      fail($sformatf("%s: stripe %0d starts at edge %0d (%s), before the registers reset at %s, so it must run with the old settings, but it %s",
+                     label, stripe, start_edge, edge_name("K", start_edge - fall_edge), edge_name("K", REGISTERS_RESET_EDGE),
+                     outcome_text(outcome)));
+    if (timing == START_LATE && outcome == SETTINGS_OLD)
+      fail($sformatf("%s: stripe %0d would start at edge %0d (%s), with the registers reset for two core cycles from %s, so it must wait for CTRL.enable, but it %s",
+                     label, stripe, start_edge, edge_name("K", start_edge - fall_edge), edge_name("K", REGISTERS_SETTLED_EDGE),
+                     outcome_text(outcome)));
+
+    if (back_to_back)
+      $display("[%0d] %s: register-file reset from edge %0d, stripe 0 ended at edge %0d, stripe 1 due at %s (%s), %s",
+               edge_count, label, fall_edge, end_edge, edge_name("K", start_edge - fall_edge), start_text(timing),
+               outcome_text(outcome));
+    else
+      $display("[%0d] %s: register-file reset from edge %0d, stripe 0 offered at edge %0d and accepted at edge %0d, due at %s (%s), %s",
+               edge_count, label, fall_edge, offer_edge, cam_edge[0], edge_name("K", start_edge - fall_edge), start_text(timing),
+               outcome_text(outcome));
+  endtask
+
+  // Reset the register file after csr_clk edge K, with busy falling at the end of stripe 0 at edge
+  // K + 5 and the first beats of stripe 1 waiting behind it
+  task automatic settings_reset_case();
+    int outcome;
+    int timing;
+    start_sub_runs("settings_reset");
+    measure_settings_end();
+    settings_reset_point("two stripes back to back, stripe 0 ends at K + 5", 1, 0, outcome, timing);
+  endtask
+
+  // Sweep the register-file reset over the start of stripe 1 behind stripe 0, and over the offer of
+  // stripe 0 with the block idle
+  task automatic settings_reset_sweep();
+    int outcome;
+    int timing;
+    int counts [3];
+    int placed [3];
+    int timing_counts [3][3];
+    string group;
+    string label;
+
+    for (int back_to_back = 1; back_to_back >= 0; back_to_back--) begin
+      group = choose_text(back_to_back == 1, "back to back", "from idle");
+      counts = '{0, 0, 0};
+      placed = '{0, 0, 0};
+      timing_counts = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
+      for (int offset = -8; offset <= 12; offset++) begin
+        if (back_to_back == 1)
+          label = $sformatf("back to back, stripe 0 ends at %s", edge_name("K", 5 - offset));
+        else
+          label = $sformatf("from idle, stripe 0 offered at %s", edge_name("K", offset));
+        settings_reset_point(label, back_to_back == 1, offset, outcome, timing);
+        counts[outcome]++;
+        placed[timing]++;
+        timing_counts[timing][outcome]++;
+      end
+      $display("[%0d] %s: %0d points ran with the old settings, %0d waited for CTRL.enable and %0d did neither", edge_count,
+               group, counts[SETTINGS_OLD], counts[SETTINGS_WAITED], counts[SETTINGS_NEITHER]);
+      $display("[%0d] %s: %0d points start by %s and %0d of them ran with the old settings, %0d start from %s and %0d of them waited, %0d start in between (%0d ran with the old settings, %0d waited)",
+               edge_count, group, placed[START_EARLY], edge_name("K", REGISTERS_RESET_EDGE - 1), timing_counts[START_EARLY][SETTINGS_OLD],
+               placed[START_LATE], edge_name("K", REGISTERS_SETTLED_EDGE), timing_counts[START_LATE][SETTINGS_WAITED],
+               placed[START_BETWEEN], timing_counts[START_BETWEEN][SETTINGS_OLD], timing_counts[START_BETWEEN][SETTINGS_WAITED]);
+
+      // Require both decided kinds in each group
+      if (placed[START_EARLY] == 0 || placed[START_LATE] == 0)
+        fail($sformatf("%s: the sweep placed %0d starts by %s and %0d from %s, expected at least one of each", group,
+                       placed[START_EARLY], edge_name("K", REGISTERS_RESET_EDGE - 1), placed[START_LATE],
+                       edge_name("K", REGISTERS_SETTLED_EDGE)));
+    end
+    end_sub_runs();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Register test
 
   task automatic test_registers();
@@ -2364,12 +2978,16 @@
     run_case("resets");
     check_final_status(1, 32'h10);
     core_reset_on_stripe_done();
+    join_reset_case();
+    join_reset_sweep();
   endtask
 
   task automatic test_csr_reset();
     run_case("resets");
     check_final_status(status_known, status_expected);
     csr_reset_on_stripe_done();
+    settings_reset_case();
+    settings_reset_sweep();
   endtask
 
   //--------------------------------------------------------------------------
@@ -2402,6 +3020,10 @@
     long_gap_position = -1;
     long_gap_cycles = 0;
     present_from_edge = 0;
+    cam_present_from = 0;
+    rnd_present_from = 0;
+    capture_on = 0;
+    captured_count = 0;
     first_input_ns = -1.0;
     stall_watch = 0;
     watched_beats = 0;
