#!/usr/bin/env python3
"""Ingress threshold choice from the options at the three corners"""

import argparse
import itertools
import sys

CORNERS = ("slow", "typical", "fast")


def read_table(path):
    base = {}
    options = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "base" and len(words) == 5:
                base[words[1]] = (float(words[2]), float(words[3]), float(words[4]))
            elif words[0] == "option" and len(words) == 7:
                register, cell, master = words[1], words[2], words[3]
                options.setdefault(register, {}).setdefault(cell, {})[master] = (
                    float(words[4]), float(words[5]), float(words[6]))
            else:
                sys.exit(f"ingress tune: unread line in {path}: {line.strip()}")
    return base, options


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"options at the {corner} corner")
    parser.add_argument("--setup-aim", type=float, required=True)
    parser.add_argument("--hold-aim", type=float, required=True)
    parser.add_argument("--swaps", required=True, help="swaps so far, extended in place")
    options = parser.parse_args()

    tables = {corner: read_table(getattr(options, corner)) for corner in CORNERS}
    registers = set(tables["slow"][0])
    if not registers or any(set(tables[corner][0]) != registers for corner in CORNERS):
        sys.exit("ingress tune: the corners list different registers, or none")

    chosen = []
    short = 0
    for register in sorted(registers):
        setups = [tables[corner][0][register][0] for corner in CORNERS]
        holds = [tables[corner][0][register][1] for corner in CORNERS]
        onwards = [tables[corner][0][register][2] for corner in CORNERS]
        if min(setups) >= options.setup_aim and min(holds) >= options.hold_aim:
            continue

        # The paths that start at the register keep the setup aim, or what
        # they have where that is less
        onward_floor = min(options.setup_aim, min(onwards))

        # Every choice of one threshold or none for each cell on the path,
        # its setup and hold at each corner
        cells = sorted(tables["slow"][1].get(register, {}))
        choices = [[None] + sorted(tables["slow"][1][register][cell]) for cell in cells]
        best = None
        for combination in itertools.product(*choices):
            new_setups, new_holds, new_onwards = list(setups), list(holds), list(onwards)
            swaps = []
            for cell, master in zip(cells, combination):
                if master is None:
                    continue
                for index, corner in enumerate(CORNERS):
                    change_setup, change_hold, change_onward = tables[corner][1][register][cell][master]
                    new_setups[index] += change_setup
                    new_holds[index] += change_hold
                    new_onwards[index] += change_onward
                swaps.append((cell, master))
            if min(new_onwards) < onward_floor:
                continue
            margin = min(min(new_setups) - options.setup_aim, min(new_holds) - options.hold_aim)
            key = (margin >= 0, -len(swaps) if margin >= 0 else 0, margin)
            if best is None or key > best[0]:
                best = (key, swaps, min(new_setups), min(new_holds))
        key, swaps, new_setup, new_hold = best
        if not key[0]:
            short += 1
        chosen.extend(swaps)
        print(f"ingress tune: {register} setup {min(setups):.1f} hold {min(holds):.1f} ps, "
              f"{len(swaps)} swaps, expected {new_setup:.1f} and {new_hold:.1f} ps"
              f"{'' if key[0] else ', short of the aims'}")

    with open(options.swaps, "a") as handle:
        for cell, master in chosen:
            handle.write(f"{cell} {master}\n")
    print(f"ingress tune: {len(chosen)} swaps chosen, {short} registers short of the aims")


if __name__ == "__main__":
    main()
