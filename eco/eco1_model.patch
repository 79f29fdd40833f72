--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -507,6 +507,146 @@
     return case
 
 
+# Camera depth beyond range
+
+FAR_DEPTH = 0xFFFF
+
+
+def far_depth_scene(rng, settings, probability, block=None):
+    """Natural scene with camera depths of 65,535 at scattered pixels, in the apron columns and over a block.
+
+    Half of the far pixels also have a rendered depth of 65,535, which gave them a high confidence
+    under the 1.0 rule. Some far pixels have 65,534 in the other pixel of their beat.
+    """
+    scene = natural_scene(rng, settings, camera_objects=3, virtual_objects=2)
+    width = scene.width
+
+    # Choose far pixels, with every fourth row marked across the apron columns
+    far = set()
+    for row in range(scene.height):
+        for column in range(width):
+            apron = column < 4 or column >= width - 4
+            if rng.random() < probability or (apron and row % 4 == 1):
+                far.add((row, column))
+    if block is not None:
+        top, left = block
+        far |= {(top + dy, left + dx) for dy in range(5) for dx in range(6)}
+
+    # Mark them, and 65,534 beside some
+    for row, column in sorted(far):
+        r, g, b, _ = scene.camera[row][column]
+        scene.camera[row][column] = (r, g, b, FAR_DEPTH)
+        if rng.random() < 0.5:
+            scene.rendered[row][column] = (*scene.rendered[row][column][:4], DEPTH_MAX)
+        other = column ^ 1
+        if (row, other) not in far and rng.random() < 0.5:
+            r, g, b, _ = scene.camera[row][other]
+            scene.camera[row][other] = (r, g, b, FAR_DEPTH - 1)
+            scene.rendered[row][other] = (*scene.rendered[row][other][:4], DEPTH_MAX)
+    return scene
+
+
+def far_depth_case():
+    rng = random.Random(10)
+    case = Case("far_depth")
+
+    # Scattered far depths with separate classes
+    settings = Settings(enable=1, row_beats=10, rows=10, bias=-200, conf_shift=4, range_shift=3,
+                        fg_threshold=10, bg_threshold=5, spatial=gaussian_spatial(1.6),
+                        range_weight=falling_range(6.0))
+    case.add_stripe(settings, far_depth_scene(rng, settings, 0.12))
+
+    # A whole window of far depths in each lane, with overlapping classes
+    settings = Settings(enable=1, row_beats=8, rows=9, bias=-120, conf_shift=3, range_shift=2,
+                        fg_threshold=6, bg_threshold=12, spatial=gaussian_spatial(2.0),
+                        range_weight=falling_range(8.0))
+    case.add_stripe(settings, far_depth_scene(rng, settings, 0.08, block=(2, 6)))
+    return case
+
+
+def release_1_0_run(case, stripe_settings):
+    """Model result under the 1.0 rule, in which only a camera depth of 0 has no measurement."""
+    rule = model.NO_MEASUREMENT
+    model.NO_MEASUREMENT = (0,)
+    try:
+        return model.run(case.cam, case.rnd, stripe_settings)
+    finally:
+        model.NO_MEASUREMENT = rule
+
+
+def far_depth_count(beats):
+    return sum(model.unpack_camera_pixel(pixel)[3] == FAR_DEPTH
+               for beat in beats for pixel in model.unpack_beat(beat.tdata, model.CAMERA_PIXEL_BITS))
+
+
+def camera_depth_grids(case):
+    """Camera depths of each stripe, by row and column, for a case without leading beats."""
+    grids = []
+    start = 0
+    for settings in case.settings:
+        grid = []
+        for row in range(settings.rows):
+            first = start + row * settings.row_beats
+            depths = []
+            for beat in case.cam[first:first + settings.row_beats]:
+                depths += [model.unpack_camera_pixel(pixel)[3]
+                           for pixel in model.unpack_beat(beat.tdata, model.CAMERA_PIXEL_BITS)]
+            grid.append(depths)
+        grids.append(grid)
+        start += settings.row_beats * settings.rows
+    return grids
+
+
+def far_depth_coverage(case, result, before):
+    """Coverage items that the far depths reach in each lane, and those still missing."""
+    reached = set()
+
+    # Far depths in pixel 0, pixel 1 or both of a beat
+    for beat in case.cam:
+        far = [model.unpack_camera_pixel(pixel)[3] == FAR_DEPTH
+               for pixel in model.unpack_beat(beat.tdata, model.CAMERA_PIXEL_BITS)]
+        reached.add({(True, False): "pixel 0 alone", (False, True): "pixel 1 alone",
+                     (True, True): "both pixels"}.get(tuple(far), "none"))
+
+    # Windows of the visible pixels, stripe by stripe
+    index = 0
+    for settings, grid in zip(case.settings, camera_depth_grids(case)):
+        width = 2 * settings.row_beats
+        count = 2 * (settings.row_beats - 4) * max(settings.rows - 4, 0)
+        for pixel, previous in zip(result.pixels[index:index + count], before.pixels[index:index + count]):
+            lane = f"lane {pixel.column % 2}"
+            taps = [(k, pixel.row + k // 5 - 2, pixel.column + k % 5 - 2) for k in range(25)]
+            far = [(k, column) for k, row, column in taps if grid[row][column] == FAR_DEPTH]
+            valid = [k for k, row, column in taps if grid[row][column] not in model.NO_MEASUREMENT]
+            if len(far) == 25:
+                reached.add(f"{lane} whole window")
+            if far and valid:
+                reached |= {f"{lane} tap {k}" for k, _ in far}
+                reached |= {f"{lane} apron left" for _, column in far if column < 4}
+                reached |= {f"{lane} apron right" for _, column in far if column >= width - 4}
+            if any(grid[row][column ^ 1] == FAR_DEPTH - 1 and grid[row][column] == FAR_DEPTH for _, row, column in taps):
+                reached.add(f"{lane} 65,534 beside")
+
+            # Compare with the 1.0 rule
+            new = pixel.window
+            old = previous.window
+            if new.mask != old.mask:
+                reached.add(f"{lane} mask moved")
+            if (new.fg_count and old.fg_count and new.fg_distance != old.fg_distance) or \
+                    (new.bg_count and old.bg_count and new.bg_distance != old.bg_distance):
+                reached.add(f"{lane} class means moved")
+            if new.boundary and old.boundary and new.m != old.m:
+                reached.add(f"{lane} alpha moved")
+        index += count
+
+    wanted = {"pixel 0 alone", "pixel 1 alone", "both pixels"}
+    for lane in ("lane 0", "lane 1"):
+        wanted |= {f"{lane} {item}" for item in ("whole window", "apron left", "apron right", "65,534 beside",
+                                                  "mask moved", "class means moved", "alpha moved")}
+        wanted |= {f"{lane} tap {k}" for k in range(25)}
+    return wanted & reached, sorted(wanted - reached)
+
+
 def all_cases():
     return [
         workload_case(),
@@ -519,6 +659,7 @@
         flat_edge_case(),
         framing_case(),
         resets_case(),
+        far_depth_case(),
     ]
 
 
@@ -552,6 +693,7 @@
     "flat_edge": "Flat windows across depth edges, alpha just below rounding steps, one-bit depths",
     "framing": "Leading beats without tuser (3 camera, 1 rendered), tlast mismatches",
     "resets": "Three stripes with one set of settings",
+    "far_depth": "Camera depth 65,535 as centre, tap, apron column and whole window, 65,534 beside",
 }
 
 
@@ -691,6 +833,18 @@
                 failures.append("flat_edge: too few odd boundary pixels just below an alpha step")
             if not single_bit_depths(case.cam):
                 failures.append("flat_edge: some camera depth bit never stands alone in each pixel of a beat")
+
+        # Compare with the 1.0 rule wherever a camera depth of 65,535 occurs
+        far_count = far_depth_count(case.cam)
+        if far_count:
+            before = release_1_0_run(case, stripe_settings)
+            moved = sum(new.window.rgb != old.window.rgb for new, old in zip(result.pixels, before.pixels))
+            print(f"           {far_count} camera depths of 65,535, {moved} output pixels differ from the 1.0 rule")
+        if case.name == "far_depth":
+            reached, missing = far_depth_coverage(case, result, before) if far_count else (set(), ["far depths"])
+            print(f"           {len(reached)} far-depth items reached, {len(missing)} missing")
+            if missing:
+                failures.append(f"far_depth: not reached: {', '.join(missing)}")
         if figures["boundary"] == 0:
             failures.append(f"{case.name}: no boundary pixel")
         if case.name in ("workload", "random_a", "random_b", "random_c") and figures["saturated"] == 0:
--- a/model/occlusion_blender.py
+++ b/model/occlusion_blender.py
@@ -206,8 +206,17 @@
 
 # Formulas
 
+# Camera depths that carry no measurement. ECO 1 (release 1.1) adds 65,535, which marks a depth
+# beyond the camera's range.
+NO_MEASUREMENT = (0, 0xFFFF)
+
+
+def camera_measured(depth_cam):
+    return depth_cam not in NO_MEASUREMENT
+
+
 def confidence(depth_cam, depth_rnd, bias, conf_shift):
-    if depth_cam == 0:
+    if not camera_measured(depth_cam):
         return 0
     difference = depth_rnd - depth_cam - bias
     return min(max(difference >> conf_shift, 0), CONF_MAX)
@@ -377,7 +386,7 @@
         tap_row = []
         for (r, g, b, depth_cam), rendered_pixel in zip(camera_row, rendered_row):
             conf = confidence(depth_cam, rendered_pixel[4], settings.bias, settings.conf_shift)
-            tap_row.append(Tap(r, g, b, conf, depth_cam != 0))
+            tap_row.append(Tap(r, g, b, conf, camera_measured(depth_cam)))
         taps.append(tap_row)
 
     # Filter visible pixels in raster order
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -54,6 +54,8 @@
 check("smallest difference", model.confidence(65535, 0, 32767, 0), 0)
 check("shift 15", model.confidence(1, 65535, -32768, 15), 2)
 check("depth 0 is invalid", model.confidence(0, 65535, 0, 0), 0)
+check("depth 65,535 is invalid", model.confidence(65535, 65535, -32768, 0), 0)
+check("depth 65,534 stays valid", model.confidence(65534, 65535, -32768, 0), 15)
 
 # Range index and weight
 section("range index and weight")
@@ -273,6 +275,39 @@
 result = model.run(cam_a + cam_c, rnd_a + rnd_c, [settings, disabled])
 check("disabled stripe takes nothing", len(result.beats), 6)
 
+# Camera depth beyond range
+def far_tap_stripe(depth):
+    """Flat colour at confidence 15, with the given camera depth at row 1, column 3, a tap of both centres."""
+    cam = []
+    rnd = []
+    for row in range(5):
+        for beat in range(5):
+            camera_pixels = []
+            rendered_pixels = []
+            for column in (2 * beat, 2 * beat + 1):
+                far = (row, column) == (1, 3)
+                camera_pixels.append(model.pack_camera_pixel(100, 100, 100, depth if far else 500))
+                rendered_pixels.append(model.pack_rendered_pixel(0, 0, 0, 0, 65535 if far else 1000))
+            tlast = int(beat == 4)
+            tuser = int(row == 0 and beat == 0)
+            cam.append(Beat(model.pack_beat(camera_pixels, 40), tlast, tuser))
+            rnd.append(Beat(model.pack_beat(rendered_pixels, 48), tlast, tuser))
+    return cam, rnd
+
+
+section("camera depth 65,535")
+settings = window_settings(row_beats=5, rows=5)
+result = model.run(*far_tap_stripe(65535), [settings])
+windows = [pixel.window for pixel in result.pixels]
+check("tap of 65,535 has no weight", [window.weight_sum for window in windows], [1536, 1536])
+check("tap of 65,535 in no class", [(window.fg_count, window.bg_count) for window in windows], [(24, 0), (24, 0)])
+check("mask without the tap", [window.mask for window in windows], [255, 255])
+result = model.run(*far_tap_stripe(65534), [settings])
+windows = [pixel.window for pixel in result.pixels]
+check("tap of 65,534 keeps its weight", [window.weight_sum for window in windows], [1600, 1600])
+check("tap of 65,534 is background", [(window.fg_count, window.bg_count) for window in windows], [(24, 1), (24, 1)])
+check("mask with the tap", [window.mask for window in windows], [245, 245])
+
 # Reciprocal means
 section("reciprocal means")
 shift = model.reciprocal_shift()
