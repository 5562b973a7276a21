#!/usr/bin/env python3
# Testbench case generator

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lsc_model as model
from lsc_model import pack_pixel

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
BEFORE_VIDEO = 0xFF

# The testbench counts error events by reading and clearing STATUS in a loop, which resolves events of one stream
# only this many words apart
EVENT_SPACING = 32


def size_word(width, height):
    return (height << 16) | width


def setup_writes(src, dst, h_step, v_step, ctrl):
    return [
        (BEFORE_VIDEO, model.REG_SRC_SIZE, size_word(*src)),
        (BEFORE_VIDEO, model.REG_DST_SIZE, size_word(*dst)),
        (BEFORE_VIDEO, model.REG_H_STEP, h_step),
        (BEFORE_VIDEO, model.REG_V_STEP, v_step),
        (BEFORE_VIDEO, model.REG_LINE_PERIOD, 0x210),
        (BEFORE_VIDEO, model.REG_CTRL, ctrl),
    ]


def random_tables(rng):
    return [[rng.getrandbits(16) for _ in range(1024)] for _ in range(6)]


def identity_tables():
    # Make degamma and PWM cancel, so ser_data shows the resampled codes
    degamma = [code << 6 for code in range(1024)]
    pwm = list(range(1024))
    return [degamma, degamma, degamma, pwm, pwm, pwm]


def noise_rows(rng, width, height):
    return [[rng.getrandbits(30) for _ in range(width)] for _ in range(height)]


def frame_words(rows):
    words = []
    for row_number, row in enumerate(rows):
        for x, pixel in enumerate(row):
            words.append((int(row_number == 0 and x == 0), int(x == len(row) - 1), pixel))
    return words


def coef_line_words(line, frame_start):
    return [(int(frame_start and x == 0), int(x == len(line) - 1), word) for x, word in enumerate(line)]


def coef_frame_words(rng, width, height):
    words = []
    for line_number in range(height):
        line = [rng.getrandbits(64) for _ in range(width)]
        words += coef_line_words(line, line_number == 0)
    return words


def case_workload():
    rng = random.Random(1001)
    words = []
    coef = []
    for _ in range(3):
        words += frame_words(noise_rows(rng, 512, 24))
        coef += coef_frame_words(rng, 512, 24)
    ctrl = model.IN_EN | model.OUT_EN | model.CAL_EN | model.DITHER_EN
    return {
        "writes": setup_writes((512, 24), (512, 24), 0x1000, 0x1000, ctrl),
        "tables": random_tables(rng),
        "video": words,
        "coef": coef,
    }


def case_binning():
    rng = random.Random(1002)
    rows = []
    for row_number in range(32):
        kind = row_number % 8

        # Alternate full scale along the line
        if kind == 0:
            row = [pack_pixel(1023, 0, 1023) if x % 2 == 0 else pack_pixel(0, 1023, 0) for x in range(1024)]

        # Alternate full scale across lines
        elif kind in (1, 2):
            level = 1023 if kind == 1 else 0
            row = [pack_pixel(level, 1023 - level, level) for _ in range(1024)]

        # Checkerboard of full scale
        elif kind == 3:
            row = [pack_pixel(1023, 1023, 1023) if (x + row_number) % 2 == 0 else 0 for x in range(1024)]

        # Random codes of 0 and 1023
        elif kind == 4:
            row = [pack_pixel(*(1023 * rng.getrandbits(1) for _ in range(3))) for _ in range(1024)]

        # Ramp with odd sums
        elif kind == 5:
            row = [pack_pixel(x % 1024, (3 * x + 1) % 1024, 1023 - x % 1024) for x in range(1024)]

        else:
            row = [rng.getrandbits(30) for _ in range(1024)]
        rows.append(row)

    return {
        "writes": setup_writes((1024, 32), (512, 16), 0x2000, 0x2000, model.IN_EN | model.OUT_EN),
        "tables": identity_tables(),
        "video": frame_words(rows),
        "coef": [],
    }


def case_upscale():
    rng = random.Random(1003)

    # Place full-scale edges at varied spacings
    edges = []
    for row_number in range(12):
        row = []
        for x in range(256):
            period = 2 + (row_number % 4)
            red = 1023 if (x // period) % 2 == 0 else 0
            green = 1023 - red
            blue = 1023 if x in (0, 255) or (x // 16) % 2 == row_number % 2 else 0
            row.append(pack_pixel(red, green, blue))
        edges.append(row)

    # Fill a second frame with random full-scale codes
    extremes = [[pack_pixel(*(1023 * rng.getrandbits(1) for _ in range(3))) for _ in range(256)] for _ in range(12)]

    return {
        "writes": setup_writes((256, 12), (512, 24), 0x0800, 0x0800, model.IN_EN | model.OUT_EN),
        "tables": identity_tables(),
        "video": frame_words(edges) + frame_words(extremes),
        "coef": [],
    }


def case_stalls():
    rng = random.Random(1004)
    words = []
    coef = []
    for _ in range(2):
        words += frame_words(noise_rows(rng, 300, 20))
        coef += coef_frame_words(rng, 400, 16)
    ctrl = model.IN_EN | model.OUT_EN | model.CAL_EN | model.DITHER_EN
    return {
        "writes": setup_writes((300, 20), (400, 16), 0x0C00, 0x1400, ctrl),
        "tables": random_tables(rng),
        "video": words,
        "coef": coef,
    }


def case_frames():
    rng = random.Random(1005)
    ctrl = model.IN_EN | model.OUT_EN | model.CAL_EN | model.DITHER_EN
    writes = setup_writes((512, 8), (512, 8), 0x1000, 0x1000, ctrl)

    # Switch to binning without calibration after frame 0 starts
    writes += [
        (0, model.REG_SRC_SIZE, size_word(1024, 16)),
        (0, model.REG_H_STEP, 0x3000),
        (0, model.REG_V_STEP, 0x2000),
        (0, model.REG_CTRL, model.IN_EN | model.OUT_EN | model.DITHER_EN),
    ]

    # Return to ratio 1 without dither after frame 1 starts
    writes += [
        (1, model.REG_SRC_SIZE, size_word(512, 8)),
        (1, model.REG_H_STEP, 0x1000),
        (1, model.REG_V_STEP, 0x1000),
        (1, model.REG_CTRL, model.IN_EN | model.OUT_EN | model.CAL_EN),
    ]

    words = frame_words(noise_rows(rng, 512, 8))
    words += frame_words(noise_rows(rng, 1024, 16))
    words += frame_words(noise_rows(rng, 512, 8))
    coef = coef_frame_words(rng, 512, 8) + coef_frame_words(rng, 512, 8)
    return {
        "writes": writes,
        "tables": random_tables(rng),
        "video": words,
        "coef": coef,
    }


def error_frame_words(rows, short_row, short_length, long_row, long_extra, stray_row, stray_x, dropped_start=None):
    words = []
    for row_number, row in enumerate(rows):
        line = [[int(row_number == 0 and x == 0), int(x == len(row) - 1), pixel] for x, pixel in enumerate(row)]

        # End a short line early
        if row_number == short_row:
            line = line[:short_length]
            line[-1][1] = 1

        # Run a long line past its width, maybe with a frame start among the dropped words
        if row_number == long_row:
            line[-1][1] = 0
            extra = [[int(n == dropped_start), int(n == long_extra - 1), pixel ^ 0x3FFFFFFF]
                     for n, pixel in enumerate(row[:long_extra])]
            line += extra

        # Mark a stray frame start
        if row_number == stray_row:
            line[stray_x][0] = 1

        words += [tuple(word) for word in line]
    return words


def case_errors():
    rng = random.Random(1006)
    ctrl = model.IN_EN | model.OUT_EN | model.CAL_EN | model.DITHER_EN
    writes = setup_writes((100, 10), (128, 12), 0x0C80, 0x0D55, ctrl)

    # Make frame 1 one line taller, so a stray start in frame 0 must not take the new height
    writes += [(0, model.REG_SRC_SIZE, size_word(100, 11))]

    # Video with errors in both frames and junk between frames
    words = [(0, 0, rng.getrandbits(30)), (0, 1, rng.getrandbits(30))]
    words += error_frame_words(noise_rows(rng, 100, 10), 2, 60, 5, 40, 7, 0, dropped_start=36)
    words += [(0, 0, rng.getrandbits(30)), (0, 1, rng.getrandbits(30)), (0, 0, rng.getrandbits(30))]
    words += error_frame_words(noise_rows(rng, 100, 11), 6, 1, 10, 4, 3, 40)

    # Coefficients with junk, short and long lines and two marker errors
    coef = [(0, 0, rng.getrandbits(64)), (0, 1, rng.getrandbits(64))]
    for line_number in range(24):
        line = [rng.getrandbits(64) for _ in range(128)]
        marker = line_number in (0, 16)
        line_words = coef_line_words(line, marker)
        if line_number == 3:
            line_words = coef_line_words(line[:50], marker)
        if line_number == 6:
            extra = [rng.getrandbits(64) for _ in range(5)]
            line_words = coef_line_words(line + extra, marker)
        coef += line_words

    return {
        "writes": writes,
        "tables": random_tables(rng),
        "video": words,
        "coef": coef,
        "source_errors": 7,
        "coef_errors": 4,
    }


def case_start_wait():
    rng = random.Random(1008)

    # Upscale 2x from a source that always has a pixel, so each frame start waits for a free line buffer
    writes = setup_writes((33, 15), (64, 32), 0x0800, 0x0800, model.IN_EN | model.OUT_EN)

    # Change the steps right after frame starts 1 and 2 are taken, while each waits in the input buffer
    writes += [
        (1, model.REG_H_STEP, 0x0A00),
        (2, model.REG_V_STEP, 0x0A00),
    ]

    # An odd word count per frame puts successive frame starts in alternate buffer entries
    words = []
    for _ in range(4):
        words += frame_words(noise_rows(rng, 33, 15))
    return {
        "writes": writes,
        "tables": identity_tables(),
        "video": words,
        "coef": [],
    }


def case_small():
    rng = random.Random(1007)
    words = []
    coef = []
    for _ in range(2):
        words += frame_words(noise_rows(rng, 64, 32))
        coef += coef_frame_words(rng, 64, 32)
    ctrl = model.IN_EN | model.OUT_EN | model.CAL_EN | model.DITHER_EN
    return {
        "writes": setup_writes((64, 32), (64, 32), 0x1000, 0x1000, ctrl),
        "tables": random_tables(rng),
        "video": words,
        "coef": coef,
    }


# Name, builder, tap counts, first frame index
CASES = [
    ("workload", case_workload, (2,), 0),
    ("binning", case_binning, (2, 4), 0),
    ("upscale", case_upscale, (2, 4), 0),
    ("stalls", case_stalls, (2, 4), 0),
    ("frames", case_frames, (2, 4), 0),
    ("errors", case_errors, (2, 4), 0),
    ("start_wait", case_start_wait, (2, 4), 2),
    ("small_f0", case_small, (2,), 0),
    ("small_f1", case_small, (2,), 1),
    ("small_f2", case_small, (2,), 2),
    ("small_f3", case_small, (2,), 3),
]


def write_hex(folder, name, description, values, digits):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_cases.py, do not edit.\n")
        handle.write("// %s\n" % description)
        for value in values:
            handle.write("%0*x\n" % (digits, value))
    return os.path.getsize(path)


def write_case(name, case, result, h_taps, first_frame_index):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    frames = result["frames"]
    expect = result["expect"]
    regs = [(frame << 48) | (address << 32) | data for frame, address, data in case["writes"]]
    video = [(frame_start << 31) | (line_end << 30) | data for frame_start, line_end, data in case["video"]]
    coef = [(frame_start << 65) | (line_end << 64) | data for frame_start, line_end, data in case["coef"]]
    tables = [entry for table in case["tables"] for entry in table]
    counts = [
        len(regs),
        len(video),
        len(coef),
        len(expect),
        len(frames),
        frames[0].config.dst_width,
        frames[0].config.dst_height,
        first_frame_index,
        h_taps,
        result["source_errors"],
        result["coef_errors"],
        0,
    ]

    size = write_hex(folder, "counts.hex", "figures of case %s" % name, counts, 8)
    size += write_hex(folder, "regs.hex", "register writes {frame[7:0], addr[15:0], data[31:0]}", regs, 14)
    size += write_hex(folder, "tables.hex", "DG_R, DG_G, DG_B, PWM_R, PWM_G, PWM_B, 1024 entries each", tables, 4)
    size += write_hex(folder, "video.hex", "video words {frame_start, line_end, data[29:0]}", video, 8)
    size += write_hex(folder, "coef.hex", "coefficient words {2'b00, frame_start, line_end, data[63:0]}", coef, 17)
    size += write_hex(folder, "expect.hex", "live output {2'b00, subframe_start, line_start, data[47:0]}", expect, 13)
    size += write_hex(folder, "events.hex", "error events, source then coefficient, {cause[7:0], frame[11:0], "
                      "line[11:0], word[31:0]}", event_words(result), 16)
    return size


def event_words(result):
    return [(event.cause << 56) | (event.frame << 44) | (event.line << 32) | event.word
            for event in result["source_events"] + result["coef_events"]]


def check_spacing(name, events):
    for before, after in zip(events, events[1:]):
        if after.word - before.word < EVENT_SPACING:
            raise SystemExit("%s: error events at words %d and %d are closer than %d words"
                             % (name, before.word, after.word, EVENT_SPACING))


def main():
    start = time.time()
    total = 0
    for name, builder, tap_counts, first_frame_index in CASES:
        case = builder()
        results = {}
        for h_taps in (2, 4):
            results[h_taps] = model.run_case(case["writes"], case["tables"], case["video"], case["coef"],
                                             h_taps, first_frame_index)

        # Check the error figures that the case was built for
        for key in ("source_errors", "coef_errors"):
            if key in case and results[2][key] != case[key]:
                raise SystemExit("%s: model counts %d %s, case built for %d" % (name, results[2][key], key, case[key]))

        check_spacing(name, results[2]["source_events"])
        check_spacing(name, results[2]["coef_events"])

        # Check that a case without a four-tap folder does not depend on H_TAPS
        if 4 not in tap_counts and results[2]["expect"] != results[4]["expect"]:
            raise SystemExit("%s: output depends on H_TAPS but has no four-tap folder" % name)

        for h_taps in tap_counts:
            folder = name if h_taps == 2 else name + "_t4"
            size = write_case(folder, case, results[h_taps], h_taps, first_frame_index)
            total += size
            print("%-12s %6d output pixels %8d bytes" % (folder, len(results[h_taps]["expect"]), size))

    print("total %d bytes in %.1f s" % (total, time.time() - start))


if __name__ == "__main__":
    main()
