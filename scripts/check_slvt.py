#!/usr/bin/env python3
# SLVT cell share

import argparse
import collections
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 32.0
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("FAIL: the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)


def masters_in_verilog(text):
    text = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of the standard cells in a netlist or DEF.")
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    options = parser.parse_args()

    # Read the cells
    path = Path(options.design)
    if not path.is_file():
        sys.exit(f"FAIL: {path} does not exist")
    text = path.read_text(errors="replace")
    is_def = path.suffix.lower() == ".def" or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M)
    masters = masters_in_def(text) if is_def else masters_in_verilog(text)
    print(f"check_slvt: {path} read as {'DEF' if is_def else 'Verilog'}, {len(masters)} instances")

    # Count the logic cells by flavour
    # Taps, fill and decap cells carry no logic and are left out, so that fill does not dilute the share.
    counts = collections.Counter()
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(match[1]):
            physical += 1
            continue
        counts[FLAVOURS[match[2]]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL: no ASAP7 standard cell was found, so the share can't be measured")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"check_slvt: {flavour:<5} {counts[flavour]:>7} cells {100.0 * counts[flavour] / total:6.2f}%")
    print(f"check_slvt: {total} logic cells, {physical} tap, fill and decap cells left out")

    share = 100.0 * counts["SLVT"] / total
    if share > LIMIT_PERCENT:
        print(f"FAIL: SLVT is {share:.2f}% of the cells, over the limit of {LIMIT_PERCENT:.0f}%")
        sys.exit(1)
    print(f"PASS: SLVT is {share:.2f}% of the cells, limit {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
