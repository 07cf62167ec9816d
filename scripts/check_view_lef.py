#!/usr/bin/env python3
# Abstract view check

import argparse
import re
import sys
from pathlib import Path

import feed_points

TOP_LAYER = "M7"

# Edges and layers, as in Neversink-GCE engine specification (Floorplan, Pins)
SIDES = [
    ("s_axis_", "west", {"M4", "M6"}),
    ("m_axis_", "east", {"M4", "M6"}),
    ("", "south", {"M5"}),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def interface_ports(rst):
    """{name: (direction, width)} from the Ports table of the interface document."""
    text = rst.read_text()
    section = re.search(r"^Ports\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {rst} has no Ports section")
    rows = re.findall(r"^\s*\* - ``(\w+)``\s*\n\s*- (in|out)\s*\n\s*- (\d+)\s*$", section[1], re.M)
    if not rows:
        sys.exit(f"FAIL: no port rows in the Ports section of {rst}")
    return {name: ("INPUT" if direction == "in" else "OUTPUT", int(width)) for name, direction, width in rows}


def die_from_config(config):
    found = re.search(r"^\s*export\s+DIE_AREA\s*=\s*(.+)$", config.read_text(), re.M)
    if not found:
        sys.exit(f"FAIL: {config} sets no DIE_AREA")
    return tuple(float(value) for value in found[1].split())


def layer_order(tech_lef):
    """Routing and cut layers in stack order."""
    text = re.sub(r"#.*", "", tech_lef.read_text())
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M)
    return [name for name, kind in layers if kind in ("ROUTING", "CUT")], {name for name, _ in layers}


def read_macro(lef):
    """Size, origin, class, pins {name: {direction, use, shapes}} and obstruction shapes of the one macro."""
    text = re.sub(r"#.*", "", lef.read_text())
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"FAIL: {lef} holds {len(macros)} macros, not one")
    name, body = macros[0]
    macro = {"name": name, "pins": {}, "obs": []}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    macro["size"] = (float(size[1]), float(size[2])) if size else None
    macro["origin"] = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    macro["class"] = kind[1] if kind else None
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        macro["pins"][pin] = {
            "direction": direction[1] if direction else None,
            "use": use[1] if use else "SIGNAL",
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        macro["obs"] = shapes(obstruction[1])
    return macro


def shapes(body):
    """[(layer, x1, y1, x2, y2)] of the RECT statements, each under its LAYER."""
    found = []
    layer = None
    for statement in body.split(";"):
        # Skip the PORT and END words that share a statement with the next keyword
        words = [word for word in statement.split() if word not in ("PORT", "END")]
        if not words:
            continue
        numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = numbers[-4:]
            found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "POLYGON":
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif words[0] not in ("DIRECTION", "USE", "SHAPE", "CLASS", "VIA", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            sys.exit(f"FAIL: unread LEF statement '{' '.join(words[:4])}'")
    return found


def side_of(shape, width, height, slack=1e-3):
    _, x1, y1, x2, y2 = shape
    touched = []
    if x1 <= slack:
        touched.append("west")
    if x2 >= width - slack:
        touched.append("east")
    if y1 <= slack:
        touched.append("south")
    if y2 >= height - slack:
        touched.append("north")
    return touched


def main():
    parser = argparse.ArgumentParser(description="Check the block's LEF abstract as the chip reads it.")
    parser.add_argument("lef")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--kit-lef", required=True, help="the kit's whole technology LEF, for the layers above M7")
    parser.add_argument("--tech-lef", required=True, help="the reduced technology LEF that the chip reads")
    options = parser.parse_args()

    # Read the references
    for path in (options.lef, options.interface, options.config, options.kit_lef, options.tech_lef):
        if not Path(path).is_file():
            sys.exit(f"FAIL: {path} does not exist")
    ports = interface_ports(Path(options.interface))
    left, bottom, right, top = die_from_config(Path(options.config))
    width, height = right - left, top - bottom
    stack, _ = layer_order(Path(options.kit_lef))
    if TOP_LAYER not in stack:
        sys.exit(f"FAIL: {options.kit_lef} has no layer {TOP_LAYER}")
    above = set(stack[stack.index(TOP_LAYER) + 1:])
    _, reduced = layer_order(Path(options.tech_lef))
    bits = sum(width_bits for _, width_bits in ports.values())
    print(f"check_view_lef: {len(ports)} ports ({bits} bits) in {options.interface}, die {width:.3f} x {height:.3f} um, "
          f"barred layers {', '.join(sorted(above))}")

    macro = read_macro(Path(options.lef))
    misses = []

    # Check the outline
    print(f"check_view_lef: macro {macro['name']}, class {macro['class']}, size {macro['size']}, origin {macro['origin']}")
    if macro["class"] != "BLOCK":
        misses.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] is None or any(abs(got - want) > 1e-3 for got, want in zip(macro["size"], (width, height))):
        misses.append(f"size {macro['size']}, the die is {width:.3f} x {height:.3f} um")
    if macro["origin"] != (0.0, 0.0):
        misses.append(f"origin {macro['origin']}, not 0 0")

    # Check every signal pin bit by bit
    expected = {}
    for name, (direction, count) in ports.items():
        for bit in range(count):
            expected[f"{name}[{bit}]" if count > 1 else name] = (name, direction)
    signal = {pin: data for pin, data in macro["pins"].items() if pin not in SUPPLIES}
    for pin in sorted(set(expected) - set(signal)):
        misses.append(f"pin {pin} is missing")
    for pin in sorted(set(signal) - set(expected)):
        misses.append(f"pin {pin} is not a port of the interface")
    sides = {}
    for pin in sorted(set(expected) & set(signal)):
        name, direction = expected[pin]
        data = signal[pin]
        side, layers = next((side, layers) for prefix, side, layers in SIDES if name.startswith(prefix))
        if data["direction"] != direction:
            misses.append(f"pin {pin} is {data['direction']}, the interface has {direction}")
        if not data["shapes"]:
            misses.append(f"pin {pin} has no shape")
        for shape in data["shapes"]:
            layer, x1, y1, x2, y2 = shape
            if layer not in layers:
                misses.append(f"pin {pin} on {layer} at ({x1}, {y1}), the {side} edge takes {' or '.join(sorted(layers))}")
            touched = side_of(shape, width, height)
            if side not in touched:
                misses.append(f"pin {pin} at ({x1}, {y1}) {x2 - x1:.3f} x {y2 - y1:.3f} um lies on {'/'.join(touched) or 'no'} edge, not {side}")
            if x1 < -1e-3 or y1 < -1e-3 or x2 > width + 1e-3 or y2 > height + 1e-3:
                misses.append(f"pin {pin} reaches outside the die")
            sides.setdefault((side, layer), 0)
            sides[(side, layer)] += 1
    for (side, layer), count in sorted(sides.items()):
        print(f"check_view_lef: {count} pin shapes on the {side} edge on {layer}")

    # Check the layers of every shape
    used = {}
    for pin, data in macro["pins"].items():
        for shape in data["shapes"]:
            used.setdefault(shape[0], []).append(f"pin {pin}")
    for shape in macro["obs"]:
        used.setdefault(shape[0], []).append("OBS")
    for layer, owners in sorted(used.items()):
        if layer in above:
            misses.append(f"{len(owners)} shapes on {layer}, above {TOP_LAYER}, in {', '.join(sorted(set(owners))[:3])}")
        elif layer not in reduced:
            misses.append(f"{len(owners)} shapes on {layer}, which the reduced technology LEF does not define")
    print(f"check_view_lef: layers in use {', '.join(sorted(used))}")

    # Check the supply pins at the feed points
    for net, use in SUPPLIES.items():
        data = macro["pins"].get(net)
        if not data:
            misses.append(f"supply pin {net} is missing")
            continue
        if data["use"] != use:
            misses.append(f"supply pin {net} has USE {data['use']}, not {use}")
        straps = [shape for shape in data["shapes"] if shape[0] == feed_points.LAYER]
        other = sorted(set(shape[0] for shape in data["shapes"]) - {feed_points.LAYER})
        if other:
            misses.append(f"supply pin {net} has shapes on {', '.join(other)}, not only on {feed_points.LAYER}")
        lattice = feed_points.points((0.0, 0.0, width, height), feed_points.OFFSETS[net])
        missed = [(x, y) for x, y in lattice
                  if not any(x1 <= x <= x2 and y1 <= y <= y2 for _, x1, y1, x2, y2 in straps)]
        print(f"check_view_lef: {net} {len(straps)} {feed_points.LAYER} shapes, {len(lattice) - len(missed)} of {len(lattice)} feed points covered")
        for x, y in missed:
            misses.append(f"{net} feed point ({x:.1f}, {y:.1f}) lies on no {feed_points.LAYER} shape of {net}")

    for miss in misses:
        print(f"FAIL: {miss}")
    if misses:
        print(f"check_view_lef: {len(misses)} misses in {options.lef}")
        sys.exit(1)
    print(f"PASS: {options.lef} has the die size, every port on its edge and layer, nothing above {TOP_LAYER}, "
          f"and supply pins on every feed point")


if __name__ == "__main__":
    main()
