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
CYCLES = 100000
CHECKED = 2000

# CASES
# A: no preamble, 50 ppm slow, KP 400, KI 8. B: 500 symbols of corner points, 100 ppm slow, KP 100, KI 1.
CASES = {"A": (2.0001, 0, 400, 8), "B": (2.0002, 500, 100, 1)}

# MODEL VARIANTS
# Each mend alone is the current model with the other one's line put back as it was.
WINDUP_LINE = "if not (tracker[a] == PHASE_MIN and error < 0):"
SKIP_LINES = ("or PHASE_MAX in targets))", "(skip and q >= SKIP_THRESHOLD)")
VARIANTS = {
    "current": [],
    "integrator held only": [(SKIP_LINES[0], "))"), (SKIP_LINES[1], "skip")],
    "skip at the upper end only": [(WINDUP_LINE, "if True:")],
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
# Antenna k carries stream k alone and is sampled 0.30 + 0.02 k samples late.
def signal(seed, period, preamble):
    rng = np.random.default_rng(seed)
    symbols = int(CYCLES / period) + 80
    levels = rng.integers(0, 16, (4, symbols, 2))
    if preamble:
        levels[:, :preamble + 20] = np.where(levels[:, :preamble + 20] >= 8, 15, 0)
    values = (2 * levels[..., 0] - 15) + 1j * (2 * levels[..., 1] - 15)
    first = -20
    numbers = np.arange(CYCLES)
    span = np.arange(-16, 17)
    words = np.zeros((4, CYCLES), dtype=np.int64)
    for k in range(4):
        time = (numbers + 0.30 + 0.02 * k) / period
        nearest = np.floor(time).astype(int)[:, None] + span[None, :]
        received = np.sum(raised_cosine(time[:, None] - nearest) * values[k, nearest - first], axis=1)
        scaled = np.rint(64 * received)
        real = np.clip(scaled.real, -2048, 2047).astype(int)
        imaginary = np.clip(scaled.imag, -2048, 2047).astype(int)
        words[k] = ((real & 0xFFF) << 12) | (imaginary & 0xFFF)
    return words, levels, first


# DECISIONS
# The last CHECKED symbols of each stream against the levels sent, at the best of 81 alignments.
def right_decisions(model_symbols, levels, first, period):
    worst = CHECKED
    for k in range(4):
        decided = np.array([(symbol.soft[k][2], symbol.soft[k][3]) for symbol in model_symbols[-CHECKED:]])
        start = model_symbols[-CHECKED]
        guess = int(round((start.centre[k] + start.tau[k] / 4096 + 0.30 + 0.02 * k) / period)) - first
        best = 0
        for offset in range(-40, 41):
            index = guess + offset
            if 0 <= index and index + CHECKED <= levels.shape[1]:
                best = max(best, int(np.sum(np.all(decided == levels[k, index:index + CHECKED], axis=1))))
        worst = min(worst, best)
    return worst


def trial(job):
    variant, case, seed, folder = job
    model = load_model(variant, folder)
    period, preamble, kp, ki = CASES[case]
    words, levels, first = signal(seed, period, preamble)
    lines = [(0xF, [int(words[k, i]) for k in range(4)]) for i in range(CYCLES)]
    config = model.Config()
    config.kp = [kp] * 4
    config.ki = [ki] * 4
    config.coef = [[[(2047 if a == k and t == 0 else 0, 0) for t in range(model.TAPS)] for a in range(4)]
                   for k in range(4)]
    result = model.run(config, lines)
    trackers = result.updates[-1][1]
    stuck = sum(t in (model.PHASE_MIN, model.PHASE_MAX) for t in trackers)
    right = right_decisions(result.symbols, levels, first, period)
    return variant, case, seed, trackers, result.integrals[-1][1], result.skips, stuck, right


def main():
    parser = argparse.ArgumentParser(description="Lock of the four loops with a slower transmitter, on the reference "
                                                 "model before and after the loop mend, and on each mend alone.")
    parser.add_argument("--before", default="ecc5148", help="commit whose model is the one before the mend")
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    variants = ["before"] + list(VARIANTS)
    with tempfile.TemporaryDirectory() as folder:
        for variant in variants:
            write_model(variant, args.before, folder)
        jobs = [(v, c, s, folder) for v in variants for c in CASES for s in range(1, args.seeds + 1)]
        with Pool(args.jobs) as pool:
            results = pool.map(trial, jobs)
    print("variant, case, seed, trackers, integrators, skips, antennas at a stop, right of the worst stream's last "
          f"{CHECKED}")
    for variant, case, seed, trackers, integrators, skips, stuck, right in results:
        print(f"{variant}, {case}, {seed}, {trackers}, {integrators}, {skips}, {stuck}, {right}")
    print()
    print("variant, case, signals with every antenna locked")
    for variant in variants:
        for case in CASES:
            rows = [r for r in results if r[0] == variant and r[1] == case]
            locked = sum(r[6] == 0 and r[7] >= CHECKED * 9 // 10 for r in rows)
            print(f"{variant}, {case}, {locked} of {len(rows)}")


if __name__ == "__main__":
    main()
