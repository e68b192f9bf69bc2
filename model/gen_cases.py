import copy
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# Keep the checkout free of bytecode caches.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from jtr_model import (ALL_PATHS, LOAD_DELAY, LOOP_DELAY, PATHS, PHASE_MAX, PHASE_MIN, SKIP_THRESHOLD,  # noqa: E402
                       SYMBOL_PHASE, TAPS, UPDATE_DELAY, Config, coef_write, hold_at, integral_at, path_address, run)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

AMPLITUDE = 64                  # 12-bit LSBs per unit of symbol level
ROLLOFF = 0.3
PULSE_SPAN = 16                 # symbols each side of the pulse centre
SNR_DB = 32.0
PREAMBLE = 500                  # symbols of corner points
GAIN_KP = 1000
GAIN_KI = 4


# TRANSMITTER AND CHANNEL

def raised_cosine(t, rolloff=ROLLOFF):
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    shape = np.where(singular, np.pi / 4, np.cos(np.pi * rolloff * t) / np.where(singular, 1.0, denominator))
    return np.sinc(t) * shape


@dataclass
class Transmitter:
    levels: np.ndarray          # stream, symbol, axis: index 0 to 15
    first: int                  # number of the first symbol
    period: float               # samples a symbol

    def symbols(self):
        return (2 * self.levels[:, :, 0] - 15) + 1j * (2 * self.levels[:, :, 1] - 15)


@dataclass
class Channel:
    mixing: np.ndarray          # antenna, stream
    echo: np.ndarray            # antenna, stream, one symbol later
    delays: list                # per antenna, fractional delay in samples at each sample number
    integer_delays: list = field(default_factory=lambda: [0] * PATHS)


def make_transmitter(rng, first_time, last_time, period=2.0, preambles=(0,), preamble=PREAMBLE):
    first = int(np.floor(first_time / period)) - PULSE_SPAN - 2
    last = int(np.ceil(last_time / period)) + PULSE_SPAN + 2
    levels = rng.integers(0, 16, (PATHS, last - first + 1, 2))

    # Send only the corner points first, because the decision-directed detector pulls in from
    # less than a tenth of a sample on full 256-QAM but from most of a sample on the corners.
    numbers = np.arange(first, last + 1)
    for start in preambles:
        inside = (numbers < start / period + preamble) & (numbers >= start / period - PULSE_SPAN)
        levels[:, inside] = np.where(levels[:, inside] >= 8, 15, 0)
    return Transmitter(levels, first, period)


def make_mixing(rng, cross_polar=0.12, cross_antenna=0.05, echo=0.04):
    magnitude = np.full((PATHS, PATHS), cross_antenna)
    for a in range(PATHS):
        magnitude[a, a ^ 1] = cross_polar
        magnitude[a, a] = 1.12     # keeps the inverse's main taps below 2.0
    mixing = magnitude * np.exp(1j * rng.uniform(-np.pi, np.pi, (PATHS, PATHS)))
    spread = np.where(np.eye(PATHS) > 0, 1.0, 0.3)
    echoes = echo * spread * np.exp(1j * rng.uniform(-np.pi, np.pi, (PATHS, PATHS)))
    return mixing, echoes


def arrive(transmitter, channel, delays, count, rolloff=ROLLOFF):
    symbols = transmitter.symbols()
    combined = channel.mixing @ symbols
    combined[:, 1:] += channel.echo @ symbols[:, :-1]
    received = np.zeros((PATHS, count), complex)
    numbers = np.arange(count)
    span = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
    for a in range(PATHS):
        time = (numbers - channel.integer_delays[a] - delays[a][:count]) / transmitter.period
        nearest = np.floor(time).astype(int)[:, None] + span[None, :]
        weights = raised_cosine(time[:, None] - nearest, rolloff)
        received[a] = np.sum(weights * combined[a, nearest - transmitter.first], axis=1)
    return received


def receive(rng, transmitter, channel, count, noise_delays=None):
    received = arrive(transmitter, channel, channel.delays, count)

    # The noise may be scaled to the signal of other delays, so that a delay changed in one stretch leaves
    # the samples elsewhere as they were.
    reference = received if noise_delays is None else arrive(transmitter, channel, noise_delays, count)
    power = np.mean(np.abs(reference) ** 2, axis=1, keepdims=True)
    sigma = np.sqrt(power / 10 ** (SNR_DB / 10) / 2)
    received += sigma * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    return quantize(received)


def quantize(received):
    scaled = np.rint(AMPLITUDE * received)
    clipped = int(np.sum(np.abs(scaled.real) > 2047) + np.sum(np.abs(scaled.imag) > 2047))
    real = np.clip(scaled.real, -2048, 2047).astype(int)
    imaginary = np.clip(scaled.imag, -2048, 2047).astype(int)
    words = ((real & 0xFFF) << 12) | (imaginary & 0xFFF)
    return words, clipped


def inverse_coefficients(channel):
    gain = 128.0 / AMPLITUDE       # slicer levels at 32 a unit, z at a quarter of the sample
    inverse = np.linalg.inv(channel.mixing)
    feedback = -channel.echo @ inverse
    taps = []
    term = inverse
    for _ in range(TAPS):
        taps.append(gain * 1024 * term)
        term = term @ feedback
    coef = [[[None] * TAPS for _ in range(PATHS)] for _ in range(PATHS)]
    for k in range(PATHS):
        for a in range(PATHS):
            for t in range(TAPS):
                value = taps[t][k, a]
                real = int(np.clip(np.rint(value.real), -2048, 2047))
                imaginary = int(np.clip(np.rint(value.imag), -2048, 2047))
                coef[k][a][t] = (real, imaginary)
    return coef


# WEST SCHEDULES

def continuous_schedule(count):
    return np.ones((PATHS, count), bool)


def gap_schedule(rng, count):
    common = np.ones(count, bool)
    line = 40
    while line < count:
        line += int(rng.integers(6, 40))
        common[line:line + int(rng.integers(1, 8))] = False
        line += 8
    valid = np.repeat(common[None, :], PATHS, axis=0)

    # Lags and leads are placed one after another, each settled before the next starts.
    events = [(1, 3, "lag"), (2, 17, "lag"), (0, 1, "lead"), (3, 40, "lag"), (1, 9, "lead"),
              (2, 120, "lag"), (0, 5, "lag"), (3, 25, "lead"), (1, 60, "lag")]
    line = 150
    for antenna, length, kind in events:
        busy = np.flatnonzero(common[line:]) + line
        idle = np.flatnonzero(~common[line:]) + line
        if kind == "lag":
            dropped = busy[:length]
            added = idle[idle > dropped[-1]][:length]
        else:
            added = idle[:length]
            dropped = busy[busy > added[-1]][:length]
        if len(added) < length or len(dropped) < length:
            raise ValueError("schedule too short for its lags")
        valid[antenna, dropped] = False
        valid[antenna, added] = True
        line = max(added[-1], dropped[-1]) + int(rng.integers(20, 120))
    return valid


def make_lines(rng, valid, words):
    lines = []
    used = [0] * PATHS
    for line in range(valid.shape[1]):
        bits = 0
        samples = []
        for a in range(PATHS):
            if valid[a, line]:
                bits |= 1 << a
                samples.append(int(words[a, used[a]]))
                used[a] += 1
            else:
                samples.append(int(rng.integers(0, 1 << 24)))     # junk under a low valid
        lines.append((bits, samples))
    return lines


# CASES

@dataclass
class Case:
    name: str
    config: Config
    lines: list
    params: dict
    transmitter: Transmitter
    channel: Channel
    preambles: tuple = (0,)
    restart_line: int = 0
    alternate: list = None      # COEF writes made in mid-traffic
    segment_lines: int = 0      # played as separate runs, each after a restart
    readback: bool = False      # LOOP_INTEGRAL accesses planned, the first part cut by a restart
    parts: list = None          # first line of each part of hold, each played from a restart
    lateness: list = None       # samples late of each antenna, for the lock figures
    locked: bool = False        # figures of each stream from its lock on
    results: dict = field(default_factory=dict)


def build(name, seed, count, delays, config, valid=None, period=2.0, integer_delays=None, preambles=(0,),
          preamble=PREAMBLE, noise_delays=None, **params):
    rng = np.random.default_rng(seed)
    if valid is None:
        valid = continuous_schedule(count)
    samples = int(valid.sum(axis=1).max())
    channel = Channel(*make_mixing(rng), delays=delays, integer_delays=integer_delays or [0] * PATHS)
    shift = max(channel.integer_delays) + 3
    transmitter = make_transmitter(rng, -shift, samples + 3, period, preambles, preamble)
    words, clipped = receive(rng, transmitter, channel, samples, noise_delays)
    config.coef = inverse_coefficients(channel)
    lines = make_lines(rng, valid, words)
    params = dict(params, clipped_samples=clipped)
    return Case(name, config, lines, params, transmitter, channel, preambles)


def loop_config(frame_len, kp=None, ki=None):
    config = Config()
    config.frame_len = frame_len
    config.kp = [kp or GAIN_KP] * PATHS
    config.ki = [ki or GAIN_KI] * PATHS
    return config


def fixed(values, count):
    return [np.full(count, value) for value in values]


def workload():
    count = 4000
    return build("workload", 1, count, fixed([0.1, -0.25, 0.8, 0.35], count), loop_config(100))


def gaps():
    count = 5000
    valid = gap_schedule(np.random.default_rng(102), count)
    return build("gaps", 2, count, fixed([0.3, -0.2, 0.7, 0.05], count), loop_config(100), valid=valid)


def offsets():
    count = 4000
    config = loop_config(64)
    config.frame_slip = 5
    config.offset = [0, 1, 254, 17]
    config.deskew = [0, 1, 255, 3]
    config.kp = [1000, 900, 1100, 1000]
    config.ki = [4, 3, 5, 4]
    config.dmat = [[1000, 24, -16, 8], [-20, 1010, 12, -8], [16, -12, 990, 20], [-8, 16, -24, 1020]]
    integer_delays = [254 - o for o in config.offset]
    return build("offsets", 3, count, fixed([-0.25, 0.4, 0.8, 0.1], count), config,
                 integer_delays=integer_delays)


def skip():
    count = 6000
    config = loop_config(256, kp=1500, ki=16)
    return build("skip", 4, count, fixed([-0.3, -0.15, -0.4, -0.2], count), config, period=2.0 / 0.995,
                 symbol_rate="0.995 x half the sample rate")


def clamp():
    count = 3000
    numbers = np.arange(count)
    fall = 2.0 * np.clip((numbers - 400) / 1600, 0.0, 1.0)
    delays = [np.full(count, start) - fall for start in (0.55, 0.6, 0.6, 0.5)]
    return build("clamp", 5, count, delays, loop_config(1),
                 delay_change="every delay falling by 2.0 samples over lines 400 to 2000, "
                              "to -1.45 -1.40 -1.40 -1.50")


def coefchange():
    count = 3000
    config = Config()
    config.frame_len = 0
    case = build("coefchange", 6, count, fixed([0.0] * PATHS, count), config)
    case.alternate = []
    for k in range(PATHS):
        real, imaginary = config.coef[k][k][0]
        case.alternate.append(coef_write(k, k, 0, (-imaginary, real)))
    case.params["suggested_write_line"] = 1500
    return case


def restart():
    count = 4000
    case = build("restart", 7, count, fixed([0.3, 0.45, 0.6, 0.75], count), loop_config(100),
                 preambles=(0, 1013))
    case.restart_line = 1013
    case.params.update(reset_asserted_after_line=999, reset_released_line=1010, restart_first_line=1013)
    return case


# Points (y, d) of one axis that turn one way round the origin, so that the
# detector's error y[n] d[n-1] - y[n-1] d[n] is positive at every step.
TURNING = [-504, 320, 440, -456]


def turning_lines(count, gaps, noise, junk, points=TURNING):
    lines = []
    sent = 0
    for line in range(count):
        if any(start <= line < start + length for start, length in gaps):
            lines.append((0, [int(word) for word in junk[line]]))
            continue
        samples = []
        for a in range(PATHS):
            real = 4 * points[(sent // 2 + a) % 4] + int(noise[a, sent, 0])
            imaginary = 4 * points[(sent // 2 + a + 2) % 4] + int(noise[a, sent, 1])
            samples.append(((real & 0xFFF) << 12) | (imaginary & 0xFFF))
        lines.append((0xF, samples))
        sent += 1
    return lines


def pending_peak(config, lines, result):
    """Largest count of pending skips at a slot, replayed from the symbols' updates (common gaps only)."""
    first_slot = 6 + max(min(o, 254) for o in config.offset)
    arrivals = sorted((symbol.edge + UPDATE_DELAY, symbol.skip) for symbol in result.symbols)
    pending = 0
    peak = 0
    taken = 0
    advances = 0
    for line, (valid, _) in enumerate(lines):
        if valid not in (0, 0xF):
            raise ValueError("pending_peak follows common gaps only")
        if not valid:
            continue
        slot = advances % 2 == 0 and advances >= first_slot
        advances += 1
        if not slot:
            continue
        while taken < len(arrivals) and arrivals[taken][0] < line + LOAD_DELAY:
            pending += arrivals[taken][1]
            taken += 1
        peak = max(peak, pending)
        pending = max(0, pending - 1)
    return peak


def pending():
    count = 1600
    config = Config()
    config.frame_len = 50
    config.kp = [4095] * PATHS
    config.ki = [4095] * PATHS
    config.dmat = [[2047] * PATHS for _ in range(PATHS)]
    for k in range(PATHS):
        config.coef[k][k][0] = (1024, 0)
    rng = np.random.default_rng(8)
    noise = rng.integers(-24, 25, (PATHS, count, 2))
    junk = rng.integers(0, 1 << 24, (count, PATHS))

    # Every update skips once the integrators saturate. Each gap starts where the most
    # symbols of the last 20 cycles still have their update to come, so that it
    # collects up to ten pending skips.
    gaps = []
    line = 200
    for length in (30, 41, 26, 36, 48, 33):
        edges = [symbol.edge for symbol in run(config, turning_lines(count, gaps, noise, junk)).symbols]
        start = max(range(line, line + 80),
                    key=lambda p: (sum(p - 17 <= edge <= p + LOAD_DELAY - 1 for edge in edges), -p))
        gaps.append((start, length))
        line = start + length + 60
    lines = turning_lines(count, gaps, noise, junk)
    peak = pending_peak(config, lines, run(config, lines))
    if peak < 9:
        raise ValueError(f"pending: at most {peak} skips pending")
    channel = Channel(np.eye(PATHS), np.zeros((PATHS, PATHS)), fixed([0.0] * PATHS, count))
    params = {"pending_peak": peak, "gaps": " ".join(f"{start}+{length}" for start, length in gaps)}
    return Case("pending", config, lines, params, None, channel)


def restarts():
    segments = 49
    length = 100
    count = segments * length
    config = loop_config(100)
    config.offset = [0, 2, 1, 0]
    config.deskew = [0, 1, 0, 2]
    case = build("restarts", 9, count, fixed([0.2, -0.1, 0.45, 0.3], count), config)
    case.segment_lines = length
    return case


# LOOP DRIFT
# Antenna k carries stream k alone, sampled a little late, from a transmitter slower than two samples a
# symbol. The rates are far above a real crystal's offset so that the loops take common skips within a
# short run.
DRIFT_ROLLOFF = 0.35
DRIFT_LATENESS = [0.30 + 0.02 * k for k in range(PATHS)]
LOCK_SYMBOLS = 1000             # last symbols whose lock is judged


def drift_case(name, seed, count, rate, kp, ki, preambles, lateness=DRIFT_LATENESS, drawn=None):
    rng = np.random.default_rng(seed)
    period = 2.0 / rate
    transmitter = make_transmitter(rng, -3, (drawn or count) + 3, period, preambles)

    # A case lengthened after its release keeps the symbols it had, and those of the added lines are drawn
    # after them.
    if drawn:
        last = int(np.ceil((count + 3) / period)) + PULSE_SPAN + 2
        added = last - transmitter.first - transmitter.levels.shape[1] + 1
        transmitter.levels = np.concatenate([transmitter.levels, rng.integers(0, 16, (PATHS, added, 2))], axis=1)
    delays = fixed([-late for late in lateness], count)
    channel = Channel(np.eye(PATHS), np.zeros((PATHS, PATHS)), delays)
    words, clipped = quantize(arrive(transmitter, channel, delays, count, DRIFT_ROLLOFF))
    config = Config()
    config.kp = [kp] * PATHS
    config.ki = [ki] * PATHS
    for k in range(PATHS):
        config.coef[k][k][0] = (2047, 0)
    params = {"seed": seed, "symbol_rate": f"{rate} x half the sample rate", "rolloff": DRIFT_ROLLOFF,
              "samples_late": " ".join(f"{late:.2f}" for late in lateness), "clipped_samples": clipped}
    case = Case(name, config, make_lines(rng, continuous_schedule(count), words), params, transmitter, channel,
                preambles)
    if drawn:
        params["symbols_kept_for_lines"] = drawn
    case.lateness = lateness
    return case


def drift():
    return drift_case("drift", 3, 12000, 0.9995, 400, 8, ())


# Release 2.1's drift case, kept to show the acquisition without a preamble.
def drift_kept():
    return drift_case("drift_kept", 3, 12000, 0.9995, 400, 8, (), drawn=8000)


def drift_preamble():
    return drift_case("drift_preamble", 15, 14000, 0.9995, 100, 1, (0,))


# SYMBOL ALIGNMENT
# Transmitter at exactly half the sample rate. In align every antenna lies about half a symbol from two lock
# points, and in align_acquire the loops pull in without a preamble. The seeds were chosen so that loops
# that each settle on their own nearest lock point end with one stream a symbol off the others.
ALIGN_LATENESS = [0.97 + 0.02 * k for k in range(PATHS)]


def align():
    return drift_case("align", 8, 8000, 1.0, 400, 8, (0,), ALIGN_LATENESS)


def align_acquire():
    return drift_case("align_acquire", 8, 8000, 1.0, 400, 8, ())


# ANTENNAS A SYMBOL APART
# The antennas lie up to 0.3 sample apart, and antenna 3 has a lock point in the range on one symbol only. In
# wide it misses that point and wanders to the lower end on the symbol below the others, in wide_low to the lower
# end on theirs, with its lock point further below the range than the detector's pull-in on full 256-QAM. The
# seeds are the first with which release 2.3's loops left antenna 3 there to the end of the case.
WIDE_LINES = 40000
WIDE_LATENESS = [0.9, 1.0, 1.1, 1.2]
WIDE_LOW_LATENESS = [0.7, 0.8, 0.9, 1.2]


def wide():
    return drift_case("wide", 4, WIDE_LINES, 1.0, 400, 8, (0,), WIDE_LATENESS)


def wide_low():
    return drift_case("wide_low", 4, WIDE_LINES, 1.0, 400, 8, (0,), WIDE_LOW_LATENESS)


# THE LOWER END
# In end_reference antenna 1 has its lock points about 2530 and -5660 and wanders to the lower end on the
# symbol of the three others, which lock, two of them at zero or above. In slow_close a slow transmitter
# raises the four lock points from below the range, and the loops follow them up from the lower end before they
# lock. The seeds are the first with which release 2.4's loops left antenna 1 at the end to the end of the case,
# and moved a locked stream while the four lay on one symbol.
END_REFERENCE_SEED = 47
END_REFERENCE_LATENESS = [1.716, 1.382, 2.227, 2.122]
SLOW_CLOSE_SEED = 1
SLOW_CLOSE_RATE = 2 / 2.00049
SLOW_CLOSE_LATENESS = [0.755, 0.759, 0.801, 0.780]


def end_reference():
    case = drift_case("end_reference", END_REFERENCE_SEED, WIDE_LINES, 1.0, 400, 8, (0,), END_REFERENCE_LATENESS)
    case.params["samples_late"] = " ".join(f"{late:.3f}" for late in END_REFERENCE_LATENESS)
    case.locked = True
    return case


def slow_close():
    case = drift_case("slow_close", SLOW_CLOSE_SEED, WIDE_LINES, SLOW_CLOSE_RATE, 100, 1, (0,), SLOW_CLOSE_LATENESS)
    case.params["samples_late"] = " ".join(f"{late:.3f}" for late in SLOW_CLOSE_LATENESS)
    case.locked = True
    return case


def lock_figures(case, result):
    """The lock of the loops over the last LOCK_SYMBOLS symbols: the transmitted symbol that each stream's
    interpolation point falls nearest, the decisions against the levels sent, and the trackers."""
    transmitter = case.transmitter
    last = result.symbols[-LOCK_SYMBOLS:]
    numbers = [[round((symbol.centre[k] + symbol.tau[k] / 4096 + case.lateness[k]) / transmitter.period)
                for k in range(PATHS)] for symbol in last]
    right = []
    for k in range(PATHS):
        sent = transmitter.levels[k]
        right.append(sum(tuple(symbol.soft[k][2:]) == tuple(sent[number[k] - transmitter.first])
                         for symbol, number in zip(last, numbers)))
    trackers = [after for edge, after in result.updates if edge >= last[0].edge + UPDATE_DELAY]
    slots = len(result.symbols) + result.dropped
    return {
        "lock_symbols": len(last),
        "lock_streams_apart": sum(len(set(number)) > 1 for number in numbers),
        "lock_symbol_steps": sum(all(later[k] == earlier[k] + 1 for k in range(PATHS))
                                 for earlier, later in zip(numbers, numbers[1:])),
        "lock_decisions_right": " ".join(str(count) for count in right),
        "lock_clamps": sum(edge >= last[0].edge + LOOP_DELAY for edge, _ in clamping_updates(result)),
        "lock_skips": sum(symbol.skip for symbol in last),
        "lock_tracker_spread": max(max(after) - min(after) for after in trackers),
        "expected_skips": f"{slots * (1 - 2.0 / transmitter.period):.2f}",
    }


# LOCKED STREAMS
# Antenna k carries stream k alone, as in the drift cases. In locked_noise every lock point lies at an end of the
# trackers' range (1 + c + 0.001k samples late) and the samples carry noise; in locked_acquire a slow transmitter
# is followed without a preamble, and the antennas lock thousands of symbols apart. The seeds were chosen by
# running release 2.2's model as well, whose locked streams drop or repeat symbols within these lines.
LOCKED_NOISE_SEED = 1
LOCKED_NOISE_LINES = 12000
LOCKED_ACQUIRE_SEED = 54
LOCKED_ACQUIRE_LINES = 16000
LOCKED_ACQUIRE_RATE = 1 - 403e-6
LOCKED_ACQUIRE_LATENESS = [1.307, 1.298, 1.267, 1.243]


def locked_noise(seed=LOCKED_NOISE_SEED, count=LOCKED_NOISE_LINES):
    draw = np.random.default_rng([seed, 1])
    common = draw.uniform(-0.002, 0.002)
    sigma = draw.uniform(0.1, 0.2)
    lateness = [1 + common + 0.001 * k for k in range(PATHS)]
    case = drift_case("locked_noise", seed, count, 1.0, 400, 8, (0,), lateness)

    # Noise of sigma level units on I and Q of every sample, added before rounding.
    received = arrive(case.transmitter, case.channel, case.channel.delays, count, DRIFT_ROLLOFF)
    received += sigma * (draw.standard_normal(received.shape) + 1j * draw.standard_normal(received.shape))
    words, clipped = quantize(received)
    case.lines = make_lines(draw, continuous_schedule(count), words)
    case.params.update(samples_late=" ".join(f"{late:.4f}" for late in lateness), clipped_samples=clipped,
                       noise_sigma=f"{sigma:.3f} level units")
    case.locked = True
    return case


def locked_acquire(seed=LOCKED_ACQUIRE_SEED, count=LOCKED_ACQUIRE_LINES):
    case = drift_case("locked_acquire", seed, count, LOCKED_ACQUIRE_RATE, 100, 1, (), LOCKED_ACQUIRE_LATENESS)
    case.params["samples_late"] = " ".join(f"{late:.3f}" for late in LOCKED_ACQUIRE_LATENESS)
    case.locked = True
    return case


def locked_figures(case, result):
    """Each stream from the first word made with a phase that follows the loop update that first set its lock
    flag: the steps between the transmitted symbols of its words other than one, from the step into that word
    on, those of them from words in which the four streams lay on one symbol, and the moves allowed. The
    stream that locks first (the first in the order 0 to 3 among those that lock
    at one update) may not move, and every other one may move once, to the symbol of the antennas that locked
    before it. A stream that never locks has word -1."""
    if any(case.config.deskew) or len(result.locks) != len(result.symbols) or len(result.words) != len(result.symbols):
        raise ValueError(f"{case.name}: the lock figures need one word and one loop update per symbol")
    period = case.transmitter.period
    numbers = [[round((symbol.centre[k] + symbol.tau[k] / 4096 + case.lateness[k]) / period) for k in range(PATHS)]
               for symbol in result.symbols]
    updates = [next((index for index, (_, locked, _) in enumerate(result.locks) if locked[k]), None)
               for k in range(PATHS)]
    first = [-1 if update is None else
             next((index for index, symbol in enumerate(result.symbols)
                   if symbol.edge > result.symbols[update].edge + UPDATE_DELAY), -1) for update in updates]
    steps = [sum(later[k] - earlier[k] != 1 for earlier, later in zip(numbers[first[k] - 1:], numbers[first[k]:]))
             if first[k] > 0 else 0 for k in range(PATHS)]
    together = [sum(later[k] - earlier[k] != 1 and len(set(earlier)) == 1
                    for earlier, later in zip(numbers[first[k] - 1:], numbers[first[k]:]))
                if first[k] > 0 else 0 for k in range(PATHS)]
    order = sorted((update, k) for k, update in enumerate(updates) if update is not None)
    allowed = [int(not order or k != order[0][1]) for k in range(PATHS)]
    return {
        "locked_from_word": " ".join(str(word) for word in first),
        "steps_after_lock": " ".join(str(count) for count in steps),
        "steps_on_one_symbol": " ".join(str(count) for count in together),
        "moves_allowed": " ".join(str(count) for count in allowed),
    }


def common_gaps(rng, count):
    gaps = []
    line = 60
    while line < count - 80:
        length = int(rng.choice([1, 1, 2, 3, 5, 7, 30]))
        gaps.append((line, length))
        line += length + int(rng.integers(40, 160))
    return gaps


def integral():
    first = 3600
    second = 2000
    config = Config()
    config.frame_len = 32
    config.kp = [300, 0, 150, 40]
    config.ki = [4095, 4095, 2600, 1500]
    config.dmat = [[2047] * PATHS, [-2048] * PATHS, [700, 500, 900, -300], [-600, -700, -900, -200]]
    for k in range(PATHS):
        config.coef[k][k][0] = (1024, 0)
    rng = np.random.default_rng(10)

    # The second part turns the other way, so every integrator changes sign. Antenna 0 passes 2^30
    # near the end of the first part.
    lines = []
    for count, points in ((first, TURNING), (second, TURNING[::-1])):
        noise = rng.integers(-24, 25, (PATHS, count, 2))
        junk = rng.integers(0, 1 << 24, (count, PATHS))
        lines += turning_lines(count, common_gaps(rng, count), noise, junk, points)
    channel = Channel(np.eye(PATHS), np.zeros((PATHS, PATHS)), fixed([0.0] * PATHS, first + second))
    case = Case("integral", config, lines, {"second_part_line": first}, None, channel, readback=True)
    case.restart_line = first
    return case


# LOOP INTEGRATOR READBACK
# Accesses are planned at even edges from line 0 of each part, which the testbench captures at an
# aclk edge. A request taken at edge A lets the next one be taken at A + 8, or at A + 8 +
# READ_HOLD_EDGES after a read whose RREADY is held low.
READ, UPDATE_AT_A, UPDATE_AT_NEXT, HELD_READ, IGNORED_WRITE, RESTART_WRITE = range(6)
READ_HOLD_EDGES = 16
REQUEST_SPACING = 8
IGNORED_VALUES = [0xFFFFFFFF, 0x00000000, 0x5A5A5A5A, 0x80000001]
DESKEW_0 = 0x010


@dataclass
class Access:
    part: int
    kind: int
    edge: int                   # from line 0 of the part
    address: int
    value: int                  # data written, or the value that the read returns

    def packed(self):
        return ((self.part << 68) | (self.kind << 64) | (self.edge << 44) | (self.address << 32)
                | (self.value & 0xFFFFFFFF))


def integral_address(antenna):
    return 0x0A0 + 4 * antenna


def integral_changes(result):
    """Edge of every loop update, with the antennas whose integrator it changes."""
    changes = {}
    previous = [0] * PATHS
    for edge, values in result.integrals:
        changes[edge] = {a for a in range(PATHS) if values[a] != previous[a]}
        previous = values
    return changes


def read_kind(changes, edge, antenna):
    if antenna in changes.get(edge, ()):
        return UPDATE_AT_A
    if antenna in changes.get(edge + 1, ()):
        return UPDATE_AT_NEXT
    return READ


def held_across_update(changes, edge, antenna):
    return any(antenna in changes.get(later, ()) for later in range(edge + 1, edge + 5 + READ_HOLD_EDGES))


def plan_reads(part, result, last, rng, plan):
    """Reads that cycle through the antennas and the kinds up to edge last, with an ignored write now and then.
    The first read of each antenna comes before the first loop update."""
    changes = integral_changes(result)
    for a in range(PATHS):
        edge = 4 + REQUEST_SPACING * a
        plan.append(Access(part, read_kind(changes, edge, a), edge, integral_address(a), integral_at(result, edge)[a]))
    edge += REQUEST_SPACING
    wanted = [UPDATE_AT_A, UPDATE_AT_NEXT, READ, HELD_READ, UPDATE_AT_NEXT, UPDATE_AT_A, IGNORED_WRITE]
    number = 0
    antenna = 0
    written = 0
    while edge <= last:
        kind = wanted[number % len(wanted)]
        number += 1
        if kind == IGNORED_WRITE:
            antenna = written % PATHS
            plan.append(Access(part, kind, edge, integral_address(antenna), IGNORED_VALUES[written % 4]))
            written += 1
            edge += REQUEST_SPACING
            continue
        for candidate in range(edge, edge + 40, 2):
            if kind == HELD_READ and held_across_update(changes, candidate, antenna) \
               or kind == read_kind(changes, candidate, antenna):
                edge = candidate
                break
        else:
            kind = read_kind(changes, edge, antenna)
        value = integral_at(result, edge)[antenna]
        plan.append(Access(part, kind, edge, integral_address(antenna), value))
        edge += REQUEST_SPACING + (READ_HOLD_EDGES if kind == HELD_READ else 0) + 2 * int(rng.integers(0, 6))
        antenna = (antenna + 1) % PATHS
    return edge


def plan_readback(case, first, second):
    """Accesses of both parts, and the edge of the restarting write that ends the first."""
    rng = np.random.default_rng(110)
    plan = []
    edge = plan_reads(0, first, case.restart_line - 30, rng, plan)

    # A DESKEW write of its own value restarts the core while the last updates of the first part are
    # still in the pipeline, and every read after it must return 0.
    restart_edge = max(edge, case.restart_line + case.restart_line % 2)
    if not any(update > restart_edge + 1 and antennas for update, antennas in integral_changes(first).items()):
        raise ValueError("integral: no loop update is in flight at the restart")
    plan.append(Access(0, RESTART_WRITE, restart_edge, DESKEW_0, case.config.deskew[0]))
    for a in range(PATHS):
        plan.append(Access(0, READ, restart_edge + REQUEST_SPACING * (a + 1), integral_address(a), 0))

    last_update = second.integrals[-1][0]
    edge = plan_reads(1, second, last_update, rng, plan)
    for a in range(PATHS):
        plan.append(Access(1, READ, edge + REQUEST_SPACING * a, integral_address(a), second.integrals[-1][1][a]))
    check_plan(plan)
    return plan, restart_edge


def check_plan(plan):
    reads = [access for access in plan if access.kind <= HELD_READ]
    for part in range(2):
        for kind in (UPDATE_AT_A, UPDATE_AT_NEXT):
            for a in range(PATHS):
                if not any(r.part == part and r.kind == kind and r.address == integral_address(a) for r in reads):
                    raise ValueError(f"integral: part {part} has no read of kind {kind} on antenna {a}")
        if not any(r.part == part and r.kind == HELD_READ for r in reads):
            raise ValueError(f"integral: part {part} has no held read")

    # Every bit of 31:24 is read as 0 and as 1, and bits 30:23 also unlike the sign, so that a
    # narrower register extended to 32 bits is seen.
    values = [r.value & 0xFFFFFFFF for r in reads]
    for bit in range(23, 32):
        if len({value >> bit & 1 for value in values}) < 2:
            raise ValueError(f"integral: bit {bit} of LOOP_INTEGRAL is read with one value only")
        if bit < 31 and not any((value >> bit & 1) != (value >> 31) for value in values):
            raise ValueError(f"integral: bit {bit} of LOOP_INTEGRAL is never read unlike the sign")


# LOOP HOLD
# Case hold is played in six parts, each from a restart. Part 0 starts from the case's registers and ends with a
# DESKEW write taken while HOLD is 1, and part 1 with a PATH_OFFSET write taken while HOLD is 1. Part 2 ends with
# a core reset that HOLD is kept through, part 3 with a core reset at whose end HOLD is written, and part 4 with
# an AXI reset, a write of HOLD, the case's registers and a CTRL write of 3 that starts part 5. Parts 1 to 5
# therefore start with HOLD set.
HOLD_PART_LINES = (2450, 700, 600, 600, 600, 600)
HOLD_RATE = 0.9995              # symbol rate against half the sample rate, so that a held phase falls behind
HOLD_PREAMBLE = 250
HOLD_SPACING = 10               # edges free either side of a CTRL write, for the bench's late and early writes
HOLD_DELAYS = [0.6, 0.5, 0.7, 0.65]

# Every delay of part 0 falls along a parabola, as (first line, last line, samples), from shortly before the
# skip. After the skip the trackers run down onto -4096, antenna 1 first while the loops are free for the last
# time in the part and the others only after the last HOLD, which stops their clamps. The fall speeds up
# slowly, because the detector pulls in from little more than a tenth of a sample on full 256-QAM. The delays
# are back at their own values from part 1 on.
HOLD_FALL = (1450, 2450, -1.0)

# CTRL writes as (part, line, HOLD, alignment). Alignment 1 puts loop updates at A + 1, the last to follow the
# old HOLD, and at A + 3. Alignment 2 puts them at A and at A + 2, the first to follow the new HOLD. Either
# way a HOLD that acts one aclk cycle late or early moves one update across the change. A line of None puts
# the write one edge before the next update that takes a slot skip, so that the skip is still on its way to
# the paths when HOLD acts. A line of CLAMP puts it one edge before the next update that clamps a tracker, so
# that HOLD has to let that clamp through to STATUS.
CLAMP = "clamp"
HOLD_WRITES = [
    (0, 640, 1, 2), (0, 780, 0, 1), (0, None, 1, 1), (0, 1680, 0, 2), (0, CLAMP, 1, 1),
    (1, 300, 0, 1), (1, 540, 1, 2),
    (2, 250, 0, 2), (2, 480, 1, 1),
    (3, 250, 0, 1),
    (4, 250, 0, 2),
    (5, 250, 0, 1),
]
HOLD_RESTARTS = {0: DESKEW_0, 1: path_address(2, 0x00)}

LOOP_READ, HELD_LOOP_READ, CTRL_READ, CTRL_WRITE, RESTARTING_WRITE = range(5)


def common_short_gaps(rng, count):
    """Valids with common gaps of 1 to 3 cycles, which move the loop updates between the two edge parities."""
    valid = np.ones((PATHS, count), bool)
    line = 30
    while line < count - 20:
        line += int(rng.integers(12, 40))
        valid[:, line:line + int(rng.choice([1, 1, 1, 2, 3]))] = False
        line += 4
    return valid


def hold_case():
    count = sum(HOLD_PART_LINES)
    config = loop_config(32, kp=1000, ki=8)
    valid = common_short_gaps(np.random.default_rng(111), count)
    starts = np.cumsum((0,) + HOLD_PART_LINES[:-1])
    preambles = tuple(int(valid[0, :start].sum()) for start in starts)

    # Delays are given per sample number, so the fall follows the line that carries each sample.
    first, last, depth = HOLD_FALL
    delays = fixed(HOLD_DELAYS, count)
    for antenna in range(PATHS):
        sample_lines = np.flatnonzero(valid[antenna])
        fall = depth * np.clip((sample_lines - first) / (last - first), 0.0, 1.0) ** 2
        delays[antenna][:len(sample_lines)] += np.where(sample_lines < starts[1], fall, 0.0)
    case = build("hold", 11, count, delays, config, valid=valid,
                 period=2.0 / HOLD_RATE, preambles=preambles, preamble=HOLD_PREAMBLE,
                 noise_delays=fixed(HOLD_DELAYS, count), symbol_rate=f"{HOLD_RATE} x half the sample rate",
                 delay_fall=f"every antenna by {-depth} samples over lines {first} to {last} of part 0, "
                            "along a parabola")
    case.parts = [int(start) for start in starts]
    return case


def update_edges(result):
    """Edges of every loop update, made or stopped."""
    return {edge for edge, _ in result.integrals} | {edge for edge, _ in result.held}


def clamps_antenna(before, step, skip, after):
    """Whether an update from before to after clamped, for a move of -1, 0 or +1 symbol ahead of the step. The
    trace holds no move, so each one that fits after is tried, and moves that disagree on the clamp stop the
    generator."""
    clamped = set()
    for join in (-1, 0, 1):
        start = before + SYMBOL_PHASE * join
        if not PHASE_MIN <= start <= PHASE_MAX:
            continue
        target = start + step
        q = max(PHASE_MIN, min(PHASE_MAX, target))
        if q - SYMBOL_PHASE * (skip and q >= SKIP_THRESHOLD) == after:
            clamped.add(q != target)
    if len(clamped) != 1:
        raise ValueError(f"tracker update from {before} by {step} to {after}: clamp undecided ({clamped})")
    return clamped.pop()


def clamping_updates(result):
    """Edge of every loop update that clamps a tracker, with the antennas that it clamps."""
    clamps = []
    tracker = [0] * PATHS
    made = [symbol for symbol in result.symbols if symbol.held != ALL_PATHS]
    for symbol, (_, after) in zip(made, result.updates):
        antennas = sum(1 << a for a in range(PATHS)
                       if not symbol.held >> a & 1
                       and clamps_antenna(tracker[a], symbol.step[a], symbol.skip, after[a]))
        if antennas:
            clamps.append((symbol.edge + LOOP_DELAY, antennas))
        tracker = after
    found = 0
    for _, antennas in clamps:
        found |= antennas
    if len(made) != len(result.updates) or found != result.clamp:
        raise ValueError("the clamps found in the trace differ from the model's CLAMP")
    return clamps


def aligned(updates, edge, alignment):
    if alignment == 1:
        return edge + 1 in updates and edge + 3 in updates
    return edge in updates and edge + 2 in updates


@dataclass
class HoldPart:
    number: int
    config: Config
    lines: list
    hold: list = field(default_factory=list)        # HOLD schedule of the model, (edge, antennas)
    writes: list = field(default_factory=list)      # (A, HOLD, alignment, last update on the old, first on the new)
    skip_write: int = -1                            # index of the write placed before a skip
    clamp_write: int = -1                           # index of the write placed before a clamp
    plan: list = field(default_factory=list)
    restart_edge: int = -1
    result: object = None


def held_only(part, antennas):
    """The part run with each HOLD of 1, including the one at its start, holding only the given antennas."""
    config = copy.copy(part.config)
    config.hold = 0
    schedule = [(-1, antennas if part.config.hold else 0)] + [(edge, held & antennas) for edge, held in part.hold]
    return run(config, part.lines, schedule)


def place_writes(part, writes):
    """Each write at the aclk edge nearest its line that has its alignment, and 140 edges or more after the
    previous one, which leaves room for two reads of every antenna."""
    earliest = 0
    for line, value, alignment in writes:
        result = run(part.config, part.lines, part.hold)
        updates = update_edges(result)
        if line is None:
            line = min(symbol.edge + LOOP_DELAY for symbol in result.symbols
                       if symbol.skip and symbol.edge + LOOP_DELAY > earliest)
            candidates = [line - 1] if line % 2 and aligned(updates, line - 1, alignment) else []
            part.skip_write = len(part.writes)
        elif line == CLAMP:
            line = min((edge for edge, _ in clamping_updates(result) if edge > earliest), default=None)
            if line is None:
                raise ValueError(f"hold part {part.number}: no tracker clamps after edge {earliest}")
            candidates = [line - 1] if line % 2 and aligned(updates, line - 1, alignment) else []
            part.clamp_write = len(part.writes)
        else:
            candidates = [edge for edge in range(max(earliest, line - 150), line + 150, 2)
                          if aligned(updates, edge, alignment)]
        if not candidates:
            raise ValueError(f"hold part {part.number}: no edge near line {line} with alignment {alignment}")
        edge = min(candidates, key=lambda candidate: abs(candidate - line))
        earliest = edge + 140
        part.hold.append((edge + 1, ALL_PATHS if value else 0))
        old = max(update for update in updates if update <= edge + 1)
        new = min(update for update in updates if update >= edge + 2)
        part.writes.append((edge, value, alignment, old, new))
    part.result = run(part.config, part.lines, part.hold)


def plan_hold_part(part, rng):
    """CTRL writes and reads, and LOOP_INTEGRAL reads cycling through the antennas between them."""
    fixed_accesses = []
    for edge, value, *_ in part.writes:
        fixed_accesses.append(Access(part.number, CTRL_WRITE, edge, 0x000, 1 | value << 1))
        fixed_accesses.append(Access(part.number, CTRL_READ, edge + HOLD_SPACING, 0x000, 1 | value << 1))
    if part.number in HOLD_RESTARTS:
        end = len(part.lines) + len(part.lines) % 2
    else:
        end = max(update_edges(part.result)) + 2 * REQUEST_SPACING

    edge = 4
    antenna = 0
    for access in fixed_accesses + [None]:
        gap = HOLD_SPACING if access is not None and access.kind == CTRL_WRITE else REQUEST_SPACING
        limit = end if access is None else access.edge - gap
        while edge <= limit:
            part.plan.append(Access(part.number, LOOP_READ, edge, integral_address(antenna), 0))
            antenna = (antenna + 1) % PATHS
            edge += REQUEST_SPACING + 2 * int(rng.integers(0, 6))
        if access is not None:
            part.plan.append(access)
            edge = access.edge + (HOLD_SPACING if access.kind == CTRL_WRITE else REQUEST_SPACING)
    for access in part.plan:
        if access.kind == LOOP_READ:
            access.value = integral_at(part.result, access.edge)[(access.address - 0x0A0) >> 2]
            if hold_at(part.config, part.hold, access.edge - 1) == ALL_PATHS:
                access.kind = HELD_LOOP_READ

    # A write of its own value restarts the core with HOLD set, and every integrator reads 0 after it.
    if part.number in HOLD_RESTARTS:
        address = HOLD_RESTARTS[part.number]
        part.restart_edge = max(edge, end)
        data = part.config.deskew[0] if address == DESKEW_0 else part.config.offset[2]
        part.plan.append(Access(part.number, RESTARTING_WRITE, part.restart_edge, address, data))
        for a in range(PATHS):
            part.plan.append(Access(part.number, HELD_LOOP_READ, part.restart_edge + REQUEST_SPACING * (a + 1),
                                    integral_address(a), 0))
        part.plan.append(Access(part.number, CTRL_READ, part.restart_edge + REQUEST_SPACING * (PATHS + 1), 0x000, 3))
        part.result.words = [word for word in part.result.words if word.edge <= part.restart_edge + 1]


def stretches(part):
    """First and last edge of every run of held reads up to a restart, with the index of the CTRL write that
    starts it (None at the start of the part)."""
    spans = []
    first = None
    start_write = None
    writes = 0
    for access in part.plan:
        if access.kind == HELD_LOOP_READ and first is None:
            first = access.edge
        elif access.kind in (CTRL_WRITE, RESTARTING_WRITE):
            if first is not None:
                spans.append((first, access.edge, start_write))
                first = None
            if access.kind == RESTARTING_WRITE:
                return spans
            start_write = writes
            writes += 1
    if first is not None:
        spans.append((first, part.plan[-1].edge, start_write))
    return spans


def read_values(part, result):
    return {access.edge: integral_at(result, access.edge)[(access.address - 0x0A0) >> 2]
            for access in part.plan if access.kind in (LOOP_READ, HELD_LOOP_READ)
            and not 0 <= part.restart_edge < access.edge}


def word_values(result, first, last):
    return {word.edge: word.packed() for word in result.words if first <= word.edge <= last}


def check_hold_part(part, params):
    """The faults that the hold run must catch change what it compares, in every place that is made for them."""
    nominal = read_values(part, part.result)
    free_reads = read_values(part, held_only(part, 0))
    unheld_2_reads = read_values(part, held_only(part, ALL_PATHS & ~(1 << 2)))
    moved = []
    for first, last, write in stretches(part):
        held = [access for access in part.plan if first <= access.edge <= last and access.kind == HELD_LOOP_READ]
        for a in range(PATHS):
            edges = [access.edge for access in held if access.address == integral_address(a)]
            if len(edges) < 2:
                raise ValueError(f"hold part {part.number}: antenna {a} read {len(edges)} times from edge {first}")
            if all(free_reads[edge] == nominal[edge] for edge in edges):
                raise ValueError(f"hold part {part.number}: a free loop {a} reads as held from edge {first}")
            if a == 2 and all(unheld_2_reads[edge] == nominal[edge] for edge in edges):
                raise ValueError(f"hold part {part.number}: antenna 2 without HOLD reads as held from edge {first}")

        # The loops run freely through this stretch alone, so the words that differ show its held phases.
        if write is None:
            config = copy.copy(part.config)
            config.hold = 0
            alone = run(config, part.lines, part.hold)
        else:
            alone = run(part.config, part.lines, part.hold[:write] + part.hold[write + 1:])
        held_words = word_values(part.result, first, last)
        alone_words = word_values(alone, first, last)
        changed = sum(alone_words.get(edge) != word for edge, word in held_words.items())
        if not changed:
            raise ValueError(f"hold part {part.number}: a free loop gives the held words from edge {first}")
        moved.append(f"{changed}/{len(held_words)}")
    params[f"part{part.number}_words_moved_by_free_loops"] = " ".join(moved)

    # A write taken one aclk cycle late or early moves one update across the change of HOLD. After a write that
    # sets HOLD, the words up to the next write show the phase step of that update.
    ends = [edge for edge, *_ in part.writes[1:]] + [part.restart_edge if part.restart_edge >= 0 else math.inf]
    for index, (edge, value, *_) in enumerate(part.writes):
        for shift, name in ((2, "late"), (-2, "early")):
            hold = [(change + (shift if number == index else 0), held)
                    for number, (change, held) in enumerate(part.hold)]
            shifted = run(part.config, part.lines, hold)
            if read_values(part, shifted) == nominal:
                raise ValueError(f"hold part {part.number}: CTRL write at {edge} taken {name} changes no read")
            if value and word_values(shifted, edge, ends[index]) == word_values(part.result, edge, ends[index]):
                raise ValueError(f"hold part {part.number}: CTRL write at {edge} taken {name} changes no word")

    # Every integrator moves after a release.
    for edge, value, *_ in part.writes:
        if value:
            continue
        following = [access for access in part.plan if access.kind == LOOP_READ and access.edge > edge]
        for a in range(PATHS):
            values = {access.value for access in following if access.address == integral_address(a)}
            if not values - {integral_at(part.result, edge)[a]}:
                raise ValueError(f"hold part {part.number}: antenna {a} does not move after the release at {edge}")


def slicer_error(words):
    """Mean distance of the soft symbols from their levels, per axis."""
    errors = [abs(y - (64 * index - 480)) for word in words for y_i, y_q, i_i, i_q in word.streams
              for y, index in ((y_i, i_i), (y_q, i_q))]
    return sum(errors) / len(errors)


def generate_hold(case):
    writes = case.config.register_writes()
    config = Config.from_writes(writes)
    held_config = Config.from_writes(writes)
    held_config.hold = 1
    rng = np.random.default_rng(112)
    bounds = case.parts + [len(case.lines)]
    parts = []
    for number in range(len(case.parts)):
        part = HoldPart(number, held_config if number else config, case.lines[bounds[number]:bounds[number + 1]])
        place_writes(part, [(line, value, alignment) for p, line, value, alignment in HOLD_WRITES if p == number])
        plan_hold_part(part, rng)
        parts.append(part)

    # The skip that HOLD meets on its way still drops its slot.
    skip_edge = parts[0].writes[parts[0].skip_write][0] + 1
    if [symbol.edge + LOOP_DELAY for symbol in parts[0].result.symbols if symbol.skip] != [skip_edge] \
       or parts[0].result.dropped != 1:
        raise ValueError("hold part 0: the skip is not the update at A + 1 of its write, or its slot is kept")

    # Some update that a held stretch stops would clamp a tracker if the loops ran through that stretch, and
    # its bit stays clear, so STATUS shows whether a held loop sets it. The update at A + 1 of the clamp write
    # is the one update of part 0 that clamps, so STATUS shows its bit only if HOLD lets it through.
    stopped = []
    for index, (_, value, _, _, first) in enumerate(parts[0].writes):
        if not value:
            continue
        last = parts[0].writes[index + 1][3] if index + 1 < len(parts[0].writes) else parts[0].restart_edge
        free = run(parts[0].config, parts[0].lines, parts[0].hold[:index] + parts[0].hold[index + 1:])
        stopped += [(edge, antennas & ~parts[0].result.clamp) for edge, antennas in clamping_updates(free)
                    if first <= edge <= last and antennas & ~parts[0].result.clamp]
    if not stopped:
        raise ValueError("hold part 0: no update that HOLD stops would set a CLAMP bit that stays clear")
    clamp_edge = parts[0].writes[parts[0].clamp_write][0] + 1
    clamps = clamping_updates(parts[0].result)
    if [edge for edge, _ in clamps] != [clamp_edge]:
        raise ValueError(f"hold part 0: the updates that clamp are {clamps}, not the update at A + 1 of its write")

    params = {
        "lines": len(case.lines),
        "taps": TAPS,
        "path_offset": " ".join(str(o) for o in config.offset),
        "deskew": " ".join(str(d) for d in config.deskew),
        "frame_len": config.frame_len,
        "kp": " ".join(str(v) for v in config.kp),
        "ki": " ".join(str(v) for v in config.ki),
        "fractional_delays": " ".join(f"{float(d[0]):.3f}" for d in case.channel.delays),
        "parts": len(parts),
        "part_first_line": " ".join(str(start) for start in case.parts),
        "part_words": " ".join(str(len(part.result.words)) for part in parts),
        "part_first_east_edge": " ".join(str(part.result.words[0].edge) for part in parts),
        "part_last_east_edge": " ".join(str(part.result.words[-1].edge) for part in parts),
        "part_clamp": " ".join(f"{part.result.clamp:x}" for part in parts),
        "part_skips": " ".join(str(part.result.skips) for part in parts),
        "restart_write_edge": " ".join(str(parts[number].restart_edge) for number in sorted(HOLD_RESTARTS)),
    }
    plan = [access for part in parts for access in part.plan]
    params["planned_accesses"] = len(plan)
    params["hold_writes"] = sum(len(part.writes) for part in parts)
    number = 0
    for part in parts:
        for edge, value, alignment, old, new in part.writes:
            params[f"hold_write_{number}"] = f"{part.number} {edge} {value} {old} {new}"
            number += 1
    for part in parts:
        check_hold_part(part, params)

    # The last hundred words before the final HOLD of part 0 show how closely the loops follow the falling
    # delays after two releases.
    last_set = parts[0].writes[-1][0]
    settled = [word for word in parts[0].result.words if word.edge < last_set][-100:]
    params["part0_skip_update"] = skip_edge
    params["part0_clamp_update"] = f"{clamp_edge} {clamps[0][1]:x}"
    params["part0_held_clamp_update"] = f"{stopped[0][0]} {stopped[0][1]:x}"
    params["part0_slicer_error_before_last_hold"] = f"{slicer_error(settled):.1f}"
    params.update(case.params)

    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    words = [word for part in parts for word in part.result.words]
    write_hex(folder / "stim.hex", case.name, [stim_value(*line) for line in case.lines], 25)
    write_hex(folder / "expect.hex", case.name, [word.packed() for word in words], 29)
    write_hex(folder / "regs.hex", case.name, [(address << 32) | data for address, data in writes], 11)
    write_hex(folder / "plan.hex", case.name, [access.packed() for access in plan], 18)
    write_hex(folder / "count.hex", case.name, [len(case.lines), len(words), len(writes), 0, 0, 0], 8)
    (folder / "params.txt").write_text("".join(f"{key} {value}\n" for key, value in params.items()))
    case.results["main"] = parts[0].result
    case.results["parts"] = [part.result for part in parts]
    return case


# FILES

def write_hex(path, name, values, digits):
    lines = [f"// generated by model/gen_cases.py, case {name}"]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def stim_value(bits, samples):
    value = bits << 96
    for a, sample in enumerate(samples):
        value |= sample << (24 * a)
    return value


def summarize(params, result, prefix="", base=0):
    params[prefix + "east_words"] = len(result.words)
    params[prefix + "symbols"] = len(result.symbols)
    params[prefix + "skips"] = result.skips
    params[prefix + "dropped_slots"] = result.dropped
    if result.words:
        params[prefix + "first_east_edge"] = base + result.words[0].edge
        params[prefix + "last_east_edge"] = base + result.words[-1].edge
    params[prefix + "clamp_end"] = f"{result.clamp:x}"
    status = [((result.skew >> k) & 1) | (((result.overrun >> k) & 1) << 1) for k in range(PATHS)]
    params[prefix + "path_status_end"] = " ".join(f"{value:x}" for value in status)


def run_segments(config, lines, length, params):
    """Each segment runs from its own restart, and every one must give the same word timing."""
    words = []
    combined = None
    for start in range(0, len(lines), length):
        part = run(config, lines[start:start + length])
        edges = [word.edge for word in part.words]
        if not edges or edges != list(range(edges[0], edges[0] + 2 * len(edges), 2)):
            raise ValueError(f"segment at line {start}: east words not every 2 cycles")
        if combined is None:
            combined = part
            params.update(segments=len(lines) // length, segment_lines=length, segment_words=len(edges),
                          segment_first_edge=edges[0], segment_last_edge=edges[-1])
        elif len(edges) != params["segment_words"] or edges[0] != params["segment_first_edge"]:
            raise ValueError(f"segment at line {start}: word timing differs from the first segment")
        else:
            combined.symbols += part.symbols
            combined.skips += part.skips
            combined.dropped += part.dropped
            combined.clamp |= part.clamp
            combined.skew |= part.skew
            combined.overrun |= part.overrun
        words += part.words
    combined.words = words
    return combined


def generate(case):
    if case.parts:
        return generate_hold(case)
    writes = case.config.register_writes()
    config = Config.from_writes(writes)
    segment_params = {}
    if case.segment_lines:
        result = run_segments(config, case.lines, case.segment_lines, segment_params)
    elif case.readback:
        result = run(config, case.lines[:case.restart_line])
    else:
        result = run(config, case.lines)
    case.results["main"] = result
    second = run(config, case.lines[case.restart_line:]) if case.restart_line else None

    # A restart written at edge A acts at A + 1, and the words registered after that are lost.
    plan = []
    if case.readback:
        plan, restart_edge = plan_readback(case, result, second)
        result.words = [word for word in result.words if word.edge <= restart_edge + 1]

    extra = {}
    params = {
        "lines": len(case.lines),
        "taps": TAPS,
        "path_offset": " ".join(str(o) for o in config.offset),
        "deskew": " ".join(str(d) for d in config.deskew),
        "frame_len": config.frame_len,
        "frame_slip": config.frame_slip,
        "kp": " ".join(str(v) for v in config.kp),
        "ki": " ".join(str(v) for v in config.ki),
        "integer_delays": " ".join(str(d) for d in case.channel.integer_delays),
        "fractional_delays": " ".join(f"{float(d[0]):.3f}" for d in case.channel.delays),
    }
    summarize(params, result)
    params.update(segment_params)
    if case.lateness:
        params.update(lock_figures(case, result))
    if case.locked:
        params.update(locked_figures(case, result))

    if case.restart_line and not case.readback:
        last_line = case.params["reset_asserted_after_line"]
        params["words_registered_by_reset"] = sum(word.edge <= last_line for word in result.words)
    if case.restart_line:
        case.results["restarted"] = second
        extra["expect2"] = second.words
        summarize(params, second, "restarted_", case.restart_line)
    if case.alternate:
        changed = Config.from_writes(writes[:-1] + case.alternate + writes[-1:])
        third = run(changed, case.lines)
        case.results["alternate"] = third
        extra["expect_alt"] = third.words
        summarize(params, third, "alternate_")
    if plan:
        params.update(planned_accesses=len(plan), read_hold_edges=READ_HOLD_EDGES, restart_write_edge=restart_edge)
    params.update(case.params)

    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "stim.hex", case.name, [stim_value(*line) for line in case.lines], 25)
    write_hex(folder / "expect.hex", case.name, [word.packed() for word in result.words], 29)
    write_hex(folder / "regs.hex", case.name, [(address << 32) | data for address, data in writes], 11)
    if "expect2" in extra:
        write_hex(folder / "expect2.hex", case.name, [word.packed() for word in extra["expect2"]], 29)
    if "expect_alt" in extra:
        write_hex(folder / "expect_alt.hex", case.name, [word.packed() for word in extra["expect_alt"]], 29)
        write_hex(folder / "regs_alt.hex", case.name,
                  [(address << 32) | data for address, data in case.alternate], 11)
    if plan:
        write_hex(folder / "plan.hex", case.name, [access.packed() for access in plan], 18)
    counts = [len(case.lines), len(result.words), len(writes),
              len(extra.get("expect2", [])), len(extra.get("expect_alt", [])), len(case.alternate or [])]
    write_hex(folder / "count.hex", case.name, counts, 8)
    (folder / "params.txt").write_text("".join(f"{key} {value}\n" for key, value in params.items()))
    return case


BUILDERS = [workload, gaps, offsets, skip, clamp, coefchange, restart, pending, restarts, integral, hold_case, drift,
            drift_kept, drift_preamble, align, align_acquire, wide, wide_low, locked_noise, locked_acquire,
            end_reference, slow_close]


def main(names):
    cases = []
    for builder in BUILDERS:
        if names and builder.__name__.removesuffix("_case") not in names:
            continue
        case = generate(builder())
        cases.append(case)
        print(f"{case.name}: {len(case.lines)} lines, {len(case.results['main'].words)} east words")
    return cases


if __name__ == "__main__":
    main(sys.argv[1:])
