#!/usr/bin/env python3
# Static drop map
import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BIN = 1.0
LEVELS = 20
SCALE = 1000

# Blue to red, with a dark grey for a macro without a reading
STOPS = [(0.0, (48, 18, 59)), (0.15, (70, 107, 227)), (0.35, (40, 187, 236)), (0.5, (50, 241, 152)),
         (0.65, (164, 252, 60)), (0.8, (251, 185, 56)), (0.9, (234, 79, 13)), (1.0, (122, 4, 3))]
EMPTY = 0x303030


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
            return (red << 16) | (green << 8) | blue
    return (STOPS[-1][1][0] << 16) | (STOPS[-1][1][1] << 8) | STOPS[-1][1][2]


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not area or not section:
        sys.exit(f"FAIL: {path} has no UNITS, DIEAREA or COMPONENTS")
    scale = int(units[1])
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area[1])]
    die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section[1], re.M):
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return die, components


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[name] = (float(size[1]), float(size[2]))
    if not sizes:
        sys.exit("FAIL: no LEF given has a macro of class BLOCK")
    return sizes


def read_drops(path, supply):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            sys.exit(f"FAIL: {path} is not a voltage file of the drop analysis")
        for row in reader:
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not rows:
        sys.exit(f"FAIL: {path} holds no instance")

    # A power net sits near the supply, a ground net near 0 V
    middle = sorted(volts for *_, volts in rows)[len(rows) // 2]
    rail = supply if middle > supply / 2 else 0.0
    return [(name, x, y, abs(volts - rail) * 1e3) for name, x, y, volts in rows], rail


def read_feeds(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"FAIL: {path} has no [power] sources")
    return {net: [(float(x), float(y)) for _, x, y in points] for net, points in sources.items()}


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one supply net over the die.")
    parser.add_argument("voltages", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the analysed layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros (repeat)")
    parser.add_argument("--sources", default="signoff/gce_engine.sources.toml", help="feed points")
    parser.add_argument("--net", required=True)
    parser.add_argument("--title", required=True, help="names the run that made the voltages")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent, marked on the scale")
    parser.add_argument("--top", type=float, help="top of the scale in mV")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the inputs
    die, components = read_def(options.def_file)
    sizes = read_macro_sizes(options.lef)
    drops, rail = read_drops(options.voltages, options.supply)
    feeds = read_feeds(options.sources)
    if options.net not in feeds:
        sys.exit(f"FAIL: {options.sources} has no feed points for {options.net}")
    by_name = {name: drop for name, _, _, drop in drops}
    macros = []
    for name, master, x, y, orient in components:
        if master in sizes:
            width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            macros.append((name, x, y, x + width, y + height, by_name.get(name)))
    worst = max(drops, key=lambda row: row[3])
    print(f"drop map: {len(drops)} instances of {options.net} (rail {rail:g} V), {len(macros)} macros, "
          f"worst {worst[3]:.1f} mV at {worst[0]}")
    limit_mv = options.limit / 100.0 * options.supply * 1000.0
    top = options.top or math.ceil(max(worst[3], limit_mv) / 5.0) * 5.0
    step = top / LEVELS

    def level(millivolts):
        return min(LEVELS - 1, int(millivolts / step))

    # Bin the cells' readings, keeping the worst in each bin
    left, bottom, right, upper = die
    columns = math.ceil((right - left) / BIN)
    rows = math.ceil((upper - bottom) / BIN)
    binned = {}
    inside = [(x0, y0, x1, y1) for _, x0, y0, x1, y1, _ in macros]
    for name, x, y, drop in drops:
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in inside):
            continue
        key = (min(columns - 1, int((x - left) / BIN)), min(rows - 1, int((y - bottom) / BIN)))
        binned[key] = max(binned.get(key, 0.0), drop)

    # Close single empty bins between cells
    for column in range(columns):
        for row in range(rows):
            if (column, row) in binned:
                continue
            around = [binned[key] for key in ((column - 1, row), (column + 1, row), (column, row - 1), (column, row + 1))
                      if key in binned]
            if len(around) >= 3:
                binned[(column, row)] = max(around)

    # Draw into a scratch layout, one layer a colour level
    layout = db.Layout()
    layout.dbu = 1.0 / SCALE
    cell = layout.create_cell("drop_map")
    level_layers = [layout.layer(100 + index, 0) for index in range(LEVELS)]
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    feed_layer = layout.layer(3, 0)
    other_feed_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)
    empty_layer = layout.layer(6, 0)

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * SCALE), round(y0 * SCALE), round(x1 * SCALE), round(y1 * SCALE))

    # Draw each row's runs of one level as one box
    for row in range(rows):
        column = 0
        while column < columns:
            if (column, row) not in binned:
                column += 1
                continue
            start, index = column, level(binned[(column, row)])
            while column + 1 < columns and (column + 1, row) in binned and level(binned[(column + 1, row)]) == index:
                column += 1
            cell.shapes(level_layers[index]).insert(box(left + start * BIN, bottom + row * BIN,
                                                        left + (column + 1) * BIN, bottom + (row + 1) * BIN))
            column += 1

    # Write text as polygons, since the view's own text keeps one size at any zoom
    generator = db.TextGenerator.default_generator()

    def label(text, x, y, height, anchor="left"):
        region = generator.text(text, layout.dbu, height / generator.dheight())
        extent = region.bbox()
        shift_x = {"left": 0, "centre": -extent.width() // 2, "right": -extent.width()}[anchor]
        cell.shapes(text_layer).insert(region.moved(round(x * SCALE) + shift_x - extent.left,
                                                    round(y * SCALE) - extent.bottom))

    # Fill each macro with its own reading, then outline and name it
    for name, x0, y0, x1, y1, drop in macros:
        target = level_layers[level(drop)] if drop is not None else empty_layer
        cell.shapes(target).insert(box(x0, y0, x1, y1))
        cell.shapes(macro_layer).insert(db.Path([db.Point(round(x * SCALE), round(y * SCALE)) for x, y in
                                                 [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)]], 700))
        short = re.sub(r"\.u_macro$|\.u_ram\.u_macro$", "", name).split(".")[-1]
        short = short.replace("g_bank[", "reorder[")
        reading = f"{drop:.1f}" if drop is not None else "n/a"
        label(short, (x0 + x1) / 2, (y0 + y1) / 2 + 4.0, 2.6, "centre")
        label(reading, (x0 + x1) / 2, (y0 + y1) / 2 + 0.5, 2.6, "centre")

    # Mark the feed points, the net's own black and the other net's white
    for net, points in feeds.items():
        for x, y in points:
            if net == options.net:
                cell.shapes(feed_layer).insert(box(x - 1.6, y - 1.6, x + 1.6, y + 1.6))
            else:
                cell.shapes(other_feed_layer).insert(box(x - 1.2, y - 1.2, x + 1.2, y + 1.2))

    # Draw the die outline
    cell.shapes(outline_layer).insert(db.Path([db.Point(round(x * SCALE), round(y * SCALE)) for x, y in
                                               [(left, bottom), (right, bottom), (right, upper), (left, upper),
                                                (left, bottom)]], 400))

    # Draw the scale, with the limit marked
    bar_left = right + 8.0
    bar_bottom = bottom + 10.0
    bar_height = (upper - bottom) - 40.0
    for index in range(LEVELS):
        cell.shapes(level_layers[index]).insert(box(bar_left, bar_bottom + index * bar_height / LEVELS,
                                                    bar_left + 8.0, bar_bottom + (index + 1) * bar_height / LEVELS))
    for index in range(0, LEVELS + 1, 4):
        label(f"{index * step:g}", bar_left + 10.0, bar_bottom + index * bar_height / LEVELS - 1.3, 3.2)
    if limit_mv <= top:
        y = bar_bottom + limit_mv / top * bar_height
        cell.shapes(outline_layer).insert(box(bar_left - 2.0, y - 0.3, bar_left + 10.0, y + 0.3))
        label(f"{options.limit:g}%", bar_left + 10.0, y + 1.8, 3.2)
    label("mV", bar_left, bar_bottom + bar_height + 4.0, 3.6)

    # Write the title and the key
    label(f"{options.net} static drop, {options.title}", left, upper + 9.0, 4.2)
    label(f"worst {worst[3]:.1f} mV ({worst[3] / (options.supply * 10.0):.2f}%) at {worst[0]} "
          f"({worst[1]:.1f}, {worst[2]:.1f}) um", left, upper + 3.0, 3.4)
    key_y = bottom - 8.0
    cell.shapes(feed_layer).insert(box(left + 1.0, key_y - 1.6, left + 4.2, key_y + 1.6))
    label(f"{options.net} feed point", left + 6.0, key_y - 1.6, 3.2)
    cell.shapes(other_feed_layer).insert(box(left + 61.0, key_y - 1.2, left + 63.4, key_y + 1.2))
    other = ", ".join(net for net in feeds if net != options.net)
    label(f"{other} feed point", left + 66.0, key_y - 1.6, 3.2)
    label("macros: name and own reading, cells: worst in 1 um", left + 124.0, key_y - 1.6, 3.2)

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#d8d8d8")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer_index, fill, frame, pattern=0, width=1):
        info = layout.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for index, layer_index in enumerate(level_layers):
        show(layer_index, colour(index / (LEVELS - 1)), colour(index / (LEVELS - 1)))
    show(empty_layer, EMPTY, EMPTY)
    show(macro_layer, 0x000000, 0x000000)
    show(outline_layer, 0x000000, 0x000000)
    show(other_feed_layer, 0xffffff, 0x000000, 0, 1)
    show(feed_layer, 0x000000, 0x000000, 0, 1)
    show(text_layer, 0x000000, 0x000000)

    frame = db.DBox(left - 2.0, bottom - 14.0, bar_left + 26.0, upper + 16.0)
    height = round(options.width * frame.height() / frame.width())
    view.max_hier()
    view.zoom_box(frame)
    view.save_image(options.out, options.width, height)
    print(f"drop map: wrote {options.out}, {options.width} x {height} px, scale 0 to {top:g} mV")


if __name__ == "__main__":
    main()
