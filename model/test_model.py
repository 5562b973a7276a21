#!/usr/bin/env python3
# Reference model self-check

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lsc_model as model
from lsc_model import pack_pixel, unpack_pixel


def make_config(src, dst, h_step, v_step):
    config = model.Config()
    config.src_width, config.src_height = src
    config.dst_width, config.dst_height = dst
    config.h_step = h_step
    config.v_step = v_step
    return config


def random_rows(rng, width, height):
    return [[rng.getrandbits(30) for _ in range(width)] for _ in range(height)]


def check_binning(h_taps):
    rng = random.Random(11)
    rows = random_rows(rng, 64, 4)

    # Put full-scale pairs in, the worst case for four taps
    rows[0] = [pack_pixel(1023, 0, 1023) if x % 2 == 0 else pack_pixel(0, 1023, 0) for x in range(64)]
    rows[2] = [pack_pixel(1023, 1023, 0) if (x // 2) % 2 == 0 else pack_pixel(0, 0, 1023) for x in range(64)]

    config = make_config((64, 4), (32, 2), 0x2000, 0x2000)
    lines = model.resample_frame(rows, config, h_taps)
    for k, line in enumerate(lines):
        for x, codes in enumerate(line):
            corners = [unpack_pixel(rows[2 * k + dy][2 * x + dx]) for dy in (0, 1) for dx in (0, 1)]
            for color in range(3):
                total = sum(corner[color] for corner in corners)
                assert codes[color] == (total + 2) >> 2, (h_taps, k, x, color)


def check_upscale_edges():
    # Alternate 0 and 1023 in runs of one to four pixels
    rows = []
    for y in range(4):
        row = []
        for x in range(32):
            level = 1023 if (x // (1 + y)) % 2 == 0 else 0
            row.append(pack_pixel(level, 1023 - level, level))
        rows.append(row)

    config = make_config((32, 4), (64, 8), 0x0800, 0x0800)
    plan = model.horizontal_plan(config, 4)
    lowest = 0
    highest = 0
    for k in range(config.dst_height):
        for values in model.vertical_filter(rows, config, k):
            sums = model.horizontal_sums(values, plan)
            codes = model.saturate(sums)
            lowest = min(lowest, min(sums))
            highest = max(highest, max(sums))
            for acc, code in zip(sums, codes):
                assert 0 <= code <= 1023
                if acc < 0:
                    assert code == 0, acc
                if acc > 1023 * 4096:
                    assert code == 1023, acc

    # Make sure the edges really overshoot
    assert lowest < -2048, lowest
    assert highest > 1023 * 4096 + 2048, highest


def check_identity(weights=model.horizontal_weights):
    rng = random.Random(12)
    rows = random_rows(rng, 40, 6)
    config = make_config((40, 6), (40, 6), 0x1000, 0x1000)
    lines = model.resample_frame(rows, config, 2, weights)
    for y, line in enumerate(lines):
        for x, codes in enumerate(line):
            assert codes == unpack_pixel(rows[y][x]), (y, x)


def swapped_weights(h_taps, h_step, phase):
    first, taps = model.horizontal_weights(h_taps, h_step, phase)
    return first, taps[::-1]


def check_mutant_caught():
    try:
        check_identity(swapped_weights)
    except AssertionError:
        return
    raise AssertionError("identity check passed a model with swapped weights")


def check_dither_conservation():
    width = 64
    height = 64

    # Allow two floor losses per pixel and the error lost past the edges
    edge_loss = 63 * (width * 9 + height * 11) / 16
    bound = 2 + edge_loss / (width * height)

    for level in (1000, 6420, 33333, 64000):
        for frame_index in range(4):
            dither = model.Dither(frame_index, True)
            total = 0
            for _ in range(height):
                total += sum(dither.line([level] * width))
            mean = 64 * total / (width * height)
            target = level + model.TEMPORAL_OFFSET[frame_index]
            assert abs(mean - target) <= bound, (level, frame_index, mean, target)

    # Plain truncation does not conserve
    plain = model.Dither(0, False).line([6420] * width)
    assert 64 * plain[0] == 6400


def check_video_rules():
    config = make_config((4, 2), (4, 2), 0x1000, 0x1000)
    words = [
        (0, 1, 99),
        (1, 0, 10), (0, 1, 11),
        (0, 0, 20), (0, 0, 21), (0, 0, 22), (1, 0, 23), (0, 0, 24), (0, 1, 25),
        (0, 0, 98),
    ]
    frames, events, unfinished = model.receive_video(words, lambda number: config)
    assert unfinished is None
    assert [frame.rows for frame in frames] == [[[10, 11, 11, 11], [20, 21, 22, 23]]]
    found = [(event.cause, event.frame, event.line, event.word) for event in events]
    assert found == [(model.SHORT_LINE, 0, 0, 2), (model.STRAY_START, 0, 1, 6), (model.LONG_LINE, 0, 1, 6)], found


def check_dropped_start():
    # A frame start among the dropped words of a long last line is an error, and no frame
    config = make_config((2, 1), (2, 1), 0x1000, 0x1000)
    words = [
        (1, 0, 10), (0, 0, 11), (0, 0, 12), (1, 0, 13), (0, 1, 14),
        (1, 0, 20), (0, 1, 21),
    ]
    frames, events, unfinished = model.receive_video(words, lambda number: config)
    assert unfinished is None
    assert [frame.rows for frame in frames] == [[[10, 11]], [[20, 21]]]
    found = [(event.cause, event.frame, event.line, event.word) for event in events]
    assert found == [(model.LONG_LINE, 0, 0, 1), (model.STRAY_START, 0, 0, 3)], found


def check_coefficient_rules():
    config = make_config((4, 2), (3, 2), 0x1000, 0x1000)
    words = [
        (0, 1, 90),
        (1, 0, 1), (0, 0, 2), (0, 1, 3),
        (0, 1, 4),
        (0, 0, 5), (0, 0, 6), (0, 0, 7), (0, 0, 91), (0, 1, 92),
        (1, 0, 8), (0, 0, 9), (0, 1, 10),
        (0, 0, 11), (0, 0, 12), (0, 1, 13),
    ]
    lines, events, rest = model.receive_coefficients(words, lambda number: config)
    assert rest == []
    assert lines == [[1, 2, 3], [4, 0, 0], [5, 6, 7], [8, 9, 10], [11, 12, 13]], lines
    found = [(event.cause, event.frame, event.line, event.word) for event in events]
    assert found == [(model.COEF_SHORT_LINE, 0, 1, 4), (model.COEF_MISSING_START, 1, 0, 5),
                     (model.COEF_LONG_LINE, 1, 0, 7), (model.COEF_EARLY_START, 1, 1, 10)], found


def check_register_timing():
    writes = [
        (0xFF, model.REG_H_STEP, 0x1000),
        (0, model.REG_H_STEP, 0x3000),
        (1, model.REG_DST_SIZE, 0),
    ]
    configs = model.frame_configs(writes, 3)
    assert [config.h_step for config in configs] == [0x1000, 0x2000, 0x2000]
    assert (configs[2].dst_width, configs[2].dst_height) == (1, 1)


CHECKS = [
    ("binning with 2 taps", lambda: check_binning(2)),
    ("binning with 4 taps", lambda: check_binning(4)),
    ("upscale edges with 4 taps", check_upscale_edges),
    ("identity at ratio 1", check_identity),
    ("swapped weights caught", check_mutant_caught),
    ("dither conservation", check_dither_conservation),
    ("video length rules", check_video_rules),
    ("frame start in a dropped tail", check_dropped_start),
    ("coefficient line rules", check_coefficient_rules),
    ("register timing", check_register_timing),
]


def main():
    for name, check in CHECKS:
        check()
        print("pass %s" % name)
    print("all %d checks passed" % len(CHECKS))


if __name__ == "__main__":
    main()
