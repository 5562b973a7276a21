# Prowler-LSC reference model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_weights import w4_table

# Register offsets
REG_CTRL = 0x0004
REG_SRC_SIZE = 0x000C
REG_DST_SIZE = 0x0010
REG_H_STEP = 0x0014
REG_V_STEP = 0x0018
REG_LINE_PERIOD = 0x001C

# CTRL bits
IN_EN = 0x1
OUT_EN = 0x2
CAL_EN = 0x4
DITHER_EN = 0x8

STEP_MIN = 0x0800
STEP_MAX = 0x2000
BINNING_STEP = 0x2000

TEMPORAL_OFFSET = (-24, 8, -8, 24)

W4 = w4_table()


def clamp(value, low, high):
    return min(max(value, low), high)


def pack_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def unpack_pixel(pixel):
    return (pixel >> 20) & 1023, (pixel >> 10) & 1023, pixel & 1023


class Config:
    def __init__(self):
        self.ctrl = 0
        self.src_width = 256
        self.src_height = 256
        self.dst_width = 256
        self.dst_height = 256
        self.h_step = 0x1000
        self.v_step = 0x1000
        self.line_period = 0x210

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other

    def write(self, address, data):
        # Mask each field, then clamp it into its range
        if address == REG_CTRL:
            self.ctrl = data & 0xF
        elif address == REG_SRC_SIZE:
            self.src_width = clamp(data & 0x7FF, 1, 1024)
            self.src_height = clamp((data >> 16) & 0x7FF, 1, 2047)
        elif address == REG_DST_SIZE:
            self.dst_width = clamp(data & 0x3FF, 1, 512)
            self.dst_height = clamp((data >> 16) & 0x3FF, 1, 1023)
        elif address == REG_H_STEP:
            self.h_step = clamp(data & 0x3FFF, STEP_MIN, STEP_MAX)
        elif address == REG_V_STEP:
            self.v_step = clamp(data & 0x3FFF, STEP_MIN, STEP_MAX)
        elif address == REG_LINE_PERIOD:
            self.line_period = data & 0xFFF

    def enabled(self, bit):
        return (self.ctrl & bit) != 0


def frame_configs(writes, frames):
    # Apply tag 0xFF before video, tag n from frame n + 1
    configs = []
    config = Config()
    pending = list(writes)
    last_tag = -1
    for frame, _, _ in pending:
        tag = -1 if frame == 0xFF else frame
        if tag < last_tag:
            raise ValueError("register writes out of frame order")
        last_tag = tag

    for number in range(frames):
        while pending and (pending[0][0] == 0xFF or pending[0][0] < number):
            _, address, data = pending.pop(0)
            config.write(address, data)
        configs.append(config.copy())
    return configs


# Error causes, numbered as in the cases' events.hex
SHORT_LINE = 1
LONG_LINE = 2
STRAY_START = 3
COEF_SHORT_LINE = 4
COEF_LONG_LINE = 5
COEF_EARLY_START = 6
COEF_MISSING_START = 7
COEF_INNER_START = 8


class ErrorEvent:
    # One error pulse: its cause, the frame and line it belongs to, and the stream word that raises it
    def __init__(self, cause, frame, line, word):
        self.cause = cause
        self.frame = frame
        self.line = line
        self.word = word

    def __repr__(self):
        return "ErrorEvent(%d, frame %d, line %d, word %d)" % (self.cause, self.frame, self.line, self.word)


class SourceFrame:
    def __init__(self, config):
        self.config = config
        self.rows = []


def receive_video(words, config_for_frame):
    # Return (complete frames, error events, incomplete frame or None)
    frames = []
    events = []
    frame = None
    line = []
    dropping = False
    dropped_frame = 0
    dropped_line = 0

    for index, (frame_start, line_end, data) in enumerate(words):
        # Drop the rest of a long line; a frame start there is ignored like any stray one
        if dropping:
            if frame_start:
                events.append(ErrorEvent(STRAY_START, dropped_frame, dropped_line, index))
            if line_end:
                dropping = False
            continue

        # Wait for a frame start
        if frame is None:
            if not frame_start:
                continue
            frame = SourceFrame(config_for_frame(len(frames)))
            line = []
        elif frame_start:
            events.append(ErrorEvent(STRAY_START, len(frames), len(frame.rows), index))

        line.append(data & 0x3FFFFFFF)
        width = frame.config.src_width

        # Pad a short line, cut a long one
        if line_end and len(line) < width:
            events.append(ErrorEvent(SHORT_LINE, len(frames), len(frame.rows), index))
            line.extend([line[-1]] * (width - len(line)))
        elif len(line) == width and not line_end:
            events.append(ErrorEvent(LONG_LINE, len(frames), len(frame.rows), index))
            dropping = True
            dropped_frame = len(frames)
            dropped_line = len(frame.rows)

        if len(line) == width:
            frame.rows.append(line)
            line = []
            if len(frame.rows) == frame.config.src_height:
                frames.append(frame)
                frame = None

    return frames, events, frame


def receive_coefficients(words, config_at_marker):
    # Return (complete lines, error events, words of an unfinished line)
    lines = []
    events = []
    receiving = False
    dropping = False
    markers = 0
    width = 0
    height = 0
    count = 0
    frame_number = -1
    line = []

    for index, (frame_start, line_end, data) in enumerate(words):
        if dropping:
            if line_end:
                dropping = False
            continue

        # Wait for the first frame start
        if not receiving:
            if not frame_start:
                continue
            receiving = True
            count = 0

        # Check the frame marker against the line count; a line at count 0 starts a frame, marked or not
        if not line:
            if frame_start:
                if count != 0:
                    events.append(ErrorEvent(COEF_EARLY_START, frame_number, count, index))
                count = 0
                config = config_at_marker(markers)
                markers += 1
                width = config.dst_width
                height = config.dst_height
            if count == 0:
                frame_number += 1
            if count == 0 and not frame_start:
                events.append(ErrorEvent(COEF_MISSING_START, frame_number, count, index))
        elif frame_start:
            events.append(ErrorEvent(COEF_INNER_START, frame_number, count, index))

        line.append(data & 0xFFFFFFFFFFFFFFFF)

        # Complete a short line with zero words, cut a long one
        if line_end and len(line) < width:
            events.append(ErrorEvent(COEF_SHORT_LINE, frame_number, count, index))
            line.extend([0] * (width - len(line)))
        elif len(line) == width and not line_end:
            events.append(ErrorEvent(COEF_LONG_LINE, frame_number, count, index))
            dropping = True

        if len(line) == width:
            lines.append(line)
            line = []
            count = (count + 1) % height

    return lines, events, line


def position(step, index):
    # Return the integer part and phase of a Q12.12 position
    value = (step >> 1) - 2048 + index * step
    if not -(1 << 23) <= value < (1 << 23):
        raise ValueError("position outside Q12.12")
    return value >> 12, (value >> 8) & 15


def horizontal_weights(h_taps, h_step, phase):
    # Return the first tap offset and the weights in 1/256
    if h_taps == 2:
        return 0, [256 - 16 * phase, 16 * phase]
    if h_taps != 4:
        raise ValueError("H_TAPS must be 2 or 4")
    if h_step == BINNING_STEP:
        return -1, [0, 256 - 16 * phase, 16 * phase, 0]
    return -1, list(W4[phase])


def horizontal_plan(config, h_taps, weights=horizontal_weights):
    # List the clamped columns and weights of every output pixel
    plan = []
    last = config.src_width - 1
    for x in range(config.dst_width):
        start, phase = position(config.h_step, x)
        first, taps = weights(h_taps, config.h_step, phase)
        columns = [clamp(start + first + tap, 0, last) for tap in range(len(taps))]
        plan.append(list(zip(columns, taps)))
    return plan


def vertical_filter(rows, config, line_number):
    # Return V(c) of each color, in sixteenths of a code
    start, phase = position(config.v_step, line_number)
    last = config.src_height - 1
    upper = rows[clamp(start, 0, last)]
    lower = rows[clamp(start + 1, 0, last)]
    colors = []
    for shift in (20, 10, 0):
        colors.append([(16 - phase) * ((a >> shift) & 1023) + phase * ((b >> shift) & 1023)
                       for a, b in zip(upper, lower)])
    return colors


def horizontal_sums(values, plan):
    return [sum(weight * values[column] for column, weight in taps) for taps in plan]


def saturate(sums):
    return [clamp((acc + 2048) >> 12, 0, 1023) for acc in sums]


def resample_line(rows, config, line_number, plan):
    # Return (r, g, b) codes of one output line
    colors = [saturate(horizontal_sums(values, plan)) for values in vertical_filter(rows, config, line_number)]
    return list(zip(*colors))


def resample_frame(rows, config, h_taps, weights=horizontal_weights):
    plan = horizontal_plan(config, h_taps, weights)
    return [resample_line(rows, config, line_number, plan) for line_number in range(config.dst_height)]


def signed5(value):
    value &= 31
    return value - 32 if value & 16 else value


def calibrate(red, green, blue, word):
    # Apply the 3x3 matrix of one coefficient word
    gain_red = word & 0x7FF
    gain_green = (word >> 11) & 0x7FF
    gain_blue = (word >> 22) & 0x7FF
    red_green = signed5(word >> 33)
    red_blue = signed5(word >> 38)
    green_red = signed5(word >> 43)
    green_blue = signed5(word >> 48)
    blue_red = signed5(word >> 53)
    blue_green = signed5(word >> 58)
    out_red = clamp((gain_red * red + 16 * (red_green * green + red_blue * blue) + 1024) >> 11, 0, 65535)
    out_green = clamp((gain_green * green + 16 * (green_red * red + green_blue * blue) + 1024) >> 11, 0, 65535)
    out_blue = clamp((gain_blue * blue + 16 * (blue_red * red + blue_green * green) + 1024) >> 11, 0, 65535)
    return out_red, out_green, out_blue


class Dither:
    # One color of one frame, fed line by line
    def __init__(self, frame_index, enabled):
        self.offset = TEMPORAL_OFFSET[frame_index & 3]
        self.enabled = enabled
        self.stored = None

    def line(self, values):
        if not self.enabled:
            return [value >> 6 for value in values]

        width = len(values)
        above = self.stored if self.stored is not None else [0] * width
        codes = []
        errors = []
        for x, value in enumerate(values):
            left = (7 * errors[x - 1]) >> 4 if x > 0 else 0
            total = value + (above[x] >> 4) + left + self.offset
            if total < 0:
                code, error = 0, 0
            elif total > 65535:
                code, error = 1023, 63
            else:
                code, error = total >> 6, total & 63
            codes.append(code)
            errors.append(error)

        # Store S for the next line
        padded = [0] + errors + [0]
        self.stored = [3 * padded[x + 2] + 5 * padded[x + 1] + padded[x] for x in range(width)]
        return codes


def process_frame(frame, tables, h_taps, frame_index, coefficient_lines):
    # Return the 48-bit PWM words of every output line
    config = frame.config
    calibration = config.enabled(CAL_EN)
    dithers = [Dither(frame_index, config.enabled(DITHER_EN)) for _ in range(3)]
    output = []
    for codes in resample_frame(frame.rows, config, h_taps):
        linear = [tuple(tables[color][code[color]] for color in range(3)) for code in codes]

        # Take the next coefficient bank
        if calibration:
            bank = next(coefficient_lines)
            linear = [calibrate(red, green, blue, word) for (red, green, blue), word in zip(linear, bank)]

        dithered = [dithers[color].line([pixel[color] for pixel in linear]) for color in range(3)]
        words = []
        for red, green, blue in zip(*dithered):
            words.append((tables[3][red] << 32) | (tables[4][green] << 16) | tables[5][blue])
        output.append(words)
    return output


def run_case(writes, tables, video_words, coef_words, h_taps, first_frame_index=0):
    # Return the live output stream and the figures of one case
    frame_starts = sum(1 for word in video_words if word[0])
    configs = frame_configs(writes, frame_starts + 1)
    frames, source_events, unfinished = receive_video(video_words, lambda number: configs[number])
    if unfinished is not None:
        raise ValueError("video ends inside a frame")

    # Only live output with the input enabled is modeled
    for frame in frames:
        if not (frame.config.enabled(IN_EN) and frame.config.enabled(OUT_EN)):
            raise ValueError("IN_EN and OUT_EN must stay set within a case")

    # Coefficient sizes are copied at coef_frame_start, so keep DST_SIZE fixed
    sizes = {(frame.config.dst_width, frame.config.dst_height) for frame in frames}
    if len(sizes) > 1:
        raise ValueError("DST_SIZE must not change within a case")
    coef_lines, coef_events, coef_rest = receive_coefficients(coef_words, lambda number: configs[0])
    if coef_rest:
        raise ValueError("coefficients end inside a line")
    needed = sum(frame.config.dst_height for frame in frames if frame.config.enabled(CAL_EN))
    if needed != len(coef_lines):
        raise ValueError("%d coefficient lines for %d calibrated output lines" % (len(coef_lines), needed))

    banks = iter(coef_lines)
    expect = []
    for number, frame in enumerate(frames):
        lines = process_frame(frame, tables, h_taps, first_frame_index + number, banks)
        for line_number, words in enumerate(lines):
            for x, word in enumerate(words):
                line_start = 1 if x == 0 else 0
                subframe_start = 1 if x == 0 and line_number == 0 else 0
                expect.append((subframe_start << 49) | (line_start << 48) | word)

    return {
        "expect": expect,
        "frames": frames,
        "source_errors": len(source_events),
        "coef_errors": len(coef_events),
        "source_events": source_events,
        "coef_events": coef_events,
        "coef_lines": len(coef_lines),
    }
