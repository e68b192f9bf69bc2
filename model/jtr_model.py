import re
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "jtr_pkg.sv"

PATHS = 4
ALL_PATHS = (1 << PATHS) - 1
HISTORY_WORDS = 256
PHASE_MIN = -4096
PHASE_MAX = 8191
SKIP_THRESHOLD = 4096
SYMBOL_PHASE = 8192
HALF_SYMBOL = 4096              # antennas further apart than this lie on two symbols
SKIP_MARGIN = 1024              # a skip waits until the antennas lie this far past the threshold
STUCK_UPDATES = 16              # updates in a row that push an antenna below the lower end
STUCK_PUSHES = 512              # or pushes below it since the antenna last lay at STUCK_RELEASE or above
STUCK_RELEASE = -2048           # half a sample above the lower end
LEVEL_START = 8192              # error level after a restart, in 1/256 of an error LSB
LEVEL_ERROR_MAX = 255           # an error counts towards the level up to this magnitude
LEVEL_LOCK = 2816               # an antenna locks below this level (11 error LSB)
LEVEL_UNLOCK = 3840             # and unlocks above this one (15 error LSB)
UPDATE_DELAY = 19               # slot load to tau update
LOOP_DELAY = 16                 # slot load to loop filter register
EAST_DELAY = 13                 # slot load to east word
LOAD_DELAY = 4                  # capture of the completing sample to slot load


def read_taps(package=PACKAGE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise ValueError(f"TAPS not found in {package}")
    return int(match.group(1))


TAPS = read_taps()


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(value, bits, name):
    if saturate(value, bits) != value:
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


# REGISTERS

class Config:
    def __init__(self):
        self.run = 0
        self.hold = 0
        self.frame_len = 1024
        self.frame_slip = 0
        self.deskew = [0] * PATHS
        self.dmat = [[1024 if a == s else 0 for s in range(PATHS)] for a in range(PATHS)]
        self.kp = [0] * PATHS
        self.ki = [0] * PATHS
        self.offset = [0] * PATHS
        self.coef = [[[(0, 0)] * TAPS for _ in range(PATHS)] for _ in range(PATHS)]   # path, antenna, tap

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address >= 0x400 and address < 0x800:
            self.write_path((address - 0x400) >> 8, (address & 0xFF) >> 2, data)
        elif address == 0x000:
            self.run = data & 1
            self.hold = (data >> 1) & 1
        elif address == 0x008:
            self.frame_len = data & 0xFFFF
        elif address == 0x00C:
            self.frame_slip = data & 0xFFFF
        elif 0x010 <= address < 0x020:
            self.deskew[(address - 0x010) >> 2] = data & 0xFF
        elif 0x040 <= address < 0x080:
            index = (address - 0x040) >> 2
            self.dmat[index >> 2][index & 3] = to_signed(data, 12)
        elif 0x080 <= address < 0x090:
            self.kp[(address - 0x080) >> 2] = data & 0xFFF
        elif 0x090 <= address < 0x0A0:
            self.ki[(address - 0x090) >> 2] = data & 0xFFF

    def write_path(self, path, index, data):
        if index == 0x00:
            self.offset[path] = data & 0xFF
        elif 0x10 <= index < 0x20:
            antenna = (index - 0x10) >> 2
            tap = (index - 0x10) & 3
            if tap < TAPS:
                self.coef[path][antenna][tap] = (to_signed(data >> 12, 12), to_signed(data, 12))

    def register_writes(self):
        writes = [(0x008, self.frame_len)]
        if self.frame_slip:
            writes.append((0x00C, self.frame_slip))
        writes += [(0x010 + 4 * k, self.deskew[k]) for k in range(PATHS)]
        for a in range(PATHS):
            for s in range(PATHS):
                writes.append((0x040 + 16 * a + 4 * s, self.dmat[a][s] & 0xFFF))
        writes += [(0x080 + 4 * a, self.kp[a]) for a in range(PATHS)]
        writes += [(0x090 + 4 * a, self.ki[a]) for a in range(PATHS)]
        for k in range(PATHS):
            writes.append((path_address(k, 0x00), self.offset[k]))
            for a in range(PATHS):
                for t in range(TAPS):
                    writes.append(coef_write(k, a, t, self.coef[k][a][t]))
        writes.append((0x000, 1))
        return writes

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            config.write(address, data)
        return config


def path_address(path, index):
    return 0x400 + 0x100 * path + 4 * index


def coef_write(path, antenna, tap, value):
    real, imaginary = value
    return (path_address(path, 0x10 + 4 * antenna + tap), ((real & 0xFFF) << 12) | (imaginary & 0xFFF))


# ARITHMETIC

def farrow(p, mu):
    a3 = -p[0] + 3 * p[1] - 3 * p[2] + p[3]
    a2 = 3 * p[0] - 6 * p[1] + 3 * p[2]
    a1 = -2 * p[0] - 3 * p[1] + 6 * p[2] - p[3]
    a0 = 6 * p[1]
    h2 = a2 + ((a3 * mu) >> 10)
    h1 = a1 + ((h2 * mu) >> 10)
    h0 = a0 + ((h1 * mu) >> 10)
    return saturate((h0 * 683 + 8192) >> 14, 10)


def equalize(row, history):
    acc_real = 0
    acc_imaginary = 0
    for a in range(PATHS):
        for t in range(TAPS):
            wr, wi = row[a][t]
            ur, ui = history[a][t]
            acc_real += wr * ur - wi * ui
            acc_imaginary += wr * ui + wi * ur
    return saturate((acc_real + 512) >> 10, 10), saturate((acc_imaginary + 512) >> 10, 10)


def slice_level(y):
    return (y + 512) >> 6


def detect(current, previous):
    y_i, y_q, d_i, d_q = current
    p_i, p_q, e_i, e_q = previous
    error = y_i * e_i + y_q * e_q - p_i * d_i - p_q * d_q
    return check_range(error >> 4, 12, "ted")


# RUN

@dataclass
class Word:
    edge: int
    frame: int
    streams: list               # per stream (soft I, soft Q, index I, index Q)

    def packed(self):
        value = self.frame << 112
        for k, (y_i, y_q, i_i, i_q) in enumerate(self.streams):
            soft = ((y_i & 0x3FF) << 10) | (y_q & 0x3FF)
            value |= ((soft << 8) | (i_i << 4) | i_q) << (28 * k)
        return value


@dataclass
class Symbol:
    index: int
    edge: int                   # slot load edge F
    centre: list                # reference sample c of each path
    tau: list
    soft: list
    ted: list
    error: list
    step: list
    skip: int
    held: int                   # antennas whose loop update HOLD stopped


@dataclass
class Result:
    words: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    clamp: int = 0
    skew: int = 0
    overrun: int = 0
    skips: int = 0
    dropped: int = 0
    updates: list = field(default_factory=list)     # (edge, T after the update)
    integrals: list = field(default_factory=list)   # (edge, v after the update)
    held: list = field(default_factory=list)        # (edge, antennas) of every loop update that HOLD stopped
    locks: list = field(default_factory=list)       # (edge, lock flags, reference) after every loop update


def integral_at(result, edge):
    """LOOP_INTEGRAL of every antenna for a read taken at edge, as held between edge and edge + 1."""
    values = [0] * PATHS
    for update_edge, integrals in result.integrals:
        if update_edge > edge:
            break
        values = integrals
    return list(values)


def hold_at(config, hold, edge):
    """Antennas held between edge and edge + 1. hold lists (edge, antennas) in order: from that edge on, HOLD
    holds those antennas, ALL_PATHS for HOLD = 1 and 0 for HOLD = 0. Other sets describe a faulty block, for the
    generator's checks of what the bench would see."""
    held = ALL_PATHS if config.hold else 0
    for change_edge, antennas in hold:
        if change_edge > edge:
            break
        held = antennas
    return held


def split_sample(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def stopped_at_end(stuck_count, push_count, tracker):
    """The lower end stops an antenna that it has pushed back STUCK_UPDATES updates in a row, where the lock point
    lies just below the range, or that lies at the end after STUCK_PUSHES pushes without rising half a sample above
    it, where the lock point lies further below and the detector's errors on full 256-QAM carry it back now and
    then. Pushes behind an antenna that has since left the end, to a lock point inside the range, stop nothing."""
    return [stuck_count[a] == STUCK_UPDATES or (push_count[a] == STUCK_PUSHES and tracker[a] == PHASE_MIN)
            for a in range(PATHS)]


def join_moves(tracker, stopped, locked, reference):
    """J[a] of every antenna and the reference for the next update. J = +1 moves an antenna one symbol later
    (its stream drops a symbol), -1 one symbol earlier (its stream repeats one). tracker and stopped are as the
    previous update left them, locked and reference as this update leaves them."""
    join = [0] * PATHS
    if reference is None:
        return join, reference
    t = tracker
    r = t[reference]
    above = [t[a] > r + HALF_SYMBOL for a in range(PATHS)]
    below = [t[a] < r - HALF_SYMBOL for a in range(PATHS)]
    # A locked antenna on another symbol whose phase would leave the range on the reference's takes over as the
    # reference, and the next update brings the others to its symbol.
    for a in range(PATHS):
        if locked[a] and ((above[a] and t[a] < SKIP_THRESHOLD) or (below[a] and t[a] >= 0)):
            return join, a
    # A locked antenna on another symbol moves to the reference's.
    for a in range(PATHS):
        if locked[a] and above[a]:
            join[a] = -1
        elif locked[a] and below[a]:
            join[a] = 1
    if any(join):
        return join, reference
    # Every antenna on the reference's symbol lies below zero and the lower end stops one that has not locked:
    # its lock point lies below the range, and all move up.
    group = [a for a in range(PATHS) if not above[a] and not below[a]]
    if all(t[a] < 0 for a in group) and any(not locked[a] and stopped[a] for a in group):
        return [int(t[a] < 0) for a in range(PATHS)], reference
    # An antenna that has not locked moves up when the lower end stops it on another symbol, or on the
    # reference's while a locked antenna lies at zero or above: with delays less than a sample apart, its lock
    # point on their symbol then lies inside the range, one symbol up. The upper end moves one down on any.
    anchored = any(locked[a] and t[a] >= 0 for a in range(PATHS))
    for a in range(PATHS):
        if not locked[a] and stopped[a] and (below[a] or anchored):
            join[a] = 1
        elif not locked[a] and t[a] == PHASE_MAX:
            join[a] = -1
    return join, reference


def run(config, lines, hold=()):
    """Run from a restart. lines[i] = (valid bits, four 24-bit words), captured at edge i. HOLD starts as
    config.hold and changes as hold lists (see hold_at), where a write taken at edge A gives an entry at A + 1."""
    result = Result()
    offsets = [min(o, 254) for o in config.offset]
    first_slot = 6 + max(offsets)
    longest_deskew = max(config.deskew)

    lead = [0] * PATHS
    delivered = [0] * PATHS
    memory = [[None] * HISTORY_WORDS for _ in range(PATHS)]
    windows = [deque(maxlen=6) for _ in range(PATHS)]
    advances = 0

    tau = [0] * PATHS
    pending = 0
    arrivals = deque()
    tracker = [0] * PATHS
    stuck_count = [0] * PATHS
    push_count = [0] * PATHS
    level = [LEVEL_START] * PATHS
    locked = [0] * PATHS
    reference = None
    integrator = [0] * PATHS
    history = [[(0, 0)] * TAPS for _ in range(PATHS)]
    previous = [(0, 0, 0, 0)] * PATHS
    produced = []

    frame_count = 0
    slip = config.frame_slip

    for line, (valid, samples) in enumerate(lines):
        valids = [(valid >> a) & 1 for a in range(PATHS)]
        if len(set(valids)) > 1:
            result.skew = 0xF

        # HISTORY WRITE
        # The room is measured against m before this edge's advance, so a write never meets the read.
        for k in range(PATHS):
            if not valids[k]:
                continue
            if delivered[k] - advances <= 254 - offsets[k]:
                memory[k][delivered[k] % HISTORY_WORDS] = split_sample(samples[k])
            else:
                result.overrun |= 1 << k
            delivered[k] += 1

        # LEAD COUNTERS
        total = [lead[a] + valids[a] for a in range(PATHS)]
        advance = min(total) >= 1
        lead = [min(255, t - advance) for t in total]
        if not advance:
            continue

        # HISTORY READ
        m = advances
        advances += 1
        for k in range(PATHS):
            r = m - 1 - offsets[k]
            if r >= 0:
                windows[k].append(memory[k][r % HISTORY_WORDS])

        # Slots follow the parity of r + PATH_OFFSET and wait for every path's window, so that the four
        # paths load their Farrow registers in one cycle whatever their offsets.
        if m % 2 or m < first_slot:
            continue

        # SYMBOL SLOT
        load = line + LOAD_DELAY
        while arrivals and arrivals[0][0] < load:
            _, steps, skip = arrivals.popleft()
            tau = [check_range(tau[k] + steps[k], 16, "tau") for k in range(PATHS)]
            pending += skip
        if pending > 15:
            raise OverflowError("pending skip count exceeds 4 bits")
        if pending:
            pending -= 1
            result.dropped += 1
            continue

        # FARROW AND EXCHANGE
        exchange = []
        centres = []
        for k in range(PATHS):
            base = tau[k] >> 12
            mu = (tau[k] % 4096) >> 2
            window = list(windows[k])
            points = window[1 + base:5 + base]
            if any(point is None for point in points):
                raise ValueError(f"path {k} interpolates a history word not written since the restart")
            z_i = farrow([point[0] for point in points], mu)
            z_q = farrow([point[1] for point in points], mu)
            exchange.append((z_i, z_q))
            centres.append(m - 4 - offsets[k])
        for a in range(PATHS):
            history[a] = [exchange[a]] + history[a][:TAPS - 1]

        # EQUALIZER, SLICER, DETECTOR
        streams = []
        teds = []
        for k in range(PATHS):
            y_i, y_q = equalize(config.coef[k], history)
            i_i = slice_level(y_i)
            i_q = slice_level(y_q)
            current = (y_i, y_q, 2 * i_i - 15, 2 * i_q - 15)
            teds.append(detect(current, previous[k]))
            previous[k] = current
            streams.append((y_i, y_q, i_i, i_q))

        # DECOUPLING AND LOOP FILTER
        # The update registered at F + 16 follows HOLD as held in the cycle before it. A held antenna keeps its
        # integrator, step and tracker, and no phase update reaches its path.
        held = hold_at(config, hold, load + LOOP_DELAY - 1)
        errors = []
        steps = []
        for a in range(PATHS):
            total_error = sum(config.dmat[a][s] * teds[s] for s in range(PATHS))
            error = check_range((total_error + 512) >> 10, 16, "decoupled error")
            errors.append(error)
            if held >> a & 1:
                steps.append(0)
                continue
            steps.append(saturate((config.kp[a] * error + integrator[a]) >> 10, 16))
            # An antenna that the tracker holds at its lower end keeps its integrator at zero or above.
            integrator[a] = saturate(integrator[a] + config.ki[a] * error, 32)
            if tracker[a] == PHASE_MIN:
                integrator[a] = max(0, integrator[a])
            # LOCK: the error level follows the error's magnitude over about 256 updates.
            level[a] += min(abs(error), LEVEL_ERROR_MAX) - (level[a] >> 8)
            if level[a] < LEVEL_LOCK:
                locked[a] = 1
            elif level[a] > LEVEL_UNLOCK:
                locked[a] = 0
        if held:
            result.held.append((load + LOOP_DELAY, held))
        if held != ALL_PATHS:
            result.integrals.append((load + LOOP_DELAY, list(integrator)))

        # PHASE TRACKER
        # The reference is the antenna that has stayed locked longest (the first locked one in the order 0 to 3
        # when the last reference unlocks). Locked antennas more than half a symbol from it are brought to its
        # symbol; unlocked ones move only when the lower or the upper end stops them. See join().
        if reference is not None and not locked[reference]:
            reference = None
        if reference is None and any(locked):
            reference = locked.index(1)
        join = [0] * PATHS
        followed_reference = reference
        if not held:
            join, reference = join_moves(tracker, stopped_at_end(stuck_count, push_count, tracker), locked, reference)
        targets = []
        for a in range(PATHS):
            q = tracker[a] + SYMBOL_PHASE * join[a] + steps[a]
            if held >> a & 1:
                q = tracker[a]
            else:
                stuck_count[a] = min(stuck_count[a] + 1, STUCK_UPDATES) if q < PHASE_MIN else 0
                if q < PHASE_MIN:
                    push_count[a] = min(push_count[a] + 1, STUCK_PUSHES)
                elif q >= STUCK_RELEASE:
                    push_count[a] = 0
                if q < PHASE_MIN or q > PHASE_MAX:
                    result.clamp |= 1 << a
                    q = max(PHASE_MIN, min(PHASE_MAX, q))
            targets.append(q)
        # The skip follows the antennas on the reference's symbol (all four without a reference): it comes when
        # all of them lie SKIP_MARGIN past the threshold or a locked one (any without a reference) reaches the
        # upper end, and moves every antenna at the threshold or above back one symbol.
        joined = [tracker[a] + SYMBOL_PHASE * join[a] for a in range(PATHS)]
        followed = [a for a in range(PATHS) if followed_reference is None
                    or abs(joined[a] - joined[followed_reference]) <= HALF_SYMBOL]
        leading = [a for a in followed if followed_reference is None or locked[a]]
        skip = int(not held and (all(targets[a] >= SKIP_THRESHOLD + SKIP_MARGIN for a in followed)
                                 or any(targets[a] == PHASE_MAX for a in leading)))
        targets = [q - SYMBOL_PHASE * (skip and q >= SKIP_THRESHOLD) for q in targets]
        phase_steps = [targets[a] - tracker[a] for a in range(PATHS)]
        tracker = targets
        result.skips += skip
        if held != ALL_PATHS:
            arrivals.append((load + UPDATE_DELAY, phase_steps, skip))
            result.updates.append((load + UPDATE_DELAY, list(tracker)))
            result.locks.append((load + LOOP_DELAY, list(locked), reference))

        index = len(produced)
        produced.append(streams)
        result.symbols.append(Symbol(index, load, centres, list(tau), streams, teds, errors, steps, skip, held))

        # DESKEW AND FRAMER
        if index < longest_deskew:
            continue
        east = [produced[index - config.deskew[k]][k] for k in range(PATHS)]
        if slip:
            slip -= 1
            frame = 0
        else:
            frame = int(frame_count == 0)
            frame_count = 0 if frame_count + 1 >= config.frame_len else frame_count + 1
        result.words.append(Word(load + EAST_DELAY, frame, east))

    return result
