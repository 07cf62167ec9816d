#!/usr/bin/env python3
# Removed layers in the GDS

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

TOP_LAYER = "M7"


def stack_above(tech_lef):
    """Routing and cut layers that follow the top layer in the technology LEF."""
    text = re.sub(r"#.*", "", tech_lef.read_text())
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M)
    names = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    if TOP_LAYER not in names:
        sys.exit(f"FAIL: {tech_lef} has no layer {TOP_LAYER}")
    return names[names.index(TOP_LAYER) + 1:]


def layer_map(lyt):
    """{GDS layer number: [names]} from the technology's LEF/DEF layer map."""
    numbers = {}
    for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", lyt.read_text(), re.S):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", found):
            numbers.setdefault(int(layer), []).append(name)
    if not numbers:
        sys.exit(f"FAIL: {lyt} holds no layer map")
    return numbers


def described(lyp):
    """{(layer, datatype)} that the layer properties name."""
    return {(int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", lyp.read_text())}


def main():
    parser = argparse.ArgumentParser(description="Check that a GDS holds no shape above M7.")
    parser.add_argument("gds")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    options = parser.parse_args()

    # Read the layer numbers from the platform
    platform = Path(options.platform)
    for needed in ("lef/asap7_tech_1x_201209.lef", "KLayout/asap7.lyt", "KLayout/asap7.lyp"):
        if not (platform / needed).is_file():
            sys.exit(f"FAIL: {platform / needed} does not exist")
    removed = stack_above(platform / "lef/asap7_tech_1x_201209.lef")
    numbers = layer_map(platform / "KLayout/asap7.lyt")
    known = described(platform / "KLayout/asap7.lyp")
    forbidden = {}
    for number, names in numbers.items():
        hits = [name for name in names if name.split(".")[0] in removed]
        if hits:
            forbidden[number] = hits[0].split(".")[0]
    if not forbidden:
        sys.exit(f"FAIL: the layer map names none of {', '.join(removed)}, so the check can't tell them")
    for name in removed:
        if name not in forbidden.values():
            print(f"note: {name} has no GDS layer in the platform's layer map")
    print("check_gds_layers: removed layers " + ", ".join(f"{name} ({number})" for number, name in sorted(forbidden.items())))

    # Count shapes by layer in every cell
    gds = Path(options.gds)
    if not gds.is_file():
        sys.exit(f"FAIL: {gds} does not exist")
    layout = db.Layout()
    layout.read(str(gds))
    print(f"check_gds_layers: {gds}, {layout.cells()} cells, top {', '.join(cell.name for cell in layout.top_cells())}")
    misses = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count == 0:
            continue
        if info.layer in forbidden:
            print(f"FAIL: {count} shapes on {info.layer}/{info.datatype}, which is {forbidden[info.layer]}")
            misses += 1
        elif info.layer not in numbers and (info.layer, info.datatype) not in known:
            print(f"FAIL: {count} shapes on {info.layer}/{info.datatype}, which the platform's layer map does not name")
            misses += 1
        else:
            print(f"check_gds_layers: {info.layer}/{info.datatype} {count} shapes")

    if misses:
        print(f"check_gds_layers: {misses} misses")
        sys.exit(1)
    print(f"PASS: no shape on {', '.join(sorted(set(forbidden.values())))} or any other layer above {TOP_LAYER}")


if __name__ == "__main__":
    main()
