#!/usr/bin/env python3
# Layout picture

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Unit colours, in the order of the data flow
UNITS = {
    "ingress": 0x4a90e2,
    "expander": 0x50c878,
    "hash": 0xf5a623,
    "sequencer": 0xd0021b,
    "reorder": 0x9b59b6,
    "label_store": 0x1abc9c,
    "egress": 0xf8e71c,
}
OTHER = 0x5a5a5a
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TURNED = {"E", "W", "FE", "FW"}


def macro_sizes(lefs):
    """{master: (width, height)} in um from the LEF MACRO statements."""
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Die box in um, [(name, master, x, y, orientation)] of the placed components,
    and the instance names on each signal net."""
    die, scale, components, nets = None, None, [], []
    section = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    connecting = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / scale for value in (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))]
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = placed.match(line)
                if found:
                    name, master, x, y, orientation = found.groups()
                    components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
            elif section == "NETS":
                # Read the connections, which come before the first '+' of a net
                if line.lstrip().startswith("- "):
                    nets.append([])
                    connecting = True
                    line = line.lstrip()[2:].split(None, 1)[-1]
                if connecting:
                    head = line.split("+", 1)[0]
                    nets[-1].extend(name.replace("\\", "") for name in pin.findall(head) if name != "PIN")
                    connecting = "+" not in line and ";" not in line
    if die is None or not components:
        sys.exit(f"FAIL: {path} has no DIEAREA or no placed components")
    return die, components, nets


def spread_units(units, nets, fanout, rounds):
    """Give each unnamed cell the unit that most of its neighbours on small nets have."""
    neighbours = {}
    for net in nets:
        if len(net) > fanout:
            continue
        for name in net:
            if name in units and units[name] is None:
                neighbours.setdefault(name, set()).update(other for other in net if other != name)
    for _ in range(rounds):
        found = {}
        for name, others in neighbours.items():
            if units[name] is not None:
                continue
            votes = {}
            for other in others:
                unit = units.get(other)
                if unit:
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        units.update(found)


def unit_of(name):
    top = name.split(".")[0]
    return top[2:] if top.startswith("u_") and top[2:] in UNITS else None


def short_name(name):
    """bank0, tile2, seeds or reorder1 from a macro's instance path."""
    parts = [part for part in name.split(".") if part not in ("u_macro", "u_ram")]
    last = parts[-1]
    indexed = re.match(r"^g_\w+\[(\d+)\]$", last)
    if indexed:
        return parts[-2].removeprefix("u_") + indexed[1]
    return last.removeprefix("u_")


def glyphs(text, size):
    """Text polygons of a cell height in um, in database units of 1 nm."""
    # Thicken the strokes, which the font draws a tenth of the height wide
    return db.TextGenerator.default_generator().text(text, 0.001, size).sized(round(size * 25))


def label(name, box, height):
    """Text polygons centred in a box, turned upright when the box is tall."""
    upright = box.height() > box.width()
    room = (box.height(), box.width()) if upright else (box.width(), box.height())
    text = db.TextGenerator.default_generator().text(name, 0.001, 1.0)
    size = min(height, 0.9 * room[0] / text.bbox().width(), 0.6 * room[1] / text.bbox().height())
    text = glyphs(name, size)
    if upright:
        text = text.transformed(db.Trans(db.Trans.R90))
    shift = box.center() - text.bbox().center()
    return text.moved(shift.x, shift.y), size


def main():
    parser = argparse.ArgumentParser(description="Draw the placed layout: macros named, cells coloured by unit, no routing.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell and macro sizes")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="regular expression of instance names to mark with a ring")
    parser.add_argument("--mark-label", default="marked", help="legend entry of the marked instances")
    parser.add_argument("--used", help="list of instance/pin lines whose instances get a ring of their own")
    parser.add_argument("--used-label", default="used", help="legend entry of the used instances")
    options = parser.parse_args()

    # Read the placement and the cell sizes
    sizes = macro_sizes(options.lef)
    die, components, nets = read_def(options.def_file)
    print(f"layout picture: {options.def_file}, {len(components)} components, {len(nets)} nets, {len(sizes)} LEF macros")

    # Name the unit of every cell, by its instance name or else by its neighbours
    units = {name: unit_of(name) for name, master, *_ in components if not SKIPPED.match(master)}
    named = sum(unit is not None for unit in units.values())
    spread_units(units, nets, 16, 8)
    print(f"layout picture: {named} cells named by unit, {sum(unit is not None for unit in units.values()) - named} "
          f"more by their neighbours, {sum(unit is None for unit in units.values())} left grey")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(UNITS)}
    layers["other"] = layout.layer(50, 0)
    layers["macro"] = layout.layer(60, 0)
    layers["name"] = layout.layer(61, 0)
    layers["die"] = layout.layer(62, 0)
    layers["mark"] = layout.layer(63, 0)
    marked = re.compile(options.mark) if options.mark else None
    marks = []
    layers["used"] = layout.layer(64, 0)
    used = set()
    if options.used:
        for line in open(options.used):
            entry = line.split("#", 1)[0].strip()
            if entry:
                used.add(entry.rsplit("/", 1)[0])
    used_marks = []

    # Draw the cells by unit and collect the macros
    counts = {}
    macros = []
    for name, master, x, y, orientation in components:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit(f"FAIL: no LEF gives the size of {master}")
        width, height = sizes[master]
        if orientation in TURNED:
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            macros.append((name, box))
            continue
        unit = units[name] or "other"
        top.shapes(layers[unit]).insert(box)
        if marked and marked.search(name):
            marks.append((name, master, box))
        if name in used:
            used_marks.append((name, master, box))
        counts[unit] = counts.get(unit, 0) + 1
    print("layout picture: cells " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))

    # Outline and name the macros
    for name, box in macros:
        top.shapes(layers["macro"]).insert(box)
        text, size = label(short_name(name), box.to_itype(layout.dbu), 9.0)
        top.shapes(layers["name"]).insert(text)
        print(f"layout picture: macro {short_name(name)} ({name}) at ({box.left:.1f}, {box.bottom:.1f}), label {size:.1f} um")

    # Ring each marked instance, 3 um around it, so that a one-cell gate shows
    if marked:
        if not marks:
            sys.exit(f"FAIL: no instance matches {options.mark}")
        for name, master, box in marks:
            ring = db.DPolygon(box.enlarged(3.0, 3.0))
            ring.insert_hole([db.DPoint(p.x, p.y) for p in db.DPolygon(box.enlarged(2.2, 2.2)).each_point_hull()])
            top.shapes(layers["mark"]).insert(ring)
            print(f"layout picture: marked {name} ({master}) at ({box.left:.1f}, {box.bottom:.1f})")

    # Ring each used instance in a colour of its own
    if used:
        missing = used - {name for name, *_ in used_marks}
        if missing:
            sys.exit(f"FAIL: {options.used} names {', '.join(sorted(missing)[:5])}, not placed")
        for name, master, box in used_marks:
            ring = db.DPolygon(box.enlarged(2.0, 2.0))
            ring.insert_hole([db.DPoint(p.x, p.y) for p in db.DPolygon(box.enlarged(1.2, 1.2)).each_point_hull()])
            top.shapes(layers["used"]).insert(ring)
        print(f"layout picture: {len(used_marks)} used instances ringed")

    # Write the legend below the die, two rows of swatches, or three with the marks
    outline = db.DBox(*die)
    entries = [*UNITS, "other"] + (["mark"] if marked else []) + (["used"] if used else [])
    rows = 2 if len(entries) <= 8 else 3
    columns = (len(entries) + rows - 1) // rows
    step = outline.width() / columns
    for index, key in enumerate(entries):
        left = outline.left + (index % columns) * step
        bottom = outline.bottom - 9.0 * (1 + index // columns)
        top.shapes(layers[key]).insert(db.DBox(left, bottom, left + 5.0, bottom + 5.0))
        name = {"mark": options.mark_label, "used": options.used_label}.get(key, key)
        text = glyphs(name.replace("_", " ").upper(), 6.0)
        box = text.bbox()
        top.shapes(layers["name"]).insert(text.moved(round((left + 7.0) / 0.001) - box.left, round(bottom / 0.001) - box.bottom))
    top.shapes(layers["die"]).insert(outline)

    # Render with the grid and routing left out
    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # Fill solid (dither pattern 0), or draw the frame alone (pattern 1)
    styles = {unit: (colour, colour, 0, 0) for unit, colour in UNITS.items()}
    styles["other"] = (OTHER, OTHER, 0, 0)
    styles["macro"] = (0x202020, 0xffffff, 0, 2)
    styles["name"] = (0xffffff, 0xffffff, 0, 0)
    styles["die"] = (0x909090, 0x909090, 1, 1)
    styles["mark"] = (0xffffff, 0xffffff, 0, 0)
    styles["used"] = (0xffd000, 0xffd000, 0, 0)
    for key in ["other", *UNITS, "macro", "name", "die"] + (["mark"] if marked else []) + (["used"] if used else []):
        fill, frame, dither, width = styles[key]
        node = lay.LayerProperties()
        info = layout.get_info(layers[key])
        node.source_layer = info.layer
        node.source_datatype = info.datatype
        node.source_cellview = 0
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    box = db.DBox(outline.left, outline.bottom - 9.0 * rows, outline.right, outline.top).enlarged(2.0, 2.0)
    height = max(1, round(options.width * box.height() / box.width()))
    view.zoom_box(box)
    print(f"layout picture: {options.out}, {options.width} x {height} px")
    view.save_image(options.out, options.width, height)


if __name__ == "__main__":
    main()
