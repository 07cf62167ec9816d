#!/usr/bin/env python3
# Damaged copies of the hand-off views

import argparse
import os
import re
import sys
from pathlib import Path

DESIGN = "gce_engine"


def lef_pin_moved(text):
    """s_axis_tvalid from the west edge to the east edge, at the same height."""
    pin = re.search(r"(  PIN s_axis_tvalid\n.*?RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*?END s_axis_tvalid\n)", text, re.S)
    size = re.search(r"SIZE\s+(\S+)\s+BY", text)
    x1, y1, x2, y2 = (float(value) for value in pin.groups()[1:5])
    width = float(size[1])
    moved = f"{width - (x2 - x1):.3f} {y1:g} {width:.3f} {y2:g}"
    return text[:pin.start()] + pin[1] + moved + pin[6] + text[pin.end():]


def lef_m8_shape(text):
    """An obstruction on M8 over the hash pipeline."""
    return re.sub(r"^(  OBS\n)", r"\1    LAYER M8 ;\n     RECT  100 80 120 90 ;\n", text, count=1, flags=re.M)


def lef_strap_moved(text):
    """The VSS strap through the feed column at x = 30 um, moved 1 um east."""
    return text.replace("RECT  29.728 2.151 30.272 165.519 ;", "RECT  30.728 2.151 31.272 165.519 ;", 1)


def pin_group(text, pin):
    start = text.index(f'    pin("{pin}") {{')
    return start, text.index("\n    }\n", start) + 7


def timing_groups(body):
    """[(start, end)] of the timing() groups in a pin group, by brace count."""
    found = []
    for match in re.finditer(r"      timing\(\) \{\n", body):
        depth = 0
        for index in range(match.end() - 2, len(body)):
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            if depth == 0:
                found.append((match.start(), body.index("\n", index) + 1))
                break
    return found


def lib_arc_deleted(text):
    """The setup arc of m_axis_tready."""
    start, end = pin_group(text, "m_axis_tready")
    body = text[start:end]
    for first, last in timing_groups(body):
        if "timing_type : setup_rising;" in body[first:last]:
            return text[:start] + body[:first] + body[last:] + text[end:]
    sys.exit("FAIL: m_axis_tready has no setup arc to delete")


def lib_late_arc_deleted(text):
    """The late clock-to-output arc of s_axis_tready, so the early one stands alone."""
    start, end = pin_group(text, "s_axis_tready")
    body = text[start:end]
    for first, last in timing_groups(body):
        group = body[first:last]
        if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
            return text[:start] + body[:first] + body[last:] + text[end:]
    sys.exit("FAIL: s_axis_tready has no late arc to delete")


def netlist_port_renamed(text):
    """s_axis_tvalid renamed s_axis_valid."""
    return re.sub(r"\bs_axis_tvalid\b", "s_axis_valid", text)


def netlist_cell_unknown(text):
    """The seed memory's macro named as a master that no library holds."""
    return re.sub(r"^ fakeram7_64x256 (\\u_expander\.u_seeds\.u_macro )", r" fakeram7_64x512 \1", text, count=1, flags=re.M)


def gds_m8_shape(source, target):
    """A box on M8 (80/0) in the top cell."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    top.shapes(layout.layer(80, 0)).insert(db.DBox(100, 80, 120, 90))
    layout.write(str(target))


TEXT_FAULTS = {
    "lef_pin_moved": (f"{DESIGN}.lef", lef_pin_moved),
    "lef_m8_shape": (f"{DESIGN}.lef", lef_m8_shape),
    "lef_strap_moved": (f"{DESIGN}.lef", lef_strap_moved),
    "lib_arc_deleted": (f"{DESIGN}_slow.lib", lib_arc_deleted),
    "lib_late_arc_deleted": (f"{DESIGN}_slow.lib", lib_late_arc_deleted),
    "netlist_port_renamed": (f"{DESIGN}.v", netlist_port_renamed),
    "netlist_cell_unknown": (f"{DESIGN}.v", netlist_cell_unknown),
}
FAULTS = sorted(list(TEXT_FAULTS) + ["gds_m8_shape"])


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the views with one planted fault.")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", default="build/views_bad")
    options = parser.parse_args()
    views, out = Path(options.views), Path(options.out)
    if not views.is_dir():
        sys.exit(f"FAIL: {views} does not exist")
    if out.resolve() == views.resolve():
        sys.exit("FAIL: the damaged copy must not replace the views")

    # Link every view file into a fresh folder, with relative links
    out.mkdir(parents=True, exist_ok=True)
    for entry in out.iterdir():
        if entry.is_file() or entry.is_symlink():
            entry.unlink()
    names = sorted(entry.name for entry in views.iterdir() if entry.name.startswith(DESIGN) and entry.is_file())
    damaged = "gce_engine.gds" if options.fault == "gds_m8_shape" else TEXT_FAULTS[options.fault][0]
    if damaged not in names:
        sys.exit(f"FAIL: {views / damaged} does not exist")
    for name in names:
        if name != damaged:
            os.symlink(os.path.relpath(views / name, out), out / name)

    # Write the damaged file
    if options.fault == "gds_m8_shape":
        gds_m8_shape(views / damaged, out / damaged)
    else:
        before = (views / damaged).read_text()
        after = TEXT_FAULTS[options.fault][1](before)
        if after == before:
            sys.exit(f"FAIL: {options.fault} changed nothing in {views / damaged}")
        (out / damaged).write_text(after)
    print(f"damage_view: {options.fault} in {out / damaged}, {len(names) - 1} other views linked from {views}")


if __name__ == "__main__":
    main()
