#!/usr/bin/env python3
"""Ingress threshold choice from the options at both corners"""

import argparse
import itertools
import sys


def read_table(path):
    base = {}
    options = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "base":
                base[words[1]] = float(words[2])
            elif words[0] == "option":
                register, cell, master, change = words[1], words[2], words[3], float(words[4])
                options.setdefault(register, {}).setdefault(cell, {})[master] = change
            else:
                sys.exit(f"ingress tune: unread line in {path}: {line.strip()}")
    return base, options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="options at the slow corner (setup)")
    parser.add_argument("--fast", required=True, help="options at the fast corner (hold)")
    parser.add_argument("--setup-aim", type=float, required=True)
    parser.add_argument("--hold-aim", type=float, required=True)
    parser.add_argument("--swaps", required=True, help="swaps so far, extended in place")
    options = parser.parse_args()

    setup, slow_options = read_table(options.slow)
    hold, fast_options = read_table(options.fast)
    if set(setup) != set(hold) or not setup:
        sys.exit("ingress tune: the two corners list different registers")

    chosen = []
    short = 0
    for register in sorted(setup):
        slack_setup, slack_hold = setup[register], hold[register]
        if slack_setup >= options.setup_aim and slack_hold >= options.hold_aim:
            continue

        # Every choice of one threshold or none for each cell on the path
        cells = sorted(slow_options.get(register, {}))
        choices = [[None] + sorted(slow_options[register][cell]) for cell in cells]
        best = None
        for combination in itertools.product(*choices):
            new_setup, new_hold = slack_setup, slack_hold
            swaps = []
            for cell, master in zip(cells, combination):
                if master is None:
                    continue
                new_setup += slow_options[register][cell][master]
                new_hold += fast_options[register][cell][master]
                swaps.append((cell, master))
            margin = min(new_setup - options.setup_aim, new_hold - options.hold_aim)
            key = (margin >= 0, -len(swaps) if margin >= 0 else 0, margin)
            if best is None or key > best[0]:
                best = (key, swaps, new_setup, new_hold)
        key, swaps, new_setup, new_hold = best
        if not key[0]:
            short += 1
        chosen.extend(swaps)
        print(f"ingress tune: {register} setup {slack_setup:.1f} hold {slack_hold:.1f} ps, "
              f"{len(swaps)} swaps, expected {new_setup:.1f} and {new_hold:.1f} ps"
              f"{'' if key[0] else ', short of the aims'}")

    with open(options.swaps, "a") as handle:
        for cell, master in chosen:
            handle.write(f"{cell} {master}\n")
    print(f"ingress tune: {len(chosen)} swaps chosen, {short} registers short of the aims")


if __name__ == "__main__":
    main()
