#!/usr/bin/env python3
# Interpolator delay over a fitted harmonic range

import argparse
import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import realtime  # noqa: E402

TURN = 256


# Unwrapped phase of coefficient set f at each harmonic of a range
def set_phases(phase, first, last):
    coefficients = realtime.TABLE[phase]
    phases = []
    for harmonic in range(first, last + 1):
        response = sum(value * cmath.exp(-2j * math.pi * harmonic * tap / TURN)
                       for tap, value in enumerate(coefficients))
        angle = cmath.phase(response)
        if phases:
            step = angle - phases[-1]
            step -= 2 * math.pi * round(step / (2 * math.pi))
            angle = phases[-1] + step
        phases.append(angle)
    return phases


# Delay of set f in 1/16 sample beyond the centre tap, fitted as the analyzer
# fits the phase slope: weights 2j - (N - 1) over the range's N harmonics
def fitted_lag(phase, first, last):
    phases = set_phases(phase, first, last)
    count = len(phases)
    weights = [2 * index - (count - 1) for index in range(count)]
    slope = sum(w * p for w, p in zip(weights, phases)) / sum(w * w for w in weights) * 2
    return -slope * TURN / (2 * math.pi) * 16 - 16 * realtime.CENTRE_TAP


# Change of the fitted lag for one sixteenth more of D, at each fine phase
def lag_slopes(first, last):
    lags = [fitted_lag(phase, first, last) for phase in range(realtime.PHASES)]
    return [(lags[(phase + 1) % 16] + (16 if phase == 15 else 0)) - lags[phase] for phase in range(realtime.PHASES)]


def main():
    parser = argparse.ArgumentParser(description="Delay of the interpolator's coefficient sets over harmonic ranges")
    parser.add_argument("--range", nargs=2, type=int, action="append", metavar=("FIRST", "LAST"),
                        help="harmonic range to fit, as many as you like")
    args = parser.parse_args()
    ranges = args.range or [(1, 127), (1, 80), (60, 61), (80, 81), (80, 100), (90, 91), (100, 110), (126, 127)]
    for first, last in ranges:
        if not 1 <= first < last <= 127:
            print(f"steer_range: ERROR, range {first} to {last} must lie within 1 to 127 with two harmonics at least")
            sys.exit(2)
        departures = [fitted_lag(phase, first, last) - phase for phase in range(realtime.PHASES)]
        slopes = lag_slopes(first, last)
        worst = max(range(realtime.PHASES), key=lambda phase: abs(departures[phase]))
        print(f"steer_range: harmonics {first} to {last}: departure of set f from f/16 sample, in 1/16 sample: "
              + " ".join(f"{phase}:{departures[phase]:+.2f}" for phase in range(realtime.PHASES)))
        print(f"steer_range: harmonics {first} to {last}: largest departure {departures[worst]:+.2f} at f = {worst}, "
              f"lag per sixteenth of D {min(slopes):.2f} to {max(slopes):.2f}")


if __name__ == "__main__":
    main()
