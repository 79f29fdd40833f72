--- a/rtl/occlusion_blender.sv
+++ b/rtl/occlusion_blender.sv
@@ -193,33 +193,54 @@
   logic        rnd_head_valid;
   logic [97:0] rnd_head;
   logic        rnd_pop;
+  logic        stripe_start;
+  logic        no_pair_left;
+  logic        one_pair_left;
+  logic        cam_first_waiting;
+  logic        rnd_first_waiting;
+  logic        first_join;
+
+  // Take the first beats of a stripe from both inputs at one edge
+  assign first_join = cam_first_waiting && rnd_first_waiting;
 
   skid_buffer #(
     .WIDTH (82)
   ) u_cam_skid (
-    .clk         (clk),
-    .rst         (core_reset[0]),
-    .reset_early (core_reset_early),
-    .in_valid    (cam_tvalid),
-    .in_ready    (cam_tready),
-    .in_data     ({cam_tuser, cam_tlast, cam_tdata}),
-    .head_valid  (cam_head_valid),
-    .head_data   (cam_head),
-    .pop         (cam_pop)
+    .clk           (clk),
+    .rst           (core_reset[0]),
+    .reset_early   (core_reset_early),
+    .in_valid      (cam_tvalid),
+    .in_ready      (cam_tready),
+    .in_data       ({cam_tuser, cam_tlast, cam_tdata}),
+    .in_first      (cam_tuser),
+    .head_valid    (cam_head_valid),
+    .head_data     (cam_head),
+    .pop           (cam_pop),
+    .stripe_start  (stripe_start),
+    .no_pair_left  (no_pair_left),
+    .one_pair_left (one_pair_left),
+    .first_waiting (cam_first_waiting),
+    .first_join    (first_join)
   );
 
   skid_buffer #(
     .WIDTH (98)
   ) u_rnd_skid (
-    .clk         (clk),
-    .rst         (core_reset[1]),
-    .reset_early (core_reset_early),
-    .in_valid    (rnd_tvalid),
-    .in_ready    (rnd_tready),
-    .in_data     ({rnd_tuser, rnd_tlast, rnd_tdata}),
-    .head_valid  (rnd_head_valid),
-    .head_data   (rnd_head),
-    .pop         (rnd_pop)
+    .clk           (clk),
+    .rst           (core_reset[1]),
+    .reset_early   (core_reset_early),
+    .in_valid      (rnd_tvalid),
+    .in_ready      (rnd_tready),
+    .in_data       ({rnd_tuser, rnd_tlast, rnd_tdata}),
+    .in_first      (rnd_tuser),
+    .head_valid    (rnd_head_valid),
+    .head_data     (rnd_head),
+    .pop           (rnd_pop),
+    .stripe_start  (stripe_start),
+    .no_pair_left  (no_pair_left),
+    .one_pair_left (one_pair_left),
+    .first_waiting (rnd_first_waiting),
+    .first_join    (first_join)
   );
 
   // Join the streams and follow the stripe
@@ -247,6 +268,9 @@
     .rnd_head_tlast   (rnd_head[96]),
     .cam_pop          (cam_pop),
     .rnd_pop          (rnd_pop),
+    .stripe_start     (stripe_start),
+    .no_pair_left     (no_pair_left),
+    .one_pair_left    (one_pair_left),
     .enable           (enable),
     .last_beat        (last_beat),
     .tlast_beat       (tlast_beat),
--- a/rtl/skid_buffer.sv
+++ b/rtl/skid_buffer.sv
@@ -9,9 +9,19 @@
   input  logic             in_valid,
   output logic             in_ready,
   input  logic [WIDTH-1:0] in_data,
+  input  logic             in_first,
   output logic             head_valid,
   output logic [WIDTH-1:0] head_data,
-  input  logic             pop
+  input  logic             pop,
+
+  // Stripe position at the core
+  input  logic             stripe_start,
+  input  logic             no_pair_left,
+  input  logic             one_pair_left,
+
+  // First beats of a stripe, taken from both inputs at one edge
+  output logic             first_waiting,
+  input  logic             first_join
 );
 
   logic [WIDTH-1:0] entry [2];
@@ -21,6 +31,13 @@
   logic [1:0]       count_next;
   logic             ready_q;
   logic             push;
+  logic             between_stripes;
+  logic             between_stripes_next;
+  logic             start_waiting;
+  logic             start_waiting_next;
+  logic             first_push;
+  logic             room_next;
+  logic             other_waiting;
 
   assign in_ready = ready_q;
   assign push = in_valid && ready_q;
@@ -35,24 +52,49 @@
     end
   end
 
-  // Count the held beats
+  // Count the held beats, none after a reset cycle
   always_comb begin
     count_next = count;
-    if (push && !pop) begin
+    if (rst) begin
+      count_next = 2'd0;
+    end else if (push && !pop) begin
       count_next = count + 2'd1;
     end else if (pop && !push) begin
       count_next = count - 2'd1;
     end
   end
 
+  // Follow the stripe at the port. Between stripes a first beat is left at the port until the
+  // other input presents one too, so that a core reset loses the first beats of a stripe on
+  // both inputs or on neither. The port's stripe has been taken in whole once the beats held
+  // cover the pairs that the core has still to take.
+  assign first_push = between_stripes && push && in_first;
+
+  always_comb begin
+    between_stripes_next = between_stripes;
+    if (rst) begin
+      between_stripes_next = 1'b1;
+    end else if (between_stripes) begin
+      between_stripes_next = !first_push;
+    end else if (!start_waiting) begin
+      between_stripes_next = no_pair_left || (one_pair_left && count_next != 2'd0);
+    end
+  end
+
+  assign start_waiting_next = !rst && (first_push || (start_waiting && !stripe_start));
+
+  // Take any beat inside a stripe. Between stripes take a beat without tuser, which the core
+  // discards, and a first beat only together with the other input's.
+  assign room_next = count_next != 2'd2 && !reset_early;
+  assign first_waiting = between_stripes_next && room_next && in_valid && in_first && !push;
+  assign other_waiting = between_stripes_next && in_valid && !in_first && !push;
+
   // Move the pointers and register the next ready. The ready falls one cycle ahead of the
   // reset it sees, so that it is low in every cycle of the internal reset.
   always_ff @(posedge clk) begin
     if (rst) begin
       write_pointer <= 1'b0;
       read_pointer <= 1'b0;
-      count <= 2'd0;
-      ready_q <= !reset_early;
     end else begin
       if (push) begin
         write_pointer <= !write_pointer;
@@ -60,9 +102,11 @@
       if (pop) begin
         read_pointer <= !read_pointer;
       end
-      count <= count_next;
-      ready_q <= count_next != 2'd2 && !reset_early;
     end
+    count <= count_next;
+    between_stripes <= between_stripes_next;
+    start_waiting <= start_waiting_next;
+    ready_q <= room_next && (!between_stripes_next || other_waiting || first_join);
   end
 
   // Present the oldest beat
--- a/rtl/stripe_control.sv
+++ b/rtl/stripe_control.sv
@@ -16,6 +16,11 @@
   output logic        cam_pop,
   output logic        rnd_pop,
 
+  // Stripe position for the input ports
+  output logic        stripe_start,
+  output logic        no_pair_left,
+  output logic        one_pair_left,
+
   // Settings copy
   input  logic        enable,
   input  logic [7:0]  last_beat,
@@ -58,7 +63,9 @@
   logic       cam_discard;
   logic       rnd_discard;
   logic       row_end;
+  logic       row_last;
   logic       stripe_last;
+  logic       pair_before_last;
   logic       stripe_end;
   logic       visible;
   logic       out_tuser;
@@ -96,15 +103,24 @@
   assign cam_pop = take || cam_discard;
   assign rnd_pop = take || rnd_discard;
 
-  // Load the copy in every cycle out of a stripe, the first one included. A stripe starts only
-  // once the copy has loaded after the previous stripe, and then runs with the copy of its start.
-  assign load_settings = !busy;
+  // Load the copy in every cycle out of a stripe but the one that starts a stripe, so that the
+  // stripe runs with the copy from which its start was decided. A stripe starts only once the
+  // copy has loaded after the previous stripe.
+  assign load_settings = !busy && !start;
 
   // Locate the beat in the stripe
   assign row_end = beat == last_beat;
-  assign stripe_last = row_end && row == last_row;
+  assign row_last = row == last_row;
+  assign stripe_last = row_end && row_last;
+  assign pair_before_last = row_last && beat == tlast_beat;
   assign stripe_end = draining && pipeline_empty && output_empty;
 
+  // Count the pairs of the stripe still to take after this edge, for the input ports. GEOMETRY
+  // holds at least five beats a row, so the pair before the last is in the last row.
+  assign stripe_start = start;
+  assign no_pair_left = draining || (take && stripe_last);
+  assign one_pair_left = busy && !draining && (take ? pair_before_last : stripe_last);
+
   // Mark beats whose centre pixels are output pixels
   assign visible = row >= 12'd4 && beat >= 8'd3 && beat <= tlast_beat;
   assign out_tuser = row == 12'd4 && beat == 8'd3;
