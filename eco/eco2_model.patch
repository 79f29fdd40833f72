--- a/model/README.rst
+++ b/model/README.rst
@@ -3,7 +3,7 @@
 
 ``occlusion_blender.py`` is the bit-exact model of the occlusion blender. Its ``run`` function
 takes the camera and rendered beat sequences and the settings in effect for each stripe, and
-returns the output beats, the STATUS error bits and the filter results of every output pixel.
+returns the output beats, the STATUS flags and the filter results of every output pixel.
 Each formula (confidence, colour SAD, range index, tap weight, mask, class mean, alpha and blend)
 is also a function of its own, so that you can call it from other scripts. The reciprocal
 constants for the class means are given by ``reciprocal_table``. The model needs only the Python
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -719,13 +719,16 @@
         "``rnd.hex``    25     0, marker 1, tuser, tlast, tdata[95:0]",
         "``out.hex``    13     0, marker 1, tuser, tlast, tdata[47:0]",
         "``csr.hex``    15     0, 0, 0, marker 1, stripe[11:0], addr[11:0], data[31:0]",
-        "``status.hex`` 8      expected STATUS error bits [3:1] after all output",
+        "``status.hex`` 8      expected STATUS bits [4:1] after all output (STATUS & 0x1E)",
         "============== ====== ===============================================================",
         "",
         "The register writes of stripe 0 are done before the first beat. The writes of a later stripe",
         "are issued during the stripe before it, and that stripe's first beat waits for their responses.",
         "Stripes without writes keep the settings of the stripe before.",
         "",
+        "The STATUS column gives ``status.hex`` without leading zeros. Every case ends its last stripe,",
+        "and bit 4 (``stripe_done``) is therefore set in every case.",
+        "",
         "The table counts the output pixels that are boundary pixels, that have no filter weight",
         "(W = 0), that saturate in the blend, and that have both classes present with",
         "d_fg + d_bg = 0 (flat).",
@@ -817,10 +820,13 @@
                       figures["saturated"], figures["flat"], f"{result.status:x}", CASE_CONTENTS[case.name]))
 
         # Check that every case covers what its bench run needs
-        if case.name != "framing" and result.status:
+        errors = result.status & model.ERROR_FLAGS
+        if case.name != "framing" and errors:
             failures.append(f"{case.name}: unexpected STATUS {result.status:x}")
-        if case.name == "framing" and result.status != model.PAIR_ERROR | model.GEOMETRY_ERROR | model.DROPPED:
+        if case.name == "framing" and errors != model.ERROR_FLAGS:
             failures.append(f"framing: STATUS {result.status:x} lacks an error bit")
+        if not result.status & model.STRIPE_DONE:
+            failures.append(f"{case.name}: STATUS {result.status:x} lacks stripe_done, so no stripe ends")
         if case.name == "flat_edge" and figures["flat"] < 4:
             failures.append("flat_edge: fewer than 4 flat windows with both classes")
         if case.name == "flat_edge":
--- a/model/occlusion_blender.py
+++ b/model/occlusion_blender.py
@@ -18,10 +18,14 @@
 SPATIAL_BASE = 0x040
 RANGE_BASE = 0x100
 
-# STATUS error bits
+# STATUS flags
 PAIR_ERROR = 1 << 1
 GEOMETRY_ERROR = 1 << 2
 DROPPED = 1 << 3
+ERROR_FLAGS = PAIR_ERROR | GEOMETRY_ERROR | DROPPED
+
+# ECO 2 (release 1.4.1) adds stripe_done, which the end of every stripe sets.
+STRIPE_DONE = 1 << 4
 
 # Beat widths in bits
 CAMERA_PIXEL_BITS = 40
@@ -414,7 +418,7 @@
 # Streams, join and framing
 
 def run(cam_beats, rnd_beats, stripe_settings):
-    """Output beats, STATUS error bits and per-pixel results for two input beat sequences.
+    """Output beats, STATUS flags and per-pixel results for two input beat sequences, from a core reset.
 
     stripe_settings[s] is in effect for stripe s; the last entry holds for any later stripe.
     """
@@ -456,5 +460,8 @@
         rnd_position += taken
         if taken < total:
             break
+
+        # End the stripe
+        status |= STRIPE_DONE
         stripe += 1
     return ModelResult(out_beats, status, pixels)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -237,16 +237,16 @@
 check("tlast", [beat.tlast for beat in result.beats], [0, 1, 0, 1, 0, 1])
 expected = [(row, column) for row in range(2, 5) for column in range(4, 8)]
 check("visible pixels", output_positions(result.beats), expected)
-check("clean status", result.status, 0)
+check("clean status", result.status, model.STRIPE_DONE)
 
 leading = [Beat(0, 0, 0)] * 3
 result = model.run(leading + cam, leading[:1] + rnd, [settings])
-check("leading beats dropped", (result.status, len(result.beats)), (model.DROPPED, 6))
+check("leading beats dropped", (result.status, len(result.beats)), (model.DROPPED | model.STRIPE_DONE, 6))
 
 broken = list(rnd)
 broken[5] = broken[5]._replace(tlast=0)
 result = model.run(cam, broken, [settings])
-check("pair error", result.status, model.PAIR_ERROR)
+check("pair error", result.status, model.PAIR_ERROR | model.STRIPE_DONE)
 check("pair error keeps data", output_positions(result.beats), expected)
 
 shifted_cam = list(cam)
@@ -255,7 +255,7 @@
     stream[5] = stream[5]._replace(tlast=0)
     stream[4] = stream[4]._replace(tlast=1)
 result = model.run(shifted_cam, shifted_rnd, [settings])
-check("geometry error", result.status, model.GEOMETRY_ERROR)
+check("geometry error", result.status, model.GEOMETRY_ERROR | model.STRIPE_DONE)
 
 result = model.run(cam[:-2], rnd[:-2], [settings])
 check("truncated stripe", len(result.beats), 5)
@@ -270,11 +270,43 @@
 expected_c = [(row, column) for row in range(102, 104) for column in range(4, 6)]
 check("three stripes", output_positions(result.beats), expected + expected_c)
 check("stripe starts", [beat.tuser for beat in result.beats], [1, 0, 0, 0, 0, 0, 1, 0])
-check("stripe status", result.status, 0)
+check("stripe status", result.status, model.STRIPE_DONE)
 disabled = Settings(**{**settings.__dict__, "enable": 0})
 result = model.run(cam_a + cam_c, rnd_a + rnd_c, [settings, disabled])
 check("disabled stripe takes nothing", len(result.beats), 6)
 
+section("stripe done")
+result = model.run(cam_a, rnd_a, [settings])
+check("set at the stripe end", result.status, model.STRIPE_DONE)
+result = model.run(cam_a[:-1], rnd_a[:-1], [settings])
+check("clear before the last pair", result.status, 0)
+result = model.run(cam_b, rnd_b, [short])
+check("set by a stripe without output", (len(result.beats), result.status), (0, model.STRIPE_DONE))
+result = model.run(cam_a + cam_b[:-3], rnd_a + rnd_b[:-3], [settings, short])
+check("kept through the next stripe", result.status, model.STRIPE_DONE)
+result = model.run(cam_a + cam_c, rnd_a + rnd_c, [settings, disabled])
+check("kept with enable clear", result.status, model.STRIPE_DONE)
+broken = rnd_a + rnd_b + rnd_c
+broken[-4] = broken[-4]._replace(tlast=1)
+result = model.run(cam_a + cam_b + cam_c, broken, [settings, short, narrow])
+check("set together with a later error", result.status, model.PAIR_ERROR | model.STRIPE_DONE)
+
+# Core reset in stripe 1, after stripe 0 has ended. A run starts at a core reset, so the beats after
+# it make a run of their own, in which the rest of stripe 1 is dropped.
+result = model.run(cam_a + cam_b[:8], rnd_a + rnd_b[:8], [settings, short])
+check("set before the core reset", result.status, model.STRIPE_DONE)
+result = model.run(cam_b[8:] + cam_c[:-1], rnd_b[8:] + rnd_c[:-1], [narrow])
+check("cleared by the core reset", result.status, model.DROPPED)
+result = model.run(cam_b[8:] + cam_c, rnd_b[8:] + rnd_c, [narrow])
+check("set again after the core reset", result.status, model.DROPPED | model.STRIPE_DONE)
+
+# Register-file reset after stripe 0, with the settings of stripe 1 written again
+registers = model.RegisterFile()
+for address, data in model.settings_writes(short):
+    registers.write(address, data)
+result = model.run(cam_a + cam_b[:-3], rnd_a + rnd_b[:-3], [settings, registers.settings()])
+check("kept across a register-file reset", result.status, model.STRIPE_DONE)
+
 # Camera depth beyond range
 def far_tap_stripe(depth):
     """Flat colour at confidence 15, with the given camera depth at row 1, column 3, a tap of both centres."""
