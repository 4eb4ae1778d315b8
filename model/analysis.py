#!/usr/bin/env python3
# Analysis chain reference model

import argparse
import math
import os
import random
import sys

import sine_table

SAMPLE_BITS = 14
SAMPLES = 512
LAGS = 256
TURN = 256
WORD_BITS = 64
WINDOW_BITS = 32
DFT_SHIFT = 23
CORDIC_BITS = 34
CORDIC_ITERATIONS = 18
ANGLE_BITS = 20
PHASE_BITS = 16
MAGNITUDE_BITS = 25
UNWRAP_BITS = 24
WEIGHTED_BITS = 38
SQUARE_BITS = 21
DIVISOR_BITS = 24
ERROR_BITS = 14
MAGNITUDE_SUM_BITS = 32
ONE_TURN = 4096
DELAY_LIMIT = 0xFEF
STEP_LIMIT_RESET = 0xFEF
HARMONICS_MAX = 128

SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1

SINE = sine_table.table()


# Fixed-point helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def hex_field(value, digits):
    return "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


# Snapshot and correlation

def upper_byte(sample):
    return sample >> (SAMPLE_BITS - 8)


def correlation(pickup, kicker):
    p = [upper_byte(s) for s in pickup]
    k = [upper_byte(s) for s in kicker]
    return [sum(p[n] * k[n + lag] for n in range(TURN)) for lag in range(LAGS)]


def bank_words(sums, initial):
    # Write each sum when the pass overwrites, otherwise add it to the word held
    if initial is None:
        return list(sums)
    return [wrap(old + new, WORD_BITS) for old, new in zip(initial, sums)]


# DFT

def window(word, shift):
    shifted = word >> shift
    limited = saturate(shifted, WINDOW_BITS)
    return limited, limited != shifted


def cosine_minus_sine(index):
    quadrant, offset = index >> 6, index & 63
    low, high = SINE[offset], SINE[64 - offset]
    cosine = (high, -low, -high, low)[quadrant]
    minus_sine = (-low, -high, low, high)[quadrant]
    return cosine, minus_sine


def harmonics_of(first, last):
    return list(range(first, last + 1)) if last >= first else [first]


def dft(windows, harmonic, target_whole):
    real = 0
    imaginary = 0
    for lag, (value, _) in enumerate(windows):
        index = (harmonic * ((lag - target_whole) % TURN)) % TURN
        cosine, minus_sine = cosine_minus_sine(index)
        real += value * cosine
        imaginary += value * minus_sine
    saturated = any(flag for _, flag in windows)
    return wrap(real >> DFT_SHIFT, 32), wrap(imaginary >> DFT_SHIFT, 32), saturated


# Phase and magnitude

ARCTANGENT = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS) + 0.5))
              for i in range(CORDIC_ITERATIONS)]


def cordic(real, imaginary):
    if real < 0:
        x, y, angle = -real, -imaginary, 1 << (ANGLE_BITS - 1)
    else:
        x, y, angle = real, imaginary, 0
    for i in range(CORDIC_ITERATIONS):
        x_shifted, y_shifted = x >> i, y >> i
        if y < 0:
            x, y, angle = x - y_shifted, y + x_shifted, angle - ARCTANGENT[i]
        else:
            x, y, angle = x + y_shifted, y - x_shifted, angle + ARCTANGENT[i]
        assert wrap(x, CORDIC_BITS) == x and wrap(y, CORDIC_BITS) == y
        angle &= (1 << ANGLE_BITS) - 1
    phase = ((angle + 8) & ((1 << ANGLE_BITS) - 1)) >> 4
    magnitude = (x >> 8) & ((1 << MAGNITUDE_BITS) - 1)
    return phase, magnitude


def unwrap(phases):
    unwrapped = []
    for j, phase in enumerate(phases):
        if j == 0:
            value = wrap(phase, PHASE_BITS)
        else:
            value = unwrapped[-1] + wrap(phase - phases[j - 1], PHASE_BITS)
        unwrapped.append(wrap(value, UNWRAP_BITS))
    return unwrapped


# Harmonic store

def store_words(real, imaginary, unwrapped, magnitude):
    cross = ((saturate(imaginary >> 8, 16) & 0xFFFF) << 16) | (saturate(real >> 8, 16) & 0xFFFF)
    limited = min(magnitude, 0xFFFF)
    phase = (unwrapped >> 8) & 0xFFFF
    return cross, (limited << 16) | phase


# Fit and division

def fit_sums(unwrapped):
    count = len(unwrapped)
    weights = [2 * j - (count - 1) for j in range(count)]
    weighted = wrap(sum(c * u for c, u in zip(weights, unwrapped)), WEIGHTED_BITS)
    squares = sum(c * c for c in weights)
    assert squares < (1 << (SQUARE_BITS - 1))
    return weighted, squares


def restoring_divide(dividend, divisor, bits):
    # Take one quotient bit a cycle from the most significant, as the divider does
    remainder = 0
    quotient = 0
    for bit in reversed(range(bits)):
        trial = (remainder << 1) | ((dividend >> bit) & 1)
        if trial >= divisor:
            remainder = trial - divisor
            quotient |= 1 << bit
        else:
            remainder = trial
    assert quotient == dividend // divisor
    return quotient


def fitted_error(weighted, squares, target_fraction):
    dividend = (abs(weighted) + 4 * squares) & ((1 << WEIGHTED_BITS) - 1)
    divisor = 8 * squares
    assert divisor < (1 << DIVISOR_BITS)
    quotient = restoring_divide(dividend, divisor, WEIGHTED_BITS)
    low = quotient & ((1 << ERROR_BITS) - 1)
    signed_quotient = low if weighted < 0 else -low
    error = wrap(signed_quotient - target_fraction, ERROR_BITS)
    assert -2063 <= error <= 2048
    return dividend, divisor, quotient, error


# Steering

def error_wrap(target, error, delay_min, delay_max):
    difference = target - error
    if difference < delay_min and difference + ONE_TURN <= delay_max:
        return -1
    if difference > delay_max and difference - ONE_TURN >= delay_min:
        return 1
    return 0


def limited_step(loop_error, gain, step_limit):
    # Take no limit when step_limit is None, as releases 1.0 and 1.1 do
    magnitude = abs(loop_error) >> gain
    limited = step_limit is not None and magnitude > step_limit
    if limited:
        magnitude = step_limit
    step = -magnitude if loop_error < 0 else magnitude
    return step, limited


def steer(target, error, delay_min, delay_max, gain, step_limit=STEP_LIMIT_RESET):
    wrap_turns = error_wrap(target, error, delay_min, delay_max)
    step, limited = limited_step(error + wrap_turns * ONE_TURN, gain, step_limit)
    moved = min(target - step, delay_max)
    moved = max(moved, delay_min)
    return wrap_turns, step, moved, limited


# One frame of the analysis chain

def analyse(case):
    settings = case["settings"]
    first = settings["harm_first"]
    last = settings["harm_last"]
    target_lag = settings["target_lag"]
    shift = settings["window_shift"]
    result = {}

    result["sums"] = correlation(case["pickup"], case["kicker"])
    result["banks"] = bank_words(result["sums"], case.get("initial"))
    result["windows"] = [window(word, shift) for word in result["banks"]]

    # Skip the DFT when the range is empty
    harmonics = [] if last < first else harmonics_of(first, last)
    rows = []
    for harmonic in harmonics:
        real, imaginary, saturated = dft(result["windows"], harmonic, target_lag >> 4)
        phase, magnitude = cordic(real, imaginary)
        rows.append({"harmonic": harmonic, "real": real, "imaginary": imaginary,
                     "saturated": saturated, "phase": phase, "magnitude": magnitude})
    for row, value in zip(rows, unwrap([row["phase"] for row in rows])):
        row["unwrapped"] = value
        row["words"] = store_words(row["real"], row["imaginary"], value, row["magnitude"])
    result["harmonics"] = rows

    weighted, squares = fit_sums([row["unwrapped"] for row in rows])
    magnitude_sum = sum(row["magnitude"] for row in rows)
    assert magnitude_sum < (1 << MAGNITUDE_SUM_BITS)
    result["fit"] = (weighted, squares, magnitude_sum)

    # Apply the skip rules in their order
    target = settings["delay_start"]
    error_register = 0
    limited_flag = 0
    if squares == 0:
        result["outcome"] = "skip_denom"
    else:
        dividend, divisor, quotient, error = fitted_error(weighted, squares, target_lag & 15)
        result["divide"] = (dividend, divisor, quotient)
        result["error"] = error
        result["steer"] = steer(target, error, settings["delay_min"], settings["delay_max"],
                                settings["loop_gain"], settings.get("step_limit", STEP_LIMIT_RESET))
        error_register = error
        if magnitude_sum < settings["mag_threshold"]:
            result["outcome"] = "skip_mag"
        elif not settings["steer_enable"]:
            result["outcome"] = "frozen"
        else:
            result["outcome"] = "update"
            target = result["steer"][2]
            limited_flag = int(result["steer"][3])
    result["target_after"] = target
    result["error_after"] = error_register
    result["limited_flag_after"] = limited_flag
    return result


# Stimulus

def tone_set(rng, top, amplitude):
    tones = [(h, rng.uniform(0.4, 1.0), rng.uniform(0, 2 * math.pi)) for h in range(1, top + 1)]
    scale = amplitude / sum(a for _, a, _ in tones) * 4.0
    return [(h, a * scale, phase) for h, a, phase in tones]


def stream(tones, lag, gain, noise, rng):
    samples = []
    for n in range(SAMPLES):
        value = gain * sum(a * math.cos(2 * math.pi * h * (n - lag) / TURN + phase) for h, a, phase in tones)
        value += rng.gauss(0.0, noise)
        samples.append(max(SAMPLE_MIN, min(SAMPLE_MAX, int(math.floor(value + 0.5)))))
    return samples


def make_case(seed, top, lag, kicker_gain, settings, integrate_scale=None):
    rng = random.Random(seed)
    tones = tone_set(rng, top, 6000.0)
    pickup = stream(tones, 0.0, 1.0, 40.0, rng)
    kicker = stream(tones, lag, kicker_gain, 40.0, rng)
    case = {"pickup": pickup, "kicker": kicker, "settings": settings}
    if integrate_scale is not None:
        # Stand in for many frames of integration with the same correlation
        sums = correlation(pickup, kicker)
        peak = max(abs(s) for s in sums)
        multiple = int(integrate_scale * (1 << 32) / peak)
        case["initial"] = [wrap(multiple * s + rng.randint(-(1 << 20), 1 << 20), WORD_BITS) for s in sums]
    return case


def settings_of(**values):
    settings = {
        "harm_first": 1,
        "harm_last": 48,
        "target_lag": 0,
        "window_shift": 0,
        "loop_gain": 1,
        "mag_threshold": 0,
        "delay_min": 0,
        "delay_max": DELAY_LIMIT,
        "delay_start": 0x400,
        "steer_enable": 1,
    }
    settings.update(values)
    return settings


def limit_from_step(case, offset):
    # Set STEP_LIMIT from the unlimited step of the same frame
    settings = case["settings"]
    settings["step_limit"] = None
    step = analyse(case)["steer"][1]
    settings["step_limit"] = abs(step) + offset
    return case


CASES = [
    ("lock", "lock near zero error: kicker lag 37.3 samples, target 37 samples, error about 5/16 sample",
     lambda: make_case(11, 48, 37.3, 0.9, settings_of(target_lag=0x250, delay_start=0x3A0))),
    ("far", "far target (design review R20): limits 0 and 254 samples, D = 0, kicker lag 10 samples,"
     " target 210 samples, so the fit reads +56 samples and the error wraps by 256 samples to -200",
     lambda: make_case(23, 32, 10.0, 1.1, settings_of(harm_last=32, target_lag=0xD20, delay_start=0x000,
                                                      delay_max=0xFE0))),
    ("far_plus", "far target the other way: D = 240 samples, kicker lag 10 samples, target 42 samples,"
     " so D less the error passes DELAY_MAX and the error wraps by 256 samples to +224",
     lambda: make_case(29, 32, 10.0, 1.0, settings_of(harm_last=32, target_lag=0x2A0, delay_start=0xF00))),
    ("one", "one harmonic (5 to 5): the fit's denominator is 0 and the update is skipped",
     lambda: make_case(37, 48, 37.3, 0.9, settings_of(harm_first=5, harm_last=5, target_lag=0x250,
                                                      delay_start=0x3A0))),
    ("empty", "first harmonic above the last (9 and 4): the DFT is skipped and the update is skipped",
     lambda: make_case(31, 48, 37.3, 0.9, settings_of(harm_first=9, harm_last=4, target_lag=0x250,
                                                      delay_start=0x3A0))),
    ("saturate", "saturating window: the pass adds to banks that hold 64-bit sums above 2^32,"
     " and the window from bit 1 saturates near the correlation peak",
     lambda: make_case(41, 40, 20.6, 1.0, settings_of(harm_last=40, target_lag=0x140, window_shift=1,
                                                      delay_start=0x200, loop_gain=2),
                       integrate_scale=1.3)),
    ("limits", "limits crossed: DELAY_MIN 0x800 above DELAY_MAX 0x400, so the new target is DELAY_MIN",
     lambda: make_case(53, 48, 37.3, 0.9, settings_of(target_lag=0x250, delay_start=0x600,
                                                      delay_min=0x800, delay_max=0x400))),
    ("step_limit_plus", "positive error above STEP_LIMIT: kicker lag 45.4 samples, target 37 samples,"
     " LOOP_GAIN 0, so the step of +134 is limited to +0x020",
     lambda: make_case(61, 48, 45.4, 0.9, settings_of(target_lag=0x250, delay_start=0x3A0, loop_gain=0,
                                                      step_limit=0x020))),
    ("step_limit_minus", "negative error above STEP_LIMIT: kicker lag 29.7 samples, target 37 samples,"
     " LOOP_GAIN 1, so the step of -58 is limited to -0x010",
     lambda: make_case(67, 48, 29.7, 0.9, settings_of(target_lag=0x250, delay_start=0x3A0, loop_gain=1,
                                                      step_limit=0x010))),
    ("step_limit_wrap_minus", "wrapped step limited: the far case's error of +56 samples wraps to -200 samples,"
     " and at LOOP_GAIN 0 the step of -3200 is limited to -0x400, while E alone would be within the limit",
     lambda: make_case(71, 32, 10.0, 1.1, settings_of(harm_last=32, target_lag=0xD20, delay_start=0x000,
                                                      delay_max=0xFE0, loop_gain=0, step_limit=0x400))),
    ("step_limit_wrap_minus_at", "wrapped step at STEP_LIMIT: the error of +56 samples wraps to -200 samples,"
     " and at LOOP_GAIN 0 the step of -3200 equals STEP_LIMIT, so it is taken whole and FLAGS bit 5 stays 0,"
     " while E + 4096 would be limited",
     lambda: limit_from_step(make_case(101, 32, 10.0, 1.1, settings_of(harm_last=32, target_lag=0xD20,
                                                                       delay_start=0x000, delay_max=0xFE0,
                                                                       loop_gain=0)), 0)),
    ("step_limit_wrap_plus", "wrapped step limited the other way: the error of -32 samples wraps to +224"
     " samples, and at LOOP_GAIN 2 the step of +896 is limited to +0x100",
     lambda: make_case(73, 32, 10.0, 1.0, settings_of(harm_last=32, target_lag=0x2A0, delay_start=0xF00,
                                                      loop_gain=2, step_limit=0x100))),
    ("step_limit_wrap_plus_at", "wrapped step at STEP_LIMIT the other way: the error of -32 samples wraps"
     " to +224 samples, and at LOOP_GAIN 2 the step of +896 equals STEP_LIMIT, so it is taken whole and"
     " FLAGS bit 5 stays 0, while E - 4096 would be limited",
     lambda: limit_from_step(make_case(103, 32, 10.0, 1.0, settings_of(harm_last=32, target_lag=0x2A0,
                                                                       delay_start=0xF00, loop_gain=2)), 0)),
    ("step_limit_at", "STEP_LIMIT equal to the shifted magnitude of a negative error at LOOP_GAIN 0,"
     " so the whole step is taken and FLAGS bit 5 stays 0",
     lambda: limit_from_step(make_case(83, 48, 31.6, 0.9, settings_of(target_lag=0x250, delay_start=0x3A0,
                                                                      loop_gain=0)), 0)),
    ("step_limit_below", "STEP_LIMIT one below the shifted magnitude of a positive error at LOOP_GAIN 0,"
     " so the step is one short and FLAGS bit 5 is set",
     lambda: limit_from_step(make_case(89, 48, 40.2, 0.9, settings_of(target_lag=0x250, delay_start=0x3A0,
                                                                      loop_gain=0)), -1)),
    ("step_limit_zero", "STEP_LIMIT 0: the update applies a zero step, is counted and leaves D in place",
     lambda: make_case(79, 48, 45.4, 0.9, settings_of(target_lag=0x250, delay_start=0x3A0, loop_gain=0,
                                                      step_limit=0x000))),
    ("step_limit_frozen", "steering frozen with the step limited: no update is applied, so FLAGS bit 5"
     " stays 0",
     lambda: make_case(97, 48, 45.4, 0.9, settings_of(target_lag=0x250, delay_start=0x3A0, loop_gain=0,
                                                      step_limit=0x020, steer_enable=0))),
]

SETTING_ORDER = ("harm_first", "harm_last", "target_lag", "window_shift", "loop_gain", "mag_threshold",
                 "delay_min", "delay_max", "delay_start", "steer_enable", "step_limit")


# Case files

FORMAT = [
    "Every number is hexadecimal, negative values in two's complement of the field's width.",
    "setting NAME VALUE: the analyzer's settings for the frame; delay_start is the target D in force at U.",
    "rule overwrite|add: the pass writes the banks, or adds to the words given by the initial lines.",
    "  With add, a first frame overwrites, then the initial words are loaded and the next frame is checked.",
    "sample N PICKUP KICKER: 14-bit samples N = 0 to 511, sample 0 presented with turn_position 0.",
    "initial L WORD: 64-bit bank word of lag L before the pass (add only).",
    "correlation L R: 24-bit R(L), the pass's sum of lag L.",
    "bank L WORD: 64-bit bank word of lag L after the pass.",
    "window L W S: 32-bit window of lag L and its saturation.",
    "harmonic H RE IM SAT PHASE MAGNITUDE UNWRAPPED WORD0 WORD1: DFT parts and flag, CORDIC phase (16 bits)",
    "  and magnitude (25 bits), unwrapped phase (24 bits), harmonic store words 2H and 2H + 1.",
    "fit A B MAGNITUDE_SUM: 38-bit sum A, 21-bit sum B, 32-bit magnitude sum.",
    "divide DIVIDEND DIVISOR QUOTIENT: the divider's 38-bit dividend, 24-bit divisor and 38-bit quotient.",
    "error E: 14-bit fitted error in 1/16 sample.",
    "steer WRAP STEP TARGET: error wrap in turns (1 for +1, f for -1), 14-bit step, steered target.",
    "outcome update|skip_denom|skip_mag|frozen TARGET ERROR: D and the ERROR register after U.",
]

# Only the cases that set STEP_LIMIT carry these lines, so the earlier cases keep their bytes.
FORMAT_STEP_LIMIT = [
    "setting step_limit L: STEP_LIMIT latched at the capture; a case without it runs at the reset value fef.",
    "limited SELECTED FLAG: 1 if the step of the selected error was limited, and FLAGS bit 5 after U.",
]


def case_lines(name, note, case, result):
    settings = case["settings"]
    lines = ["// Generated by python3 model/analysis.py --write tests/cases, do not edit",
             "// %s" % note]
    lines += ["// " + line for line in FORMAT]
    if "step_limit" in settings:
        lines += ["// " + line for line in FORMAT_STEP_LIMIT]
    for key in SETTING_ORDER:
        if key in settings:
            lines.append("setting %s %x" % (key, settings[key]))
    lines.append("rule %s" % ("add" if "initial" in case else "overwrite"))
    for n in range(SAMPLES):
        lines.append("sample %03x %s %s" % (n, hex_field(case["pickup"][n], 4), hex_field(case["kicker"][n], 4)))
    if "initial" in case:
        for lag, word in enumerate(case["initial"]):
            lines.append("initial %02x %s" % (lag, hex_field(word, 16)))
    for lag in range(LAGS):
        lines.append("correlation %02x %s" % (lag, hex_field(result["sums"][lag], 6)))
    for lag in range(LAGS):
        lines.append("bank %02x %s" % (lag, hex_field(result["banks"][lag], 16)))
    for lag, (value, saturated) in enumerate(result["windows"]):
        lines.append("window %02x %s %d" % (lag, hex_field(value, 8), saturated))
    for row in result["harmonics"]:
        lines.append("harmonic %02x %s %s %d %s %s %s %s %s" % (
            row["harmonic"], hex_field(row["real"], 8), hex_field(row["imaginary"], 8), row["saturated"],
            hex_field(row["phase"], 4), hex_field(row["magnitude"], 7), hex_field(row["unwrapped"], 6),
            hex_field(row["words"][0], 8), hex_field(row["words"][1], 8)))
    weighted, squares, magnitude_sum = result["fit"]
    lines.append("fit %s %s %s" % (hex_field(weighted, 10), hex_field(squares, 6), hex_field(magnitude_sum, 8)))
    if "divide" in result:
        dividend, divisor, quotient = result["divide"]
        lines.append("divide %s %s %s" % (hex_field(dividend, 10), hex_field(divisor, 6), hex_field(quotient, 10)))
        lines.append("error %s" % hex_field(result["error"], 4))
        wrap_turns, step, steered, limited = result["steer"]
        lines.append("steer %x %s %03x" % (wrap_turns & 15, hex_field(step, 4), steered))
    lines.append("outcome %s %03x %s" % (result["outcome"], result["target_after"],
                                         hex_field(result["error_after"], 4)))
    if "step_limit" in settings:
        limited = result["steer"][3] if "steer" in result else False
        lines.append("limited %d %d" % (limited, result["limited_flag_after"]))
    return lines


def summary(name, case, result):
    settings = case["settings"]
    saturated = sum(flag for _, flag in result["windows"])
    text = "%s: harmonics %d to %d, %d windows saturated" % (
        name, settings["harm_first"], settings["harm_last"], saturated)
    if "error" in result:
        text += ", error %d/16 sample" % result["error"]
        text += ", step %d" % result["steer"][1]
        if result["steer"][0]:
            text += " after a wrap of %+d turn" % result["steer"][0]
        if result["steer"][3]:
            text += ", limited to STEP_LIMIT 0x%03X" % settings["step_limit"]
    text += ", %s, D 0x%03X to 0x%03X" % (result["outcome"], settings["delay_start"], result["target_after"])
    return text


def corrupt(lines):
    # Change one bank word and the real part of one harmonic
    changed = []
    bank_done = False
    harmonic_done = False
    for line in lines:
        fields = line.split()
        if not bank_done and fields[0] == "bank" and fields[1] == "05":
            fields[2] = hex_field(int(fields[2], 16) ^ 0x100, 16)
            line = " ".join(fields)
            bank_done = True
        elif not harmonic_done and fields[0] == "harmonic" and fields[1] == "03":
            fields[2] = hex_field(int(fields[2], 16) + 1, 8)
            line = " ".join(fields)
            harmonic_done = True
        changed.append(line)
    changed[0] = "// Generated by python3 model/analysis.py --write tests/cases, do not edit"
    changed[1] = ("// Deliberately wrong copy of analysis_lock.txt: bank word of lag 5 has bit 8 flipped"
                  " and the real part of harmonic 3 is one too high, so the harness must fail")
    return changed


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, note, build in CASES:
        case = build()
        result = analyse(case)
        lines = case_lines(name, note, case, result)
        path = os.path.join(folder, "analysis_%s.txt" % name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("wrote %s, %s" % (path, summary(name, case, result)))
        if name == "lock":
            path = os.path.join(folder, "bad_analysis_lock.txt")
            with open(path, "w") as handle:
                handle.write("\n".join(corrupt(lines)) + "\n")
            print("wrote %s, two expected values changed" % path)


# Step limit at its reset value

def fitted_error_range():
    # Run the fit on the steepest unwrapped phases for every harmonic count and fraction
    # Every unwrapped difference lies between -32768 and 32767, and the weights
    # beyond any harmonic sum to a positive number, so these phases give the
    # extremes of A. E is monotonic in A, so every E lies between the results.
    low = high = 0
    for count in range(2, HARMONICS_MAX + 1):
        for slope in (-(1 << (PHASE_BITS - 1)), (1 << (PHASE_BITS - 1)) - 1, 0):
            phases = [(slope * j) & ((1 << PHASE_BITS) - 1) for j in range(count)]
            weighted, squares = fit_sums(unwrap(phases))
            for fraction in range(16):
                error = fitted_error(weighted, squares, fraction)[3]
                low = min(low, error)
                high = max(high, error)
    return low, high


def range_ends(cuts, top):
    # Give both ends of each range of 0 to top that the cuts divide
    ends = set()
    start = 0
    for last in list(cuts) + [top]:
        first, last = max(start, 0), min(last, top)
        if first <= last:
            ends.update((first, last))
        start = max(start, last + 1)
    return sorted(ends)


def wrap_witnesses(differences, delay_limit):
    # Find limits that give each wrap for each difference D - E
    # Step 1 compares the difference x with DELAY_MIN at x - 4096 and x + 1, and
    # with DELAY_MAX at x and x + 4096. Each limit therefore falls into one of
    # three ranges in which the wrap cannot change, and the ends of the ranges
    # reach every wrap that any pair of limits gives.
    witnesses = {-1: {}, 0: {}, 1: {}}
    for difference in differences:
        minimums = range_ends((difference - ONE_TURN, difference), delay_limit)
        maximums = range_ends((difference - 1, difference + ONE_TURN - 1), delay_limit)
        for delay_min in minimums:
            for delay_max in maximums:
                turns = error_wrap(difference, 0, delay_min, delay_max)
                witnesses[turns].setdefault(difference, (delay_min, delay_max))
    return witnesses


def check_step_limit(step_limit, delay_limit):
    print("step limit: STEP_LIMIT 0x%03X, targets and limits 0 to 0x%03X, LOOP_GAIN 0 to 15"
          % (step_limit, delay_limit))
    low, high = fitted_error_range()
    print("step limit: the fit gives E from %d to %d over 2 to %d harmonics and every fraction of TARGET_LAG"
          % (low, high, HARMONICS_MAX))

    # Find every wrap that some target and pair of limits gives each error
    witnesses = wrap_witnesses(range(-high, delay_limit - low + 1), delay_limit)
    reachable = []
    for error in range(low, high + 1):
        for turns in (-1, 0, 1):
            found = witnesses[turns]
            target = next((d for d in range(delay_limit + 1) if d - error in found), None)
            if target is not None:
                reachable.append((error, turns, target) + found[target - error])
    for turns in (-1, 1):
        errors = [error for error, wrapped, _, _, _ in reachable if wrapped == turns]
        print("step limit: a wrap of %+d turn is reached for E from %d to %d" % (turns, min(errors), max(errors)))

    # Compare the limited step and target with release 1.1's for every gain
    # Step 2 reads only the wrapped error, the gain and the limit, so one target
    # and pair of limits stands for all that give the same wrap.
    checked = 0
    largest = None
    counterexamples = []
    for error, turns, target, delay_min, delay_max in reachable:
        for gain in range(16):
            wrapped, step, moved, limited = steer(target, error, delay_min, delay_max, gain, step_limit)
            _, step_before, moved_before, _ = steer(target, error, delay_min, delay_max, gain, None)
            checked += 1
            if wrapped != turns:
                fail("step limit: wrap %d where %d was found for E %d" % (wrapped, turns, error))
            magnitude = abs(error + turns * ONE_TURN) >> gain
            if largest is None or magnitude > largest[0]:
                largest = (magnitude, error, turns, target, delay_min, delay_max, gain)
            if limited or step != step_before or moved != moved_before:
                counterexamples.append("E %d, wrap %+d, D 0x%03X, DELAY_MIN 0x%03X, DELAY_MAX 0x%03X, LOOP_GAIN %d:"
                                       " step %d and target 0x%03X, release 1.1 %d and 0x%03X"
                                       % (error, turns, target, delay_min, delay_max, gain, step, moved,
                                          step_before, moved_before))
    magnitude, error, turns, target, delay_min, delay_max, gain = largest
    print("step limit: largest shifted magnitude %d (0x%03X) at E %d, wrap %+d, D 0x%03X, DELAY_MIN 0x%03X,"
          " DELAY_MAX 0x%03X, LOOP_GAIN %d" % (magnitude, magnitude, error, turns, target, delay_min, delay_max, gain))
    for line in counterexamples[:5]:
        print("step limit: counterexample %s" % line)
    if counterexamples:
        print("step limit: FAIL, %d of %d updates limited at STEP_LIMIT 0x%03X" % (
            len(counterexamples), checked, step_limit))
        return 1
    print("step limit: PASS, %d updates (%d errors and wraps, 16 gains) take release 1.1's step and target"
          " at STEP_LIMIT 0x%03X, and FLAGS bit 5 stays 0" % (checked, len(reachable), step_limit))
    return 0


def fail(text):
    print(text)
    sys.exit(2)


def register_value(text):
    value = int(text, 0)
    if not 0 <= value <= 0xFFF:
        raise argparse.ArgumentTypeError("%s is not a 12-bit value" % text)
    return value


def main():
    parser = argparse.ArgumentParser(description="Analysis chain reference model")
    parser.add_argument("--write", metavar="FOLDER", help="write the test cases into FOLDER")
    parser.add_argument("--check-step-limit", action="store_true",
                        help="show that no step is limited at STEP_LIMIT's reset value")
    parser.add_argument("--step-limit", type=register_value, default=STEP_LIMIT_RESET,
                        help="STEP_LIMIT for --check-step-limit (default 0xFEF)")
    parser.add_argument("--delay-limit", type=register_value, default=DELAY_LIMIT,
                        help="largest DELAY_SET, DELAY_MIN and DELAY_MAX for --check-step-limit (default 0xFEF)")
    arguments = parser.parse_args()
    if not arguments.write and not arguments.check_step_limit:
        parser.error("nothing to do")
    if arguments.write:
        write_cases(arguments.write)
    if arguments.check_step_limit:
        return check_step_limit(arguments.step_limit, arguments.delay_limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
