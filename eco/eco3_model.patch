--- a/model/README.rst
+++ b/model/README.rst
@@ -4,6 +4,9 @@
 ``occlusion_blender.py`` is the bit-exact model of the occlusion blender. Its ``run`` function
 takes the camera and rendered beat sequences and the settings in effect for each stripe, and
 returns the output beats, the STATUS flags and the filter results of every output pixel.
+``resume_after_core_reset`` gives the beats from which each input resumes after a core reset,
+and refuses a reset that would fall between the two first beats of a stripe, which release 1.5
+accepts at one edge.
 Each formula (confidence, colour SAD, range index, tap weight, mask, class mean, alpha and blend)
 is also a function of its own, so that you can call it from other scripts. The reciprocal
 constants for the class means are given by ``reciprocal_table``. The model needs only the Python
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -507,6 +507,123 @@
     return case
 
 
+# Core reset between the first beats of a stripe
+
+JOIN_STRIPES = 6
+
+
+def join_reset_case():
+    rng = random.Random(11)
+    case = Case("join_reset")
+    settings = random_settings(rng, 8, 6, range_shift=3, conf_shift=4, overlap=False, bias=-150)
+    for stripe in range(JOIN_STRIPES):
+        scene = natural_scene(rng, settings, camera_objects=3, virtual_objects=2)
+        case.add_stripe(settings, scene, load_settings=stripe == 0)
+    return case
+
+
+def stripe_bounds(case):
+    """First beat and first output beat of each stripe, with one more entry for the end."""
+    beats = [0]
+    outputs = [0]
+    for settings in case.settings:
+        beats.append(beats[-1] + settings.row_beats * settings.rows)
+        outputs.append(outputs[-1] + (settings.row_beats - 4) * max(settings.rows - 4, 0))
+    return beats, outputs
+
+
+def join_reset_failures(case, stripe_settings, result):
+    """Check the outcomes of a core reset around the first beats of stripe 1.
+
+    Release 1.5 keeps the stripe when the reset comes before its first beats are accepted, and
+    otherwise drops it on both inputs. Release 1.4.1 can lose the first camera beats alone, and
+    then every later stripe must differ from the case's output.
+    """
+    failures = []
+    beats, outputs = stripe_bounds(case)
+    outcomes = [("kept", 0, outputs[1], model.STRIPE_DONE),
+                ("dropped on both inputs", 2, outputs[2], model.DROPPED | model.STRIPE_DONE)]
+    for name, lost, first_output, status in outcomes:
+        cam, rnd = model.resume_after_core_reset(case.cam, case.rnd, stripe_settings, beats[1] + lost, beats[1] + lost)
+        after = model.run(cam, rnd, stripe_settings)
+        if after.beats != result.beats[first_output:] or after.status != status:
+            failures.append(f"join_reset: stripe 1 {name} does not give the output of the later stripes")
+
+    # Lose the first two camera beats of stripe 1 alone
+    after = model.run(case.cam[beats[1] + 2:], case.rnd[beats[1]:], stripe_settings)
+    for stripe in range(1, JOIN_STRIPES - 1):
+        start = outputs[stripe] - outputs[1]
+        if after.beats[start:start + outputs[stripe + 1] - outputs[stripe]] == \
+                result.beats[outputs[stripe + 1]:outputs[stripe + 2]]:
+            failures.append(f"join_reset: camera stripe {stripe + 1} with rendered stripe {stripe} gives "
+                            f"the output of stripe {stripe + 1}")
+    return failures
+
+
+# Register-file reset at a stripe start
+
+def split_class_scene(rng, settings):
+    """Noisy colour with confidences set exactly, and background taps in the last three columns only.
+
+    The centre in column 4 then sees no background tap and takes its mask, while the centre in
+    column 5 is a boundary pixel.
+    """
+    width = 2 * settings.row_beats
+    scene = Scene(rng, settings, width, settings.rows)
+    step = 1 << settings.conf_shift
+    base = tuple(rng.randint(60, 190) for _ in range(3))
+    for row in range(settings.rows):
+        for column in range(width):
+            if column >= width - 3:
+                conf = rng.randint(0, settings.bg_threshold)
+            elif rng.random() < 0.5:
+                conf = rng.randint(settings.fg_threshold, 15)
+            else:
+                conf = rng.randint(settings.bg_threshold + 1, 15)
+            colour = tuple(clip(c + rng.randint(-50, 50)) for c in base)
+            depth_rnd = 30000
+            scene.camera[row][column] = (*colour, depth_rnd - settings.bias - conf * step - step // 2)
+            alpha = rng.randint(60, 255)
+            scene.rendered[row][column] = (*(rng.randint(0, alpha) for _ in range(3)), alpha, depth_rnd)
+    return scene
+
+
+def settings_reset_case():
+    rng = random.Random(12)
+    case = Case("settings_reset")
+    settings = random_settings(rng, 5, 5, range_shift=2, conf_shift=rng.randint(2, 5), overlap=False)
+    settings.spatial = gaussian_spatial(rng.uniform(1.2, 2.5))
+    settings.range_weight = falling_range(rng.uniform(3.0, 8.0))
+    for stripe in range(2):
+        case.add_stripe(settings, split_class_scene(rng, settings), load_settings=stripe == 0)
+    return case
+
+
+RESET_GROUPS = {
+    "GEOMETRY": ("row_beats", "rows"),
+    "DEPTH": ("bias", "conf_shift"),
+    "FILTER": ("range_shift", "fg_threshold", "bg_threshold"),
+    "SPATIAL": ("spatial",),
+    "RANGE": ("range_weight",),
+}
+
+
+def settings_reset_failures(case):
+    """Require every stripe to change its output when any one register takes its reset value."""
+    failures = []
+    reset = model.RegisterFile().settings()
+    beats, _ = stripe_bounds(case)
+    for stripe, settings in enumerate(case.settings):
+        cam = case.cam[beats[stripe]:beats[stripe + 1]]
+        rnd = case.rnd[beats[stripe]:beats[stripe + 1]]
+        output = model.stripe_output(cam, rnd, settings)
+        for register, names in RESET_GROUPS.items():
+            mixed = Settings(**{**settings.__dict__, **{name: getattr(reset, name) for name in names}})
+            if model.stripe_output(cam, rnd, mixed) == output:
+                failures.append(f"settings_reset: stripe {stripe} gives its output with {register} at its reset value")
+    return failures
+
+
 # Camera depth beyond range
 
 FAR_DEPTH = 0xFFFF
@@ -660,6 +777,8 @@
         framing_case(),
         resets_case(),
         far_depth_case(),
+        join_reset_case(),
+        settings_reset_case(),
     ]
 
 
@@ -694,6 +813,8 @@
     "framing": "Leading beats without tuser (3 camera, 1 rendered), tlast mismatches",
     "resets": "Three stripes with one set of settings",
     "far_depth": "Camera depth 65,535 as centre, tap, apron column and whole window, 65,534 beside",
+    "join_reset": "Six stripes with one set of settings, for core resets around the first beats of a stripe",
+    "settings_reset": "Two 5 x 5 stripes whose output changes with any one register at its reset value",
 }
 
 
@@ -798,7 +919,7 @@
     failures = []
     total_beats = 0
     table = []
-    print(f"{'case':10} {'stripes':>7} {'beats':>6} {'pixels':>6} {'boundary':>8} {'W=0':>5} "
+    print(f"{'case':14} {'stripes':>7} {'beats':>6} {'pixels':>6} {'boundary':>8} {'W=0':>5} "
           f"{'saturated':>9} {'flat':>5} {'masks':>5} {'status':>6}")
     for case in all_cases():
         stripe_settings = model.settings_per_stripe(case.writes)
@@ -810,7 +931,7 @@
         figures = statistics(result)
         beats = max(len(case.cam), len(case.rnd))
         total_beats += beats
-        print(f"{case.name:10} {len(case.settings):7d} {beats:6d} {figures['pixels']:6d} {figures['boundary']:8d} "
+        print(f"{case.name:14} {len(case.settings):7d} {beats:6d} {figures['pixels']:6d} {figures['boundary']:8d} "
               f"{figures['w0']:5d} {figures['saturated']:9d} {figures['flat']:5d} {figures['masks']:5d} "
               f"{result.status:6x}")
 
@@ -833,7 +954,7 @@
             steps = [p.window for p in result.pixels
                      if p.column % 2 and p.window.boundary and below_rounding_step(p.window.fg_distance, p.window.bg_distance)]
             sums = {p.fg_distance + p.bg_distance for p in steps}
-            print(f"           {len(steps)} odd boundary pixels just below an alpha step, {len(sums)} distance sums "
+            print(f"               {len(steps)} odd boundary pixels just below an alpha step, {len(sums)} distance sums "
                   f"from {min(sums, default=0)} to {max(sums, default=0)}")
             if len(steps) < 60 or len(sums) < 40:
                 failures.append("flat_edge: too few odd boundary pixels just below an alpha step")
@@ -845,10 +966,10 @@
         if far_count:
             before = release_1_0_run(case, stripe_settings)
             moved = sum(new.window.rgb != old.window.rgb for new, old in zip(result.pixels, before.pixels))
-            print(f"           {far_count} camera depths of 65,535, {moved} output pixels differ from the 1.0 rule")
+            print(f"               {far_count} camera depths of 65,535, {moved} output pixels differ from the 1.0 rule")
         if case.name == "far_depth":
             reached, missing = far_depth_coverage(case, result, before) if far_count else (set(), ["far depths"])
-            print(f"           {len(reached)} far-depth items reached, {len(missing)} missing")
+            print(f"               {len(reached)} far-depth items reached, {len(missing)} missing")
             if missing:
                 failures.append(f"far_depth: not reached: {', '.join(missing)}")
         if figures["boundary"] == 0:
@@ -859,6 +980,10 @@
             failures.append(f"{case.name}: no window with W = 0")
         if case.name == "stripes" and max(settings.rows for settings in case.settings) <= 2048:
             failures.append("stripes: no stripe of more than 2,048 rows, so bit 11 of the row count is never set")
+        if case.name == "join_reset":
+            failures += join_reset_failures(case, stripe_settings, result)
+        if case.name == "settings_reset":
+            failures += settings_reset_failures(case)
 
     write_readme(table)
     print(f"total input beats {total_beats}")
--- a/model/occlusion_blender.py
+++ b/model/occlusion_blender.py
@@ -79,6 +79,7 @@
     beats: list
     status: int
     pixels: list
+    starts: list = field(default_factory=list)
 
 
 # Register file
@@ -161,7 +162,11 @@
 
 
 def settings_per_stripe(writes):
-    """Settings in effect for each stripe, from (stripe, address, data) writes applied in order."""
+    """Settings in effect for each stripe, from (stripe, address, data) writes applied in order.
+
+    The writes of a stripe are done before its first beat, so the register values at its start
+    are its settings.
+    """
     registers = RegisterFile()
     stripe_count = max((stripe for stripe, _, _ in writes), default=-1) + 1
     result = []
@@ -420,10 +425,18 @@
 def run(cam_beats, rnd_beats, stripe_settings):
     """Output beats, STATUS flags and per-pixel results for two input beat sequences, from a core reset.
 
-    stripe_settings[s] is in effect for stripe s; the last entry holds for any later stripe.
+    stripe_settings[s] is in effect for stripe s; the last entry holds for any later stripe. From
+    release 1.5 a stripe runs with exactly the settings copy from which its start was decided, so
+    each stripe has one set of values, even when the register file is reset around its start.
+
+    From release 1.5 the first beats of a stripe are accepted on both inputs at one edge, so a core
+    reset loses them on both inputs or on neither. After a core reset each input resumes with the
+    first beat that it had not accepted, which resume_after_core_reset gives. The result's starts
+    holds the positions (camera, rendered) of the first beats of each stripe taken.
     """
     out_beats = []
     pixels = []
+    starts = []
     status = 0
     cam_position = 0
     rnd_position = 0
@@ -444,6 +457,7 @@
             break
 
         # Take pairs by position and check framing
+        starts.append((cam_position, rnd_position))
         total = settings.rows * settings.row_beats
         taken = min(total, len(cam_beats) - cam_position, len(rnd_beats) - rnd_position)
         cam_stripe = cam_beats[cam_position:cam_position + taken]
@@ -464,4 +478,18 @@
         # End the stripe
         status |= STRIPE_DONE
         stripe += 1
-    return ModelResult(out_beats, status, pixels)
+    return ModelResult(out_beats, status, pixels, starts)
+
+
+def resume_after_core_reset(cam_beats, rnd_beats, stripe_settings, cam_accepted, rnd_accepted):
+    """Camera and rendered beats from which a run resumes after a core reset.
+
+    cam_accepted and rnd_accepted count the beats that each input had accepted up to the edge at
+    which the reset state began. The reset loses all of them. A count that takes the first beat of
+    a stripe on one input but not on the other cannot occur from release 1.5 and raises ValueError.
+    """
+    for stripe, (cam_first, rnd_first) in enumerate(run(cam_beats, rnd_beats, stripe_settings).starts):
+        if (cam_first < cam_accepted) != (rnd_first < rnd_accepted):
+            raise ValueError(f"a core reset after {cam_accepted} camera and {rnd_accepted} rendered beats "
+                             f"falls between the first beats of stripe {stripe}")
+    return cam_beats[cam_accepted:], rnd_beats[rnd_accepted:]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -307,6 +307,24 @@
 result = model.run(cam_a + cam_b[:-3], rnd_a + rnd_b[:-3], [settings, registers.settings()])
 check("kept across a register-file reset", result.status, model.STRIPE_DONE)
 
+section("core reset between stripes")
+result = model.run(cam_a + cam_b + cam_c, rnd_a + rnd_b + rnd_c, [settings, short, narrow])
+check("first beats of each stripe", result.starts, [(0, 0), (42, 42), (62, 62)])
+cam, rnd = model.resume_after_core_reset(cam_a + cam_c, rnd_a + rnd_c, [settings, narrow], 42, 42)
+result = model.run(cam, rnd, [narrow])
+check("reset before the first beats keeps the stripe", (output_positions(result.beats), result.status),
+      (expected_c, model.STRIPE_DONE))
+cam, rnd = model.resume_after_core_reset(cam_a + cam_b + cam_c, rnd_a + rnd_b + rnd_c, [settings, short, narrow], 43, 44)
+result = model.run(cam, rnd, [narrow])
+check("reset after the first beats drops the stripe on both inputs", (output_positions(result.beats), result.status),
+      (expected_c, model.DROPPED | model.STRIPE_DONE))
+try:
+    model.resume_after_core_reset(cam_a + cam_c, rnd_a + rnd_c, [settings, narrow], 44, 42)
+    split = "accepted"
+except ValueError:
+    split = "refused"
+check("reset between the first beats of a stripe", split, "refused")
+
 # Camera depth beyond range
 def far_tap_stripe(depth):
     """Flat colour at confidence 15, with the given camera depth at row 1, column 3, a tap of both centres."""
