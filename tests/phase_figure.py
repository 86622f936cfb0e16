#!/usr/bin/env python3
# Pilot phase figure

import argparse
import cmath
import importlib.util
import math
import os
import random

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODULATIONS = {
    "32APSK": ((46, 131, 243), (4, 12, 16)),
    "64APSK": ((35, 84, 150, 243), (4, 12, 20, 28)),
}
DATA_WORDS = 14
PILOT_WORDS = 2


def load_model(path):
    spec = importlib.util.spec_from_file_location("jaluit_eq_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Mean symbol energy of the stream, pilots included, in units of the symbol's last bit squared
def stream_energy(radii, counts):
    data = sum(count * radius ** 2 for radius, count in zip(radii, counts)) / sum(counts)
    return (DATA_WORDS * data + PILOT_WORDS * radii[0] ** 2) / (DATA_WORDS + PILOT_WORDS)


# Filter output y (12 bits, 10 fractional) of one pilot symbol
def pilot_symbol(model, rng, radius, phase, sigma):
    value = radius * cmath.exp(1j * (math.pi / 4 + phase))
    value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
    return (model.saturate(math.floor(4 * value.real + 0.5), 12),
            model.saturate(math.floor(4 * value.imag + 0.5), 12))


# Error of the error lane, from y at lane phase 0
def error_lane(model, y_real, y_imag):
    _, _, accumulated = model.vector_iterations(model.vector_start(y_real, y_imag), 0, 10)
    return model.lane_error(model.vector_angle(accumulated, 0))


# Error of the other lane, from z of the rotator at table index 0
def other_lane(model, y_real, y_imag):
    cos, sin = model.cosine(0), model.sine(0)
    z_real = model.saturate(model.round_shift(y_real * cos + y_imag * sin, 10), 10)
    z_imag = model.saturate(model.round_shift(y_imag * cos - y_real * sin, 10), 10)
    _, _, accumulated = model.vector_iterations(model.pilot_start(z_real, z_imag), 0, model.PILOT_ITERATIONS)
    return model.pilot_error(accumulated)


# RMS with its 95% interval, from the mean square and its standard error
def summary(errors):
    count = len(errors)
    squares = [error * error for error in errors]
    mean_square = sum(squares) / count
    spread = math.sqrt(sum((square - mean_square) ** 2 for square in squares) / (count - 1) / count)
    low = math.sqrt(max(mean_square - 1.96 * spread, 0.0))
    high = math.sqrt(mean_square + 1.96 * spread)
    return math.sqrt(mean_square), low, high, sum(errors) / count


def measure(model, name, snr_db, fields, seed, true_range_deg):
    radii, counts = MODULATIONS[name]
    sigma = math.sqrt(stream_energy(radii, counts) / 10 ** (snr_db / 10) / 2)
    rng = random.Random(seed)
    one_lane = []
    both_lanes = []
    for field in range(fields):
        phase = math.radians(rng.uniform(-true_range_deg, true_range_deg))

        # Measure both pilot words, error lane 0 then 1
        errors = []
        means = []
        for word in range(PILOT_WORDS):
            symbols = [pilot_symbol(model, rng, radii[0], phase, sigma) for _ in range(2)]
            error = error_lane(model, *symbols[word % 2])
            errors.append(error)
            means.append(model.pilot_mean(error, other_lane(model, *symbols[1 - word % 2])))

        # Compare the mean error of the field with the true phase
        one_lane.append(sum(errors) / PILOT_WORDS * 360 / 1024 - math.degrees(phase))
        both_lanes.append(sum(means) / PILOT_WORDS * 360 / 1024 - math.degrees(phase))
        if (field + 1) % (fields // 4) == 0:
            print("  %s: %d of %d fields" % (name, field + 1, fields), flush=True)
    return summary(one_lane), summary(both_lanes)


def main():
    parser = argparse.ArgumentParser(description="RMS error of the pilot phase estimate of one pilot field.")
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "jaluit_eq_model.py"))
    parser.add_argument("--fields", type=int, default=100000)
    parser.add_argument("--snr", type=float, default=20.0, help="symbol energy over noise in dB")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--range", type=float, default=5.0, help="true phase drawn within this many degrees")
    args = parser.parse_args()
    if args.fields < 100:
        raise SystemExit("at least 100 fields are needed")
    if not os.path.exists(args.model):
        raise SystemExit("reference model %s not found" % args.model)
    model = load_model(args.model)

    print("pilot phase figure: %d fields at %.1f dB, seed %d" % (args.fields, args.snr, args.seed), flush=True)
    rows = []
    for name in MODULATIONS:
        print("measuring %s" % name, flush=True)
        rows.append((name,) + measure(model, name, args.snr, args.fields, args.seed, args.range))

    # Report both estimators side by side
    print("RMS error in degrees, 95% interval in parentheses, and the mean error")
    print("%-8s %-36s %-36s %s" % ("", "one lane (release 1.1)", "both lanes", "ratio"))
    for name, one_lane, both_lanes in rows:
        cells = ["%.2f (%.2f to %.2f), mean %+.2f" % figure for figure in (one_lane, both_lanes)]
        print("%-8s %-36s %-36s %.3f" % (name, cells[0], cells[1], both_lanes[0] / one_lane[0]))


if __name__ == "__main__":
    main()
