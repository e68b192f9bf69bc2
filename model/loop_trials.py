import argparse
import importlib.util
import subprocess
import sys
import tempfile
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent
ROLLOFF = 0.35

# KINDS
# Name: samples late per antenna, samples a symbol, preamble symbols, KP, KI, cycles, signals, symbols judged.
KINDS = {
    "A": ([0.97, 0.99, 1.01, 1.03], 2.0, 500, 400, 8, 40000, 24, 2000),
    "B": ([0.30, 0.32, 0.34, 0.36], 2.0, 0, 400, 8, 40000, 40, 2000),
    "B slow": ([0.30, 0.32, 0.34, 0.36], 2.0001, 0, 400, 8, 70000, 40, 2000),
    "one sample": ([1.0, 1.0, 1.0, 1.0], 2.0, 500, 400, 8, 40000, 24, 2000),
    "wide": ([0.9, 1.0, 1.1, 1.2], 2.0, 500, 400, 8, 40000, 24, 2000),
    "2.1 A": ([0.30, 0.32, 0.34, 0.36], 2.0001, 0, 400, 8, 100000, 12, 2000),
    "2.1 B": ([0.30, 0.32, 0.34, 0.36], 2.0002, 500, 100, 1, 100000, 12, 2000),
    "drift 8k": ([0.30, 0.32, 0.34, 0.36], 2.001, 0, 400, 8, 8000, 40, 1000),
    "drift 16k": ([0.30, 0.32, 0.34, 0.36], 2.001, 0, 400, 8, 16000, 40, 1000),
}

# MODEL VARIANTS
# "join alone" is the current model with the integrator's floor and the join's integrator
# condition put back to what release 2.1 had.
FLOOR_LINES = ("integrator[a] = saturate(integrator[a] + config.ki[a] * error, 32)\n"
               "            if tracker[a] == PHASE_MIN:\n"
               "                integrator[a] = max(0, integrator[a])\n",
               "if not (tracker[a] == PHASE_MIN and error < 0):\n"
               "                integrator[a] = saturate(integrator[a] + config.ki[a] * error, 32)\n")
VARIANTS = {
    "current": [],
    "join alone": [FLOOR_LINES, ("JOIN_DISTANCE and integrator[a] >= 0)", "JOIN_DISTANCE)"),
                   ("stuck and integrator[a] >= 0)", "stuck)")],
}


def model_source(variant, before):
    if variant == "before":
        return subprocess.run(["git", "show", f"{before}:model/jtr_model.py"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
    text = (ROOT / "model" / "jtr_model.py").read_text()
    for old, new in VARIANTS[variant]:
        if text.count(old) != 1:
            raise ValueError(f"variant {variant}: '{old}' is not in the model exactly once")
        text = text.replace(old, new)
    return text


def model_path(variant, folder):
    return Path(folder) / f"model_{variant.replace(' ', '_')}.py"


def write_model(variant, before, folder):
    text = model_source(variant, before).replace(
        'PACKAGE = ROOT / "rtl" / "jtr_pkg.sv"', f'PACKAGE = Path("{ROOT / "rtl" / "jtr_pkg.sv"}")')
    model_path(variant, folder).write_text(text)


def load_model(variant, folder):
    path = model_path(variant, folder)
    spec = importlib.util.spec_from_file_location(path.stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def raised_cosine(t):
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    shape = np.where(singular, np.pi / 4, np.cos(np.pi * ROLLOFF * t) / np.where(singular, 1.0, denominator))
    return np.sinc(t) * shape


# SIGNAL
# Antenna k carries stream k alone and is sampled late[k] samples late.
def signal(seed, late, period, preamble, cycles):
    rng = np.random.default_rng(seed)
    symbols = int(cycles / period) + 80
    levels = rng.integers(0, 16, (4, symbols, 2))
    if preamble:
        levels[:, :preamble + 20] = np.where(levels[:, :preamble + 20] >= 8, 15, 0)
    values = (2 * levels[..., 0] - 15) + 1j * (2 * levels[..., 1] - 15)
    first = -20
    numbers = np.arange(cycles)
    span = np.arange(-16, 17)
    words = np.zeros((4, cycles), dtype=np.int64)
    for k in range(4):
        time = (numbers + late[k]) / period
        nearest = np.floor(time).astype(int)[:, None] + span[None, :]
        received = np.sum(raised_cosine(time[:, None] - nearest) * values[k, nearest - first], axis=1)
        scaled = np.rint(64 * received)
        real = np.clip(scaled.real, -2048, 2047).astype(int)
        imaginary = np.clip(scaled.imag, -2048, 2047).astype(int)
        words[k] = ((real & 0xFFF) << 12) | (imaginary & 0xFFF)
    return words, levels, first


# LOCK
# The transmitted symbol nearest each stream's interpolation point, for every symbol made.
def symbol_numbers(symbols, late, period):
    return [[round((symbol.centre[k] + symbol.tau[k] / 4096 + late[k]) / period) for k in range(4)]
            for symbol in symbols]


def trial(job):
    variant, kind, seed, folder = job
    model = load_model(variant, folder)
    late, period, preamble, kp, ki, cycles, _, checked = KINDS[kind]
    words, levels, first = signal(seed, late, period, preamble, cycles)
    lines = [(0xF, [int(words[k, i]) for k in range(4)]) for i in range(cycles)]
    config = model.Config()
    config.kp = [kp] * 4
    config.ki = [ki] * 4
    config.coef = [[[(2047 if a == k and t == 0 else 0, 0) for t in range(model.TAPS)] for a in range(4)]
                   for k in range(4)]
    result = model.run(config, lines)
    numbers = symbol_numbers(result.symbols, late, period)
    last = list(zip(result.symbols[-checked:], numbers[-checked:]))
    apart = sum(len(set(number)) > 1 for _, number in last)
    right = min(sum(tuple(symbol.soft[k][2:]) == tuple(levels[k, number[k] - first]) for symbol, number in last)
                for k in range(4))
    later = numbers[len(numbers) // 4:]
    jumps = sum(any(b[k] != a[k] + 1 for k in range(4)) for a, b in zip(later, later[1:]))
    trackers = result.updates[-1][1]
    ends = sum(t in (model.PHASE_MIN, model.PHASE_MAX) for t in trackers)
    return variant, kind, seed, trackers, result.skips, ends, apart, right, jumps


def main():
    parser = argparse.ArgumentParser(description="Lock and symbol alignment of the four loops on the reference "
                                                 "model before and after the join of the antennas.")
    parser.add_argument("--before", default="4f9463a", help="commit whose model is the one before the mend")
    parser.add_argument("--kinds", nargs="*", default=list(KINDS))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    variants = ["before"] + list(VARIANTS)
    with tempfile.TemporaryDirectory() as folder:
        for variant in variants:
            write_model(variant, args.before, folder)
        jobs = [(v, kind, seed, folder) for kind in args.kinds for v in variants
                for seed in range(1, KINDS[kind][6] + 1)]
        with Pool(args.jobs) as pool:
            results = pool.map(trial, jobs)
    print("variant, kind, seed, trackers, skips, antennas at an end, symbols judged (the last 2,000, or 1,000 in "
          "the drift kinds) with the streams apart, right decisions of the worst stream there, steps other than one "
          "symbol in the last three quarters")
    for row in results:
        print(", ".join(str(value) for value in row))
    print()
    print("variant, kind, signals on one symbol and locked (at least 90% of the worst stream's judged decisions "
          "right), signals with steps other than one symbol in the last three quarters")
    for kind in args.kinds:
        for variant in variants:
            rows = [r for r in results if r[0] == variant and r[1] == kind]
            good = sum(r[6] == 0 and r[7] >= KINDS[kind][7] * 9 // 10 for r in rows)
            stepped = sum(r[8] > 0 for r in rows)
            print(f"{variant}, {kind}, {good} of {len(rows)}, {stepped}")


if __name__ == "__main__":
    main()
