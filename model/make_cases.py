#!/usr/bin/env python3
# Testbench case generator

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import occlusion_blender as model
from occlusion_blender import Beat, Settings

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
BEAT_LIMIT = 16000
DEPTH_MAX = 0xFFFF


# Tables

def gaussian_spatial(sigma, peak=255):
    return [round(peak * math.exp(-(dy * dy + dx * dx) / (2 * sigma * sigma)))
            for dy in range(-2, 3) for dx in range(-2, 3)]


def falling_range(length, peak=255):
    return [round(peak * math.exp(-(index / length) ** 2)) for index in range(16)]


def random_spatial(rng):
    choice = rng.randrange(3)
    if choice == 0:
        return gaussian_spatial(rng.uniform(0.7, 3.0), rng.randint(128, 255))
    if choice == 1:
        return [rng.randint(0, 255) for _ in range(25)]
    table = gaussian_spatial(rng.uniform(1.0, 2.0))
    for k in rng.sample(range(25), 6):
        table[k] = 0
    return table


def random_range(rng):
    choice = rng.randrange(3)
    if choice == 0:
        return falling_range(rng.uniform(1.5, 12.0), rng.randint(100, 255))
    if choice == 1:
        return [rng.randint(0, 255) for _ in range(16)]
    return sorted((rng.choice([0, 0, rng.randint(0, 255)]) for _ in range(16)), reverse=True)


def random_settings(rng, row_beats, rows, range_shift, conf_shift=None, overlap=None, bias=None):
    if conf_shift is None:
        conf_shift = rng.randint(0, 9)
    if overlap is None:
        overlap = rng.random() < 0.4
    if bias is None:
        bias = rng.choice([rng.randint(-600, -1), rng.randint(1, 600), rng.randint(-32768, 32767)])
    if overlap:
        fg_threshold = rng.randint(0, 11)
        bg_threshold = rng.randint(fg_threshold, 15)
    else:
        fg_threshold = rng.randint(2, 15)
        bg_threshold = rng.randint(0, fg_threshold - 1)
    return Settings(enable=1, row_beats=row_beats, rows=rows, bias=bias, conf_shift=conf_shift,
                    range_shift=range_shift, fg_threshold=fg_threshold, bg_threshold=bg_threshold,
                    spatial=random_spatial(rng), range_weight=random_range(rng))


# Scenes

def clip(value, low=0, high=255):
    return min(max(int(value), low), high)


def texture(rng, kind, base):
    """Colour function of (row, column) for one surface."""
    if kind == "flat":
        return lambda row, column: base
    if kind == "noise":
        spread = rng.randint(4, 40)
        return lambda row, column: tuple(clip(c + rng.randint(-spread, spread)) for c in base)
    if kind == "stripes":
        other = tuple(rng.randint(0, 255) for _ in range(3))
        period = rng.randint(2, 6)
        return lambda row, column: base if (column // period) % 2 else other
    if kind == "checker":
        other = tuple(clip(c + rng.choice([-90, 90])) for c in base)
        size = rng.randint(2, 4)
        return lambda row, column: base if (row // size + column // size) % 2 else other
    slope = [rng.uniform(-6, 6) for _ in range(3)]
    return lambda row, column: tuple(clip(c + s * (column + row) / 2) for c, s in zip(base, slope))


def random_shape(rng, width, height, smallest=3):
    """Rectangle or ellipse as a membership test."""
    shape_width = rng.randint(smallest, max(smallest, width // 2))
    shape_height = rng.randint(smallest, max(smallest, height // 2 + 2))
    left = rng.randint(-2, width - 2)
    top = rng.randint(-2, height - 2)
    centre = (top + shape_height / 2, left + shape_width / 2)
    if rng.random() < 0.5:
        def inside(row, column):
            return top <= row < top + shape_height and left <= column < left + shape_width
    else:
        def inside(row, column):
            dy = (row + 0.5 - centre[0]) / (shape_height / 2)
            dx = (column + 0.5 - centre[1]) / (shape_width / 2)
            return dx * dx + dy * dy <= 1.0
    return inside


class Scene:
    """Camera and rendered pixel grids with depths placed around the settings' confidence steps.

    A camera surface at offset k and a virtual surface at offset j give conf = j + k before clamping.
    """

    def __init__(self, rng, settings, width, height):
        self.rng = rng
        self.width = width
        self.height = height
        self.step = 1 << settings.conf_shift
        self.bias = settings.bias
        self.half_bias = settings.bias // 2
        self.camera = [[(0, 0, 0, 0)] * width for _ in range(height)]
        self.rendered = [[(0, 0, 0, 0, DEPTH_MAX)] * width for _ in range(height)]

    def camera_depth(self, offset):
        return clip(32768 - (self.bias - self.half_bias) - offset * self.step, 1, DEPTH_MAX)

    def virtual_depth(self, offset):
        return clip(32768 + self.half_bias + offset * self.step, 0, DEPTH_MAX)

    def camera_surface(self, inside, colour, offset, slope=(0.0, 0.0), noise=0.4):
        rng = self.rng
        for row in range(self.height):
            for column in range(self.width):
                if inside(row, column):
                    k = offset + slope[0] * row / self.height + slope[1] * column / self.width
                    k += rng.uniform(-noise, noise)
                    self.camera[row][column] = (*colour(row, column), self.camera_depth(k))

    def virtual_surface(self, inside, colour, alpha, offset, slope=(0.0, 0.0)):
        for row in range(self.height):
            for column in range(self.width):
                if inside(row, column):
                    k = offset + slope[0] * row / self.height + slope[1] * column / self.width
                    a = alpha(row, column)
                    r, g, b = (c * a // 255 for c in colour(row, column))
                    self.rendered[row][column] = (r, g, b, a, self.virtual_depth(k))

    def depth_holes(self, probability, hole=None):
        rng = self.rng
        for row in range(self.height):
            for column in range(self.width):
                inside_hole = hole is not None and hole(row, column)
                if inside_hole or rng.random() < probability:
                    r, g, b, _ = self.camera[row][column]
                    self.camera[row][column] = (r, g, b, 0)

    def glow(self, inside):
        """Additive light (alpha near 0, bright colour), which breaks the premultiplied bound."""
        rng = self.rng
        for row in range(self.height):
            for column in range(self.width):
                if inside(row, column):
                    depth = self.rendered[row][column][4]
                    a = rng.randint(0, 40)
                    colour = tuple(rng.randint(120, 255) for _ in range(3))
                    self.rendered[row][column] = (*colour, a, depth)

    def stray_colour(self, probability):
        rng = self.rng
        for row in range(self.height):
            for column in range(self.width):
                if rng.random() < probability:
                    r, g, b, a, depth = self.rendered[row][column]
                    self.rendered[row][column] = (clip(a + rng.randint(1, 120)), g, b, a, depth)


def soft_alpha(inside, opacity):
    """Alpha that falls off over one pixel at the shape's edge."""
    def alpha(row, column):
        around = sum(inside(row + dy, column + dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
        return clip(opacity * around / 9)
    return alpha


def natural_scene(rng, settings, camera_objects=4, virtual_objects=3, holes=True, glow=True, stray=0.01):
    width = 2 * settings.row_beats
    height = settings.rows
    scene = Scene(rng, settings, width, height)

    # Place the background and camera objects
    background = texture(rng, rng.choice(["noise", "gradient", "flat"]), (rng.randint(40, 200),) * 3)
    scene.camera_surface(lambda row, column: True, background, rng.uniform(-9, 1),
                         slope=(rng.uniform(2, 8), rng.uniform(-3, 3)))
    kinds = ["flat", "noise", "stripes", "checker", "gradient"]
    for _ in range(camera_objects):
        inside = random_shape(rng, width, height)
        colour = texture(rng, rng.choice(kinds), tuple(rng.randint(0, 255) for _ in range(3)))
        scene.camera_surface(inside, colour, rng.uniform(-6, 14),
                             slope=(rng.uniform(-4, 4), rng.uniform(-4, 4)))

    # Cover the stripe with an empty layer, far away in one region
    clear = lambda row, column: (0, 0, 0)
    scene.virtual_surface(lambda row, column: True, clear, lambda row, column: 0, rng.uniform(-2, 4),
                          slope=(rng.uniform(-3, 3), rng.uniform(-3, 3)))
    if rng.random() < 0.5:
        inside = random_shape(rng, width, height)
        scene.virtual_surface(inside, clear, lambda row, column: 0, 100)

    # Place virtual objects between the camera depths
    for _ in range(virtual_objects):
        inside = random_shape(rng, width, height, smallest=4)
        colour = texture(rng, rng.choice(kinds), tuple(rng.randint(0, 255) for _ in range(3)))
        opacity = rng.choice([255, 255, rng.randint(60, 220)])
        scene.virtual_surface(inside, colour, soft_alpha(inside, opacity), rng.uniform(-3, 6),
                              slope=(rng.uniform(-2, 2), rng.uniform(-2, 2)))
    if glow:
        inside = random_shape(rng, width, height)
        scene.glow(inside)
    scene.stray_colour(stray)

    # Drop depth in a hole and at scattered pixels
    hole = None
    if holes and height >= 9:
        top = rng.randint(0, height - 7)
        left = rng.randint(0, width - 7)
        hole = lambda row, column: top <= row < top + 7 and left <= column < left + 7
    scene.depth_holes(0.02 if holes else 0.0, hole)
    return scene


# Beats

def stripe_beats(scene, row_beats, rows):
    cam = []
    rnd = []
    for row in range(rows):
        for beat in range(row_beats):
            columns = (2 * beat, 2 * beat + 1)
            camera = [model.pack_camera_pixel(*scene.camera[row][c]) for c in columns]
            rendered = [model.pack_rendered_pixel(*scene.rendered[row][c]) for c in columns]
            tlast = int(beat == row_beats - 1)
            tuser = int(row == 0 and beat == 0)
            cam.append(Beat(model.pack_beat(camera, 40), tlast, tuser))
            rnd.append(Beat(model.pack_beat(rendered, 48), tlast, tuser))
    return cam, rnd


class Case:
    def __init__(self, name):
        self.name = name
        self.cam = []
        self.rnd = []
        self.writes = []
        self.settings = []

    def add_stripe(self, settings, scene, load_settings=True):
        stripe = len(self.settings)
        if load_settings:
            previous = self.settings[-1] if self.settings else None
            self.writes += [(stripe, address, data) for address, data in model.settings_writes(settings, previous)]
        self.settings.append(settings)
        cam, rnd = stripe_beats(scene, settings.row_beats, settings.rows)
        self.cam += cam
        self.rnd += rnd
        return len(self.cam) - len(cam)


# Cases

def workload_case():
    rng = random.Random(100)
    case = Case("workload")
    settings = Settings(enable=1, row_beats=64, rows=14, bias=40, conf_shift=4, range_shift=3,
                        fg_threshold=10, bg_threshold=5, spatial=gaussian_spatial(1.6),
                        range_weight=falling_range(6.0))
    scene = natural_scene(rng, settings, camera_objects=7, virtual_objects=4)
    case.add_stripe(settings, scene)
    return case


def random_case(name, seed, range_shifts, special=None):
    rng = random.Random(seed)
    case = Case(name)
    for stripe, range_shift in enumerate(range_shifts):
        row_beats = rng.randint(5, 24)
        rows = rng.randint(5, 12)
        fields = (special or {}).get(stripe, {})
        settings = random_settings(rng, row_beats, rows, range_shift, **fields)
        scene = natural_scene(rng, settings, camera_objects=rng.randint(2, 5), virtual_objects=rng.randint(1, 3),
                              glow=rng.random() < 0.7)
        case.add_stripe(settings, scene)
    return case


# Rows of the last stripe of the stripes case. The row count uses bit 11 only past 2,048 rows, and
# the narrow row keeps the stripe near 10,000 beats.
TALL_ROWS = 2052


def stripes_case():
    rng = random.Random(6)
    case = Case("stripes")
    geometry = [(256, 5), (5, 7), (6, 4), (8, 6), (5, TALL_ROWS)]
    for stripe, (row_beats, rows) in enumerate(geometry):
        settings = random_settings(rng, row_beats, rows, range_shift=[2, 5, 1, 4, 6][stripe], conf_shift=rng.randint(2, 6))
        if stripe == 0:
            settings.spatial = gaussian_spatial(1.4)
            settings.range_weight = falling_range(5.0)
        scene = natural_scene(rng, settings, camera_objects=3 if row_beats < 50 else 12,
                              virtual_objects=2 if row_beats < 50 else 8)
        case.add_stripe(settings, scene)
    return case


def flat_edge_case():
    rng = random.Random(7)
    case = Case("flat_edge")

    # Flat black and white halves with a vertical and a horizontal depth edge in each
    settings = Settings(enable=1, row_beats=16, rows=12, bias=0, conf_shift=4, range_shift=4,
                        fg_threshold=8, bg_threshold=4, spatial=gaussian_spatial(1.5),
                        range_weight=falling_range(8.0))
    scene = Scene(rng, settings, 32, 12)
    for row in range(12):
        for column in range(32):
            colour = (0, 0, 0) if column < 16 else (255, 255, 255)
            near = column % 16 < 8 or row < 4
            scene.camera[row][column] = (*colour, 400 if near else 2000)
            scene.rendered[row][column] = (60, 40, 20, 200, 1000)
    case.add_stripe(settings, scene)

    # Flat grey and a colour step, overlapping classes and missing depth
    settings = Settings(enable=1, row_beats=12, rows=10, bias=-200, conf_shift=3, range_shift=0,
                        fg_threshold=5, bg_threshold=9, spatial=[64] * 25, range_weight=falling_range(3.0))
    scene = Scene(rng, settings, 24, 10)
    for row in range(10):
        for column in range(24):
            if column < 10:
                colour = (128, 128, 128)
            elif column < 16:
                colour = (128, 128, 130) if row % 2 else (128, 128, 128)
            else:
                colour = (200, 30, 90)
            offset = [-4, 7, 14][(column + 2 * row) // 9 % 3]
            depth = 0 if (row * 24 + column) % 13 == 0 else scene.camera_depth(offset)
            scene.camera[row][column] = (*colour, depth)
            scene.rendered[row][column] = (20, 90, 20, 160, scene.virtual_depth(0))
    case.add_stripe(settings, scene)

    # Uniform colour with foreground means that need floor rounding
    settings = Settings(enable=1, row_beats=10, rows=8, bias=0, conf_shift=4, range_shift=2,
                        fg_threshold=8, bg_threshold=4, spatial=gaussian_spatial(2.0),
                        range_weight=[255] * 16)
    scene = Scene(rng, settings, 20, 8)
    for row in range(8):
        for column in range(20):
            near = (row + column) % 3 != 0 and column < 12
            red = 12 if not near else (10 if (row + column) % 3 == 1 else 11)
            scene.camera[row][column] = (red, 0, 0, 400 if near else 2000)
            scene.rendered[row][column] = (0, 0, 0, 0, 1000)
    case.add_stripe(settings, scene)

    # Alpha just below a rounding step in odd columns, with camera depths of one bit each
    settings = Settings(enable=1, row_beats=24, rows=10, bias=0, conf_shift=0, range_shift=2,
                        fg_threshold=10, bg_threshold=5, spatial=gaussian_spatial(1.5),
                        range_weight=falling_range(8.0))
    case.add_stripe(settings, rounding_step_scene(rng, settings))
    return case


# Alpha rounding steps

STEP_MARGIN = 16


def below_rounding_step(fg_distance, bg_distance):
    """True when 510*d_bg/(d_fg+d_bg) falls short of an odd integer by at most STEP_MARGIN/(d_fg+d_bg).

    Alpha is half that quotient rounded up, so an error of STEP_MARGIN or less in the divider's
    remainder moves alpha by one.
    """
    total = fg_distance + bg_distance
    if fg_distance == 0 or bg_distance == 0:
        return False
    quotient, remainder = divmod(510 * bg_distance, total)
    return quotient % 2 == 0 and remainder + STEP_MARGIN >= total


def class_means(taps, settings):
    foreground = [tap for tap in taps if tap.valid and tap.conf >= settings.fg_threshold]
    background = [tap for tap in taps if tap.valid and tap.conf <= settings.bg_threshold]
    if not foreground or not background:
        return None
    return tuple(tuple(model.class_mean(sum(channel), len(members)) for channel in zip(*((t.r, t.g, t.b) for t in members)))
                 for members in (foreground, background))


def rounding_step_scene(rng, settings):
    """Windows centred in odd columns whose alpha lies just below a rounding step.

    Odd columns take confidences between the thresholds, so they belong to neither class and the
    centre colour of an odd window moves its class distances without moving any class mean. Each
    camera depth is a single bit, every bit on both pixels of a beat.
    """
    width = 2 * settings.row_beats
    height = settings.rows
    scene = Scene(rng, settings, width, height)
    gap = range(settings.bg_threshold + 1, settings.fg_threshold)
    classes = list(range(settings.bg_threshold + 1)) + list(range(settings.fg_threshold, 16))

    # Give even columns class members from bands of colour: random, grey, dark and light
    bands = [(0, 255), (120, 136), (0, 12), (243, 255)]
    conf = [[0] * width for _ in range(height)]
    colour = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(height):
        for column in range(width):
            low, high = bands[column // 8 % len(bands)]
            colour[row][column] = tuple(rng.randint(low, high) for _ in range(3))
            conf[row][column] = rng.choice(gap) if column % 2 else rng.choice(classes)

    # Choose odd centre colours that put alpha just below a step, spreading the distance sums
    used = {}
    for row in range(2, height - 2):
        for column in range(5, width - 4, 2):
            window = [model.Tap(*colour[row + dy][column + dx], conf[row + dy][column + dx], True)
                      for dy in range(-2, 3) for dx in range(-2, 3)]
            means = class_means(window, settings)
            if means is None:
                continue
            best = None
            for _ in range(4000):
                pick = rng.randrange(3)
                if pick == 0:
                    centre = tuple(rng.randint(0, 255) for _ in range(3))
                elif pick == 1:
                    centre = tuple(clip(c + rng.randint(-12, 12)) for c in means[rng.randrange(2)])
                else:
                    centre = tuple(clip(rng.choice([0, 255]) + rng.randint(-40, 40)) for _ in range(3))
                fg_distance = model.colour_sad(centre, means[0])
                bg_distance = model.colour_sad(centre, means[1])
                if not below_rounding_step(fg_distance, bg_distance):
                    continue
                alpha = model.boundary_alpha(fg_distance, bg_distance)
                if all(model.blend_channel(alpha, c, 0, 255) == model.blend_channel(alpha + 1, c, 0, 255) for c in centre):
                    continue
                bucket = (fg_distance + bg_distance) // 64
                if best is None or used.get(bucket, 0) < used.get(best[0], 0):
                    best = (bucket, centre)
                    if used.get(bucket, 0) == 0:
                        break
            if best is not None:
                used[best[0]] = used.get(best[0], 0) + 1
                colour[row][column] = best[1]

    # Place one depth bit a pixel, and an opaque black layer over the odd columns
    for row in range(height):
        for column in range(width):
            depth = 1 << ((3 * row + column) % 16)
            scene.camera[row][column] = (*colour[row][column], depth)
            if column % 2:
                scene.rendered[row][column] = (0, 0, 0, 255, depth + conf[row][column])
            else:
                alpha = rng.randint(0, 255)
                rendered = tuple(rng.randint(0, alpha) for _ in range(3))
                scene.rendered[row][column] = (*rendered, alpha, depth + conf[row][column])
    return scene


def framing_case():
    rng = random.Random(8)
    case = Case("framing")
    settings = random_settings(rng, 8, 6, range_shift=3, conf_shift=5, overlap=False)
    starts = []
    for _ in range(3):
        scene = natural_scene(rng, settings, camera_objects=2, virtual_objects=2, holes=False)
        starts.append(case.add_stripe(settings, scene, load_settings=not starts))

    # Change rendered tlast on one beat of stripe 1
    beat = starts[1] + 2 * 8 + 7
    case.rnd[beat] = case.rnd[beat]._replace(tlast=0)

    # Move camera tlast of stripe 2 one beat early
    beat = starts[2] + 3 * 8 + 7
    case.cam[beat] = case.cam[beat]._replace(tlast=0)
    case.cam[beat - 1] = case.cam[beat - 1]._replace(tlast=1)

    # Lead with beats that carry no tuser
    stray = [Beat(rng.getrandbits(80), 0, 0) for _ in range(3)]
    stray[1] = stray[1]._replace(tlast=1)
    case.cam = stray + case.cam
    case.rnd = [Beat(rng.getrandbits(96), 1, 0)] + case.rnd
    return case


def resets_case():
    rng = random.Random(9)
    case = Case("resets")
    settings = random_settings(rng, 12, 8, range_shift=2, conf_shift=4, overlap=False, bias=-150)
    for stripe in range(3):
        scene = natural_scene(rng, settings, camera_objects=3, virtual_objects=2)
        case.add_stripe(settings, scene, load_settings=stripe == 0)
    return case


def all_cases():
    return [
        workload_case(),
        random_case("random_a", 1, [0, 3, 5, 2], special={1: {"bias": -2500}}),
        random_case("random_b", 2, [1, 4, 6, 7], special={0: {"overlap": True}, 2: {"overlap": False}}),
        random_case("random_c", 4, [7, 2, 0, 5],
                    special={0: {"conf_shift": 15, "bias": -32000}, 1: {"overlap": True, "bias": 300},
                             3: {"conf_shift": 12, "bias": -6000}}),
        stripes_case(),
        flat_edge_case(),
        framing_case(),
        resets_case(),
    ]


# Files

def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def beat_word(beat, data_bits):
    return (1 << (data_bits + 2)) | (beat.tuser << (data_bits + 1)) | (beat.tlast << data_bits) | beat.tdata


def write_case(case, result):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_words(folder / "cam.hex", [beat_word(beat, 80) for beat in case.cam], 21)
    write_words(folder / "rnd.hex", [beat_word(beat, 96) for beat in case.rnd], 25)
    write_words(folder / "out.hex", [beat_word(beat, 48) for beat in result.beats], 13)
    csr_words = [(1 << 56) | (stripe << 44) | (address << 32) | data for stripe, address, data in case.writes]
    write_words(folder / "csr.hex", csr_words, 15)
    write_words(folder / "status.hex", [result.status], 8)


CASE_CONTENTS = {
    "workload": "One wide stripe with typical tables",
    "random_a": "Random geometry, settings and scenes",
    "random_b": "Random geometry, settings and scenes",
    "random_c": "Random settings, conf_shift 12 and 15 included",
    "stripes": "Full width, narrow, no output (rows 4), short and 2,052-row stripes",
    "flat_edge": "Flat windows across depth edges, alpha just below rounding steps, one-bit depths",
    "framing": "Leading beats without tuser (3 camera, 1 rendered), tlast mismatches",
    "resets": "Three stripes with one set of settings",
}


def write_readme(rows):
    lines = [
        ".. Generated by model/make_cases.py. Rerun python3 model/make_cases.py from the project root.",
        "",
        "Testbench cases",
        "===============",
        "",
        "Each folder holds the inputs, register writes and expected results of one testbench case,",
        "written by the reference model. The files are generated, so you must not edit them by hand.",
        "Every case uses a fixed seed, and a rerun writes identical files.",
        "",
        "Every file holds one hexadecimal word a line for ``$readmemh``, with no comments and no",
        "address lines. A word whose marker bit is 0 ends the list, so the testbench zero-fills its",
        "arrays before reading.",
        "",
        "============== ====== ===============================================================",
        "File           Digits Word (most significant field first)",
        "============== ====== ===============================================================",
        "``cam.hex``    21     0, marker 1, tuser, tlast, tdata[79:0]",
        "``rnd.hex``    25     0, marker 1, tuser, tlast, tdata[95:0]",
        "``out.hex``    13     0, marker 1, tuser, tlast, tdata[47:0]",
        "``csr.hex``    15     0, 0, 0, marker 1, stripe[11:0], addr[11:0], data[31:0]",
        "``status.hex`` 8      expected STATUS error bits [3:1] after all output",
        "============== ====== ===============================================================",
        "",
        "The register writes of stripe 0 are done before the first beat. The writes of a later stripe",
        "are issued during the stripe before it, and that stripe's first beat waits for their responses.",
        "Stripes without writes keep the settings of the stripe before.",
        "",
        "The table counts the output pixels that are boundary pixels, that have no filter weight",
        "(W = 0), that saturate in the blend, and that have both classes present with",
        "d_fg + d_bg = 0 (flat).",
        "",
    ]
    header = ("Case", "Stripes", "Beats", "Pixels", "Boundary", "W = 0", "Saturated", "Flat", "STATUS", "Content")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    (CASES_DIR / "README.rst").write_text("\n".join(lines) + "\n")


def read_beats(path, data_bits):
    beats = []
    for line in path.read_text().split():
        word = int(line, 16)
        if not (word >> (data_bits + 2)) & 1:
            break
        beats.append(Beat(word & ((1 << data_bits) - 1), (word >> data_bits) & 1, (word >> (data_bits + 1)) & 1))
    return beats


def read_back(case):
    """Rerun the model from the written files, as the testbench reads them."""
    folder = CASES_DIR / case.name
    writes = []
    for line in (folder / "csr.hex").read_text().split():
        word = int(line, 16)
        if not (word >> 56) & 1:
            break
        writes.append(((word >> 44) & 0xFFF, (word >> 32) & 0xFFF, word & 0xFFFFFFFF))
    cam = read_beats(folder / "cam.hex", 80)
    rnd = read_beats(folder / "rnd.hex", 96)
    result = model.run(cam, rnd, model.settings_per_stripe(writes))
    expected = read_beats(folder / "out.hex", 48)
    status = int((folder / "status.hex").read_text(), 16)
    return result.beats == expected and result.status == status


def statistics(result):
    pixels = [pixel.window for pixel in result.pixels]
    return {
        "pixels": len(pixels),
        "boundary": sum(p.boundary for p in pixels),
        "w0": sum(p.weight_sum == 0 for p in pixels),
        "saturated": sum(p.saturated for p in pixels),
        "flat": sum(p.fg_count > 0 and p.bg_count > 0 and p.fg_distance + p.bg_distance == 0 for p in pixels),
        "masks": len({p.mask for p in pixels}),
    }


def single_bit_depths(beats):
    """True when every one-bit camera depth occurs in pixel 0 and in pixel 1 of some beat."""
    seen = [set(), set()]
    for beat in beats:
        for index, pixel in enumerate(model.unpack_beat(beat.tdata, model.CAMERA_PIXEL_BITS)):
            seen[index].add(model.unpack_camera_pixel(pixel)[3])
    return all({1 << bit for bit in range(16)} <= pixels for pixels in seen)


def main():
    failures = []
    total_beats = 0
    table = []
    print(f"{'case':10} {'stripes':>7} {'beats':>6} {'pixels':>6} {'boundary':>8} {'W=0':>5} "
          f"{'saturated':>9} {'flat':>5} {'masks':>5} {'status':>6}")
    for case in all_cases():
        stripe_settings = model.settings_per_stripe(case.writes)
        if any(stripe_settings[min(index, len(stripe_settings) - 1)] != settings
               for index, settings in enumerate(case.settings)):
            failures.append(f"{case.name}: register writes do not give the stripe settings")
        result = model.run(case.cam, case.rnd, stripe_settings)
        write_case(case, result)
        figures = statistics(result)
        beats = max(len(case.cam), len(case.rnd))
        total_beats += beats
        print(f"{case.name:10} {len(case.settings):7d} {beats:6d} {figures['pixels']:6d} {figures['boundary']:8d} "
              f"{figures['w0']:5d} {figures['saturated']:9d} {figures['flat']:5d} {figures['masks']:5d} "
              f"{result.status:6x}")

        if not read_back(case):
            failures.append(f"{case.name}: files do not reproduce the expected output")
        table.append((case.name, len(case.settings), beats, figures["pixels"], figures["boundary"], figures["w0"],
                      figures["saturated"], figures["flat"], f"{result.status:x}", CASE_CONTENTS[case.name]))

        # Check that every case covers what its bench run needs
        if case.name != "framing" and result.status:
            failures.append(f"{case.name}: unexpected STATUS {result.status:x}")
        if case.name == "framing" and result.status != model.PAIR_ERROR | model.GEOMETRY_ERROR | model.DROPPED:
            failures.append(f"framing: STATUS {result.status:x} lacks an error bit")
        if case.name == "flat_edge" and figures["flat"] < 4:
            failures.append("flat_edge: fewer than 4 flat windows with both classes")
        if case.name == "flat_edge":
            steps = [p.window for p in result.pixels
                     if p.column % 2 and p.window.boundary and below_rounding_step(p.window.fg_distance, p.window.bg_distance)]
            sums = {p.fg_distance + p.bg_distance for p in steps}
            print(f"           {len(steps)} odd boundary pixels just below an alpha step, {len(sums)} distance sums "
                  f"from {min(sums, default=0)} to {max(sums, default=0)}")
            if len(steps) < 60 or len(sums) < 40:
                failures.append("flat_edge: too few odd boundary pixels just below an alpha step")
            if not single_bit_depths(case.cam):
                failures.append("flat_edge: some camera depth bit never stands alone in each pixel of a beat")
        if figures["boundary"] == 0:
            failures.append(f"{case.name}: no boundary pixel")
        if case.name in ("workload", "random_a", "random_b", "random_c") and figures["saturated"] == 0:
            failures.append(f"{case.name}: no saturated pixel")
        if case.name in ("workload", "random_c") and figures["w0"] == 0:
            failures.append(f"{case.name}: no window with W = 0")
        if case.name == "stripes" and max(settings.rows for settings in case.settings) <= 2048:
            failures.append("stripes: no stripe of more than 2,048 rows, so bit 11 of the row count is never set")

    write_readme(table)
    print(f"total input beats {total_beats}")
    if total_beats > BEAT_LIMIT:
        failures.append(f"total input beats {total_beats} above {BEAT_LIMIT}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
