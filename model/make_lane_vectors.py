#!/usr/bin/env python3
# Findlay-TXEQ lane vector writer

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import txeq_model as model  # noqa: E402

SET_WINDOWS = 16
RANDOM_SETS = 12
TAP_MIN = -(1 << (model.TAP_BITS - 1))
TAP_MAX = (1 << (model.TAP_BITS - 1)) - 1
OFFSET_MIN = -(1 << (model.OFFSET_BITS - 1))
OFFSET_MAX = (1 << (model.OFFSET_BITS - 1)) - 1
RESERVED_BITS = model.TAP_SET_BITS - 2 * model.TAPS_PER_PATH * model.TAP_BITS - model.OFFSET_BITS


def clamp(value):
    return max(-128, min(127, value))


def random_window(generator, kind):
    if kind == "gauss":
        samples = [clamp(round(generator.gauss(0, 40))) for _ in range(model.WINDOW_SAMPLES)]
    elif kind == "uniform":
        samples = [generator.randint(-128, 127) for _ in range(model.WINDOW_SAMPLES)]
    elif kind == "high":
        samples = [127] * model.WINDOW_SAMPLES
    elif kind == "low":
        samples = [-128] * model.WINDOW_SAMPLES
    elif kind == "alternate":
        samples = [127 if index % 2 else -128 for index in range(model.WINDOW_SAMPLES)]
    else:
        samples = [generator.choice((-128, 127)) for _ in range(model.WINDOW_SAMPLES)]
    return model.make_window(samples)


def impulse_window(generator, position):
    samples = [0] * model.WINDOW_SAMPLES
    samples[position] = generator.choice((-128, 127, generator.randint(-127, 126) or 1))
    return model.make_window(samples)


# Windows for each kind of tap set

def impulse_windows(generator):
    windows = [impulse_window(generator, position) for position in range(model.WINDOW_SAMPLES)]
    while len(windows) < SET_WINDOWS:
        windows.append(random_window(generator, "uniform"))
    return windows


def small_windows(generator):
    windows = []
    for _ in range(SET_WINDOWS):
        samples = [generator.randint(-8, 8) for _ in range(model.WINDOW_SAMPLES)]
        windows.append(model.make_window(samples))
    return windows


def mixed_windows(generator):
    kinds = ["gauss"] * 6 + ["uniform"] * 4 + ["high", "low", "alternate", "extreme", "extreme", "gauss"]
    return [random_window(generator, kind) for kind in kinds[:SET_WINDOWS]]


def reserved(generator):
    return generator.getrandbits(RESERVED_BITS)


def main():
    parser = argparse.ArgumentParser(description="write the Findlay-TXEQ lane test vectors")
    parser.add_argument("--out", default="tests/cases", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=20240719)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    zero = [0] * model.TAPS_PER_PATH
    cases = []

    # Add unity gain on each tap, to pin every tap to its sample
    for path in ("e", "o"):
        for index in range(model.TAPS_PER_PATH):
            taps = model.unity_taps(path, index)
            taps |= reserved(generator) << (model.TAP_SET_BITS - RESERVED_BITS)
            cases.append((f"unity {path}[{index}]", taps, impulse_windows(generator)))

    # Add rounding of halves and the offset's sixteenths
    for gain in (64, -64, 128, -128):
        cases.append((f"e[0] = {gain}, rounding", model.unity_taps("e", 0, gain=gain), small_windows(generator)))
    for offset in (8, -8, 24, -24, OFFSET_MAX, OFFSET_MIN):
        cases.append((f"offset {offset}", model.make_taps(zero, zero, offset, reserved(generator)),
                      small_windows(generator)))

    # Add the extreme codes, which saturate both ways
    for value in (TAP_MAX, TAP_MIN):
        for offset in (0, OFFSET_MAX, OFFSET_MIN):
            taps = model.make_taps([value] * model.TAPS_PER_PATH, [value] * model.TAPS_PER_PATH, offset,
                                   reserved(generator))
            cases.append((f"every tap {value}, offset {offset}", taps, mixed_windows(generator)))
    cases.append(("alternating extremes", model.make_taps([TAP_MAX, TAP_MIN] * 2, [TAP_MIN, TAP_MAX] * 2, 0,
                                                          reserved(generator)), mixed_windows(generator)))

    # Add full-range sets, so every Booth digit takes every value
    for _ in range(RANDOM_SETS):
        even = [generator.randint(TAP_MIN, TAP_MAX) for _ in range(model.TAPS_PER_PATH)]
        odd = [generator.randint(TAP_MIN, TAP_MAX) for _ in range(model.TAPS_PER_PATH)]
        offset = generator.randint(OFFSET_MIN, OFFSET_MAX)
        cases.append(("full-range set", model.make_taps(even, odd, offset, reserved(generator)),
                      mixed_windows(generator)))

    # Add small sets near unity, as in service
    for _ in range(RANDOM_SETS):
        even = [generator.randint(-96, 96) for _ in range(model.TAPS_PER_PATH)]
        odd = [generator.randint(-96, 96) for _ in range(model.TAPS_PER_PATH)]
        even[0] = generator.randint(160, 320)
        cases.append(("service set", model.make_taps(even, odd, generator.randint(-160, 160), reserved(generator)),
                      mixed_windows(generator)))

    # Run the model over every window
    outputs = [[model.lane_output(window, taps) for window in windows] for _, taps, windows in cases]
    saturated = sum(sample in (-128, 127) for line in outputs for dac in line for sample in model.unpack_output(dac))

    # Write the three files
    os.makedirs(arguments.out, exist_ok=True)
    banner = "// Generated by model/make_lane_vectors.py from model/txeq_model.py, do not edit"
    total = len(cases) * SET_WINDOWS
    files = {
        "lane_taps.hex": ([f"// {len(cases)} lane tap sets, one per line, reserved bits [127:92] drawn at random"]
                          + [f"{taps:032x}" for _, taps, _ in cases]),
        "lane_in.hex": ([f"// {total} windows, {SET_WINDOWS} for each tap set in order, x[i-6] in bits [8i+7:8i]"]
                        + [f"{window:028x}" for _, _, windows in cases for window in windows]),
        "lane_out.hex": ([f"// {total} dac_o words, one for each window, y[0] in bits [7:0]"]
                         + [f"{dac:08x}" for line in outputs for dac in line]),
    }
    for name, lines in files.items():
        path = os.path.join(arguments.out, name)
        with open(path, "w") as handle:
            handle.write("\n".join([banner] + lines) + "\n")
        print(f"wrote {path}: {len(lines) - 1} entries, {os.path.getsize(path)} bytes")
    print(f"{len(cases)} tap sets, {saturated} of {total * model.LANE_OUTPUTS} output samples saturated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
