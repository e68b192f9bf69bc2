#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from pathlib import Path

ANTENNAS = 4
LOWER_END = -4096
UPPER_END = 8191
THRESHOLD = 4096
SYMBOL = 8192
HALF_SYMBOL = 4096
STUCK = 16


# REFERENCE TRACKER
class Tracker:
    def __init__(self):
        self.restart()

    def restart(self):
        self.phase = [0] * ANTENNAS
        self.count = [0] * ANTENNAS

    def anchor(self):
        return next((a for a in range(ANTENNAS) if 0 <= self.phase[a] < THRESHOLD), None)

    # rate_negative[a] is the integrator's sign after this update, which the top registers with the step.
    def joins(self, rate_negative):
        phase = self.phase
        anchor = self.anchor()
        if anchor is not None:
            centre = phase[anchor]
            return [int(phase[a] < centre - HALF_SYMBOL and not rate_negative[a]) - int(phase[a] > centre + HALF_SYMBOL)
                    for a in range(ANTENNAS)]
        if all(t < 0 for t in phase):
            stuck = STUCK in self.count
            return [int(stuck and not rate_negative[a]) for a in range(ANTENNAS)]
        # The text gives no rule for four antennas at 4096 or above with no anchor. No update leaves them
        # there, since such an update takes a skip, so that state is refused here.
        if not any(t < 0 for t in phase):
            raise ValueError(f"phases {phase}: no anchor and none below zero")
        return [-int(t >= THRESHOLD) for t in phase]

    def update(self, step, rate_negative):
        old = list(self.phase)
        join = self.joins(rate_negative)
        target = [old[a] + SYMBOL * join[a] + step[a] for a in range(ANTENNAS)]
        count_before = list(self.count)
        self.count = [min(count_before[a] + 1, STUCK) if target[a] < LOWER_END else 0 for a in range(ANTENNAS)]
        clamp = [int(q < LOWER_END or q > UPPER_END) for q in target]
        bounded = [max(LOWER_END, min(UPPER_END, q)) for q in target]
        skip = int(all(q >= THRESHOLD for q in bounded) or UPPER_END in bounded)
        self.phase = [q - SYMBOL if skip and q >= THRESHOLD else q for q in bounded]
        phase_step = [self.phase[a] - old[a] for a in range(ANTENNAS)]
        # at_floor is the loop filter's test T[a] = -4096 on the phases that this update leaves.
        at_floor = [int(t == LOWER_END) for t in self.phase]
        detail = {"old": old, "join": join, "target": target, "count_before": count_before, "bounded": bounded}
        return phase_step, skip, clamp, at_floor, detail


# BRANCHES
BRANCHES = (
    [f"antenna {a} {part}" for a in range(ANTENNAS) for part in ("lower", "middle", "upper")]
    + [f"anchor at antenna {a}" for a in range(ANTENNAS)]
    + ["join up", "join down", "join up refused, integrator negative",
       "half a symbol below the anchor, not joined", "half a symbol above the anchor, not joined",
       "later middle antenna would join otherwise",
       "no anchor, upper antennas move down",
       "all below zero, no count at 16", "all below zero, count at 16, join up",
       "all below zero, count at 16, join up refused", "all below zero, join up on another's count",
       "count reaches 16", "count holds at 16", "count cleared",
       "clamp at lower end", "clamp at upper end", "lower end without clamp", "upper end without clamp",
       "skip, all at 4096 or above, none at upper end", "skip, one at upper end, not all at 4096 or above",
       "no skip, three at 4096 or above",
       "step positive", "step negative", "step of a symbol or more up", "step of a symbol or more down",
       "step at the 16-bit limit",
       "back to back", "one idle cycle", "several idle cycles", "restart before update"]
)


def part(phase):
    return "lower" if phase < 0 else "middle" if phase < THRESHOLD else "upper"


def count_branches(branches, detail, rate_negative, step, skip, gap, restart):
    old, join, target, count_before = detail["old"], detail["join"], detail["target"], detail["count_before"]
    bounded = detail["bounded"]
    for a in range(ANTENNAS):
        branches[f"antenna {a} {part(old[a])}"] += 1

    anchor = next((a for a in range(ANTENNAS) if 0 <= old[a] < THRESHOLD), None)
    if anchor is not None:
        branches[f"anchor at antenna {anchor}"] += 1
        centre = old[anchor]
        for a in range(ANTENNAS):
            if join[a] == 1:
                branches["join up"] += 1
            elif join[a] == -1:
                branches["join down"] += 1
            elif old[a] < centre - HALF_SYMBOL:
                branches["join up refused, integrator negative"] += 1
            if old[a] == centre - HALF_SYMBOL:
                branches["half a symbol below the anchor, not joined"] += 1
            if old[a] == centre + HALF_SYMBOL:
                branches["half a symbol above the anchor, not joined"] += 1
        last = max(a for a in range(ANTENNAS) if 0 <= old[a] < THRESHOLD)
        other = old[last]
        if any(join[a] != int(old[a] < other - HALF_SYMBOL and not rate_negative[a]) - int(old[a] > other + HALF_SYMBOL)
               for a in range(ANTENNAS)):
            branches["later middle antenna would join otherwise"] += 1
    elif all(t < 0 for t in old):
        if STUCK not in count_before:
            branches["all below zero, no count at 16"] += 1
        else:
            branches["all below zero, count at 16, join up"] += join.count(1)
            branches["all below zero, count at 16, join up refused"] += sum(rate_negative)
            branches["all below zero, join up on another's count"] += sum(
                join[a] == 1 and count_before[a] != STUCK for a in range(ANTENNAS))
    else:
        branches["no anchor, upper antennas move down"] += 1

    for a in range(ANTENNAS):
        if target[a] < LOWER_END:
            branches["clamp at lower end"] += 1
            if count_before[a] == STUCK - 1:
                branches["count reaches 16"] += 1
            elif count_before[a] == STUCK:
                branches["count holds at 16"] += 1
        elif count_before[a] > 0:
            branches["count cleared"] += 1
        if target[a] > UPPER_END:
            branches["clamp at upper end"] += 1
        if target[a] == LOWER_END:
            branches["lower end without clamp"] += 1
        if target[a] == UPPER_END:
            branches["upper end without clamp"] += 1

    above = sum(q >= THRESHOLD for q in bounded)
    if skip and above == ANTENNAS and UPPER_END not in bounded:
        branches["skip, all at 4096 or above, none at upper end"] += 1
    elif skip and above < ANTENNAS:
        branches["skip, one at upper end, not all at 4096 or above"] += 1
    elif above == ANTENNAS - 1:
        branches["no skip, three at 4096 or above"] += 1

    for value in step:
        if value > 0:
            branches["step positive"] += 1
        if value < 0:
            branches["step negative"] += 1
        if value >= SYMBOL:
            branches["step of a symbol or more up"] += 1
        if value <= -SYMBOL:
            branches["step of a symbol or more down"] += 1
        if value in (-32768, 32767):
            branches["step at the 16-bit limit"] += 1

    branches["back to back" if gap == 0 else "one idle cycle" if gap == 1 else "several idle cycles"] += 1
    if restart:
        branches["restart before update"] += 1


# DRAW
# Each stretch of updates follows one scenario, which aims the antennas at parts of the range, so that the
# rarer states (a count of 16, the ends, half a symbol from the anchor) are reached often.
SCENARIOS = {"walk": 3, "aim": 4, "spread": 4, "sink": 3, "rise": 3, "split": 2, "wild": 2}


def clip16(value):
    return max(-32768, min(32767, value))


def aim(rng, kind, centre):
    if kind == "lower":
        return rng.randint(LOWER_END, -1)
    if kind == "middle":
        return rng.randint(0, THRESHOLD - 1)
    if kind == "upper":
        return rng.randint(THRESHOLD, UPPER_END - 1)
    if kind == "below":
        return LOWER_END - rng.choice([1, rng.randint(1, 30000)])
    if kind == "above":
        return UPPER_END + rng.choice([1, rng.randint(1, 30000)])
    if kind == "floor":
        return LOWER_END
    if kind == "ceiling":
        return UPPER_END
    if kind == "far below":
        return centre - HALF_SYMBOL - rng.choice([0, 1, rng.randint(1, centre + 1)])
    if kind == "far above":
        return centre + HALF_SYMBOL + rng.choice([0, 1, rng.randint(1, max(1, UPPER_END - 1 - centre - HALF_SYMBOL))])
    raise ValueError(kind)


def targets(rng, scenario, focus):
    if scenario == "aim":
        kinds = ["lower", "middle", "upper", "below", "above", "floor", "ceiling"]
        return [aim(rng, rng.choice(kinds), 0) for _ in range(ANTENNAS)]
    if scenario == "spread":
        # One antenna in the middle part and the others about half a symbol from it.
        centre = rng.randint(0, THRESHOLD - 2)
        anchor = rng.randrange(ANTENNAS)
        kinds = ["far below", "far above", "lower", "upper", "middle"]
        chosen = [aim(rng, rng.choice(kinds[:4] if a < anchor else kinds), centre) for a in range(ANTENNAS)]
        chosen[anchor] = centre
        return [min(q, UPPER_END - 1) for q in chosen]
    if scenario == "sink":
        # The focus antenna is pushed below the lower end at every update of the stretch.
        return [aim(rng, "below" if a == focus or rng.random() < 0.1 else
                     rng.choice(["lower", "lower", "floor"]), 0) for a in range(ANTENNAS)]
    if scenario == "rise":
        chosen = [aim(rng, rng.choice(["upper", "upper", "middle"]), 0) for _ in range(ANTENNAS)]
        if rng.random() < 0.4:
            chosen[focus] = aim(rng, rng.choice(["ceiling", "above"]), 0)
        elif rng.random() < 0.5:
            chosen = [aim(rng, "upper", 0) for _ in range(ANTENNAS)]
            if rng.random() < 0.5:
                chosen[focus] = THRESHOLD - 1
        return chosen
    if scenario == "split":
        # None in the middle part, some below zero and some at 4096 or above.
        low = rng.randrange(ANTENNAS)
        high = (low + rng.randint(1, ANTENNAS - 1)) % ANTENNAS
        return [aim(rng, "lower" if a == low else "upper" if a == high else rng.choice(["lower", "upper"]), 0)
                for a in range(ANTENNAS)]
    return None


def draw_step(rng, scenario, focus, tracker, join):
    if scenario == "walk":
        return [rng.randint(-700, 700) for _ in range(ANTENNAS)]
    if scenario == "wild":
        return [rng.choice([-32768, 32767, rng.randint(-32768, 32767), rng.randint(-12000, 12000)])
                for _ in range(ANTENNAS)]
    chosen = targets(rng, scenario, focus)
    return [clip16(chosen[a] - tracker.phase[a] - SYMBOL * join[a]) for a in range(ANTENNAS)]


def draw_gap(rng):
    roll = rng.random()
    if roll < 0.2:
        return 0
    if roll < 0.7:
        return 1
    if roll < 0.9:
        return rng.randint(2, 3)
    return rng.randint(4, 40)


# FILES
# Stimulus: restart (4 bits), idle cycles before the update (8), rate_negative (4), step of antenna 3 to 0 (16 each).
# Expected: at_floor (4), clamp (4), phase_skip (4), zero (4), phase_step of antenna 3 to 0 (16 each).
def pack(values):
    word = 0
    for value in reversed(values):
        word = word << 16 | value & 0xFFFF
    return word


def bits(flags):
    return sum(flag << a for a, flag in enumerate(flags))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--updates", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--least", type=int, default=100, help="updates that every branch must reach")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    tracker = Tracker()
    branches = Counter({name: 0 for name in BRANCHES})
    stimulus = []
    expected = []
    scenario, focus, left = "walk", 0, 0

    for _ in range(arguments.updates):
        if left == 0:
            scenario = rng.choices(list(SCENARIOS), weights=list(SCENARIOS.values()))[0]
            focus = rng.randrange(ANTENNAS)
            left = rng.randint(14, 30) if scenario == "sink" else rng.randint(4, 40)
        left -= 1

        restart = int(rng.random() < 0.002)
        if restart:
            tracker.restart()
        gap = draw_gap(rng)
        rate_negative = [int(rng.random() < 0.3) for _ in range(ANTENNAS)]
        step = draw_step(rng, scenario, focus, tracker, tracker.joins(rate_negative))
        phase_step, skip, clamp, at_floor, detail = tracker.update(step, rate_negative)
        count_branches(branches, detail, rate_negative, step, skip, gap, restart)

        stimulus.append(restart << 76 | gap << 68 | bits(rate_negative) << 64 | pack(step))
        expected.append(bits(at_floor) << 76 | bits(clamp) << 72 | skip << 68 | pack(phase_step))

    arguments.folder.mkdir(parents=True, exist_ok=True)
    (arguments.folder / "count.hex").write_text(f"{arguments.updates:08x}\n")
    (arguments.folder / "stimulus.hex").write_text("".join(f"{word:020x}\n" for word in stimulus))
    (arguments.folder / "expected.hex").write_text("".join(f"{word:020x}\n" for word in expected))

    short = [name for name in BRANCHES if branches[name] < arguments.least]
    width = max(len(name) for name in BRANCHES)
    print(f"{arguments.updates} updates, seed {arguments.seed}; a branch of one antenna counts antenna updates")
    for name in BRANCHES:
        print(f"  {name:<{width}}  {branches[name]:7d}{'  SHORT' if name in short else ''}")
    if short:
        print(f"tracker_vectors: {len(short)} branches reached fewer than {arguments.least} times")
        sys.exit(1)


if __name__ == "__main__":
    main()
