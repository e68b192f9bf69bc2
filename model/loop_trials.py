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
# A late entry of None draws the delays, and a period of None the rate, per signal (see draw()).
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
    "ends, noise": (None, 2.0, 500, 400, 8, 212000, 10, 2000),
    "one acquiring": ([1.307, 1.298, 1.267, 1.243], 2 / (1 - 403e-6), 0, 100, 1, 140000, 4, 2000),
    "slow, drawn": (None, None, None, None, None, 120000, 40, 2000),
    "wide low": ([0.7, 0.8, 0.9, 1.2], 2.0, 500, 400, 8, 40000, 24, 2000),
    "end, reference's symbol": ([1.581, 2.168, 1.746, 1.448], 2.0, 500, 400, 8, 100000, 24, 2000),
    "end, reference's symbol 2": ([1.716, 1.382, 2.227, 2.122], 2.0, 500, 400, 8, 100000, 40, 2000),
    "spread, drawn": (None, None, 500, 400, 8, 100000, 40, 2000),
    "slow, close": ([0.755, 0.759, 0.801, 0.780], 2.00049, 500, 100, 1, 120000, 12, 2000),
    "slow, close, drawn": (None, None, None, 100, 1, 120000, 40, 2000),
}

# Words after which "ends, noise" judges every stream as locked.
LOCKED_AFTER = 10000

# Updates before a symbol within which a join can have moved it (the update to east-word delay in symbols, with
# room to spare).
STEP_UPDATES = 16


def draw(kind, seed):
    """Delays, period, preamble, gains and noise of one signal. "ends, noise" puts every lock point at an end
    of the trackers' range (1 + c + 0.001k samples late, c within +-0.002) with noise of 0.1 to 0.2 level
    units; "slow, drawn" takes 10 to 500 ppm slow, any common delay with antennas up to 0.1 sample apart,
    gains 400/8 or 100/1, preamble or none; "spread, drawn" antennas 0.2 to 0.9 sample apart anywhere within two
    samples, no rate offset or 10 to 500 ppm slow; "slow, close, drawn" 188 to 357 ppm slow, antennas up to 0.1
    sample apart anywhere from 0 to 2.1 samples late, preamble or none."""
    late, period, preamble, kp, ki = KINDS[kind][:5]
    rng = np.random.default_rng(1000 * (list(KINDS).index(kind) + 1) + seed)
    noise = 0.0
    if kind == "ends, noise":
        common = -0.002 + 0.004 * rng.random()
        late = [1 + common + 0.001 * k for k in range(4)]
        noise = 0.1 + 0.1 * rng.random()
    elif kind == "slow, drawn":
        period = 2 / (1 - (10 + 490 * rng.random()) * 1e-6)
        base = 3 * rng.random() - 0.5
        late = [base + 0.1 * rng.random() for _ in range(4)]
        kp, ki = [(400, 8), (100, 1)][rng.integers(2)]
        preamble = [0, 500][rng.integers(2)]
    elif kind == "spread, drawn":
        period = 2.0 if rng.integers(2) else 2 / (1 - (10 + 490 * rng.random()) * 1e-6)
        spread = 0.2 + 0.7 * rng.random()
        base = (2 - spread) * rng.random()
        late = [base + spread * rng.random() for _ in range(4)]
    elif kind == "slow, close, drawn":
        period = 2 / (1 - (188 + 169 * rng.random()) * 1e-6)
        base = 2.0 * rng.random()
        late = [base + 0.1 * rng.random() for _ in range(4)]
        preamble = [0, 500][rng.integers(2)]
    return late, period, preamble, kp, ki, noise


# MODEL VARIANTS
VARIANTS = {"current": []}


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
def signal(seed, late, period, preamble, cycles, noise=0.0):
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
        received = np.zeros(cycles, dtype=complex)
        for start in range(0, cycles, 20000):
            part = slice(start, start + 20000)
            received[part] = np.sum(raised_cosine(time[part, None] - nearest[part])
                                    * values[k, nearest[part] - first], axis=1)
        if noise:
            received = received + noise * (rng.standard_normal(cycles) + 1j * rng.standard_normal(cycles))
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


def locked_from(right, window=500, share=0.9):
    """Index of the first symbol from which every window of the stream's decisions is at least share right,
    or None."""
    mean = np.convolve(right.astype(float), np.ones(window) / window, mode="valid")
    bad = np.flatnonzero(mean < share)
    start = int(bad[-1]) + 1 if len(bad) else 0
    return start if start < len(mean) else None


def trial(job):
    variant, kind, seed, folder = job
    model = load_model(variant, folder)
    cycles, checked = KINDS[kind][5], KINDS[kind][7]
    late, period, preamble, kp, ki, noise = draw(kind, seed)
    words, levels, first = signal(seed, late, period, preamble, cycles, noise)
    lines = [(0xF, [int(words[k, i]) for k in range(4)]) for i in range(cycles)]
    config = model.Config()
    config.kp = [kp] * 4
    config.ki = [ki] * 4
    config.coef = [[[(2047 if a == k and t == 0 else 0, 0) for t in range(model.TAPS)] for a in range(4)]
                   for k in range(4)]
    result = model.run(config, lines)
    numbers = np.array(symbol_numbers(result.symbols, late, period))
    right = np.array([[tuple(symbol.soft[k][2:]) == tuple(levels[k, number[k] - first]) for k in range(4)]
                      for symbol, number in zip(result.symbols, numbers)])
    last = numbers[-checked:]
    apart = int(np.sum(np.ptp(last, axis=1) > 0))
    worst = int(right[-checked:].sum(axis=0).min())
    later = numbers[len(numbers) // 4:]
    jumps = int(np.sum(np.any(np.diff(later, axis=0) != 1, axis=1)))
    # Steps other than one symbol on each stream after it locked: from word LOCKED_AFTER with noise, else from
    # the start of its last stretch of right decisions.
    starts = [LOCKED_AFTER] * 4 if noise else [locked_from(right[:, k]) for k in range(4)]
    lost = [None if start is None else int(np.sum(np.diff(numbers[start:, k]) != 1)) for start, k in
            zip(starts, range(4))]
    # Steps other than one symbol of a stream whose lock flag has been set, from the update that set it, while
    # the four streams lay on one symbol and no antenna lay at the lower end in the updates that can have made
    # the step (rule 2 lifts the four on one symbol when the end stops one).
    if len(result.locks) != len(result.symbols):
        raise ValueError(f"{kind} {seed}: {len(result.locks)} loop updates for {len(result.symbols)} symbols")
    flagged = [next((index for index, (_, locked, _) in enumerate(result.locks) if locked[k]), None)
               for k in range(4)]
    floor = np.array([min(trackers) == model.PHASE_MIN for _, trackers in result.updates])
    near_floor = np.convolve(floor, np.ones(STEP_UPDATES), mode="full")[:len(floor)] > 0
    together = sum(int(np.sum((np.diff(numbers[first:, k]) != 1) & (np.ptp(numbers[first:-1], axis=1) == 0)
                              & ~near_floor[first:-1]))
                   for first, k in zip(flagged, range(4)) if first is not None)
    trackers = result.updates[-1][1]
    ends = sum(t in (model.PHASE_MIN, model.PHASE_MAX) for t in trackers)
    return variant, kind, seed, trackers, result.skips, ends, apart, worst, jumps, starts, lost, together


def main():
    parser = argparse.ArgumentParser(description="Lock, symbol alignment and symbol continuity of the four loops "
                                                 "on the reference model before and after a change.")
    parser.add_argument("--before", default="1487cd5", help="commit whose model is the one before the change")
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
    print("variant, kind, seed, trackers, skips, antennas at an end, judged symbols with the streams apart, right "
          "decisions of the worst stream there, steps other than one symbol in the last three quarters, symbol "
          "from which each stream counts as locked, steps other than one symbol on each stream after that, such "
          "steps of a stream with its lock flag set while the four streams lay on one symbol and no antenna at the "
          "lower end")
    for row in results:
        print(", ".join(str(value) for value in row))
    print()
    print("variant, kind, signals on one symbol and locked (at least 90% of the worst stream's judged decisions "
          "right), signals with steps other than one symbol in the last three quarters, signals with a stream "
          "that never locks, signals with a locked stream that loses or repeats a symbol more than once, "
          "most steps on one locked stream, signals with such a step while the four lay on one symbol and no "
          "antenna at the lower end")
    for kind in args.kinds:
        for variant in variants:
            rows = [r for r in results if r[0] == variant and r[1] == kind]
            good = sum(r[6] == 0 and r[7] >= KINDS[kind][7] * 9 // 10 for r in rows)
            stepped = sum(r[8] > 0 for r in rows)
            unlocked = sum(None in r[10] for r in rows)
            limit = 0 if kind == "ends, noise" else 1
            losing = sum(any(lost is not None and lost > limit for lost in r[10]) for r in rows)
            most = max((lost for r in rows for lost in r[10] if lost is not None), default=0)
            together = sum(r[11] > 0 for r in rows)
            print(f"{variant}, {kind}, {good} of {len(rows)}, {stepped}, {unlocked}, {losing}, {most}, {together}")


if __name__ == "__main__":
    main()
