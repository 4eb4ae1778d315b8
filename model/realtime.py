#!/usr/bin/env python3
# Real-time path reference model

import argparse
import math
import os
import random
import sys

import numpy as np

SAMPLE_BITS = 14
DAC_BITS = 16
DELAY_MAX = 0xFEF
TAPS = 8
CENTRE_TAP = 3
PHASES = 16
COEF_FRACTION = 14
COEF_ONE = 1 << COEF_FRACTION
KAISER_BETA = 5.0
GAP_BAND = 0.25
SET_TAP4 = 16
SET_GAP = 17
ROUND_SHIFT = 12
STARTUP_CYCLES = 16
FALL_STEP_READS = 7
LATENCY = 13

PRODUCT_BITS = 28
PAIR_BITS = 29
TOTAL_BITS = 30

SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
DAC_MIN = -(1 << (DAC_BITS - 1))
DAC_MAX = (1 << (DAC_BITS - 1)) - 1

COLUMNS = ("adc_pu_data adc_km_data adc_turn delay_target clear_counts"
           " | dac_data delay_now slew_done turn_position marker_errors")


# Coefficient design

def kaiser(t, beta, half_length):
    inside = np.clip(1.0 - (t / half_length) ** 2, 0.0, None)
    return np.i0(beta * np.sqrt(inside)) / np.i0(beta)


def quantize_set(values):
    # Round to the coefficient format and put the residue on the largest
    # coefficient, or on both centre taps of a symmetric set, so that every
    # set has a DC gain of exactly one.
    quantized = [int(math.floor(v * COEF_ONE + 0.5)) for v in values]
    residue = COEF_ONE - sum(quantized)
    if quantized == quantized[::-1] and residue % 2 == 0:
        quantized[CENTRE_TAP] += residue // 2
        quantized[CENTRE_TAP + 1] += residue // 2
    else:
        largest = max(range(len(quantized)), key=lambda k: abs(quantized[k]))
        quantized[largest] += residue
    return quantized


def phase_set(phase):
    taps = np.arange(TAPS)
    t = CENTRE_TAP + phase / PHASES - taps
    real = np.sinc(t) * kaiser(t, KAISER_BETA, TAPS / 2)
    return real / real.sum()


def gap_offsets():
    # position of each tap relative to the missing sample, newer positive
    return np.array([4, 3, 2, 1, -1, -2, -3, -4])


def gap_set_real():
    # Minimax design on a dense grid by iteratively reweighted least squares,
    # symmetric, with the DC gain held at exactly one.
    omega = np.linspace(0.0, 2.0 * np.pi * GAP_BAND, 801)
    cosines = 2.0 * np.cos(np.outer(omega, np.arange(1, 5)))
    matrix = cosines[:, :3] - cosines[:, 3:4]
    wanted = 1.0 - 0.5 * cosines[:, 3]
    weight = np.full(len(omega), 1.0 / len(omega))
    for _ in range(2000):
        root = np.sqrt(weight)
        solution = np.linalg.lstsq(matrix * root[:, None], wanted * root, rcond=None)[0]
        error = np.abs(matrix @ solution - wanted)
        weight = weight * error
        weight = weight / weight.sum()
    side = np.append(solution, 0.5 - solution.sum())
    return np.array([side[3], side[2], side[1], side[0], side[0], side[1], side[2], side[3]])


def coefficient_table():
    table = []
    for phase in range(PHASES):
        if phase == 0:
            table.append([COEF_ONE if k == CENTRE_TAP else 0 for k in range(TAPS)])
        else:
            table.append(quantize_set(phase_set(phase)))
    table.append([COEF_ONE if k == CENTRE_TAP + 1 else 0 for k in range(TAPS)])
    table.append(quantize_set(gap_set_real()))
    return table


TABLE = coefficient_table()


# Fixed-point functions

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def known(*values):
    return all(v is not None for v in values)


# Register-level model of the real-time path

class RealtimePath:

    def __init__(self):
        # input unit
        # The input register's reset value is written at the first edge and
        # stands for sample -1.
        self.pu_sample = 0
        self.pu_index = -1
        self.km_sample = 0
        self.turn_position = 255
        self.aligned = 0
        self.marker_miss = 0
        self.marker_errors = 0

        # delay line
        self.target = 0
        self.delay = 0
        self.fall_step = 0
        self.slew_done = 1
        self.select_pipe = [(0, 0)] * 3
        self.hold_pipe = [0] * 3
        self.write_addr = 0
        self.read_addr = 255
        self.memory = [(None, None)] * 256
        self.read_out = (None, None)
        self.tap_sample = (None, None)

        # interpolator
        self.taps = [(0, None)] * TAPS
        self.coef = [0] * TAPS
        self.window_tag = (0, 0)
        self.partial_low = [0] * TAPS
        self.partial_high = [0] * TAPS
        self.product = [0] * TAPS
        self.pair = [0] * 4
        self.total = 0
        self.rounded = 0
        self.transport = 0
        self.startup = 0
        self.dac = 0
        self.record_pipe = [None] * 6
        self.dac_record = None

        self.edge = -1

    def next_delay_state(self):
        # Return the delay, falling-step count, coefficient set and tap hold
        # that the next edge loads.
        delay = self.delay
        target = self.target
        if self.fall_step == FALL_STEP_READS:
            return delay - 1, 0, (delay - 1) & 15, 0
        if self.fall_step:
            step = self.fall_step + 1
            if step <= 3:
                return delay, step, 0, 0
            if step == 4:
                return delay, step, SET_GAP, 0
            return delay, step, SET_TAP4, 0
        if delay < target:
            return delay + 1, 0, (delay + 1) & 15, int(delay & 15 == 15)
        if delay > target and delay & 15 == 0:
            return delay, 1, 0, 0
        if delay > target:
            return delay - 1, 0, (delay - 1) & 15, 0
        return delay, 0, delay & 15, 0

    def clock(self, adc_pu_data, adc_km_data, adc_turn, delay_target, clear_counts):
        self.edge += 1
        assert SAMPLE_MIN <= adc_pu_data <= SAMPLE_MAX
        assert SAMPLE_MIN <= adc_km_data <= SAMPLE_MAX
        assert 0 <= delay_target < 4096

        # output register, held at zero while the first windows hold unread memory
        enabled = self.startup >= STARTUP_CYCLES
        dac = self.transport if enabled else 0
        if dac is None:
            raise RuntimeError("edge %d: unknown data reaches dac_data" % self.edge)
        dac_record = self.record_pipe[5] if enabled else None
        startup = min(self.startup + 1, STARTUP_CYCLES)
        transport = self.rounded

        # round and saturate
        rounded = None
        if known(self.total):
            value = self.total + (1 << (ROUND_SHIFT - 1))
            assert fits(value, TOTAL_BITS), value
            value >>= ROUND_SHIFT
            rounded = max(DAC_MIN, min(DAC_MAX, value))

        # add in two stages
        total = None
        if known(*self.pair):
            total = sum(self.pair)
            assert fits(total, TOTAL_BITS), total
        pair = [None] * 4
        for j in range(4):
            if known(self.product[2 * j], self.product[2 * j + 1]):
                pair[j] = self.product[2 * j] + self.product[2 * j + 1]
                assert fits(pair[j], PAIR_BITS), pair[j]

        # multiply in two stages
        product = [None] * TAPS
        for k in range(TAPS):
            if known(self.partial_low[k], self.partial_high[k]):
                product[k] = (self.partial_high[k] << 8) + self.partial_low[k]
                assert fits(product[k], PRODUCT_BITS), product[k]
        window = [self.tap_sample] + self.taps[1:]
        partial_low = [None] * TAPS
        partial_high = [None] * TAPS
        for k in range(TAPS):
            if window[k][0] is not None:
                partial_low[k] = window[k][0] * (self.coef[k] & 0xFF)
                partial_high[k] = window[k][0] * (self.coef[k] >> 8)
        record = ([w[1] for w in window], self.window_tag[0], self.window_tag[1])

        # shift or hold the tap line, load the coefficients
        if self.hold_pipe[2]:
            taps = list(self.taps)
        else:
            taps = [(None, None), self.tap_sample] + self.taps[1:TAPS - 1]
        coef = list(TABLE[self.select_pipe[2][0]])
        window_tag = self.select_pipe[2]

        # delay memory, written one edge after capture and read one edge later
        assert self.read_addr != self.write_addr, "read and write of one address"
        tap_sample = self.read_out
        read_out = self.memory[self.read_addr]
        self.memory[self.write_addr] = (self.pu_sample, self.pu_index)
        read_coarse = (self.delay >> 4) - int(self.fall_step != 0)
        read_addr = (self.write_addr - read_coarse) & 255
        write_addr = (self.write_addr + 1) & 255

        # slew the delay toward the target
        delay, fall_step, select, hold = self.next_delay_state()
        slew_done = int(delay == self.target and fall_step == 0)
        select_pipe = [(select, delay)] + self.select_pipe[:2]
        hold_pipe = [hold] + self.hold_pipe[:2]
        target = min(delay_target, DELAY_MAX)

        # count markers that disagree with the turn counter
        marker_miss = int(bool(adc_turn) and self.aligned == 1 and self.turn_position != 255)
        turn_position = 0 if adc_turn else (self.turn_position + 1) & 255
        aligned = int(self.aligned or adc_turn)
        if clear_counts:
            marker_errors = 0
        else:
            marker_errors = (self.marker_errors + self.marker_miss) & 0xFFFF

        # load every register
        self.dac = dac
        self.dac_record = dac_record
        self.record_pipe = [record] + self.record_pipe[:5]
        self.startup = startup
        self.transport = transport
        self.rounded = rounded
        self.total = total
        self.pair = pair
        self.product = product
        self.partial_low = partial_low
        self.partial_high = partial_high
        self.taps = taps
        self.coef = coef
        self.window_tag = window_tag
        self.tap_sample = tap_sample
        self.read_out = read_out
        self.read_addr = read_addr
        self.write_addr = write_addr
        self.delay = delay
        self.fall_step = fall_step
        self.slew_done = slew_done
        self.select_pipe = select_pipe
        self.hold_pipe = hold_pipe
        self.target = target
        self.pu_sample = adc_pu_data
        self.pu_index = self.edge
        self.km_sample = adc_km_data
        self.turn_position = turn_position
        self.aligned = aligned
        self.marker_miss = marker_miss
        self.marker_errors = marker_errors

        return {
            "dac_data": self.dac,
            "delay_now": self.delay,
            "slew_done": self.slew_done,
            "pu_sample": self.pu_sample,
            "km_sample": self.km_sample,
            "turn_position": self.turn_position,
            "marker_errors": self.marker_errors,
            "fall_step": self.fall_step,
            "record": self.dac_record,
        }


# Window check

def check_window(record, edge):
    # Check that every output is formed from the samples that its delay
    # names, with the one estimated sample of a falling step as the only gap.
    indices, select, delay = record
    coef = TABLE[select]
    used = [indices[k] for k in range(TAPS) if coef[k] != 0]
    if None in used:
        raise AssertionError("edge %d: window uses unwritten memory" % edge)
    if select == SET_GAP:
        newer = indices[:4]
        older = indices[4:]
        assert newer == list(range(newer[0], newer[0] - 4, -1)), (edge, indices)
        assert older == list(range(newer[3] - 2, newer[3] - 6, -1)), (edge, indices)
        centre = newer[3] - 1
    elif select == SET_TAP4:
        centre = indices[CENTRE_TAP + 1]
    elif select == 0:
        centre = indices[CENTRE_TAP]
    else:
        assert indices == list(range(indices[0], indices[0] - TAPS, -1)), (edge, indices)
        centre = indices[CENTRE_TAP]
    assert select == delay & 15 or delay & 15 == 0, (edge, select, delay)
    assert centre == edge - LATENCY - (delay >> 4), (edge, indices, select, delay)
    return centre


def run(stimulus):
    path = RealtimePath()
    rows = []
    for cycle in stimulus:
        outputs = path.clock(*cycle)
        if outputs["record"] is not None:
            check_window(outputs["record"], path.edge)
        rows.append((cycle, outputs))
    return rows


# Error bound of the falling step

BANDS = (1 / 16, 1 / 8, 3 / 16, 1 / 4, 5 / 16)


def response_error_gap(band):
    omega = np.linspace(0.0, 2.0 * np.pi * band, 2001)
    coef = np.array(TABLE[SET_GAP]) / COEF_ONE
    response = (coef[None, :] * np.exp(1j * np.outer(omega, gap_offsets()))).sum(axis=1)
    return float(np.abs(response - 1.0).max())


def response_error_phases(band):
    omega = np.linspace(0.0, 2.0 * np.pi * band, 2001)
    worst = 0.0
    for phase in range(1, PHASES):
        coef = np.array(TABLE[phase]) / COEF_ONE
        response = (coef[None, :] * np.exp(-1j * np.outer(omega, np.arange(TAPS)))).sum(axis=1)
        ideal = np.exp(-1j * omega * (CENTRE_TAP + phase / PHASES))
        worst = max(worst, float(np.abs(response - ideal).max()))
    return worst


def sine_stimulus(cycles, frequency, phase, amplitude, targets):
    stimulus = []
    for n in range(cycles):
        value = amplitude * math.sin(2.0 * math.pi * frequency * n + phase)
        target = 0
        for start, level in targets:
            if n >= start:
                target = level
        stimulus.append((int(math.floor(value + 0.5)), 0, 0, target, 0))
    return stimulus


def measured_errors(frequency, phase):
    # Slew up, then down through 22 falling steps, and compare every output
    # with a full-scale sine delayed exactly by the delay that formed it.
    amplitude = SAMPLE_MAX
    stimulus = sine_stimulus(1100, frequency, phase, amplitude, ((0, 0x1A0), (560, 0x040)))
    rows = run(stimulus)
    gap = 0.0
    other = 0.0
    for edge, (_, outputs) in enumerate(rows):
        record = outputs["record"]
        if record is None:
            continue
        indices, select, delay = record
        if min(indices) < 0:
            continue
        position = edge - LATENCY - delay / PHASES
        ideal = 4 * amplitude * math.sin(2.0 * math.pi * frequency * position + phase)
        error = abs(outputs["dac_data"] - ideal)
        if select == SET_GAP:
            gap = max(gap, error)
        else:
            other = max(other, error)
    return gap, other


def error_bound(report):
    # The estimated output may differ from the ideal by the response error
    # times the amplitude, plus the input's rounding through the estimate's
    # coefficients and the output's own rounding.
    amplitude = 4 * SAMPLE_MAX
    rounding = 2.0 * sum(abs(c) for c in TABLE[SET_GAP]) / COEF_ONE + 0.5
    report("Falling-step error against an ideal fractional delay, full-scale sine")
    report("band (fs)  harmonic  gap response  phases response  gap bound  gap measured  others measured")
    failed = False
    for band in BANDS:
        gap_response = response_error_gap(band)
        phase_response = response_error_phases(band)
        gap_measured = 0.0
        other_measured = 0.0
        for step in range(1, 9):
            frequency = band * step / 8
            for phase in (0.3, 1.4, 2.5):
                gap, other = measured_errors(frequency, phase)
                gap_measured = max(gap_measured, gap)
                other_measured = max(other_measured, other)
        bound = gap_response * amplitude + rounding
        report("%9.4f  %8d  %11.3f%%  %14.3f%%  %5.0f LSB  %8.1f LSB  %11.1f LSB" % (
            band, round(band * 256), 100 * gap_response, 100 * phase_response,
            bound, gap_measured, other_measured))
        if gap_measured > bound:
            report("FAIL: measured falling-step error above the bound at band %.4f" % band)
            failed = True
    report("LSB of the 16-bit output, full scale 32768")
    return not failed


# Test case files

def hex_field(value, digits):
    return "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


def write_case(folder, name, stimulus, note):
    rows = run(stimulus)
    path = os.path.join(folder, "realtime_%s.txt" % name)
    with open(path, "w") as handle:
        handle.write("// Generated by python3 model/realtime.py --write tests/cases, do not edit\n")
        handle.write("// %s\n" % note)
        handle.write("// One line per clk_smp edge after rst_n rises: inputs before the edge, outputs after it\n")
        handle.write("// %s\n" % COLUMNS)
        for cycle, outputs in rows:
            pu, km, turn, target, clear = cycle
            fields = [
                hex_field(pu, 4), hex_field(km, 4), hex_field(turn, 1),
                hex_field(target, 3), hex_field(clear, 1),
                hex_field(outputs["dac_data"], 4), hex_field(outputs["delay_now"], 3),
                hex_field(outputs["slew_done"], 1), hex_field(outputs["turn_position"], 2),
                hex_field(outputs["marker_errors"], 4),
            ]
            handle.write(" ".join(fields) + "\n")
    print("wrote %s, %d cycles" % (path, len(rows)))
    return rows


def band_limited(rng, cycles, amplitude, top):
    tones = []
    for _ in range(6):
        tones.append((rng.uniform(0.002, top), rng.uniform(0, 2 * math.pi), rng.uniform(0.3, 1.0)))
    scale = amplitude / sum(t[2] for t in tones)
    samples = []
    for n in range(cycles):
        value = sum(a * math.sin(2 * math.pi * f * n + p) for f, p, a in tones) * scale
        samples.append(max(SAMPLE_MIN, min(SAMPLE_MAX, int(math.floor(value + 0.5)))))
    return samples


def markers(cycles, places):
    turn = [0] * cycles
    for place in places:
        turn[place] = 1
    return turn


def case_latency(rng):
    cycles = 96
    pu = [0] * cycles
    pu[40] = SAMPLE_MAX
    pu[41] = SAMPLE_MIN
    pu[50] = 0x0123
    pu[60] = -1
    km = [rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(cycles)]
    turn = markers(cycles, [10])
    return [(pu[n], km[n], turn[n], 0, 0) for n in range(cycles)]


def scheduled(pu, km, turn, schedule, clear=None):
    # Drive the target from a schedule whose entries can wait for a state
    # of the delay line, so that steps land where the case needs them.
    path = RealtimePath()
    stimulus = []
    target = 0
    pending = list(schedule)
    for n in range(len(pu)):
        while pending:
            condition, value = pending[0]
            ready = condition(n, path) if callable(condition) else n >= condition
            if not ready:
                break
            target = value
            pending.pop(0)
        cycle = (pu[n], km[n], turn[n], target, clear[n] if clear else 0)
        path.clock(*cycle)
        stimulus.append(cycle)
    return stimulus


def case_slew(rng):
    cycles = 3000
    pu = band_limited(rng, cycles, 7800, 0.25)
    for n in range(2400, 2480):
        pu[n] = SAMPLE_MAX if (n // 2) % 2 else SAMPLE_MIN
    for n in range(2480, 2520):
        pu[n] = SAMPLE_MIN
    km = [rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(cycles)]
    turn = markers(cycles, range(5, cycles, 256))
    second_step = {"count": 0}

    def falling_step_third(n, path):
        if path.fall_step == 1:
            second_step["count"] += 1
        return second_step["count"] >= 2 and path.fall_step == 3

    schedule = [
        (20, 0x0A7),
        (300, 0x041),
        (480, 0x063),
        (600, 0x030),
        (falling_step_third, 0x070),
        (lambda n, path: path.delay == 0x06F, 0x060),
        (900, 0x045),
        (lambda n, path: n > 900 and path.fall_step == 5, 0x060),
        (1000, 0x045),
        (1100, 0x009),
        (1300, 0x000),
        (1500, 0x123),
        (2000, 0x108),
        (2380, 0x108),
        (2600, 0x0FF),
        (2800, 0x0E1),
    ]
    return scheduled(pu, km, turn, schedule)


def case_range(rng):
    cycles = 4400
    pu = band_limited(rng, cycles, 6000, 0.2)
    km = [0] * cycles
    turn = markers(cycles, range(100, cycles, 256))
    schedule = [(0, 0xFFF), (4200, 0xF80)]
    return scheduled(pu, km, turn, schedule)


def case_marker(rng):
    cycles = 1800
    pu = band_limited(rng, cycles, 4000, 0.1)
    km = [rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(cycles)]
    places = [37, 293, 549, 700, 956, 1468, 1500, 1724]
    turn = markers(cycles, places)
    clear = [0] * cycles
    for n in range(1520, 1524):
        clear[n] = 1
    clear[1601] = 1
    schedule = [(0, 0x018)]
    return scheduled(pu, km, turn, schedule, clear)


def case_saturate(rng):
    cycles = 400
    pu = [0] * cycles
    for n in range(40, 200):
        pu[n] = SAMPLE_MAX if (n // 3) % 2 else SAMPLE_MIN
    for n in range(200, 260):
        pu[n] = SAMPLE_MIN
    for n in range(260, 320):
        pu[n] = SAMPLE_MAX
    for n in range(320, 380):
        pu[n] = SAMPLE_MAX if n % 2 else SAMPLE_MIN
    km = [0] * cycles
    turn = markers(cycles, [3])
    schedule = [(0, 0x008), (250, 0x000), (300, 0x00C)]
    return scheduled(pu, km, turn, schedule)


CASES = (
    ("latency", case_latency, 11, "D = 0: impulses at edges 40, 41, 50 and 60 reach dac_data 13 edges later"),
    ("slew", case_slew, 12, "rising and falling coarse steps, reversals in and just after a step, D down to 0"),
    ("range", case_range, 13, "target above 0xFEF is clamped, the longest delay, falling steps near the top"),
    ("marker", case_marker, 14, "turn markers early, missing and extra, clear_counts"),
    ("saturate", case_saturate, 15, "full-scale square waves at half and three-quarter phases saturate"),
)


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, builder, seed, note in CASES:
        write_case(folder, name, builder(random.Random(seed)), note)


# Top-level cases

# The bench at the top writes DELAY_SET through the register port, so it
# cannot know the edge at which the delay line sees the new target. The input
# repeats every TOP_PERIOD edges, which makes the output depend on that edge
# only through the residue of the departure edge, and each case holds one
# block of expected output per residue.
TOP_PERIOD = 23
TOP_TONES = 5
TOP_AMPLITUDE = 7500
TOP_FIRST_WRITE = 64
TOP_TAIL = 3 * TOP_PERIOD
TOP_LOCK_EDGES = 32
TOP_TIMEOUT = 256
TOP_SEEDS = 100

TOP_CASES = (
    ("rise", 21, (0x05A,),
     "a rising slew from D = 0 to 0x05A across five coarse steps"),
    ("fall", 22, (0x060, 0x015),
     "a rising slew to 0x060, then a falling slew to 0x015 across five falling coarse steps"),
)


class TopCaseError(Exception):
    pass


def periodic_signal(rng):
    tones = []
    for harmonic in range(1, TOP_TONES + 1):
        tones.append((harmonic, rng.uniform(0.3, 1.0), rng.uniform(0, 2 * math.pi)))
    scale = TOP_AMPLITUDE / sum(t[1] for t in tones)
    samples = []
    for n in range(TOP_PERIOD):
        value = sum(a * math.sin(2 * math.pi * h * n / TOP_PERIOD + p) for h, a, p in tones) * scale
        samples.append(int(math.floor(value + 0.5)))
    return samples


def steady_tag(target):
    return (target & 15, target)


def slew_edges(start, end):
    return abs(end - start) + FALL_STEP_READS * (max(start, end) >> 4) + 2 * LATENCY


def top_run(signal, writes, edges, shift=0):
    # Run the path on the repeating input, each target landing at its edge,
    # and return the output with the coefficient set and delay that formed it
    path = RealtimePath()
    pending = list(writes)
    target = 0
    outputs = []
    for edge in range(edges):
        while pending and pending[0][0] <= edge:
            target = pending.pop(0)[1]
        result = path.clock(signal[(edge + shift) % TOP_PERIOD], 0, 0, target, 0)
        record = result["record"]
        if record is None:
            outputs.append((result["dac_data"], None))
        else:
            check_window(record, path.edge)
            outputs.append((result["dac_data"], (record[1], record[2])))
    return outputs


def steady_stream(signal, target):
    edges = slew_edges(0, target) + TOP_FIRST_WRITE + 2 * TOP_PERIOD
    outputs = top_run(signal, [(0, target)], edges)
    last = outputs[edges - 2 * TOP_PERIOD:]
    if any(tag != steady_tag(target) for _, tag in last):
        raise AssertionError("target 0x%03X not reached" % target)
    stream = [None] * TOP_PERIOD
    for edge in range(edges - TOP_PERIOD, edges):
        stream[edge % TOP_PERIOD] = outputs[edge][0]
        assert outputs[edge - TOP_PERIOD][0] == outputs[edge][0]
    return stream


def top_tables(signal, targets):
    # Find each write's departure, block length and block per residue
    levels = (0,) + tuple(targets)
    steady = [steady_stream(signal, level) for level in levels]
    if 0 in steady[0]:
        raise TopCaseError("the stream at D = 0 holds a zero, so the bench could not find the start")
    writes = []
    blocks = []
    lengths = []
    offsets = []
    start = TOP_FIRST_WRITE
    for index, target in enumerate(targets):
        runs = []
        for shift in range(TOP_PERIOD):
            landing = start + shift
            edges = landing + slew_edges(levels[index], target) + TOP_TAIL
            outputs = top_run(signal, writes + [(landing, target)], edges)
            departure = landing
            while outputs[departure][1] == steady_tag(levels[index]):
                departure += 1
            end = edges
            while outputs[end - 1][1] == steady_tag(target):
                end -= 1
            if outputs[departure][0] == steady[index][departure % TOP_PERIOD]:
                raise TopCaseError("write %d departs unseen at residue %d" % (index + 1, departure % TOP_PERIOD))
            runs.append((landing, departure, end, outputs))
        offset = {departure - landing for landing, departure, _, _ in runs}
        if len(offset) != 1:
            raise AssertionError("write %d departs at offsets %s" % (index + 1, sorted(offset)))
        length = max(end - departure for _, departure, end, _ in runs)
        block = [None] * TOP_PERIOD
        for landing, departure, end, outputs in runs:
            assert len(outputs) >= departure + length + TOP_PERIOD
            block[departure % TOP_PERIOD] = [value for value, _ in outputs[departure:departure + length]]
            for edge in range(departure + length, len(outputs)):
                assert outputs[edge][0] == steady[index + 1][edge % TOP_PERIOD], (index, edge)
        offsets.append(offset.pop())
        lengths.append(length)
        blocks.append(block)

        # Let the next write land at the earliest edge that the bench allows
        writes.append((start, target))
        start = start + offsets[-1] + length
    return {"signal": signal, "targets": tuple(targets), "steady": steady, "blocks": blocks,
            "lengths": lengths, "offsets": offsets}


def top_layout(targets, lengths):
    writes = len(targets)
    base = 2 + 3 * writes
    layout = {"input": base, "steady": [base + TOP_PERIOD * (s + 1) for s in range(writes + 1)]}
    position = base + TOP_PERIOD * (writes + 2)
    layout["blocks"] = []
    for length in lengths:
        layout["blocks"].append(position)
        position += TOP_PERIOD * length
    layout["words"] = position
    return layout


def top_words(tables):
    words = [TOP_PERIOD, len(tables["targets"])]
    for target, length, offset in zip(tables["targets"], tables["lengths"], tables["offsets"]):
        words += [target, length, offset]
    words += tables["signal"]
    for stream in tables["steady"]:
        words += stream
    for block in tables["blocks"]:
        for residue in range(TOP_PERIOD):
            words += block[residue]
    return words


def read_top_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            words += [int(word, 16) for word in line.split()]
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def top_bench(words, stream, release, issue_edges):
    # Follow the steps of the file header on one stream of dac_data, indexed
    # by the bench's own edge count, with rst_smp_n high from edge release
    # and write w issued at edge issue_edges[w - 1], and return None or the first
    # fault
    period = words[0]
    writes = words[1]
    lengths = [words[3 + 3 * w] for w in range(writes)]
    layout = top_layout([words[2 + 3 * w] for w in range(writes)], lengths)
    steady = [[signed(w, DAC_BITS) for w in words[s:s + period]] for s in layout["steady"]]
    level = 0
    block = None
    position = 0
    locked = False
    for edge, value in enumerate(stream):
        if not locked:
            if value == 0:
                if edge >= release + TOP_LOCK_EDGES:
                    return "edge %d: dac_data still 0" % edge
                continue
            if edge < release + STARTUP_CYCLES:
                return "edge %d: dac_data leaves 0 before the 16th edge" % edge
            if level < writes and issue_edges[level] < edge:
                return "write 1 issued before dac_data left 0"
            locked = True
        if block is None:
            if value == steady[level][edge % period]:
                if level < writes and edge > issue_edges[level] + TOP_TIMEOUT:
                    return "edge %d: no departure after write %d" % (edge, level + 1)
                continue
            if level == writes or edge < issue_edges[level]:
                return "edge %d: dac_data %d, steady stream %d expects %d" % (
                    edge, value, level, steady[level][edge % period])
            start = layout["blocks"][level] + (edge % period) * lengths[level]
            block = [signed(w, DAC_BITS) for w in words[start:start + lengths[level]]]
            position = 0
            level += 1
        if value != block[position]:
            return "edge %d: dac_data %d, block of write %d expects %d at word %d" % (
                edge, value, level, block[position], position)
        position += 1
        if position == len(block):
            block = None
            if level < writes and issue_edges[level] <= edge:
                return "write %d issued before the block of write %d ended" % (level + 1, level)
    if block is not None or level < writes:
        return "the stream ends before the last block has ended"
    return None


def top_scenario(tables, rng, targets=None):
    # Run the path with random reset and write latencies, each write issued
    # at the earliest edge that the bench allows, and return the stream
    # that the bench sees
    targets = targets or tables["targets"]
    release = rng.randrange(TOP_PERIOD)
    latency = rng.randint(0, 3)
    origin = release + latency
    issue_edges = []
    writes = []
    ready = origin + STARTUP_CYCLES + rng.randint(0, 40)
    for index, target in enumerate(targets):
        landing = ready + rng.choice((0, 1, rng.randint(2, 60)))
        issue_edges.append(ready)
        if target is not None:
            writes.append((landing - origin, target))
        ready = landing + tables["offsets"][index] + tables["lengths"][index] + rng.randint(0, 30)
    edges = ready + TOP_TAIL
    outputs = top_run(tables["signal"], writes, edges - origin, origin)
    stream = [0] * origin + [value for value, _ in outputs]
    return stream, release, issue_edges, landing


def check_top_case(path, tables, rng):
    # Check the file against fresh runs of the path with random latencies,
    # and see the check fail on wrong output
    words = read_top_words(path)
    if words != [w & 0xFFFF for w in top_words(tables)]:
        raise AssertionError("%s does not read back" % path)
    runs = 24
    for _ in range(runs):
        stream, release, issue_edges, _ = top_scenario(tables, rng)
        fault = top_bench(words, stream, release, issue_edges)
        if fault:
            raise AssertionError("%s: the bench steps fail on the model: %s" % (path, fault))
    targets = tables["targets"]
    faults = []
    stream, release, issue_edges, landing = top_scenario(tables, rng)
    middle = landing + tables["offsets"][-1] + tables["lengths"][-1] // 2
    for label, edge in (("block", middle), ("steady", len(stream) - 5)):
        wrong = list(stream)
        wrong[edge] += 1
        faults.append((label, top_bench(words, wrong, release, issue_edges)))
    stream, release, issue_edges, _ = top_scenario(tables, rng, targets[:-1] + (targets[-1] + 1,))
    faults.append(("target", top_bench(words, stream, release, issue_edges)))
    stream, release, issue_edges, _ = top_scenario(tables, rng, targets[:-1] + (None,))
    faults.append(("no write", top_bench(words, stream, release, issue_edges)))
    for label, fault in faults:
        if fault is None:
            raise AssertionError("%s: the bench steps miss a wrong stream (%s)" % (path, label))
    print("checked %s: %d runs with random latencies pass, %d wrong streams fail" % (
        path, runs, len(faults)))


def top_header(path, note, tables):
    targets = tables["targets"]
    lengths = tables["lengths"]
    layout = top_layout(targets, lengths)
    last = TOP_PERIOD - 1
    if len(targets) == 1:
        writes = "DELAY_SET (0x04) = 0x%03X" % targets[0]
    else:
        writes = "DELAY_SET (0x04) = 0x%03X, then " % targets[0]
        writes += ", then ".join("DELAY_SET = 0x%03X once block %d has ended" % (t, w + 1)
                                 for w, t in enumerate(targets[1:]))
    lines = [
        "Generated by python3 model/realtime.py --write-top tests/cases, do not edit",
        "Top level, %s" % note,
        "Register writes: %s, with CONTROL (0x02) left at 0" % writes,
        "Words are 16 bits. Word 0 is the input period P = %d and word 1 the number of writes W = %d." % (
            TOP_PERIOD, len(targets)),
        "Write w has three words from word 3w - 1: its DELAY_SET value, its block length L and its departure offset.",
        "Words %d to %d hold adc_pu_data for b mod P = 0 to %d in bits 13:0." % (
            layout["input"], layout["input"] + last, last),
        "Steady dac_data for b mod P = 0 to %d: %s." % (last, ", ".join(
            "at D = 0x%03X from word %d" % (level, start)
            for level, start in zip((0,) + targets, layout["steady"]))),
    ]
    for index, (start, length) in enumerate(zip(layout["blocks"], lengths)):
        lines.append("Write %d: L = %d, block r from word %d + %dr holds dac_data after edges d to d + %d when d mod P = r." % (
            index + 1, length, start, length, length - 1))
    lines += [
        "Bench steps, with b counting every clk_smp edge from the first:",
        "1. Before every edge b, reset included, drive adc_pu_data with input word b mod P and adc_km_data and adc_turn with 0.",
        "2. With rst_smp_n high first at edge R, dac_data is 0 after edges R to R + %d and leaves 0 by edge R + %d." % (
            STARTUP_CYCLES - 1, TOP_LOCK_EDGES - 1),
        "   From that edge on, dac_data after edge b equals steady word b mod P at D = 0x000.",
        "3. Then write DELAY_SET. The departure d is the first edge from the rise of that write's cfg_req at which",
        "   dac_data differs from the steady stream. It comes within %d edges of cfg_req rising." % TOP_TIMEOUT,
        "   dac_data after edges d to d + L - 1 equals block d mod P of the write, word by word.",
        "4. From edge d + L on, dac_data equals the steady stream at the new target. The next write waits for edge d + L.",
    ]
    for index, offset in enumerate(tables["offsets"]):
        lines.append("Write %d departs %d edges after the edge that loads its target into the delay line." % (
            index + 1, offset))
    return ["// " + line if line else "//" for line in lines]


def write_top_case(folder, name, seed, targets, note):
    rng = random.Random(seed)
    for _ in range(TOP_SEEDS):
        signal = periodic_signal(rng)
        try:
            tables = top_tables(signal, targets)
            break
        except TopCaseError:
            continue
    else:
        raise RuntimeError("no input for case %s in %d tries" % (name, TOP_SEEDS))
    path = os.path.join(folder, "realtime_top_%s.txt" % name)
    lines = top_header(path, note, tables)
    lines.append("// period, writes, then value, block length and departure offset of each write")
    lines += chunked(top_words(tables)[:2 + 3 * len(targets)])
    lines.append("// input")
    lines += chunked(tables["signal"])
    for level, stream in zip((0,) + tuple(targets), tables["steady"]):
        lines.append("// steady, D = 0x%03X" % level)
        lines += chunked(stream)
    for index, block in enumerate(tables["blocks"]):
        for residue in range(TOP_PERIOD):
            lines.append("// write %d, d mod P = %d" % (index + 1, residue))
            lines += chunked(block[residue])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    words = top_layout(targets, tables["lengths"])["words"]
    print("wrote %s, %d words" % (path, words))
    check_top_case(path, tables, rng)


def chunked(values):
    return [" ".join(hex_field(v, 4) for v in values[i:i + 16]) for i in range(0, len(values), 16)]


def write_top_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, seed, targets, note in TOP_CASES:
        write_top_case(folder, name, seed, targets, note)


# Coefficient table module

def write_rom(path):
    lines = [
        "// Interpolator coefficient table",
        "// Generated by python3 model/realtime.py --rom rtl/pkda_coef_table.sv, do not edit",
        "",
        "module pkda_coef_table (",
        "  input  logic [4:0]       select,",
        "  output logic [7:0][15:0] coefficients",
        ");",
        "",
        "  // look up one set, tap 7 first",
        "  always_comb begin",
        "    case (select)",
    ]
    for index, row in enumerate(TABLE):
        words = ", ".join("16'h%04X" % (c & 0xFFFF) for c in reversed(row))
        lines.append("      5'd%d: coefficients = {%s};" % (index, words))
    lines += [
        "      default: coefficients = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % path)


def print_table():
    print("set  " + " ".join("%7s" % ("tap %d" % k) for k in range(TAPS)))
    for index, row in enumerate(TABLE):
        print("%3d  " % index + " ".join("%7d" % c for c in row))


def print_trace(start, end):
    # Print which samples and coefficients formed each output of a slew
    # down through one falling step and up through one rising step.
    stimulus = sine_stimulus(end, 0.01, 0.0, 1000, ((0, 0x022), (120, 0x01E), (200, 0x022)))
    rows = run(stimulus)
    print("edge  delay_now  dac_data  set  delay  samples tap 0..7")
    for edge in range(start, end):
        outputs = rows[edge][1]
        record = outputs["record"]
        indices, select, delay = record
        print("%4d  %9s  %8d  %3d  %5s  %s" % (
            edge, "0x%03X" % outputs["delay_now"], outputs["dac_data"], select,
            "0x%03X" % delay, " ".join(str(i) for i in indices)))


def main():
    parser = argparse.ArgumentParser(description="Real-time path reference model")
    parser.add_argument("--write", metavar="FOLDER", help="write the test cases into FOLDER")
    parser.add_argument("--write-top", metavar="FOLDER", help="write only the top-level cases into FOLDER")
    parser.add_argument("--rom", metavar="FILE", help="write the coefficient table module")
    parser.add_argument("--bound", action="store_true", help="compute the falling-step error bound")
    parser.add_argument("--table", action="store_true", help="print the coefficient table")
    parser.add_argument("--trace", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="print the windows of the edges FIRST to LAST of a short slew")
    arguments = parser.parse_args()
    if not (arguments.write or arguments.write_top or arguments.rom or arguments.bound or arguments.table
            or arguments.trace):
        parser.error("nothing to do")
    if arguments.table:
        print_table()
    if arguments.rom:
        write_rom(arguments.rom)
    if arguments.write:
        write_cases(arguments.write)
        write_top_cases(arguments.write)
    if arguments.write_top:
        write_top_cases(arguments.write_top)
    if arguments.trace:
        print_trace(*arguments.trace)
    if arguments.bound and not error_bound(print):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
