#!/usr/bin/env python3
# Reference model self-test

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import occlusion_blender as model
from occlusion_blender import Beat, Settings, Tap

failures = 0
checks = 0


def check(name, got, expected):
    global failures, checks
    checks += 1
    if got != expected:
        failures += 1
        print(f"  FAIL {name}: got {got}, expected {expected}")


def section(title):
    print(f"{title}")


def window_settings(**fields):
    settings = Settings(enable=1, row_beats=5, rows=5, conf_shift=4, fg_threshold=8, bg_threshold=4,
                        spatial=[64] * 25, range_weight=[255] * 16)
    for name, value in fields.items():
        setattr(settings, name, value)
    return settings


def flat_window(r, g, b, conf_of_tap):
    return [Tap(r, g, b, conf_of_tap(k), True) for k in range(25)]


# Confidence
section("confidence")
check("near surface", model.confidence(400, 1000, 0, 4), 15)
check("far surface", model.confidence(2000, 1000, 0, 4), 0)
check("negative bias clamps high", model.confidence(1000, 1000, -64, 2), 15)
check("negative bias", model.confidence(1000, 1000, -20, 3), 2)
check("positive bias floors below zero", model.confidence(1000, 1000, 5, 1), 0)
check("positive bias", model.confidence(1000, 1010, 3, 1), 3)
check("step edge 15", model.confidence(100, 340, 0, 4), 15)
check("step edge 14", model.confidence(100, 339, 0, 4), 14)
check("largest difference", model.confidence(1, 65535, -32768, 0), 15)
check("smallest difference", model.confidence(65535, 0, 32767, 0), 0)
check("shift 15", model.confidence(1, 65535, -32768, 15), 2)
check("depth 0 is invalid", model.confidence(0, 65535, 0, 0), 0)

# Range index and weight
section("range index and weight")
check("index saturates", model.range_index(765, 0), 15)
check("index shift 7", model.range_index(765, 7), 5)
check("index 15 at shift 1", model.range_index(30, 1), 15)
check("index 14 at shift 1", model.range_index(29, 1), 14)
check("weight rounds to 0", model.tap_weight(1, 127, True), 0)
check("weight rounds to 1", model.tap_weight(1, 128, True), 1)
check("weight maximum", model.tap_weight(255, 255, True), 254)
check("weight of invalid tap", model.tap_weight(255, 255, False), 0)

# Mask and alpha
section("mask and alpha")
check("mask half rounds up", model.normalized_mask(2, 1, 0), 9)
check("mask maximum", model.normalized_mask(6350, 6350 * 15, 0), 255)
check("mask with no weight", model.normalized_mask(0, 0, 9), 153)
check("alpha all background", model.boundary_alpha(0, 5), 255)
check("alpha all foreground", model.boundary_alpha(5, 0), 0)
check("alpha two thirds", model.boundary_alpha(1, 2), 170)
check("alpha one third", model.boundary_alpha(2, 1), 85)
check("alpha half rounds up", model.boundary_alpha(1, 1), 128)

# Blend and saturation
section("blend and saturation")
check("saturated sum", model.blend_unsaturated(0, 255, 255, 0), 510)
check("saturated output", model.blend_channel(0, 255, 255, 0), 255)
check("saturated half up", model.blend_unsaturated(0, 200, 200, 100), 322)
check("camera through", model.blend_channel(255, 255, 255, 0), 255)
check("transparent render", model.blend_channel(0, 77, 0, 0), 77)
legal = [model.blend_unsaturated(0, 255, x, x) for x in range(256)]
check("premultiplied never saturates", legal, [255] * 256)

# R5 flat black window across a depth edge
section("R5 flat black and white windows")
rendered_depth = 1000
conf_near = model.confidence(400, rendered_depth, 0, 4)
conf_far = model.confidence(2000, rendered_depth, 0, 4)
settings = window_settings()
black = flat_window(0, 0, 0, lambda k: conf_near if k < 10 else conf_far)
result = model.filter_pixel(black, (40, 40, 40, 255), settings)
check("black W", result.weight_sum, 1600)
check("black WC", result.weighted_conf_sum, 9600)
check("black classes", (result.fg_count, result.bg_count), (10, 15))
check("black distances", (result.fg_distance, result.bg_distance), (0, 0))
check("black keeps mask", (result.boundary, result.mask, result.m), (False, 102, 102))
check("black output", result.rgb, (24, 24, 24))
white = flat_window(255, 255, 255, lambda k: conf_near if k < 10 else conf_far)
result = model.filter_pixel(white, (100, 100, 100, 200), settings)
check("white keeps mask", (result.boundary, result.m), (False, 102))
check("white output", result.rgb, (195, 195, 195))

# Mean rounding
section("mean rounding")
taps = [Tap(12, 0, 0, 0, True) for _ in range(25)]
taps[0] = Tap(10, 0, 0, 15, True)
taps[12] = Tap(11, 0, 0, 15, True)
result = model.filter_pixel(taps, (60, 30, 0, 120), settings)
check("floor mean", model.class_mean(21, 2), 10)
check("classes", (result.fg_count, result.bg_count), (2, 23))
check("distances", (result.fg_distance, result.bg_distance), (1, 1))
check("mask", result.mask, 20)
check("boundary alpha", (result.boundary, result.m), (True, 128))
check("output", result.rgb, (38, 15, 0))

# Window without weight
section("W = 0 window")
settings = window_settings(spatial=[255] * 25, range_weight=[0] * 16, fg_threshold=12, bg_threshold=3)
taps = flat_window(200, 100, 50, lambda k: 9)
result = model.filter_pixel(taps, (80, 80, 80, 128), settings)
check("W", result.weight_sum, 0)
check("mask from centre", (result.mask, result.m, result.boundary), (153, 153, False))
check("output", result.rgb, (192, 112, 72))
settings = window_settings()
taps = [Tap(200, 100, 50, 9, False) for _ in range(25)]
result = model.filter_pixel(taps, (80, 80, 80, 128), settings)
check("all taps invalid", (result.weight_sum, result.fg_count, result.bg_count, result.m), (0, 0, 0, 153))

# Rounding against exact fractions
def half_up(value):
    return math.floor(value + Fraction(1, 2))


def fraction_pixel(taps, rendered, settings):
    centre = taps[12]
    weights = []
    for k, tap in enumerate(taps):
        sad = abs(tap.r - centre.r) + abs(tap.g - centre.g) + abs(tap.b - centre.b)
        product = settings.spatial[k] * settings.range_weight[min(sad >> settings.range_shift, 15)]
        weights.append(math.floor(Fraction(product, 256) + Fraction(1, 2)) if tap.valid else 0)
    total = sum(weights)
    mask = half_up(Fraction(17 * sum(w * tap.conf for w, tap in zip(weights, taps)), total)) if total else 17 * centre.conf
    foreground = [tap for tap in taps if tap.valid and tap.conf >= settings.fg_threshold]
    background = [tap for tap in taps if tap.valid and tap.conf <= settings.bg_threshold]
    m = mask
    if foreground and background:
        distances = []
        for members in (foreground, background):
            means = [math.floor(Fraction(sum(getattr(tap, channel) for tap in members), len(members))) for channel in "rgb"]
            distances.append(sum(abs(getattr(centre, channel) - mean) for channel, mean in zip("rgb", means)))
        if sum(distances):
            m = half_up(Fraction(255 * distances[1], sum(distances)))
    virt_r, virt_g, virt_b, a = rendered
    rgb = []
    for cam, virt in ((centre.r, virt_r), (centre.g, virt_g), (centre.b, virt_b)):
        blend = Fraction(m, 255) * cam + Fraction(255 - m, 255) * (virt + Fraction(255 - a, 255) * cam)
        rgb.append(min(half_up(blend), 255))
    return tuple(rgb), mask, m


section("random windows against exact fractions")
rng = random.Random(11)
mismatches = 0
for trial in range(3000):
    settings = window_settings(range_shift=rng.randint(0, 7), fg_threshold=rng.randint(0, 15),
                               bg_threshold=rng.randint(0, 15),
                               spatial=[rng.choice([0, rng.randint(0, 255), 255]) for _ in range(25)],
                               range_weight=[rng.choice([0, rng.randint(0, 255), 255]) for _ in range(16)])
    palette = [tuple(rng.randint(0, 255) for _ in range(3)) for _ in range(rng.randint(1, 4))]
    taps = [Tap(*rng.choice(palette), rng.randint(0, 15), rng.random() < 0.9) for _ in range(25)]
    taps = [tap._replace(conf=0) if not tap.valid else tap for tap in taps]
    rendered = tuple(rng.randint(0, 255) for _ in range(4))
    result = model.filter_pixel(taps, rendered, settings)
    if (result.rgb, result.mask, result.m) != fraction_pixel(taps, rendered, settings):
        mismatches += 1
check("windows matching exact rounding", mismatches, 0)

# Settings from registers
section("register decoding")
registers = model.RegisterFile()
check("reset geometry", (registers.settings().row_beats, registers.settings().rows), (256, 2564))
registers.write(model.DEPTH, 0x0004FFC0)
check("negative bias field", (registers.settings().bias, registers.settings().conf_shift), (-64, 4))
registers.write(model.GEOMETRY, 0x00000003)
check("geometry low clamp", registers.read(model.GEOMETRY), (1 << 16) | 5)
registers.write(model.GEOMETRY, 0x0FFF01FF)
check("geometry high clamp", registers.read(model.GEOMETRY), (4095 << 16) | 256)
registers.write(model.FILTER, 0xFFFFFFFF)
check("filter unwritten bits", registers.read(model.FILTER), 0x000F0F07)
check("unmapped write", registers.write(0x014, 1), False)
settings = window_settings(bias=-1234, conf_shift=15, range_shift=7, fg_threshold=3, bg_threshold=9,
                           spatial=list(range(25)), range_weight=list(range(100, 116)))
writes = [(0, address, data) for address, data in model.settings_writes(settings)]
check("settings round trip", model.settings_per_stripe(writes)[0], settings)


# Streams and framing
def position_stripe(row_beats, rows, first_row=0):
    """Camera colour holds the row and column; rendered pixels are transparent."""
    cam = []
    rnd = []
    for row in range(rows):
        for beat in range(row_beats):
            camera_pixels = []
            for column in (2 * beat, 2 * beat + 1):
                camera_pixels.append(model.pack_camera_pixel(row + first_row, column & 0xFF, column >> 8, 500))
            data = model.pack_beat(camera_pixels, 40)
            tlast = int(beat == row_beats - 1)
            tuser = int(row == 0 and beat == 0)
            cam.append(Beat(data, tlast, tuser))
            rnd.append(Beat(model.pack_beat([model.pack_rendered_pixel(0, 0, 0, 0, 500)] * 2, 48), tlast, tuser))
    return cam, rnd


def output_positions(beats):
    positions = []
    for beat in beats:
        for pixel in model.unpack_beat(beat.tdata, 24):
            positions.append((pixel & 0xFF, ((pixel >> 16) << 8) | ((pixel >> 8) & 0xFF)))
    return positions


section("stream framing")
settings = window_settings(row_beats=6, rows=7)
cam, rnd = position_stripe(6, 7)
result = model.run(cam, rnd, [settings])
check("beat count", len(result.beats), 6)
check("tuser", [beat.tuser for beat in result.beats], [1, 0, 0, 0, 0, 0])
check("tlast", [beat.tlast for beat in result.beats], [0, 1, 0, 1, 0, 1])
expected = [(row, column) for row in range(2, 5) for column in range(4, 8)]
check("visible pixels", output_positions(result.beats), expected)
check("clean status", result.status, 0)

leading = [Beat(0, 0, 0)] * 3
result = model.run(leading + cam, leading[:1] + rnd, [settings])
check("leading beats dropped", (result.status, len(result.beats)), (model.DROPPED, 6))

broken = list(rnd)
broken[5] = broken[5]._replace(tlast=0)
result = model.run(cam, broken, [settings])
check("pair error", result.status, model.PAIR_ERROR)
check("pair error keeps data", output_positions(result.beats), expected)

shifted_cam = list(cam)
shifted_rnd = list(rnd)
for stream in (shifted_cam, shifted_rnd):
    stream[5] = stream[5]._replace(tlast=0)
    stream[4] = stream[4]._replace(tlast=1)
result = model.run(shifted_cam, shifted_rnd, [settings])
check("geometry error", result.status, model.GEOMETRY_ERROR)

result = model.run(cam[:-2], rnd[:-2], [settings])
check("truncated stripe", len(result.beats), 5)

section("stripe sequence")
short = window_settings(row_beats=5, rows=4)
narrow = window_settings(row_beats=5, rows=6)
cam_a, rnd_a = position_stripe(6, 7)
cam_b, rnd_b = position_stripe(5, 4)
cam_c, rnd_c = position_stripe(5, 6, first_row=100)
result = model.run(cam_a + cam_b + cam_c, rnd_a + rnd_b + rnd_c, [settings, short, narrow])
expected_c = [(row, column) for row in range(102, 104) for column in range(4, 6)]
check("three stripes", output_positions(result.beats), expected + expected_c)
check("stripe starts", [beat.tuser for beat in result.beats], [1, 0, 0, 0, 0, 0, 1, 0])
check("stripe status", result.status, 0)
disabled = Settings(**{**settings.__dict__, "enable": 0})
result = model.run(cam_a + cam_c, rnd_a + rnd_c, [settings, disabled])
check("disabled stripe takes nothing", len(result.beats), 6)

# Reciprocal means
section("reciprocal means")
shift = model.reciprocal_shift()
table = model.reciprocal_table(shift)
print(f"  smallest shift {shift}")
print("  count constant")
for count in range(1, 26):
    print(f"  {count:5d} {table[count]:8d}")
check("shift in the model", shift, model.RECIPROCAL_SHIFT)
exact = all((total * table[count]) >> shift == total // count
            for count in range(1, 26) for total in range(model.MEAN_SUM_MAX + 1))
check("exact for every count and sum", exact, True)
narrower = [count for count in range(1, 26) if not model.reciprocal_exact(count, shift - 1)]
check("one bit less fails", len(narrower) > 0, True)
print(f"  at shift {shift - 1} counts {narrower} have no constant")
for count in narrower:
    smaller = model.reciprocal_constant(count, shift - 1) - 1
    check(f"constant below the rounded-up one fails for {count}", (count * smaller) >> (shift - 1), 0)
check("reciprocal mean", model.reciprocal_mean(21, 2), 10)

print(f"{checks} checks, {failures} failed")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
