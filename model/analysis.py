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

def steer(target, error, delay_min, delay_max, gain):
    difference = target - error
    if difference < delay_min and difference + ONE_TURN <= delay_max:
        wrap_turns = -1
    elif difference > delay_max and difference - ONE_TURN >= delay_min:
        wrap_turns = 1
    else:
        wrap_turns = 0
    loop_error = error + wrap_turns * ONE_TURN
    step = abs(loop_error) >> gain
    if loop_error < 0:
        step = -step
    moved = min(target - step, delay_max)
    moved = max(moved, delay_min)
    return wrap_turns, step, moved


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
    if squares == 0:
        result["outcome"] = "skip_denom"
    else:
        dividend, divisor, quotient, error = fitted_error(weighted, squares, target_lag & 15)
        result["divide"] = (dividend, divisor, quotient)
        result["error"] = error
        result["steer"] = steer(target, error, settings["delay_min"], settings["delay_max"],
                                settings["loop_gain"])
        error_register = error
        if magnitude_sum < settings["mag_threshold"]:
            result["outcome"] = "skip_mag"
        elif not settings["steer_enable"]:
            result["outcome"] = "frozen"
        else:
            result["outcome"] = "update"
            target = result["steer"][2]
    result["target_after"] = target
    result["error_after"] = error_register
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
]

SETTING_ORDER = ("harm_first", "harm_last", "target_lag", "window_shift", "loop_gain", "mag_threshold",
                 "delay_min", "delay_max", "delay_start", "steer_enable")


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


def case_lines(name, note, case, result):
    settings = case["settings"]
    lines = ["// Generated by python3 model/analysis.py --write tests/cases, do not edit",
             "// %s" % note]
    lines += ["// " + line for line in FORMAT]
    for key in SETTING_ORDER:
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
        wrap_turns, step, steered = result["steer"]
        lines.append("steer %x %s %03x" % (wrap_turns & 15, hex_field(step, 4), steered))
    lines.append("outcome %s %03x %s" % (result["outcome"], result["target_after"],
                                         hex_field(result["error_after"], 4)))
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


def main():
    parser = argparse.ArgumentParser(description="Analysis chain reference model")
    parser.add_argument("--write", metavar="FOLDER", help="write the test cases into FOLDER")
    arguments = parser.parse_args()
    if not arguments.write:
        parser.error("nothing to do")
    write_cases(arguments.write)
    return 0


if __name__ == "__main__":
    sys.exit(main())
