#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Fewest bits that must agree before a shifted stream counts as found.
LEAST_OVERLAP = 64


def read_pattern(path, chains, cycles):
    with open(path) as text:
        rows = [line.strip() for line in text if line.strip()]
    if len(rows) != cycles or any(not re.fullmatch(rf"[01]{{{chains}}}", row) for row in rows):
        sys.exit(f"scan_check: {path} is not {cycles} rows of {chains} bits")
    return [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]


def read_log(path, chains, cycles):
    shifted = {}
    ended = False
    with open(path) as text:
        for line in text:
            found = re.match(r"shift (\d+) ([01xzXZ]+)$", line.strip())
            if found:
                if len(found.group(2)) != chains or int(found.group(1)) in shifted:
                    sys.exit(f"scan_check: {path}: unread line {line.strip()!r}")
                shifted[int(found.group(1))] = found.group(2).lower()
            elif line.strip() == "shift end":
                ended = True
    if not ended or sorted(shifted) != list(range(cycles)):
        sys.exit(f"scan_check: {path} holds {len(shifted)} of {cycles} cycles{'' if ended else ' and no end line'}")
    return [[shifted[cycle][chains - 1 - chain] for cycle in range(cycles)] for chain in range(chains)]


def agrees(seen, sent, delay):
    compared = range(delay, len(seen))
    return len(compared) >= LEAST_OVERLAP and all(seen[cycle] == sent[cycle - delay] for cycle in compared)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", required=True, help="chains.json written with the bench")
    parser.add_argument("--log", required=True, help="the simulator's output")
    args = parser.parse_args()

    with open(args.expect) as text:
        expected = json.load(text)
    lengths, cycles = expected["lengths"], expected["cycles"]
    sent = read_pattern(expected["pattern"], len(lengths), cycles)
    seen = read_log(args.log, len(lengths), cycles)

    failed = 0
    for chain, length in enumerate(lengths):
        compared = cycles - length
        wrong = [cycle for cycle in range(length, cycles) if seen[chain][cycle] != sent[chain][cycle - length]]
        if not wrong:
            print(f"chain {chain}: PASS, {length} flops, {compared} bits out after {length} cycles")
            continue
        failed += 1
        # Name the stream that did come out, where there is one, to point at the fault.
        found = [(source, delay) for source in range(len(lengths)) for delay in range(cycles)
                 if agrees(seen[chain], sent[source], delay)]
        came = ", ".join(f"chain {source}'s pattern after {delay} cycles" for source, delay in found) or "no pattern"
        print(f"chain {chain}: FAIL, {len(wrong)} of {compared} bits wrong from cycle {wrong[0]}; "
              f"expected after {length} cycles, found {came}")
    print(f"{expected['top']}: {len(lengths) - failed} chains passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
