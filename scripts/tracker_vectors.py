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
SKIP_PAST = 5120
SYMBOL = 8192
HALF_SYMBOL = 4096
STUCK = 16
STUCK_PUSHES = 512
RELEASE = -2048                 # a push count clears at or above this


# REFERENCE TRACKER
def stopped_at(phase, count, pushes):
    return [count[a] == STUCK or (pushes[a] == STUCK_PUSHES and phase[a] == LOWER_END) for a in range(ANTENNAS)]


# Returns J, the rule that applies (None with no reference or when none applies) and R for the next update.
def rules(phase, stopped, locked, reference):
    if reference is None:
        return [0] * ANTENNAS, None, None
    side = [1 if d > HALF_SYMBOL else -1 if d < -HALF_SYMBOL else 0
            for d in (phase[a] - phase[reference] for a in range(ANTENNAS))]

    # rule 0
    apart = [a for a in range(ANTENNAS) if locked[a] and ((side[a] > 0 and phase[a] < THRESHOLD)
                                                          or (side[a] < 0 and phase[a] >= 0))]
    if apart:
        return [0] * ANTENNAS, 0, apart[0]

    # rule 1
    join = [-side[a] if locked[a] else 0 for a in range(ANTENNAS)]
    if any(join):
        return join, 1, reference

    # rule 2
    near = [a for a in range(ANTENNAS) if side[a] == 0]
    if all(phase[a] < 0 for a in near) and any(not locked[a] and stopped[a] for a in near):
        return [int(phase[a] < 0) for a in range(ANTENNAS)], 2, reference

    # rule 3
    anchored = any(locked[a] and phase[a] >= 0 for a in range(ANTENNAS))
    for a in range(ANTENNAS):
        if not locked[a] and stopped[a] and (side[a] < 0 or anchored):
            join[a] = +1
        elif not locked[a] and phase[a] == UPPER_END:
            join[a] = -1
    return join, 3 if any(join) else None, reference


class Tracker:
    def __init__(self):
        self.restart()

    def restart(self):
        self.phase = [0] * ANTENNAS
        self.count = [0] * ANTENNAS
        self.pushes = [0] * ANTENNAS
        self.reference = None

    def next_reference(self, locked):
        if self.reference is not None and locked[self.reference]:
            return self.reference
        return next((a for a in range(ANTENNAS) if locked[a]), None)

    def stopped(self):
        return stopped_at(self.phase, self.count, self.pushes)

    def joins(self, locked, reference):
        return rules(self.phase, self.stopped(), locked, reference)

    def update(self, step, locked):
        old = list(self.phase)
        count_before = list(self.count)
        pushes_before = list(self.pushes)
        stopped = self.stopped()
        reference_before = self.reference
        reference = self.next_reference(locked)
        join, rule, following = self.joins(locked, reference)

        joined = [old[a] + SYMBOL * join[a] for a in range(ANTENNAS)]
        if not all(LOWER_END <= value <= UPPER_END for value in joined):
            raise ValueError(f"phases {old}, moves {join}: a joined phase leaves the range")
        target = [joined[a] + step[a] for a in range(ANTENNAS)]
        self.count = [min(count_before[a] + 1, STUCK) if target[a] < LOWER_END else 0 for a in range(ANTENNAS)]
        self.pushes = [min(pushes_before[a] + 1, STUCK_PUSHES) if target[a] < LOWER_END else
                       0 if target[a] >= RELEASE else pushes_before[a] for a in range(ANTENNAS)]
        clamp = [int(q < LOWER_END or q > UPPER_END) for q in target]
        bounded = [max(LOWER_END, min(UPPER_END, q)) for q in target]

        if reference is None:
            followed = list(range(ANTENNAS))
        else:
            followed = [a for a in range(ANTENNAS) if abs(joined[a] - joined[reference]) <= HALF_SYMBOL]
        leading = [a for a in followed if reference is None or locked[a]]
        skip = int(all(bounded[a] >= SKIP_PAST for a in followed) or any(bounded[a] == UPPER_END for a in leading))
        self.phase = [q - SYMBOL if skip and q >= THRESHOLD else q for q in bounded]
        self.reference = following

        phase_step = [self.phase[a] - old[a] for a in range(ANTENNAS)]
        # at_floor is the loop filter's test T[a] = -4096 on the phases that this update leaves.
        at_floor = [int(t == LOWER_END) for t in self.phase]
        detail = {"old": old, "count_before": count_before, "pushes_before": pushes_before, "stopped": stopped,
                  "reference_before": reference_before,
                  "reference": reference, "following": following, "join": join, "rule": rule, "joined": joined,
                  "target": target, "bounded": bounded, "followed": followed, "leading": leading}
        return phase_step, skip, clamp, at_floor, detail


# BRANCHES
BRANCHES = (
    [f"antenna {a} {part}" for a in range(ANTENNAS) for part in ("lower", "middle", "upper")]
    + ["lock flag set", "lock flag cleared", "lock flag kept 20 updates or more", "none locked", "all four locked"]
    + ["no reference", "reference from none", "reference kept", "reference kept, an earlier antenna locked",
       "reference lost and replaced", "reference lost, none left", "restart drops the reference",
       "reference taken over", "reference taken over and kept", "reference taken over and lost"]
    + [f"reference at antenna {a}" for a in range(ANTENNAS)]
    + ["above the reference", "below the reference", "half a symbol above, near", "half a symbol below, near",
       "4097 above", "4097 below",
       "rule 0, held apart above, below 4096", "rule 0, held apart below, at 0 or above",
       "rule 0, held apart above at 4095", "rule 0, held apart below at 0",
       "rule 0, two held apart, the first takes over",
       "rule 1, locked antenna moves down", "rule 1, locked antenna moves up",
       "rule 1, locked antenna at 4096 moves down", "rule 1, locked antenna at -1 moves up",
       "rule 1 moves up and down at once", "rule 1, unlocked antenna on another symbol stays",
       "rule 2, antennas below zero move up", "rule 2, an antenna at zero or above stays",
       "rule 2 withheld, a near antenna at zero or above", "rule 2 withheld, the antenna at 16 locked",
       "rule 2 withheld, the antenna at 512 locked", "rule 2 on the count alone", "rule 2 on the push count alone",
       "rule 3, unlocked antenna below at 16 moves up", "rule 3 on the count alone",
       "rule 3 on the push count alone",
       "rule 3, near antenna moves up, a locked one at zero or above", "rule 3, near, on the count alone",
       "rule 3, near, on the push count alone",
       "rule 3 withheld, near antenna stopped, no locked one at zero or above",
       "rule 2 withheld, push count 512 above the end", "rule 3 withheld, push count 512 above the end",
       "rule 3, unlocked antenna above at 8191 moves down",
       "rule 3, unlocked antenna near at 8191 moves down",
       "rule 3, antenna of F left at 8191 without a skip moves down",
       "rule 1 met, rule 0 first", "rule 2 met, rule 0 first", "rule 3 met, rule 0 first",
       "rule 2 met, rule 1 first", "rule 3 met, rule 1 first", "rule 3 met, rule 2 first",
       "reference, no rule moves", "no reference, antennas on two symbols stay"]
    + ["in F, same move as the reference", "out of F, same move as the reference",
       "in F, one symbol above the reference's move", "in F, one symbol below the reference's move",
       "out of F, one symbol below the reference's move", "out of F, one symbol above the reference's move",
       "in F, exactly half a symbol from the reference after the join"]
    + ["skip by the margin, reference", "skip by the margin, no reference",
       "skip by 8191, reference", "skip by 8191, no reference",
       "skip by 8191 from a locked antenna of F other than the reference",
       "no skip, unlocked antenna of F at 8191",
       "no skip, one of F between 4096 and 5119", "skip with one of F at exactly 5120",
       "no skip, antenna outside F at 8191", "skip, antenna outside F below 5120",
       "skip, antenna below 4096 keeps its phase"]
    + ["count reaches 16", "count holds at 16", "count cleared",
       "rule 2 on a count held past 16 updates", "rule 3 on a count held past 16 updates",
       "push count held, count cleared", "push count held at -2049", "push count cleared at -2048",
       "push count reaches 512, count below 16", "push count holds at 512",
       "push count at 512 held above the end", "push count cleared from 512",
       "clamp at lower end", "clamp at upper end", "lower end without clamp", "upper end without clamp"]
    + ["step positive", "step negative", "step of a symbol or more up", "step of a symbol or more down",
       "step at the 16-bit limit",
       "back to back", "one idle cycle", "several idle cycles", "restart before update",
       "restart clears a push count"]
)


def part(phase):
    return "lower" if phase < 0 else "middle" if phase < THRESHOLD else "upper"


class Census:
    def __init__(self):
        self.branches = Counter({name: 0 for name in BRANCHES})
        self.restart()

    def restart(self):
        self.locked = [0] * ANTENNAS
        self.kept = [0] * ANTENNAS
        self.pushed = [0] * ANTENNAS        # pushes in a row
        self.taken = None
        self.stranded = set()

    def add(self, name, times=1):
        if name not in self.branches:
            raise KeyError(name)
        self.branches[name] += times

    def lock_flags(self, locked):
        for a in range(ANTENNAS):
            if locked[a] != self.locked[a]:
                self.add("lock flag set" if locked[a] else "lock flag cleared")
                self.kept[a] = 0
            self.kept[a] += 1
            if self.kept[a] == 20:
                self.add("lock flag kept 20 updates or more")
        self.locked = list(locked)
        if not any(locked):
            self.add("none locked")
        if all(locked):
            self.add("all four locked")

    def reference(self, detail, locked):
        before, now, following = detail["reference_before"], detail["reference"], detail["following"]
        if self.taken is not None:
            self.add("reference taken over and kept" if now == self.taken else "reference taken over and lost")
        self.taken = following if following != now else None
        self.add("reference taken over", self.taken is not None)
        if now is None:
            self.add("no reference" if before is None else "reference lost, none left")
            return
        self.add(f"reference at antenna {now}")
        if before is None:
            self.add("reference from none")
        elif before == now:
            self.add("reference kept")
            self.add("reference kept, an earlier antenna locked", any(locked[:now]))
        else:
            self.add("reference lost and replaced")

    def joins(self, detail, locked):
        old, count, pushes, stopped, join, rule, reference = (
            detail["old"], detail["count_before"], detail["pushes_before"], detail["stopped"], detail["join"],
            detail["rule"], detail["reference"])
        # A move up, made or withheld, is seen only where the antenna lands at the lower end or above. Pushed
        # below it again, the antenna is clamped to the same phase with the move or without it.
        seen = [target >= LOWER_END for target in detail["target"]]
        shown = [join[a] == 1 and seen[a] for a in range(ANTENNAS)]
        if reference is None:
            self.add("no reference, antennas on two symbols stay", max(old) - min(old) > HALF_SYMBOL)
            return
        distance = [old[a] - old[reference] for a in range(ANTENNAS)]
        above = [d > HALF_SYMBOL for d in distance]
        below = [d < -HALF_SYMBOL for d in distance]
        near = [not above[a] and not below[a] for a in range(ANTENNAS)]
        for d in distance:
            self.add("above the reference", d > HALF_SYMBOL)
            self.add("below the reference", d < -HALF_SYMBOL)
            self.add("half a symbol above, near", d == HALF_SYMBOL)
            self.add("half a symbol below, near", d == -HALF_SYMBOL)
            self.add("4097 above", d == HALF_SYMBOL + 1)
            self.add("4097 below", d == -HALF_SYMBOL - 1)

        # The conditions of the later rules, to see that an earlier rule takes precedence.
        apart_above = [locked[a] and above[a] and old[a] < THRESHOLD for a in range(ANTENNAS)]
        apart_below = [locked[a] and below[a] and old[a] >= 0 for a in range(ANTENNAS)]
        movable = any(locked[a] and ((above[a] and old[a] >= THRESHOLD) or (below[a] and old[a] < 0))
                      for a in range(ANTENNAS))
        lifting = [a for a in range(ANTENNAS) if near[a] and not locked[a] and stopped[a]]
        lift = all(old[a] < 0 for a in range(ANTENNAS) if near[a]) and bool(lifting)
        anchored = any(locked[a] and old[a] >= 0 for a in range(ANTENNAS))
        ending = any(not locked[a] and (((below[a] or anchored) and stopped[a]) or old[a] == UPPER_END)
                     for a in range(ANTENNAS))
        if rule in (0, 3, None) and not lift:
            self.add("rule 2 withheld, a near antenna at zero or above", bool(lifting))
            self.add("rule 2 withheld, the antenna at 16 locked",
                     any(near[a] and locked[a] and count[a] == STUCK for a in range(ANTENNAS)))
            self.add("rule 2 withheld, the antenna at 512 locked",
                     any(near[a] and locked[a] and stopped[a] and pushes[a] == STUCK_PUSHES for a in range(ANTENNAS)))
        if rule in (3, None):
            self.add("rule 3 withheld, near antenna stopped, no locked one at zero or above",
                     any(near[a] and not locked[a] and stopped[a] and join[a] == 0 and seen[a]
                         for a in range(ANTENNAS)))

        # A push count of 512 stops only an antenna at the lower end. Above it, the antenna stays where rule 2
        # or 3 would move it if it were stopped.
        for a in range(ANTENNAS):
            if locked[a] or stopped[a] or pushes[a] < STUCK_PUSHES or not seen[a]:
                continue
            would = list(stopped)
            would[a] = True
            join_would, rule_would, _ = rules(old, would, locked, reference)
            if join_would[a] == 1 and join[a] == 0:
                self.add(f"rule {rule_would} withheld, push count 512 above the end")

        if rule == 0:
            for a in range(ANTENNAS):
                if apart_above[a]:
                    self.add("rule 0, held apart above, below 4096")
                    self.add("rule 0, held apart above at 4095", old[a] == THRESHOLD - 1)
                if apart_below[a]:
                    self.add("rule 0, held apart below, at 0 or above")
                    self.add("rule 0, held apart below at 0", old[a] == 0)
            self.add("rule 0, two held apart, the first takes over", sum(apart_above) + sum(apart_below) > 1)
            self.add("rule 1 met, rule 0 first", movable)
            self.add("rule 2 met, rule 0 first", lift)
            self.add("rule 3 met, rule 0 first", ending)
        elif rule == 1:
            for a in range(ANTENNAS):
                if join[a] == -1:
                    self.add("rule 1, locked antenna moves down")
                    self.add("rule 1, locked antenna at 4096 moves down", old[a] == THRESHOLD)
                elif join[a] == 1:
                    self.add("rule 1, locked antenna moves up")
                    self.add("rule 1, locked antenna at -1 moves up", old[a] == -1)
                elif not locked[a] and not near[a]:
                    self.add("rule 1, unlocked antenna on another symbol stays")
            self.add("rule 1 moves up and down at once", 1 in join and -1 in join)
            self.add("rule 2 met, rule 1 first", lift)
            self.add("rule 3 met, rule 1 first", ending)
        elif rule == 2:
            self.add("rule 2, antennas below zero move up", join.count(1))
            self.add("rule 2, an antenna at zero or above stays", join.count(0))
            self.add("rule 3 met, rule 2 first", ending)
            self.add("rule 2 on a count held past 16 updates", any(self.pushed[a] > STUCK for a in lifting))
            if any(shown):
                self.add("rule 2 on the count alone", all(pushes[a] < STUCK_PUSHES for a in lifting))
                self.add("rule 2 on the push count alone", all(count[a] < STUCK for a in lifting))
        elif rule == 3:
            for a in range(ANTENNAS):
                if join[a] == 1 and below[a]:
                    self.add("rule 3, unlocked antenna below at 16 moves up", count[a] == STUCK)
                    self.add("rule 3 on a count held past 16 updates", self.pushed[a] > STUCK)
                    self.add("rule 3 on the count alone", shown[a] and count[a] == STUCK and pushes[a] < STUCK_PUSHES)
                    self.add("rule 3 on the push count alone",
                             shown[a] and pushes[a] == STUCK_PUSHES and count[a] < STUCK)
                elif join[a] == 1:
                    self.add("rule 3, near antenna moves up, a locked one at zero or above", shown[a])
                    self.add("rule 3, near, on the count alone", shown[a] and pushes[a] < STUCK_PUSHES)
                    self.add("rule 3, near, on the push count alone", shown[a] and count[a] < STUCK)
                elif join[a] == -1:
                    self.add(f"rule 3, unlocked antenna {'above' if above[a] else 'near'} at 8191 moves down")
                    self.add("rule 3, antenna of F left at 8191 without a skip moves down", a in self.stranded)
        else:
            self.add("reference, no rule moves")

    def skip(self, detail, skip):
        reference, join, joined, bounded, followed, leading = (
            detail["reference"], detail["join"], detail["joined"], detail["bounded"], detail["followed"],
            detail["leading"])
        if reference is not None:
            for a in range(ANTENNAS):
                shift = join[a] - join[reference]
                if shift == 0:
                    self.add(f"{'in F' if a in followed else 'out of F'}, same move as the reference")
                elif a in followed:
                    self.add(f"in F, one symbol {'above' if shift > 0 else 'below'} the reference's move")
                elif shift < 0:
                    self.add("out of F, one symbol below the reference's move")
                elif detail["rule"] == 3 and detail["old"][a] == LOWER_END and abs(
                        detail["old"][a] - detail["old"][reference]) <= HALF_SYMBOL:
                    self.add("out of F, one symbol above the reference's move")
                else:
                    # Rule 3 moves an antenna up and out of F only from the lower end near the reference.
                    raise ValueError(f"antenna {a} moved {shift} from the reference and left out of F")
                self.add("in F, exactly half a symbol from the reference after the join",
                         abs(joined[a] - joined[reference]) == HALF_SYMBOL)
        outside = [a for a in range(ANTENNAS) if a not in followed]
        by_margin = all(bounded[a] >= SKIP_PAST for a in followed)
        by_end = any(bounded[a] == UPPER_END for a in leading)
        owner = "reference" if reference is not None else "no reference"
        stranded = {a for a in followed if a not in leading and bounded[a] == UPPER_END}
        self.stranded = set() if skip else stranded
        if skip:
            if by_margin and not by_end:
                self.add(f"skip by the margin, {owner}")
            if by_end and not by_margin:
                self.add(f"skip by 8191, {owner}")
                self.add("skip by 8191 from a locked antenna of F other than the reference",
                         any(a != reference and bounded[a] == UPPER_END for a in leading))
            self.add("skip with one of F at exactly 5120", any(bounded[a] == SKIP_PAST for a in followed))
            self.add("skip, antenna outside F below 5120", any(bounded[a] < SKIP_PAST for a in outside))
            self.add("skip, antenna below 4096 keeps its phase", sum(q < THRESHOLD for q in bounded))
        else:
            if all(bounded[a] >= THRESHOLD for a in followed):
                self.add("no skip, one of F between 4096 and 5119")
            self.add("no skip, antenna outside F at 8191", any(bounded[a] == UPPER_END for a in outside))
            self.add("no skip, unlocked antenna of F at 8191", bool(stranded))

    def ends(self, detail):
        target, count, pushes = detail["target"], detail["count_before"], detail["pushes_before"]
        for a in range(ANTENNAS):
            if target[a] < LOWER_END:
                self.add("clamp at lower end")
                self.add("count reaches 16", count[a] == STUCK - 1)
                self.add("count holds at 16", count[a] == STUCK)
                self.add("push count reaches 512, count below 16",
                         pushes[a] == STUCK_PUSHES - 1 and count[a] < STUCK - 1)
                self.add("push count holds at 512", pushes[a] == STUCK_PUSHES)
                self.pushed[a] += 1
            else:
                self.add("count cleared", count[a] > 0)
                self.pushed[a] = 0
                if target[a] < RELEASE:
                    self.add("push count held, count cleared", pushes[a] > 0 and count[a] > 0)
                    self.add("push count at 512 held above the end", pushes[a] == STUCK_PUSHES)
                else:
                    self.add("push count cleared from 512", pushes[a] == STUCK_PUSHES)
                self.add("push count held at -2049", target[a] == RELEASE - 1 and pushes[a] > 0)
                self.add("push count cleared at -2048", target[a] == RELEASE and pushes[a] > 0)
            self.add("clamp at upper end", target[a] > UPPER_END)
            self.add("lower end without clamp", target[a] == LOWER_END)
            self.add("upper end without clamp", target[a] == UPPER_END)

    def update(self, detail, locked, step, skip, gap, restart, dropped, cleared):
        if restart:
            self.add("restart before update")
            self.add("restart drops the reference", dropped)
            self.add("restart clears a push count", cleared)
            self.restart()
        for a in range(ANTENNAS):
            self.add(f"antenna {a} {part(detail['old'][a])}")
        self.lock_flags(locked)
        self.reference(detail, locked)
        self.joins(detail, locked)
        self.skip(detail, skip)
        self.ends(detail)
        for value in step:
            self.add("step positive", value > 0)
            self.add("step negative", value < 0)
            self.add("step of a symbol or more up", value >= SYMBOL)
            self.add("step of a symbol or more down", value <= -SYMBOL)
            self.add("step at the 16-bit limit", value in (-32768, 32767))
        self.add("back to back" if gap == 0 else "one idle cycle" if gap == 1 else "several idle cycles")


# DRAW
# Each stretch of updates follows one scenario, which aims the antennas at places relative to the ends of
# the range and to the reference and holds some lock flags, so that the rarer states (a count of 16 or a
# push count of 512, a locked antenna on another symbol, the skip margin) are reached often. The other flags
# stay set or clear for runs of updates and change at a rate drawn for the stretch.
SCENARIOS = {"walk": 3, "aim": 3, "spread": 5, "sink": 5, "rise": 3, "ceiling": 2, "split": 2, "wild": 1}
# A grind takes about 700 updates and brings one to three push counts to 512, and the check asks for 100 of
# these. In 200,000 updates the grinds crowd out the rarest other branches, which then fall to about 100, so
# the draw plays 300,000 by default.
GRIND_SHARE = 0.05              # of the sinks
RESTART_RATE = 0.002
EXACT = [LOWER_END, -1, 0, THRESHOLD - 1, THRESHOLD, SKIP_PAST - 1, SKIP_PAST, UPPER_END]


def clip16(value):
    return max(-32768, min(32767, value))


def inside(value):
    return max(LOWER_END, min(UPPER_END, value))


def aim(rng, kind):
    if kind == "lower":
        return rng.randint(LOWER_END, -1)
    if kind == "middle":
        return rng.randint(0, THRESHOLD - 1)
    if kind == "upper":
        return rng.randint(THRESHOLD, UPPER_END - 1)
    if kind == "margin":
        return rng.randint(THRESHOLD, SKIP_PAST + 200)
    if kind == "exact":
        return rng.choice(EXACT)
    if kind == "below":
        return LOWER_END - rng.choice([1, rng.randint(1, 30000)])
    if kind == "above":
        return UPPER_END + rng.choice([1, rng.randint(1, 30000)])
    if kind == "floor":
        return LOWER_END
    if kind == "ceiling":
        return UPPER_END
    raise ValueError(kind)


def offset(rng):
    roll = rng.random()
    sign = rng.choice([-1, 1])
    if roll < 0.25:
        return sign * rng.choice([HALF_SYMBOL, HALF_SYMBOL + 1])
    if roll < 0.65:
        return sign * rng.randint(HALF_SYMBOL + 1, SYMBOL + HALF_SYMBOL)
    return rng.randint(-HALF_SYMBOL, HALF_SYMBOL)


class Stretch:
    def __init__(self, rng, tracker, locked):
        self.scenario = rng.choices(list(SCENARIOS), weights=list(SCENARIOS.values()))[0]
        self.focus = rng.randrange(ANTENNAS)
        self.left = rng.randint(18, 40) if self.scenario == "sink" else rng.randint(4, 40)
        self.flip = rng.choice([0.0, 0.01, 0.03, 0.1, 0.3])
        self.held = {}
        self.variant = None
        self.centre = None
        self.grind = False
        self.restart_rate = RESTART_RATE
        others = [a for a in range(ANTENNAS) if a != self.focus]
        current = tracker.reference if tracker.reference is not None and locked[tracker.reference] else None

        if self.scenario == "spread":
            # One locked antenna as the centre, the others placed about half a symbol or more from it.
            self.centre = current if current is not None else self.focus
            self.held[self.centre] = 1
            self.place = rng.choice(["lower", "middle", "upper", "exact"])
        elif self.scenario == "sink":
            # The focus is pushed below the lower end at every update but the last. "lift" keeps the centre
            # below zero (rule 2), "blocked" holds one unlocked near antenna at zero or above for a while or to
            # the end, "anchored" holds a locked one there to the end (rule 3 on the reference's symbol), "drop"
            # puts the centre above zero (rule 3) and "locked" keeps the focus locked.
            self.variant = rng.choice(["lift", "lift", "blocked", "anchored", "drop", "drop", "locked"])
            self.centre = current if current is not None and current != self.focus else rng.choice(others)
            self.held[self.centre] = 1
            self.held[self.focus] = int(self.variant == "locked")
            self.helper, self.climber = rng.sample([a for a in others if a != self.centre], 2)
            self.blocked_for = 0
            if self.variant == "blocked":
                self.blocked_for = rng.choice([rng.randint(STUCK, STUCK + 8), self.left])
                self.held[self.helper] = 0
            elif self.variant == "anchored":
                self.blocked_for = self.left
                self.held[self.helper] = 1
            self.ceiling = rng.random() < 0.5 and self.variant in ("lift", "blocked")
            if self.ceiling:
                self.held[self.climber] = 0
            self.distant = rng.random() < 0.3 and self.variant == "lift"
            if self.distant:
                self.held[self.helper] = 1

            # A grind pushes the focus at most 15 updates in a row and between the runs leaves it from the end
            # to -2049, so that only the push count stops it. In "lift" and "drop" some of the others are ground
            # alongside. It ends when every ground antenna has stood at 512 for a while. A restart is rarer
            # there, because it starts every count again.
            self.grind = rng.random() < GRIND_SHARE
            if self.grind:
                self.ceiling = False
                kept = [self.centre]
                if self.distant or self.variant in ("blocked", "anchored"):
                    kept.append(self.helper)
                spare = [a for a in others if a not in kept]
                self.grinders = [self.focus]
                if self.variant in ("lift", "drop", "anchored"):
                    self.grinders += [a for a in spare if rng.random() < 0.5]
                self.run = {a: rng.randint(1, STUCK - 1) for a in self.grinders}
                self.pause = {a: 0 for a in self.grinders}
                self.held_for = rng.randint(16, 64)
                if self.variant == "blocked":
                    self.blocked_for = rng.choice([rng.randint(1, 8), self.held_for + 1])
                elif self.variant == "anchored":
                    self.blocked_for = self.held_for + 1
                self.after = 0
                self.released = False
                self.restart_rate = RESTART_RATE / 10
        elif self.scenario == "rise":
            self.variant = rng.choice(["reference", "reference", "none"])
            if self.variant == "none":
                self.held = {a: 0 for a in range(ANTENNAS)}
        elif self.scenario == "ceiling":
            # The focus, not locked, is driven to the upper end above the centre or near it. The centre stays
            # below the skip margin, so that the focus at the end makes no skip.
            self.centre = current if current is not None and current != self.focus else rng.choice(others)
            self.held[self.centre] = 1
            self.held[self.focus] = 0
        elif self.scenario == "split":
            self.held = {a: 0 for a in range(ANTENNAS)}
            self.low = rng.randrange(ANTENNAS)
            self.high = (self.low + rng.randint(1, ANTENNAS - 1)) % ANTENNAS

    def over(self, done):
        return self.released if self.grind else done == self.left

    def grind_target(self, rng, a):
        if self.after > self.held_for:
            self.released = True
            return rng.choice([RELEASE, rng.randint(RELEASE, -1), rng.randint(0, THRESHOLD - 1)])
        if self.run[a] > 0:
            self.run[a] -= 1
            if self.run[a] == 0:
                self.pause[a] = rng.randint(1, 4) if self.after else rng.choice([1, 1, 1, 2, 3])
            return aim(rng, "below")
        # Shorter runs once every count stands at 512, so that more of the moves up show.
        self.pause[a] -= 1
        if self.pause[a] == 0:
            self.run[a] = rng.randint(1, 3 if self.after else STUCK - 1)
        return rng.choice([LOWER_END, RELEASE - 1, rng.randint(LOWER_END, RELEASE - 1)])

    def locked(self, rng, locked):
        flags = [flag ^ int(rng.random() < self.flip) for flag in locked]
        for a, flag in self.held.items():
            flags[a] = flag
        return flags

    def targets(self, rng, tracker, updates_done):
        if self.scenario == "aim":
            kinds = ["lower", "middle", "upper", "margin", "exact", "below", "above", "floor", "ceiling"]
            return [aim(rng, rng.choice(kinds)) for _ in range(ANTENNAS)]
        if self.scenario == "spread":
            centre = aim(rng, self.place) if rng.random() < 0.5 else tracker.phase[self.centre]
            chosen = [rng.choice(EXACT) if rng.random() < 0.15 else inside(centre + offset(rng))
                      for _ in range(ANTENNAS)]
            chosen[self.centre] = centre
            return chosen
        if self.scenario == "sink":
            if self.variant != "drop":
                centre = aim(rng, rng.choice(["lower", "lower", "floor"]))
            else:
                centre = rng.randint(1, UPPER_END - 1)
            chosen = [aim(rng, rng.choice(["lower", "lower", "floor"])) if self.variant != "drop" else
                      inside(centre + offset(rng)) for _ in range(ANTENNAS)]
            chosen[self.centre] = centre
            if (self.after if self.grind else updates_done) < self.blocked_for:
                chosen[self.helper] = rng.randint(0, max(0, centre + HALF_SYMBOL))
            if self.distant:
                chosen[self.helper] = rng.randint(THRESHOLD, UPPER_END - 1)
            if self.ceiling:
                # The climber reaches the upper end in the update before rule 2 first acts, more than half a
                # symbol above the centre, so that rule 3 is met there as well.
                onset = STUCK - tracker.count[self.focus] if self.variant == "lift" else self.blocked_for - updates_done
                if onset in (2, 3):
                    chosen[self.climber] = rng.randint(THRESHOLD, UPPER_END - 1)
                elif onset == 1:
                    chosen[self.climber] = aim(rng, rng.choice(["ceiling", "above"]))
            if self.grind:
                if all(tracker.pushes[a] == STUCK_PUSHES for a in self.grinders):
                    self.after += 1
                for a in self.grinders:
                    chosen[a] = self.grind_target(rng, a)
                return chosen
            chosen[self.focus] = aim(rng, "below")
            if updates_done == self.left - 1:
                chosen[self.focus] = rng.choice([RELEASE - 1, RELEASE, rng.randint(LOWER_END, RELEASE - 1),
                                                 rng.randint(RELEASE, -1)])
            return chosen
        if self.scenario == "rise":
            roll = rng.random()
            if roll < 0.3:
                chosen = [aim(rng, rng.choice(["upper", "margin", "margin", "middle"])) for _ in range(ANTENNAS)]
                chosen[self.focus] = aim(rng, rng.choice(["ceiling", "above"]))
            elif roll < 0.6:
                chosen = [aim(rng, "margin") for _ in range(ANTENNAS)]
                chosen[self.focus] = rng.choice([SKIP_PAST - 1, SKIP_PAST, THRESHOLD - 1])
            else:
                chosen = [rng.randint(SKIP_PAST - 100, UPPER_END - 1) for _ in range(ANTENNAS)]
            return chosen
        if self.scenario == "ceiling":
            centre = rng.randint(LOWER_END, SKIP_PAST - 1)
            chosen = [inside(centre + offset(rng)) for _ in range(ANTENNAS)]
            chosen[self.centre] = centre
            chosen[self.focus] = aim(rng, rng.choice(["ceiling", "ceiling", "above"]))
            return chosen
        if self.scenario == "split":
            return [aim(rng, "lower" if a == self.low else "upper" if a == self.high else
                         rng.choice(["lower", "upper"])) for a in range(ANTENNAS)]
        return None

    def step(self, rng, tracker, join, updates_done):
        if self.scenario == "walk":
            return [rng.randint(-700, 700) for _ in range(ANTENNAS)]
        if self.scenario == "wild":
            return [rng.choice([-32768, 32767, rng.randint(-32768, 32767), rng.randint(-12000, 12000)])
                    for _ in range(ANTENNAS)]
        chosen = self.targets(rng, tracker, updates_done)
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


# DIRECTED VECTOR
# After a restart antenna 1 locks first and stays the reference. Antenna 3, not locked, is pushed below the lower
# end in runs of 15 with one update at the end between them, until its push count reaches 512 with its count at
# 2. It then lies at the end near the reference while antenna 0 lies locked at zero or above, and the last update
# must move it up one symbol (rule 3). The first update comes with a restart.
CHECKED_PHASES = [1715, -702, 1044, LOWER_END]
CHECKED_LOCKED = [1, 1, 1, 0]
DIRECTED_PUSH = -300


def directed():
    updates = [([0, 1, 0, 0], list(CHECKED_PHASES))]
    pushes = 0
    while pushes < STUCK_PUSHES:
        if pushes:
            updates.append((CHECKED_LOCKED, [0] * ANTENNAS))
        run = min(STUCK - 1, STUCK_PUSHES - pushes)
        updates += [(CHECKED_LOCKED, [0, 0, 0, DIRECTED_PUSH])] * run
        pushes += run
    updates.append((CHECKED_LOCKED, [0] * ANTENNAS))
    return updates


def play_directed(tracker, stimulus, expected):
    updates = directed()
    tracker.restart()
    for index, (locked, step) in enumerate(updates):
        if index == len(updates) - 1:
            state = (tracker.reference, tracker.phase, tracker.pushes[3], tracker.count[3] < STUCK)
            if state != (1, CHECKED_PHASES, STUCK_PUSHES, True):
                raise ValueError(f"directed vector: reference, phases, push count {state} before the last update")
        phase_step, skip, clamp, at_floor, detail = tracker.update(step, locked)
        if index == len(updates) - 1 and (detail["rule"], detail["join"]) != (3, [0, 0, 0, 1]):
            raise ValueError(f"directed vector: rule {detail['rule']}, moves {detail['join']} in the last update")
        stimulus.append(stimulus_word(int(index == 0), 1, locked, step))
        expected.append(expected_word(phase_step, skip, clamp, at_floor))


# FILES
# Stimulus: restart (4 bits), idle cycles before the update (8), locked (4), step of antenna 3 to 0 (16 each).
# Expected: at_floor (4), clamp (4), phase_skip (4), zero (4), phase_step of antenna 3 to 0 (16 each).
def pack(values):
    word = 0
    for value in reversed(values):
        word = word << 16 | value & 0xFFFF
    return word


def bits(flags):
    return sum(flag << a for a, flag in enumerate(flags))


def stimulus_word(restart, gap, locked, step):
    return restart << 76 | gap << 68 | bits(locked) << 64 | pack(step)


def expected_word(phase_step, skip, clamp, at_floor):
    return bits(at_floor) << 76 | bits(clamp) << 72 | skip << 68 | pack(phase_step)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--updates", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--least", type=int, default=100, help="updates that every branch must reach")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    tracker = Tracker()
    census = Census()
    stimulus = []
    expected = []
    locked = [0] * ANTENNAS
    stretch = Stretch(rng, tracker, locked)
    done = 0

    for _ in range(arguments.updates):
        if stretch.over(done):
            stretch = Stretch(rng, tracker, locked)
            done = 0

        restart = int(rng.random() < stretch.restart_rate)
        dropped = restart and tracker.reference is not None
        cleared = restart and any(tracker.pushes)
        if restart:
            tracker.restart()
            locked = [0] * ANTENNAS
        gap = draw_gap(rng)
        locked = stretch.locked(rng, locked)
        join, _, _ = tracker.joins(locked, tracker.next_reference(locked))
        step = stretch.step(rng, tracker, join, done)
        phase_step, skip, clamp, at_floor, detail = tracker.update(step, locked)
        census.update(detail, locked, step, skip, gap, restart, dropped, cleared)
        done += 1

        stimulus.append(stimulus_word(restart, gap, locked, step))
        expected.append(expected_word(phase_step, skip, clamp, at_floor))

    play_directed(tracker, stimulus, expected)

    arguments.folder.mkdir(parents=True, exist_ok=True)
    (arguments.folder / "count.hex").write_text(f"{len(stimulus):08x}\n")
    (arguments.folder / "stimulus.hex").write_text("".join(f"{word:020x}\n" for word in stimulus))
    (arguments.folder / "expected.hex").write_text("".join(f"{word:020x}\n" for word in expected))

    branches = census.branches
    short = [name for name in BRANCHES if branches[name] < arguments.least]
    width = max(len(name) for name in BRANCHES)
    print(f"{arguments.updates} updates, seed {arguments.seed}; a branch of one antenna counts antenna updates")
    print(f"directed vector: updates {arguments.updates} to {len(stimulus) - 1}, rule 3 moves antenna 3 up at "
          f"update {len(stimulus) - 1}")
    for name in BRANCHES:
        print(f"  {name:<{width}}  {branches[name]:7d}{'  SHORT' if name in short else ''}")
    if short:
        print(f"tracker_vectors: {len(short)} branches reached fewer than {arguments.least} times")
        sys.exit(1)
    print(f"tracker_vectors: all {len(BRANCHES)} branches reached {min(branches.values())} times or more")


if __name__ == "__main__":
    main()
