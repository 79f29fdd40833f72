#!/usr/bin/env python3
"""Exhaustive checks of the lane's reciprocal multiplies and dividers."""
import re
import sys

import numpy as np

RTL = (sys.argv[1] if len(sys.argv) > 1 else 'rtl') + '/'
failures = 0


def report(name, ok, detail):
    global failures
    print('%s: %s (%s)' % (name, 'PASS' if ok else 'FAIL', detail))
    if not ok:
        failures += 1


def mean_table():
    text = open(RTL + 'lane_class_mean.sv').read()
    table = {int(n): int(r) for n, r in re.findall(r"5'd(\d+):\s+return 18'd(\d+);", text)}
    if sorted(table) != list(range(1, 26)):
        raise SystemExit('prove: reciprocal table not found in lane_class_mean.sv')
    return table


def check_means():
    table = mean_table()
    sums = np.arange(0, 25 * 255 + 1, dtype=np.int64)
    bad = 0
    for n in range(1, 26):
        r = table[n]
        full = (sums * r) >> 17
        bad += int(np.count_nonzero(full != sums // n))
        # The RTL adds three partial products modulo 2^25 and keeps bits 24..17
        reachable = sums[sums <= 255 * n]
        split = ((reachable & 31) * r
                 + ((((reachable >> 5) & 31) * r) & ((1 << 20) - 1)) * 32
                 + (((reachable >> 10) * r) & ((1 << 15) - 1)) * 1024) & ((1 << 25) - 1)
        bad += int(np.count_nonzero((split >> 17) != reachable // n))
    report('class means', bad == 0, '25 counts x 6376 sums, %d mismatches' % bad)


def check_blend():
    text = open(RTL + 'lane_blend.sv').read()
    reciprocal = int(re.search(r"RECIPROCAL = 25'd(\d+);", text).group(1))
    shift = int(re.search(r"RECIPROCAL_SHIFT = (\d+);", text).group(1))
    bad = 0
    top = 255 * 255 * 255 * 2
    step = 1 << 22
    for start in range(0, top + 1, step):
        n = np.arange(start, min(start + step, top + 1), dtype=np.int64)
        numerator = n + 32512
        quotient = (numerator * reciprocal) >> shift
        rtl = np.where(quotient > 255, 255, quotient & 255)
        model = np.minimum((2 * n + 65025) // 130050, 255)
        bad += int(np.count_nonzero(rtl != model))
    report('blend divide', bad == 0, 'N = 0..%d, %d mismatches' % (top, bad))


def divider(dividend, divisor, width):
    mask = (1 << width) - 1
    top = (dividend >> 8) & ((1 << (width + 1)) - 1)
    bit = top >= divisor
    remainder = (np.where(bit, top - divisor, top) & mask) << 8 | (dividend & 255)
    quotient = bit.astype(np.int64)
    for j in (3, 2, 1, 0):
        partial = (remainder >> (2 * j)) & ((1 << (width + 2)) - 1)
        digit = np.zeros_like(partial)
        rest = partial & mask
        for multiple in (1, 2, 3):
            fits = partial - multiple * divisor >= 0
            digit = np.where(fits, multiple, digit)
            rest = np.where(fits, (partial - multiple * divisor) & mask, rest)
        remainder = rest << (2 * j) | (remainder & ((1 << (2 * j)) - 1))
        quotient = quotient << 2 | digit
    return quotient


def check_mask():
    bad = 0
    pairs = 0
    for w in range(1, 25 * 254 + 1):
        wc = np.arange(0, 15 * w + 1, dtype=np.int64)
        dividend = 34 * wc
        q = divider(dividend, w, 13)
        rtl = (q + 1) >> 1
        model = (34 * wc + w) // (2 * w)
        bad += int(np.count_nonzero(rtl != model))
        pairs += len(wc)
    report('mask divider', bad == 0, '%d pairs (W 1..6350, WC 0..15W), %d mismatches' % (pairs, bad))


def check_alpha():
    bad = 0
    pairs = 0
    for total in range(1, 2 * 765 + 1):
        background = np.arange(max(0, total - 765), min(total, 765) + 1, dtype=np.int64)
        q = divider(510 * background, total, 11)
        rtl = (q + 1) >> 1
        model = (510 * background + total) // (2 * total)
        bad += int(np.count_nonzero(rtl != model))
        pairs += len(background)
    report('alpha divider', bad == 0, '%d pairs, %d mismatches' % (pairs, bad))


check_means()
check_blend()
check_alpha()
check_mask()
print('prove: %s' % ('PASS' if failures == 0 else 'FAIL'))
sys.exit(1 if failures else 0)
