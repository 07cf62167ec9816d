#!/usr/bin/env python3
"""ECO changes between two routed layouts"""

import argparse
import re
import sys
from collections import defaultdict

def cut_layer(via, cuts):
    """Cut layer of a via: VIA34 and via3_4_... are on V3, generated vias as the VIAS section says"""
    match = re.match(r"(?i)via(\d)_?(\d)", via)
    if match:
        return "V" + match.group(1)
    return cuts.get(via, via)


def read_def_wiring(path):
    """Every net's routing statements, grouped by the layer that each one draws on"""
    wiring = {}
    specials = set()
    cuts = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                cut = re.search(r"\bLAYERS \S+ (\S+) \S+|\bRECT (V\d)\b", stripped)
                if cut:
                    cuts[via] = cut.group(1) or cut.group(2)
                continue
            if section is None:
                continue
            if words[0] == "-":
                net = words[1]
                wiring.setdefault(net, defaultdict(set))
                if section == "SPECIALNETS":
                    specials.add(net)
                continue
            statement = re.sub(r"^\+\s*(ROUTED|FIXED|COVER)\s+|^NEW\s+", "", stripped.rstrip(";").strip())
            if statement == stripped.rstrip(";").strip() or net is None:
                continue
            layer = statement.split()[0]
            via = re.search(r"\)\s+([A-Za-z]\w*)$", statement)
            if via and via.group(1) not in ("RECT", "MASK"):
                layer = cut_layer(via.group(1), cuts)
            wiring[net][layer].add(re.sub(r"\s+", " ", statement))
    return wiring, specials


def wiring_changes(before_path, after_path):
    before, before_special = read_def_wiring(before_path)
    after, after_special = read_def_wiring(after_path)
    changes = []
    for net in sorted(set(before) | set(after)):
        old = before.get(net, {})
        new = after.get(net, {})
        layers = []
        for layer in sorted(set(old) | set(new)):
            if old.get(layer, set()) != new.get(layer, set()):
                added = len(new.get(layer, set()) - old.get(layer, set()))
                removed = len(old.get(layer, set()) - new.get(layer, set()))
                layers.append("%s +%d -%d" % (layer, added, removed))
        if layers:
            kind = "new" if net not in before else ("gone" if net not in after else "changed")
            special = " (special)" if net in before_special or net in after_special else ""
            changes.append((net, kind + special, layers))
    return changes


def read_spef_caps(path):
    """Total capacitance of each net in fF, by name"""
    names = {}
    caps = {}
    unit = 1.0
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS") and " " in line:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
                if line.startswith("*D_NET"):
                    key, value = line.split()[1:3]
                    caps[names.get(key, key)] = float(value) * unit
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--spef", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--clock-pattern", default=r"^clock_|_cluster_|_branch_|^sram_clock")
    parser.add_argument("--least-ff", type=float, default=0.001)
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = []

    if args.defs:
        print("eco changes: reading %s and %s" % tuple(args.defs), file=sys.stderr)
        changes = wiring_changes(*args.defs)
        by_layer = defaultdict(int)
        for net, kind, layers in changes:
            lines.append("wiring\t%s\t%s\t%s" % (net, kind, ", ".join(layers)))
            for item in layers:
                by_layer[item.split()[0]] += 1
        lines.append("eco changes: %d nets with changed wiring" % len(changes))
        lines.append("eco changes: nets changed by layer: %s" %
                     (", ".join("%s %d" % item for item in sorted(by_layer.items())) or "none"))

    if args.spef:
        print("eco changes: reading %s and %s" % tuple(args.spef), file=sys.stderr)
        old = read_spef_caps(args.spef[0])
        new = read_spef_caps(args.spef[1])
        clock = re.compile(args.clock_pattern)
        changed = []
        for net in sorted(set(old) | set(new)):
            delta = new.get(net, 0.0) - old.get(net, 0.0)
            if abs(delta) >= args.least_ff or net not in old or net not in new:
                changed.append((net, old.get(net), new.get(net), delta))
        for net, before, after, delta in changed:
            kind = "clock" if clock.search(net) else "signal"
            lines.append("capacitance\t%s\t%s\t%s\t%s\t%+.4f fF" % (net, kind,
                         "-" if before is None else "%.4f" % before, "-" if after is None else "%.4f" % after, delta))
        clocks = [item for item in changed if clock.search(item[0])]
        lines.append("eco changes: %d nets with capacitance changed by %.3f fF or more, %d of them clock nets" %
                     (len(changed), args.least_ff, len(clocks)))
        for net in ("clock_tap_ports_net",):
            if net in old and net in new:
                lines.append("eco changes: %s %.4f -> %.4f fF (%+.4f fF)" % (net, old[net], new[net], new[net] - old[net]))

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    for line in lines:
        if line.startswith("eco changes:") or not args.out:
            print(line)


if __name__ == "__main__":
    main()
