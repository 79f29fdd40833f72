# Occlusion blender reference model

from dataclasses import dataclass, field
from typing import NamedTuple

TAP_COUNT = 25
CENTRE_TAP = 12
RANGE_ENTRIES = 16
CONF_MAX = 15
COLOUR_MAX = 255

# Register offsets
CTRL = 0x000
STATUS = 0x004
GEOMETRY = 0x008
DEPTH = 0x00C
FILTER = 0x010
SPATIAL_BASE = 0x040
RANGE_BASE = 0x100

# STATUS error bits
PAIR_ERROR = 1 << 1
GEOMETRY_ERROR = 1 << 2
DROPPED = 1 << 3

# Beat widths in bits
CAMERA_PIXEL_BITS = 40
RENDERED_PIXEL_BITS = 48
OUTPUT_PIXEL_BITS = 24
PIXELS_PER_BEAT = 2


class Beat(NamedTuple):
    tdata: int
    tlast: int = 0
    tuser: int = 0


@dataclass
class Settings:
    enable: int = 0
    row_beats: int = 256
    rows: int = 2564
    bias: int = 0
    conf_shift: int = 0
    range_shift: int = 0
    fg_threshold: int = 0
    bg_threshold: int = 0
    spatial: list = field(default_factory=lambda: [0] * TAP_COUNT)
    range_weight: list = field(default_factory=lambda: [0] * RANGE_ENTRIES)


class WindowResult(NamedTuple):
    rgb: tuple
    mask: int
    m: int
    weight_sum: int
    weighted_conf_sum: int
    fg_count: int
    bg_count: int
    fg_distance: int
    bg_distance: int
    boundary: bool
    saturated: bool


class PixelResult(NamedTuple):
    row: int
    column: int
    window: WindowResult


@dataclass
class ModelResult:
    beats: list
    status: int
    pixels: list


# Register file

def _register_masks():
    masks = {CTRL: 0x1, GEOMETRY: 0x0FFF01FF, DEPTH: 0x000FFFFF, FILTER: 0x000F0F07}
    for k in range(TAP_COUNT):
        masks[SPATIAL_BASE + 4 * k] = 0xFF
    for k in range(RANGE_ENTRIES):
        masks[RANGE_BASE + 4 * k] = 0xFF
    return masks


REGISTER_MASKS = _register_masks()


def clamp_geometry(value):
    row_beats = value & 0x1FF
    rows = (value >> 16) & 0xFFF
    row_beats = min(max(row_beats, 5), 256)
    rows = max(rows, 1)
    return (rows << 16) | row_beats


class RegisterFile:
    def __init__(self):
        self.values = {address: 0 for address in REGISTER_MASKS}
        self.values[GEOMETRY] = (2564 << 16) | 256

    def write(self, address, data):
        address &= 0xFFC
        if address == STATUS:
            return True
        if address not in REGISTER_MASKS:
            return False
        value = data & REGISTER_MASKS[address]
        if address == GEOMETRY:
            value = clamp_geometry(value)
        self.values[address] = value
        return True

    def read(self, address):
        return self.values.get(address & 0xFFC, 0)

    def settings(self):
        geometry = self.values[GEOMETRY]
        depth = self.values[DEPTH]
        filter_value = self.values[FILTER]
        bias = depth & 0xFFFF
        if bias & 0x8000:
            bias -= 0x10000
        return Settings(
            enable=self.values[CTRL] & 1,
            row_beats=geometry & 0x1FF,
            rows=(geometry >> 16) & 0xFFF,
            bias=bias,
            conf_shift=(depth >> 16) & 0xF,
            range_shift=filter_value & 0x7,
            fg_threshold=(filter_value >> 8) & 0xF,
            bg_threshold=(filter_value >> 16) & 0xF,
            spatial=[self.values[SPATIAL_BASE + 4 * k] for k in range(TAP_COUNT)],
            range_weight=[self.values[RANGE_BASE + 4 * k] for k in range(RANGE_ENTRIES)],
        )


def settings_writes(settings, previous=None):
    """Register writes (address, data) that load settings, skipping registers that previous already holds."""
    writes = [
        (CTRL, settings.enable & 1),
        (GEOMETRY, (settings.rows << 16) | settings.row_beats),
        (DEPTH, (settings.conf_shift << 16) | (settings.bias & 0xFFFF)),
        (FILTER, (settings.bg_threshold << 16) | (settings.fg_threshold << 8) | settings.range_shift),
    ]
    writes += [(SPATIAL_BASE + 4 * k, settings.spatial[k]) for k in range(TAP_COUNT)]
    writes += [(RANGE_BASE + 4 * k, settings.range_weight[k]) for k in range(RANGE_ENTRIES)]
    if previous is None:
        return writes
    old = dict(settings_writes(previous))
    return [(address, data) for address, data in writes if old[address] != data]


def settings_per_stripe(writes):
    """Settings in effect for each stripe, from (stripe, address, data) writes applied in order."""
    registers = RegisterFile()
    stripe_count = max((stripe for stripe, _, _ in writes), default=-1) + 1
    result = []
    for stripe in range(stripe_count):
        for write_stripe, address, data in writes:
            if write_stripe == stripe:
                registers.write(address, data)
        result.append(registers.settings())
    return result


# Pixel packing

def pack_camera_pixel(r, g, b, depth):
    return r | (g << 8) | (b << 16) | (depth << 24)


def unpack_camera_pixel(value):
    return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF, (value >> 24) & 0xFFFF


def pack_rendered_pixel(r, g, b, a, depth):
    return r | (g << 8) | (b << 16) | (a << 24) | (depth << 32)


def unpack_rendered_pixel(value):
    return (value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF,
            (value >> 24) & 0xFF, (value >> 32) & 0xFFFF)


def pack_output_pixel(r, g, b):
    return r | (g << 8) | (b << 16)


def pack_beat(pixels, pixel_bits):
    data = 0
    for index, pixel in enumerate(pixels):
        data |= pixel << (index * pixel_bits)
    return data


def unpack_beat(data, pixel_bits, count=PIXELS_PER_BEAT):
    mask = (1 << pixel_bits) - 1
    return [(data >> (index * pixel_bits)) & mask for index in range(count)]


# Formulas

def confidence(depth_cam, depth_rnd, bias, conf_shift):
    if depth_cam == 0:
        return 0
    difference = depth_rnd - depth_cam - bias
    return min(max(difference >> conf_shift, 0), CONF_MAX)


def colour_sad(first, second):
    return sum(abs(x - y) for x, y in zip(first, second))


def range_index(sad, range_shift):
    return min(sad >> range_shift, RANGE_ENTRIES - 1)


def tap_weight(spatial_value, range_value, valid):
    if not valid:
        return 0
    return (spatial_value * range_value + 128) >> 8


def normalized_mask(weight_sum, weighted_conf_sum, centre_conf):
    if weight_sum == 0:
        return 17 * centre_conf
    return (34 * weighted_conf_sum + weight_sum) // (2 * weight_sum)


def class_mean(total, count):
    return total // count


def boundary_alpha(fg_distance, bg_distance):
    total = fg_distance + bg_distance
    return (510 * bg_distance + total) // (2 * total)


def blend_sum(m, cam, virt, a):
    return 255 * m * cam + (255 - m) * (255 * virt + (255 - a) * cam)


def blend_unsaturated(m, cam, virt, a):
    return (2 * blend_sum(m, cam, virt, a) + 65025) // 130050


def blend_channel(m, cam, virt, a):
    return min(blend_unsaturated(m, cam, virt, a), COLOUR_MAX)


# Reciprocal means

MEAN_COUNT_MAX = TAP_COUNT
MEAN_SUM_MAX = TAP_COUNT * COLOUR_MAX


def reciprocal_constant(count, shift):
    return -(-(1 << shift) // count)


def reciprocal_exact(count, shift, sum_max=MEAN_SUM_MAX):
    """True when (total * constant) >> shift equals total // count for every total up to sum_max."""
    constant = reciprocal_constant(count, shift)
    return all((total * constant) >> shift == total // count for total in range(sum_max + 1))


def reciprocal_shift(sum_max=MEAN_SUM_MAX, count_max=MEAN_COUNT_MAX):
    """Smallest shift for which the rounded-up reciprocal of every count is exact."""
    shift = 1
    while not all(reciprocal_exact(count, shift, sum_max) for count in range(1, count_max + 1)):
        shift += 1
    return shift


# The rounded-up constant is the smallest one that gives total // count at total = count, so a
# shift at which it fails has no working constant at all.
RECIPROCAL_SHIFT = 17


def reciprocal_table(shift=RECIPROCAL_SHIFT):
    """Constants indexed by count (entry 0 unused) for a multiply and shift by shift bits."""
    return [0] + [reciprocal_constant(count, shift) for count in range(1, MEAN_COUNT_MAX + 1)]


def reciprocal_mean(total, count, shift=RECIPROCAL_SHIFT):
    return (total * reciprocal_table(shift)[count]) >> shift


# Window filter

class Tap(NamedTuple):
    r: int
    g: int
    b: int
    conf: int
    valid: bool


def filter_pixel(taps, rendered, settings):
    """Filter one centre pixel from its 25 taps (row-major) and its rendered (r, g, b, a)."""
    centre = taps[CENTRE_TAP]
    centre_rgb = (centre.r, centre.g, centre.b)

    # Weights and weighted confidence
    weight_sum = 0
    weighted_conf_sum = 0
    for k, tap in enumerate(taps):
        sad = colour_sad((tap.r, tap.g, tap.b), centre_rgb)
        index = range_index(sad, settings.range_shift)
        weight = tap_weight(settings.spatial[k], settings.range_weight[index], tap.valid)
        weight_sum += weight
        weighted_conf_sum += weight * tap.conf
    mask = normalized_mask(weight_sum, weighted_conf_sum, centre.conf)

    # Class sums and counts
    fg_count = bg_count = 0
    fg_sum = [0, 0, 0]
    bg_sum = [0, 0, 0]
    for tap in taps:
        if not tap.valid:
            continue
        rgb = (tap.r, tap.g, tap.b)
        if tap.conf >= settings.fg_threshold:
            fg_count += 1
            fg_sum = [s + x for s, x in zip(fg_sum, rgb)]
        if tap.conf <= settings.bg_threshold:
            bg_count += 1
            bg_sum = [s + x for s, x in zip(bg_sum, rgb)]

    # Class distances and alpha
    fg_distance = bg_distance = 0
    if fg_count:
        fg_distance = colour_sad(centre_rgb, [class_mean(s, fg_count) for s in fg_sum])
    if bg_count:
        bg_distance = colour_sad(centre_rgb, [class_mean(s, bg_count) for s in bg_sum])
    boundary = fg_count > 0 and bg_count > 0 and fg_distance + bg_distance > 0
    m = boundary_alpha(fg_distance, bg_distance) if boundary else mask

    # Blend
    virt_r, virt_g, virt_b, a = rendered
    channels = list(zip(centre_rgb, (virt_r, virt_g, virt_b)))
    rgb = tuple(blend_channel(m, cam, virt, a) for cam, virt in channels)
    saturated = any(blend_unsaturated(m, cam, virt, a) > COLOUR_MAX for cam, virt in channels)
    return WindowResult(rgb, mask, m, weight_sum, weighted_conf_sum, fg_count, bg_count,
                        fg_distance, bg_distance, boundary, saturated)


# Stripe

def stripe_output(cam_beats, rnd_beats, settings, pixels=None):
    """Output beats of one stripe from the pairs taken (fewer than a full stripe when input ran out)."""
    row_beats = settings.row_beats
    rows = settings.rows
    taken = len(cam_beats)

    # Decode pixels and confidence
    camera = []
    rendered = []
    taps = []
    for row in range(rows):
        start = row * row_beats
        if start >= taken:
            break
        camera_row = []
        rendered_row = []
        for beat in range(start, min(start + row_beats, taken)):
            camera_row += [unpack_camera_pixel(p) for p in unpack_beat(cam_beats[beat].tdata, CAMERA_PIXEL_BITS)]
            rendered_row += [unpack_rendered_pixel(p) for p in unpack_beat(rnd_beats[beat].tdata, RENDERED_PIXEL_BITS)]
        camera.append(camera_row)
        rendered.append(rendered_row)
        tap_row = []
        for (r, g, b, depth_cam), rendered_pixel in zip(camera_row, rendered_row):
            conf = confidence(depth_cam, rendered_pixel[4], settings.bias, settings.conf_shift)
            tap_row.append(Tap(r, g, b, conf, depth_cam != 0))
        taps.append(tap_row)

    # Filter visible pixels in raster order
    beats = []
    first = True
    visible_beats = row_beats - 4
    for row in range(2, rows - 2):
        for out_beat in range(visible_beats):
            last_pair = (row + 2) * row_beats + out_beat + 3
            if last_pair >= taken:
                return beats
            data = []
            for column in (4 + 2 * out_beat, 5 + 2 * out_beat):
                window = [taps[row + dy][column + dx] for dy in range(-2, 3) for dx in range(-2, 3)]
                result = filter_pixel(window, rendered[row][column][:4], settings)
                data.append(pack_output_pixel(*result.rgb))
                if pixels is not None:
                    pixels.append(PixelResult(row, column, result))
            tlast = int(out_beat == visible_beats - 1)
            beats.append(Beat(pack_beat(data, OUTPUT_PIXEL_BITS), tlast, int(first)))
            first = False
    return beats


# Streams, join and framing

def run(cam_beats, rnd_beats, stripe_settings):
    """Output beats, STATUS error bits and per-pixel results for two input beat sequences.

    stripe_settings[s] is in effect for stripe s; the last entry holds for any later stripe.
    """
    out_beats = []
    pixels = []
    status = 0
    cam_position = 0
    rnd_position = 0
    stripe = 0
    while True:
        settings = stripe_settings[min(stripe, len(stripe_settings) - 1)]
        if not settings.enable:
            break

        # Discard beats without tuser while idle
        while cam_position < len(cam_beats) and not cam_beats[cam_position].tuser:
            cam_position += 1
            status |= DROPPED
        while rnd_position < len(rnd_beats) and not rnd_beats[rnd_position].tuser:
            rnd_position += 1
            status |= DROPPED
        if cam_position >= len(cam_beats) or rnd_position >= len(rnd_beats):
            break

        # Take pairs by position and check framing
        total = settings.rows * settings.row_beats
        taken = min(total, len(cam_beats) - cam_position, len(rnd_beats) - rnd_position)
        cam_stripe = cam_beats[cam_position:cam_position + taken]
        rnd_stripe = rnd_beats[rnd_position:rnd_position + taken]
        for index, (cam, rnd) in enumerate(zip(cam_stripe, rnd_stripe)):
            row, beat = divmod(index, settings.row_beats)
            if cam.tlast != rnd.tlast or cam.tuser != rnd.tuser:
                status |= PAIR_ERROR
            if cam.tlast != int(beat == settings.row_beats - 1) or cam.tuser != int(row == 0 and beat == 0):
                status |= GEOMETRY_ERROR

        out_beats += stripe_output(cam_stripe, rnd_stripe, settings, pixels)
        cam_position += taken
        rnd_position += taken
        if taken < total:
            break
        stripe += 1
    return ModelResult(out_beats, status, pixels)
