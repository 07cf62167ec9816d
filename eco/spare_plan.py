#!/usr/bin/env python3
# Spare module plan

import argparse
import heapq
import math
import re
import sys
from pathlib import Path

UNITS = ["ingress", "expander", "hash", "sequencer", "reorder", "label_store", "egress"]
DOUBLED = {"ingress", "sequencer"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")
MUX = re.compile(r"^u_clock_mux\.")
SYNCHRONIZER = re.compile(r"^u_reset_sync\.")
PORT_GATE = "u_ingress.u_input_gate.u_cell"
OUTPUTS = ("Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN")


def log(text):
    print(f"spare plan: {text}", flush=True)


def fail(text):
    sys.exit(f"spare plan: FAIL: {text}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Scale, components, and nets with their connections, use and routed segments."""
    scale, die = None, None
    components, nets = {}, {}
    section = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = True
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = placed.match(line)
                if found:
                    name, master, x, y, orientation = found.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orientation)
            elif section == "NETS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                head, _, rest = text.partition("+")
                name = head.split()[1].replace("\\", "")
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                segments = []
                for part in re.split(r"\+\s+ROUTED|\bNEW\b", rest)[1:]:
                    last = None
                    for x, y in point.findall(part):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None and (x, y) != last:
                            segments.append((last[0], last[1], x, y))
                        last = (x, y)
                nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "segments": segments}
    if scale is None or die is None or not components:
        fail(f"{path} has no UNITS, DIEAREA or placed components")
    return scale, components, nets


def spread_units(units, nets, fanout, rounds):
    """Give each unnamed cell the unit that most of its neighbours on small nets have, as the layout picture does."""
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


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def hungarian(cost):
    """Rows to distinct columns at the least total cost (rows <= columns)."""
    rows, columns = len(cost), len(cost[0])
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta, column1 = math.inf, 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                if current < least[column]:
                    least[column] = current
                    way[column] = column0
                if least[column] < delta:
                    delta, column1 = least[column], column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


class Grid:
    """Points in buckets, for the points near a place."""

    def __init__(self, size):
        self.size = size
        self.buckets = {}

    def add(self, point, item):
        key = (int(point[0] // self.size), int(point[1] // self.size))
        self.buckets.setdefault(key, []).append((point, item))

    def near(self, point, limit):
        """{item: distance} within the limit."""
        found = {}
        bx, by = int(point[0] // self.size), int(point[1] // self.size)
        span = math.ceil(limit / self.size)
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for sample, item in self.buckets.get((bx + dx, by + dy), []):
                    distance = manhattan(point, sample)
                    if distance <= limit and distance < found.get(item, math.inf):
                        found[item] = distance
        return found


def main():
    parser = argparse.ArgumentParser(description="Plan the spare modules of a routed layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion", help="global route congestion report whose gcells are kept out")
    parser.add_argument("--slews", help="clock pin slews at the typical corner: net, instance and ps a line")
    parser.add_argument("--slacks", help="register setup slacks at SS: instance, at D and from QN in ps, a line")
    parser.add_argument("--holds", help="register hold slacks at FF: instance and ps at D, a line")
    parser.add_argument("--leaf-margin", type=float, default=-1e6, help="least slack of a loaded leaf's registers, ps")
    parser.add_argument("--source-margin", type=float, default=25.0, help="least setup slack from a link's source, ps")
    parser.add_argument("--modules", type=int, default=48)
    parser.add_argument("--per-chain", type=int, default=3)
    parser.add_argument("--cover", type=float, default=23.0, help="largest planned distance to a module, um")
    parser.add_argument("--stub", type=float, default=15.0, help="longest clock stub, um")
    parser.add_argument("--slew-limit", type=float, default=56.0, help="slowest clock pin a register may join, ps")
    parser.add_argument("--per-branch", type=int, default=2, help="modules on one net above the leaves")
    parser.add_argument("--branch-slew", type=float, default=45.0, help="slowest pin of a net above the leaves that a register may join, ps")
    parser.add_argument("--stub-slew", type=float, default=0.45,
                        help="slew that a stub adds on a net above the leaves, ps per um")
    parser.add_argument("--stub-slew-limit", type=float, default=58.0,
                        help="slowest estimate at a register's clock pin on a net above the leaves, ps")
    parser.add_argument("--branch", type=float, default=8.0, help="longest new branch on a flop's own output, um")
    parser.add_argument("--only", type=int, default=0, help="keep only this many modules, one a unit first (a trial)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    scale, components, nets = read_def(args.def_path)
    log(f"{len(components)} components, {len(nets)} nets in {args.def_path}")

    def centre_of(component):
        master, x, y, orientation = component
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / scale + width / 2, y / scale + height / 2

    # Logic cells and their units, as the layout picture names them
    logic = {name: comp for name, comp in components.items() if not PHYSICAL.match(comp[0]) and not MACRO.match(comp[0])}
    centres = {name: centre_of(comp) for name, comp in logic.items()}
    units = {name: unit_of(name) for name, comp in components.items() if not PHYSICAL.match(comp[0])}
    spread_units(units, [[inst for inst, _ in net["pins"] if inst != "PIN"] for net in nets.values()], 16, 8)
    units = {name: units[name] for name in logic}
    counts = {unit: sum(1 for value in units.values() if value == unit) for unit in UNITS}
    log("logic cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in UNITS)
        + f", other {sum(1 for value in units.values() if value is None)}")

    # Shares by unit: in proportion to the cells, sequencer and ingress doubled, at least two
    weights = {unit: counts[unit] * (2 if unit in DOUBLED else 1) for unit in UNITS}
    share = {unit: args.modules * weights[unit] / sum(weights.values()) for unit in UNITS}
    targets = {unit: max(2, math.floor(share[unit])) for unit in UNITS}
    while sum(targets.values()) < args.modules:
        targets[max(UNITS, key=lambda u: share[u] - targets[u])] += 1
    while sum(targets.values()) > args.modules:
        targets[max((u for u in UNITS if targets[u] > 2), key=lambda u: targets[u] - share[u])] -= 1
    log("shares by unit: " + ", ".join(f"{unit} {share[unit]:.1f} ({targets[unit]})" for unit in UNITS))

    # Clock tree: each net's driver, each cell's clock input and output
    driver, clock_in, clock_out = {}, {}, {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst not in components:
                continue
            if pin in OUTPUTS:
                driver[name] = inst
            if net["use"] == "CLOCK" and pin in ("A", "CLK", "clk"):
                clock_in[inst] = name
            if net["use"] == "CLOCK" and pin in ("Y", "GCLK"):
                clock_out[inst] = name

    def upstream(net_name):
        """The cells that drive a clock net and its ancestors, nearest first."""
        found = []
        while net_name in driver and len(found) < 64:
            found.append(driver[net_name])
            net_name = clock_in.get(driver[net_name])
            if net_name is None:
                break
        return found
    clock_nets = [name for name, net in nets.items() if net["use"] == "CLOCK"]

    # The port tap and all below it, and the SRAM clock buffers' nets, are kept out
    port_tap = clock_in.get(PORT_GATE)
    if port_tap is None:
        fail(f"no clock net into {PORT_GATE}")
    excluded = set()
    for name in clock_nets:
        if name == port_tap or driver.get(port_tap) in upstream(name):
            excluded.add(name)
        if any(MACRO.match(components.get(inst, ("",))[0]) and pin == "clk" for inst, pin in nets[name]["pins"]):
            excluded.update({name, clock_in.get(driver.get(name), name)})

    # Ungated nets below the clock mux: leaves, which clock registers, and the nets above them
    leaves, branches = [], []
    for name in clock_nets:
        chain = upstream(name)
        if name in excluded or any(GATE.match(components[inst][0]) for inst in chain) or not any(MUX.search(inst) for inst in chain):
            continue
        loads = [(inst, pin) for inst, pin in nets[name]["pins"] if inst in components and inst != driver.get(name)]
        if any(REGISTER.match(components[inst][0]) and pin == "CLK" for inst, pin in loads):
            leaves.append(name)
        else:
            branches.append(name)

    # The trunk, whose taps feed the clock gates, stays out too: a stub there moves every register
    feeds_gates = {name for name in branches if any(GATE.match(components[inst][0]) for inst, _ in nets[name]["pins"] if inst in components)}
    trunk = set()
    while True:
        below = feeds_gates | trunk | {port_tap}
        found = {name for name in clock_nets if any(clock_out.get(inst) in below for inst, _ in nets[name]["pins"]
                                                     if inst in components and inst != driver.get(name))}
        if found <= trunk:
            break
        trunk |= found
    branches = [name for name in branches if name not in trunk]
    log(f"{len(leaves)} ungated leaf nets and {len(branches)} ungated nets above them; trunk kept out: {', '.join(sorted(trunk))}")

    # Clock pin slews at TT: a register joins a net only where its pins leave room under sign-off's limit
    slew_of = {}
    if args.slews:
        for line in Path(args.slews).read_text().splitlines():
            net_name, inst, slew = line.split("\t")
            slew_of[(net_name, inst.replace("\\", ""))] = float(slew)
    # Register slacks: a leaf that a module loads must leave its registers' paths room, and so must
    # a link's source, whose output takes the module's scan branch
    setup_of, hold_of = {}, {}
    if args.slacks:
        for line in Path(args.slacks).read_text().splitlines():
            name, at_input, at_output = line.split("\t")
            setup_of[name.replace("\\", "")] = (float(at_input), float(at_output))
    if args.holds:
        for line in Path(args.holds).read_text().splitlines():
            name, slack = line.split("\t")
            hold_of[name.replace("\\", "")] = float(slack)
    def registers_below(net_name, depth=0):
        found = []
        for inst, pin in nets[net_name]["pins"]:
            if inst not in logic or inst == driver.get(net_name):
                continue
            if REGISTER.match(logic[inst][0]) and pin == "CLK":
                found.append(inst)
            elif clock_out.get(inst) and depth < 16:
                found += registers_below(clock_out[inst], depth + 1)
        return found
    def quiet(net_name):
        return all(min(setup_of.get(r, (1e6, 1e6))) >= args.leaf_margin and hold_of.get(r, 1e6) >= args.leaf_margin
                   for r in registers_below(net_name))
    busy = [name for name in leaves + branches if not quiet(name)]
    log(f"kept out, for registers below them with less than {args.leaf_margin:.0f} ps of setup or hold: "
        f"{sum(n in busy for n in leaves)} ungated leaves, {sum(n in busy for n in branches)} nets above them")
    leaves = [name for name in leaves if name not in busy]
    branches = [name for name in branches if name not in busy]

    clock_grid = Grid(args.stub)
    for name in leaves + branches:
        pins = [(centres[inst], slew_of.get((name, inst), 0.0)) for inst, _ in nets[name]["pins"]
                if inst in centres and inst != driver.get(name)]
        for point, slew in pins:
            if slew <= args.slew_limit:
                clock_grid.add(point, name)
        for x0, y0, x1, y1 in nets[name]["segments"]:
            steps = max(1, int((abs(x1 - x0) + abs(y1 - y0)) / scale))
            for k in range(steps + 1):
                point = ((x0 + (x1 - x0) * k / steps) / scale, (y0 + (y1 - y0) * k / steps) / scale)
                if not pins or min(pins, key=lambda p: manhattan(p[0], point))[1] <= args.slew_limit:
                    clock_grid.add(point, name)

    # Scan chains: each flop's scan input traced back through buffers to a flop or a scan input
    si_net, enable_net, flop_clock, buffer_input = {}, {}, {}, {}
    heads = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN" and re.match(r"^scan_in\[?(\d+)", pin):
                heads[name] = int(re.match(r"^scan_in\[?(\d+)", pin).group(1))
            if inst not in logic:
                continue
            if pin == "SI":
                si_net[inst] = name
            elif pin == "SE":
                enable_net[inst] = name
            elif pin == "CLK" and net["use"] == "CLOCK" and REGISTER.match(logic[inst][0]):
                flop_clock[inst] = name
            elif pin == "A" and BUFFER.match(logic[inst][0]):
                buffer_input[inst] = name

    def source_of(net_name):
        for _ in range(32):
            inst = driver.get(net_name)
            if inst is None:
                return None, net_name
            if REGISTER.match(components[inst][0]):
                return inst, net_name
            if inst not in buffer_input:
                return None, net_name
            net_name = buffer_input[inst]
        return None, net_name
    previous = {}
    chain_of = {}
    starts = []
    for flop, net in si_net.items():
        source, first = source_of(net)
        previous[flop] = source
        if source is None and first in heads:
            starts.append((heads[first], flop))
    following = {source: flop for flop, source in previous.items() if source}
    for index, flop in starts:
        while flop is not None and flop not in chain_of:
            chain_of[flop] = index
            flop = following.get(flop)
    chains = sorted(set(chain_of.values()))
    log(f"{len(chains)} scan chains traced, {len(chain_of)} flops")

    # Links whose two flops share a clock net outside the port tap, and what each clock net serves
    links = []
    for flop, source in previous.items():
        leaf = flop_clock.get(flop)
        if source is None or flop not in chain_of or leaf is None or leaf != flop_clock.get(source) or leaf in excluded:
            continue
        if SYNCHRONIZER.search(flop) or SYNCHRONIZER.search(source):
            continue
        own_net = driver.get(si_net[flop]) in buffer_input and len(nets[si_net[flop]]["pins"]) == 2
        if not own_net and setup_of.get(source, (1e6, 1e6))[1] < args.source_margin:
            continue
        links.append({"flop": flop, "source": source, "leaf": leaf, "chain": chain_of[flop], "own_net": own_net})
    served_by = {}
    for leaf in {link["leaf"] for link in links}:
        served_by.setdefault(leaf, set()).add(leaf)
        for inst in upstream(leaf):
            if clock_in.get(inst):
                served_by.setdefault(clock_in[inst], set()).add(leaf)
    log(f"{len(links)} links between flops on one clock net outside the port tap, "
        f"{sum(link['own_net'] for link in links)} on a scan net of their own")

    # Keep-outs: the port register column in 5 um tiles, the gcells over capacity, the macros
    column = {(int(centres[inst][0] // 5), int(centres[inst][1] // 5))
              for name in excluded if name != port_tap for inst, _ in nets[name]["pins"]
              if inst in logic and REGISTER.match(logic[inst][0])}
    keepouts = [(x * 5.0, y * 5.0, x * 5.0 + 5, y * 5.0 + 5) for x, y in column]
    log(f"port register column: {len(column)} tiles of 5 um kept out")
    if args.congestion:
        boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", Path(args.congestion).read_text())
        keepouts += [(float(a) - 0.6, float(b) - 0.6, float(c) + 0.6, float(d) + 0.6) for a, b, c, d in boxes]
        log(f"{len(boxes)} gcells over capacity kept out")
    for name, comp in components.items():
        if MACRO.match(comp[0]):
            width, height = sizes[comp[0]]
            keepouts.append((comp[1] / scale, comp[2] / scale, comp[1] / scale + width, comp[2] / scale + height))

    # Cells on a grid of 2 um bins, which the centres must cover
    bins = {}
    for name, point in centres.items():
        bins.setdefault((round(point[0] / 2), round(point[1] / 2)), []).append(name)
    keys = list(bins)
    points = [(kx * 2.0, ky * 2.0) for kx, ky in keys]
    index_of = {key: k for k, key in enumerate(keys)}
    reach = int(args.cover // 2)

    # Cells that no module can serve within both the cover and the stub
    beyond = []
    for point in points:
        near = clock_grid.near(point, args.cover + args.stub)
        if not near:
            beyond.append(point)
    farthest = max((min(clock_grid.near(p, 200).values(), default=math.inf), p) for p in beyond) if beyond else (0.0, None)
    log(f"{len(beyond)} of {len(points)} bins lie farther than {args.cover + args.stub:.0f} um from a clock net a register may join"
        + (f", the farthest {farthest[0]:.1f} um at {farthest[1][0]:.0f}, {farthest[1][1]:.0f}" if beyond else ""))

    def covered_by(point):
        kx, ky = round(point[0] / 2), round(point[1] / 2)
        found = set()
        for dx in range(-reach, reach + 1):
            for dy in range(-(reach - abs(dx)), reach - abs(dx) + 1):
                if (kx + dx, ky + dy) in index_of:
                    found.add(index_of[(kx + dx, ky + dy)])
        return found

    # Candidate centres: free bins, marked where a clock net lies within the stub
    candidates = [point for point in points if not any(inside(point, box) for box in keepouts)]
    clocked = {point: bool(clock_grid.near(point, args.stub)) for point in candidates}
    cover_sets = {point: covered_by(point) for point in candidates}
    log(f"{len(candidates)} candidate centres of {len(points)} bins, {sum(clocked.values())} within {args.stub:.0f} um of a clock net")

    # Cover: greedy picks of the place that covers most, a clock net within the stub breaking ties,
    # then centres that others make redundant dropped, until the count is the plan's
    uncovered = set(range(len(points)))
    picks = []
    heap = [(-len(cover_sets[p]), not clocked[p], p) for p in candidates]
    heapq.heapify(heap)
    while heap and uncovered:
        gain, unclocked, point = heapq.heappop(heap)
        fresh = len(uncovered & cover_sets[point])
        if heap and (-fresh, unclocked) > heap[0][:2]:
            heapq.heappush(heap, (-fresh, unclocked, point))
            continue
        if fresh == 0:
            break
        picks.append(point)
        uncovered -= cover_sets[point]
    # Drop centres that others cover, and replace a pair by one centre that covers what only they cover
    improved = True
    while improved:
        improved = False
        count = [0] * len(points)
        for c in picks:
            for k in cover_sets[c]:
                count[k] += 1
        for c in sorted(picks, key=lambda c: (clocked[c], len(cover_sets[c]))):
            if all(count[k] > 1 for k in cover_sets[c]):
                picks.remove(c)
                for k in cover_sets[c]:
                    count[k] -= 1
                improved = True
        for a in list(picks):
            for b in picks:
                if b == a or manhattan(a, b) > 2 * args.cover:
                    continue
                own = {k for k in cover_sets[a] | cover_sets[b] if count[k] - (k in cover_sets[a]) - (k in cover_sets[b]) == 0}
                middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
                fits = [c for c in candidates if manhattan(c, middle) <= args.cover and own <= cover_sets[c]]
                if fits:
                    picks.remove(a)
                    picks.remove(b)
                    picks.append(max(fits, key=lambda c: clocked[c]))
                    improved = True
                    break
            if improved:
                break
    log(f"cover: {len(picks)} centres, {sum(clocked[p] for p in picks)} within the stub of a clock net, "
        f"{len(uncovered)} of {len(points)} bins left beyond {args.cover:.0f} um")
    if len(picks) > args.modules:
        fail(f"{len(picks)} centres are needed to keep every cell within {args.cover:.0f} um, more than {args.modules}")

    # The other modules where the cells lie farthest from a centre, at places within the stub of a clock net
    while len(picks) < args.modules:
        point = max((p for p in candidates if clocked[p]), key=lambda p: min(manhattan(p, q) for q in picks))
        picks.append(point)

    # Chains by count first and distance second: each chain takes exactly per_chain modules, and a
    # module joins the nearest link of its chain
    slots = [chain for chain in chains for _ in range(args.per_chain)]
    if len(slots) != len(picks):
        fail(f"{len(chains)} chains take {len(slots)} modules, not {len(picks)}")
    # A new branch on a flop's own output slows its function, so a link beyond the branch limit
    # costs five times its distance; a scan net of its own may run three times as far
    link_cache = {}
    def chains_of_all(point):
        """{chain: [(cost, distance, link index)]}, the cheapest links of each chain from a place."""
        if point not in link_cache:
            found = {}
            for index, link in enumerate(links):
                distance = min(manhattan(point, centres[link["flop"]]), manhattan(point, centres[link["source"]]))
                limit = 3 * args.branch if link["own_net"] else args.branch
                cost = distance + 5.0 * max(0.0, distance - limit)
                found.setdefault(link["chain"], []).append((cost, distance, index))
            for chain in found:
                found[chain] = sorted(found[chain])[:24]
            link_cache[point] = found
        return link_cache[point]
    def chain_cost(point, chain):
        options = chains_of_all(point).get(chain)
        return options[0][0] if options else 1e6
    matrix = [[chain_cost(point, chain) for chain in slots] for point in picks]
    picks = [{"x": point[0], "y": point[1], "chain": slots[slot]} for point, slot in zip(picks, hungarian(matrix))]

    # Largest distance from a logic cell to a centre
    worst, worst_cell = 0.0, None
    for name, point in centres.items():
        distance = min(manhattan(point, (m["x"], m["y"])) for m in picks)
        if distance > worst:
            worst, worst_cell = distance, name
    log(f"largest distance from a logic cell to a planned centre {worst:.1f} um ({worst_cell}, "
        f"{units[worst_cell] or 'other'}, at {centres[worst_cell][0]:.1f}, {centres[worst_cell][1]:.1f})")

    # Units: as near the shares as the cells around each centre allow
    slots = [unit for unit in UNITS for _ in range(targets[unit])]
    fractions = []
    for m in picks:
        votes = {}
        for k in covered_by((m["x"], m["y"])):
            if manhattan(points[k], (m["x"], m["y"])) <= 12:
                for name in bins[keys[k]]:
                    if units[name]:
                        votes[units[name]] = votes.get(units[name], 0) + 1
        total = sum(votes.values()) or 1
        fractions.append({unit: votes.get(unit, 0) / total for unit in UNITS})
    matrix = [[1.0 - f[unit] if f[unit] >= 0.2 else 10.0 for unit in slots] for f in fractions]
    for m, f, slot in zip(picks, fractions, hungarian(matrix)):
        m["unit"] = slots[slot] if f[slots[slot]] >= 0.2 else max(UNITS, key=f.get)
    serial = {unit: 0 for unit in UNITS}
    for m in sorted(picks, key=lambda m: (UNITS.index(m["unit"]), -m["y"], m["x"])):
        m["name"] = f"spare_{m['unit']}_{serial[m['unit']]:02d}"
        serial[m["unit"]] += 1
    picks.sort(key=lambda m: m["name"])
    log("modules by unit: " + ", ".join(f"{unit} {serial[unit]} (share {share[unit]:.1f})" for unit in UNITS))

    # Clock: the nearest free ungated leaf within the stub, else the nearest ungated net above the
    # leaves whose pins there are fast, at most two modules a net; where neither lies within the stub,
    # the nearest free leaf, whose strong driver keeps a long stub's slew low, and then the others
    # A stub on such a net adds slew as well: release 2.5's first plan put a register 52.3 um from pins at
    # 40.5 ps, and sign-off read 63.6 ps at its clock pin, so the nearest pin and the stub's estimate must
    # stay 2 ps inside sign-off's 60 ps. The leaves' own limit is tighter, since a leaf that is refused
    # sends the module to a branch; a refused branch sends it to share a leaf, which read 61.7 ps with
    # two modules on one leaf.
    def fast_branch(name, point, stub):
        pins = [(manhattan(point, centres[inst]), slew_of.get((name, inst), 0.0)) for inst, _ in nets[name]["pins"]
                if inst in centres and inst != driver.get(name)]
        if not pins:
            return False
        slew = min(pins)[1]
        return slew <= args.branch_slew and slew + args.stub_slew * stub <= args.stub_slew_limit
    taken, loads = set(), {}
    def choose(m, limit, leaves_first):
        point = (m["x"], m["y"])
        pool = clock_grid.near(point, limit)
        leaf_choices = sorted((d, n) for n, d in pool.items() if n in leaves and n not in taken)
        branch_choices = sorted((d, n) for n, d in pool.items() if n in branches and loads.get(n, 0) < args.per_branch
                                and fast_branch(n, point, d))
        choices = (leaf_choices or branch_choices) if leaves_first else sorted(leaf_choices[:1] + branch_choices[:1])
        if not choices:
            return False
        m["stub"], m["clock"] = choices[0]
        m["kind"] = "leaf" if m["clock"] in leaves else "branch"
        loads[m["clock"]] = loads.get(m["clock"], 0) + 1
        if m["kind"] == "leaf":
            taken.add(m["clock"])
        return True
    waiting = []
    for m in sorted(picks, key=lambda m: len([n for n in clock_grid.near((m["x"], m["y"]), args.stub) if n in leaves])):
        if not choose(m, args.stub, True):
            waiting.append(m)
    last = []
    for m in sorted(waiting, key=lambda m: min(clock_grid.near((m["x"], m["y"]), 20 * args.stub).values(), default=math.inf)):
        if not choose(m, 4 * args.stub, False):
            last.append(m)
    # Only where every leaf is taken does a leaf take a second module, the nearest
    for m in last:
        near = sorted((d, n) for n, d in clock_grid.near((m["x"], m["y"]), 20 * args.stub).items() if n in leaves)
        if not near:
            fail(f"{m['name']} has no clock net that a register may join")
        m["stub"], m["clock"] = near[0]
        m["kind"] = "leaf"
        log(f"{m['name']}: leaf {m['clock']} takes a second module")

    # Link: in the module's chain, sharing its clock first, then nearest
    used = set()
    for m in sorted(picks, key=lambda m: chains_of_all((m["x"], m["y"]))[m["chain"]][0][0]):
        shared = served_by.get(m["clock"], set())
        options = sorted((cost + (0.0 if links[i]["leaf"] in shared else 2.0), distance, i)
                         for cost, distance, i in chains_of_all((m["x"], m["y"]))[m["chain"]] if links[i]["flop"] not in used)
        if not options:
            fail(f"{m['name']} has no free link into chain {m['chain']}")
        cost, distance, index = options[0]
        unshared = links[index]["leaf"] not in shared
        used.add(links[index]["flop"])
        m.update(link=links[index]["flop"], source=links[index]["source"], shared=not unshared, link_distance=distance,
                 own_net=links[index]["own_net"])
        point = (m["x"], m["y"])
        m["enable"] = enable_net[min(enable_net, key=lambda inst: manhattan(point, centres[inst]))]

    for m in picks:
        log(f"{m['name']} at {m['x']:.1f}, {m['y']:.1f}: clock {m['clock']} ({m['kind']}), stub {m['stub']:.1f} um, "
            f"chain {m['chain']}, link {m['source']} -> {m['link']} {m['link_distance']:.1f} um away"
            + (" on a scan net of its own" if m["own_net"] else "") + ("" if m["shared"] else ", not on the module's clock"))
    log(f"clock nets: {sum(m['kind'] == 'leaf' for m in picks)} leaves, {sum(m['kind'] == 'branch' for m in picks)} above, "
        f"largest stub {max(m['stub'] for m in picks):.1f} um; links: {sum(not m['shared'] for m in picks)} off the module's clock, "
        f"largest distance {max(m['link_distance'] for m in picks):.1f} um")
    per_chain = {chain: sum(m["chain"] == chain for m in picks) for chain in chains}
    if set(per_chain.values()) != {args.per_chain}:
        fail(f"modules by chain {per_chain}, not {args.per_chain} each")

    if args.only:
        kept = []
        for unit in UNITS:
            kept += [m for m in picks if m["unit"] == unit][:1]
        picks = kept[:args.only]
        log(f"trial: {len(picks)} modules kept")

    with open(args.out, "w") as handle:
        handle.write("# name\tunit\tx_um\ty_um\tclock\tchain\tsource\tlink\tscan_enable\n")
        for m in picks:
            handle.write(f"{m['name']}\t{m['unit']}\t{m['x']:.3f}\t{m['y']:.3f}\t{m['clock']}\t{m['chain']}\t"
                         f"{m['source']}\t{m['link']}\t{m['enable']}\n")
    log(f"wrote {len(picks)} modules to {args.out}")


if __name__ == "__main__":
    main()
