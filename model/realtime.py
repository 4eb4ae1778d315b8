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
ROUND_SHIFT = 12
STARTUP_CYCLES = 16
LATENCY = 13

PRODUCT_BITS = 28
PAIR_BITS = 29
TOTAL_BITS = 30

SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
DAC_MIN = -(1 << (DAC_BITS - 1))
DAC_MAX = (1 << (DAC_BITS - 1)) - 1

CASE_HEADER_LINES = 4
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


def coefficient_table():
    table = []
    for phase in range(PHASES):
        if phase == 0:
            table.append([COEF_ONE if k == CENTRE_TAP else 0 for k in range(TAPS)])
        else:
            table.append(quantize_set(phase_set(phase)))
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
        self.slew_done = 1
        self.select_pipe = [(0, 0)] * 3
        self.shift_pipe = [1] * 3
        self.write_addr = 0
        self.read_addr = 255
        self.read_pair = 0
        self.memory = [(None, None)] * 256
        self.read_out = [(None, None)]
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
        # Return the delay, coefficient set and tap shift that the next edge
        # loads. The shift is 0 at a rising coarse step, where the newest
        # sample repeats, and 2 at a falling one, where two samples enter.
        delay = self.delay
        target = self.target
        if delay < target:
            return delay + 1, (delay + 1) & 15, int(delay & 15 != 15)
        if delay > target:
            return delay - 1, (delay - 1) & 15, 2 if delay & 15 == 0 else 1
        return delay, delay & 15, 1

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

        # shift the tap line by zero, one or two samples, load the coefficients
        shift = self.shift_pipe[2]
        if shift == 0:
            taps = list(self.taps)
        elif shift == 1:
            taps = [(None, None), self.tap_sample] + self.taps[1:TAPS - 1]
        else:
            assert len(self.read_out) == 2, "falling step without a sample pair"
            taps = [(None, None), self.read_out[1], self.tap_sample] + self.taps[1:TAPS - 2]
        coef = list(TABLE[self.select_pipe[2][0]])
        window_tag = self.select_pipe[2]

        # delay memory, written one edge after capture and read one edge later
        # A falling coarse step reads the sample behind the newest one as well.
        assert self.read_addr != self.write_addr, "read and write of one address"
        tap_sample = self.read_out[0]
        read_out = [self.memory[self.read_addr]]
        if self.read_pair:
            older = (self.read_addr - 1) & 255
            assert older != self.write_addr, "read and write of one address"
            read_out.append(self.memory[older])
        self.memory[self.write_addr] = (self.pu_sample, self.pu_index)
        read_addr = (self.write_addr - (self.delay >> 4)) & 255
        read_pair = int(self.shift_pipe[0] == 2)
        write_addr = (self.write_addr + 1) & 255

        # slew the delay toward the target
        delay, select, shift = self.next_delay_state()
        slew_done = int(delay == self.target)
        select_pipe = [(select, delay)] + self.select_pipe[:2]
        shift_pipe = [shift] + self.shift_pipe[:2]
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
        self.read_pair = read_pair
        self.write_addr = write_addr
        self.delay = delay
        self.slew_done = slew_done
        self.select_pipe = select_pipe
        self.shift_pipe = shift_pipe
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
            "record": self.dac_record,
        }


# Window check

def check_window(record, edge):
    # Check that every output is formed from consecutive samples, the
    # newest one as old as its delay names.
    indices, select, delay = record
    coef = TABLE[select]
    used = [indices[k] for k in range(TAPS) if coef[k] != 0]
    if None in used:
        raise AssertionError("edge %d: window uses unwritten memory" % edge)
    if select != 0:
        assert indices == list(range(indices[0], indices[0] - TAPS, -1)), (edge, indices)
    assert select == delay & 15, (edge, select, delay)
    centre = indices[CENTRE_TAP]
    assert centre == edge - LATENCY - (delay >> 4), (edge, indices, select, delay)
    return centre


# Direct formula

def direct_output(sample, delay_after, edge):
    # Form dac_data after the edge from the sample captured at each edge and
    # delay_now after each edge, both given as functions of the edge.
    if edge < STARTUP_CYCLES:
        return 0
    delay = delay_after(edge - (LATENCY - CENTRE_TAP))
    newest = edge - (LATENCY - CENTRE_TAP) - (delay >> 4)
    total = sum(TABLE[delay & 15][k] * sample(newest - k) for k in range(TAPS))
    return max(DAC_MIN, min(DAC_MAX, (total + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT))


class DirectCheck:
    # Keep a plain history of the pickup samples and of delay_now, and stop
    # on any dac_data word that differs from the direct formula.

    def __init__(self, label):
        self.label = label
        self.samples = [0]
        self.delays = [0]

    def sample(self, index):
        if index < -1:
            raise AssertionError("%s: the direct formula needs sample %d, before reset" % (self.label, index))
        return self.samples[index + 1]

    def delay_after(self, edge):
        return self.delays[max(edge, -1) + 1]

    def check(self, adc_pu_data, delay_now, dac_data):
        self.samples.append(adc_pu_data)
        self.delays.append(delay_now)
        edge = len(self.samples) - 2
        expected = direct_output(self.sample, self.delay_after, edge) & 0xFFFF
        if dac_data & 0xFFFF != expected:
            source = edge - (LATENCY - CENTRE_TAP)
            raise AssertionError("%s: edge %d: dac_data %04x, direct formula %04x (delay_now 0x%03X after edge %d)" % (
                self.label, edge, dac_data & 0xFFFF, expected, self.delay_after(source), source))


def run(stimulus, label="run"):
    path = RealtimePath()
    direct = DirectCheck(label)
    rows = []
    for cycle in stimulus:
        outputs = path.clock(*cycle)
        if outputs["record"] is not None:
            check_window(outputs["record"], path.edge)
        direct.check(cycle[0], outputs["delay_now"], outputs["dac_data"])
        rows.append((cycle, outputs))
    return rows


# Test case files

def hex_field(value, digits):
    return "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


def write_case(folder, name, stimulus, note):
    path = os.path.join(folder, "realtime_%s.txt" % name)
    rows = run(stimulus, path)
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
    print("wrote %s, %d cycles, dac_data as the direct formula on every edge" % (path, len(rows)))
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
    # Drive the target from a schedule of edges and values
    stimulus = []
    target = 0
    pending = list(schedule)
    for n in range(len(pu)):
        while pending and n >= pending[0][0]:
            target = pending.pop(0)[1]
        stimulus.append((pu[n], km[n], turn[n], target, clear[n] if clear else 0))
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

    # Keep the reversals at edges 630, 667 and 906, where release 2.1 met
    # them inside and just after its eight-edge falling steps, so that the
    # stimulus stays the same.
    schedule = [
        (20, 0x0A7),
        (300, 0x041),
        (480, 0x063),
        (600, 0x030),
        (630, 0x070),
        (667, 0x060),
        (900, 0x045),
        (906, 0x060),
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
    return abs(end - start) + 2 * LATENCY


def top_run(signal, writes, edges, shift=0):
    # Run the path on the repeating input, each target landing at its edge,
    # and return the output with the coefficient set and delay that formed it
    path = RealtimePath()
    direct = DirectCheck("top-level run")
    pending = list(writes)
    target = 0
    outputs = []
    for edge in range(edges):
        while pending and pending[0][0] <= edge:
            target = pending.pop(0)[1]
        sample = signal[(edge + shift) % TOP_PERIOD]
        result = path.clock(sample, 0, 0, target, 0)
        direct.check(sample, result["delay_now"], result["dac_data"])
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
    print("checked %s: all %d dac_data words as the direct formula" % (path, check_top_direct(path)))


def chunked(values):
    return [" ".join(hex_field(v, 4) for v in values[i:i + 16]) for i in range(0, len(values), 16)]


def write_top_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, seed, targets, note in TOP_CASES:
        write_top_case(folder, name, seed, targets, note)


# Comparison with an earlier release

class CompareError(Exception):
    pass


def read_case_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("//"):
                rows.append(line.split())
    return rows


def check_case_direct(path):
    # Check every dac_data word of a unit case against the direct formula,
    # formed from the file's own adc_pu_data and delay_now columns
    rows = read_case_rows(path)
    samples = [signed(int(row[0], 16), SAMPLE_BITS) for row in rows]
    delays = [int(row[6], 16) for row in rows]

    def sample(index):
        if index < -1:
            raise CompareError("%s: the direct formula needs sample %d, before reset" % (path, index))
        return 0 if index == -1 else samples[index]

    def delay_after(edge):
        return 0 if edge < 0 else delays[edge]

    for edge, row in enumerate(rows):
        expected = direct_output(sample, delay_after, edge) & 0xFFFF
        if int(row[5], 16) != expected:
            source = edge - (LATENCY - CENTRE_TAP)
            raise CompareError("%s: line %d, edge %d: dac_data %s, direct formula %04x (delay_now 0x%03X after edge %d)" % (
                path, edge + CASE_HEADER_LINES + 1, edge, row[5], expected, delay_after(source), source))
    return len(rows)


def first_falling_step(path):
    previous = 0
    for edge, row in enumerate(read_case_rows(path)):
        delay = int(row[6], 16)
        if previous & 15 == 0 and delay == previous - 1:
            return edge
        previous = delay
    return None


def slewed(start, end, steps):
    if end > start:
        return min(start + steps, end)
    return max(start - steps, end)


def top_sections(words):
    period = words[0]
    writes = words[1]
    targets = [words[2 + 3 * w] for w in range(writes)]
    lengths = [words[3 + 3 * w] for w in range(writes)]
    layout = top_layout(targets, lengths)
    if len(words) != layout["words"]:
        raise CompareError("%d words, the layout gives %d" % (len(words), layout["words"]))
    sections = {"input": words[layout["input"]:layout["input"] + period]}
    for level, start in enumerate(layout["steady"]):
        sections["steady %d" % level] = words[start:start + period]
    for index, start in enumerate(layout["blocks"]):
        sections["write %d" % (index + 1)] = words[2 + 3 * index:5 + 3 * index]
        sections["blocks %d" % (index + 1)] = words[start:start + period * lengths[index]]
    return period, targets, lengths, layout, sections


def check_top_direct(path):
    # Check every steady and block word of a top-level case against the
    # direct formula, with delay_now moving one sixteenth per edge from the
    # departure on
    words = read_top_words(path)
    period, targets, lengths, layout, _ = top_sections(words)
    signal = [signed(w, DAC_BITS) for w in words[layout["input"]:layout["input"] + period]]
    levels = [0] + [min(t, DELAY_MAX) for t in targets]
    origin = period * STARTUP_CYCLES
    checked = 0

    def sample(index):
        return signal[index % period]

    for level, start in enumerate(layout["steady"]):
        for residue in range(period):
            expected = direct_output(sample, lambda edge: levels[level], origin + residue) & 0xFFFF
            if words[start + residue] != expected:
                raise CompareError("%s: word %d, steady stream at D = 0x%03X, b mod P = %d: %04x, direct formula %04x" % (
                    path, start + residue, levels[level], residue, words[start + residue], expected))
            checked += 1
    for index, start in enumerate(layout["blocks"]):
        first, last = levels[index], levels[index + 1]
        for residue in range(period):
            departure = origin + residue
            for position in range(lengths[index]):
                word = start + residue * lengths[index] + position

                def delay_after(edge):
                    return slewed(first, last, edge - departure + LATENCY - CENTRE_TAP + 1)

                expected = direct_output(sample, delay_after, departure + position) & 0xFFFF
                if words[word] != expected:
                    raise CompareError("%s: word %d, write %d, block %d, position %d: %04x, direct formula %04x (D = 0x%03X)" % (
                        path, word, index + 1, residue, position, words[word], expected,
                        delay_after(departure + position - LATENCY + CENTRE_TAP)))
                checked += 1
    return checked


def first_line_difference(earlier, later):
    with open(earlier) as handle:
        old_lines = handle.read().splitlines()
    with open(later) as handle:
        new_lines = handle.read().splitlines()
    for number, (old, new) in enumerate(zip(old_lines, new_lines), start=1):
        if old != new:
            return number, old, new
    if len(old_lines) != len(new_lines):
        number = min(len(old_lines), len(new_lines)) + 1
        return number, "(%d lines)" % len(old_lines), "(%d lines)" % len(new_lines)
    return None


def compare_case(earlier, later):
    rows_old = read_case_rows(earlier)
    rows_new = read_case_rows(later)
    if len(rows_old) != len(rows_new):
        raise CompareError("%s has %d edges, %s has %d" % (earlier, len(rows_old), later, len(rows_new)))

    # same stimulus on every edge
    for edge, (old, new) in enumerate(zip(rows_old, rows_new)):
        if old[:5] != new[:5]:
            raise CompareError("edge %d: inputs differ (%s against %s)" % (edge, " ".join(old[:5]), " ".join(new[:5])))
    print("  inputs: the same on all %d edges" % len(rows_new))

    # first difference against the first falling coarse step
    difference = first_line_difference(earlier, later)
    falling = first_falling_step(later)
    if falling is None:
        print("  first falling coarse step: none")
    else:
        print("  first falling coarse step: edge %d, line %d" % (falling, falling + CASE_HEADER_LINES + 1))
    if difference is None:
        print("  lines: identical")
    else:
        number, old, new = difference
        edge = number - CASE_HEADER_LINES - 1
        print("  lines 1 to %d identical, first difference at line %d, edge %d" % (number - 1, number, edge))
        print("    earlier: %s" % old)
        print("    later:   %s" % new)
        if edge < 0 or falling is None or edge < falling:
            raise CompareError("line %d differs before the first falling coarse step" % number)

    # direct formula on every word
    checked = check_case_direct(later)
    if difference is None:
        print("  direct formula: all %d dac_data words agree" % checked)
    else:
        print("  direct formula: all %d dac_data words agree, %d of them from the first difference on" % (
            checked, checked - (difference[0] - CASE_HEADER_LINES - 1)))


def compare_top(earlier, later):
    _, targets_old, _, _, old = top_sections(read_top_words(earlier))
    _, targets_new, _, _, new = top_sections(read_top_words(later))
    if targets_old != targets_new or old["input"] != new["input"]:
        raise CompareError("the writes or the input differ")
    print("  input and writes: the same (DELAY_SET %s)" % ", ".join("0x%03X" % t for t in targets_new))

    # every section apart from the falling writes must be unchanged
    levels = [0] + targets_new
    for name in new:
        if name.startswith("write") or name.startswith("blocks"):
            index = int(name.split()[1])
            falling = levels[index] < levels[index - 1]
            if old[name] == new[name]:
                state = "the same"
            elif falling:
                state = "changed, %d words against %d" % (len(new[name]), len(old[name]))
            else:
                raise CompareError("%s differs, and write %d is no falling slew" % (name, index))
            print("  %-9s %s%s" % (name, state, " (falling slew)" if falling else ""))
        elif old[name] != new[name]:
            raise CompareError("%s differs" % name)
        else:
            print("  %-9s the same" % name)

    difference = first_line_difference(earlier, later)
    if difference is None:
        print("  lines: identical")
    else:
        number, old_line, new_line = difference
        print("  lines 1 to %d identical, first difference at line %d" % (number - 1, number))
        print("    earlier: %s" % old_line)
        print("    later:   %s" % new_line)

    checked = check_top_direct(later)
    print("  direct formula: all %d dac_data words agree" % checked)


def compare_release(earlier, later):
    print("comparing %s with %s" % (later, earlier))
    with open(later) as handle:
        top = "--write-top" in handle.readline()
    try:
        if top:
            compare_top(earlier, later)
        else:
            compare_case(earlier, later)
    except CompareError as error:
        print("FAIL: %s" % error)
        return False
    print("PASS: %s" % later)
    return True


# Coefficient table module

def write_rom(path):
    lines = [
        "// Interpolator coefficient table",
        "// Generated by python3 model/realtime.py --rom rtl/pkda_coef_table.sv, do not edit",
        "",
        "module pkda_coef_table (",
        "  input  logic [3:0]       select,",
        "  output logic [7:0][15:0] coefficients",
        ");",
        "",
        "  // look up one set, tap 7 first",
        "  always_comb begin",
        "    case (select)",
    ]
    for index, row in enumerate(TABLE):
        words = ", ".join("16'h%04X" % (c & 0xFFFF) for c in reversed(row))
        lines.append("      4'd%d: coefficients = {%s};" % (index, words))
    lines += [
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
    parser.add_argument("--table", action="store_true", help="print the coefficient table")
    parser.add_argument("--compare-release", nargs=2, metavar=("EARLIER", "LATER"),
                        help="compare a case file with the same case of an earlier release and check"
                             " every dac_data word of LATER against the direct formula")
    parser.add_argument("--trace", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="print the windows of the edges FIRST to LAST of a short slew")
    arguments = parser.parse_args()
    if not (arguments.write or arguments.write_top or arguments.rom or arguments.table or arguments.trace
            or arguments.compare_release):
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
    if arguments.compare_release and not compare_release(*arguments.compare_release):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
