#!/usr/bin/env python3
# Spare cell report

import argparse
import re
import sys
import time
from pathlib import Path

UNITS = ("ingress", "expander", "hash", "sequencer", "reorder", "label_store", "egress")
ROLES = {
    "sdfh0": "SDFHx1", "sdfh1": "SDFHx1",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "nand3": "NAND3x1", "nor3": "NOR3x1",
    "aoi22_0": "AOI22x1", "aoi22_1": "AOI22x1", "oai22": "OAI22x1",
    "xor2": "XOR2x1", "xnor2": "XNOR2x1",
    "inv0": "INVx2", "inv1": "INVx2", "buf0": "BUFx4", "buf1": "BUFx4",
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
FLAVOUR = "_ASAP7_75t_L"
REGISTERS = ("sdfh0", "sdfh1")
SPARE = re.compile(rf"^spare_({'|'.join(UNITS)})_(\d\d)_({'|'.join(ROLES)})$")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
# Buffers and delay cells that hold repair puts on a scan link
PASSING = re.compile(r"^(BUF|HB\d|DLY|CKBUF)")
TURNED = {"E", "W", "FE", "FW"}
SHOWN_LOADS = 3
NO_MACRO = (0.0, 0.0, False, {})


def say(text):
    print(f"spare report: {text}", flush=True)


def read_lefs(paths):
    """{master: (width, height, is_block, {pin: direction})} from the LEF MACRO statements,
    with SUPPLY as the direction of power and ground pins."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    macros[macro] = [0.0, 0.0, False, {}]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[macro][0], macros[macro][1] = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macros[macro][2] = words[1].rstrip(";") == "BLOCK"
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macros[macro][3][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[macro][3][pin] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    macros[macro][3][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def read_def(path):
    """Die box in um, {name: (master, x, y, orientation)} of the placed components,
    and the instance names on each signal net."""
    die, scale, components, nets = None, None, {}, []
    section = None
    statement = ""
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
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
                # Join a component that spans lines before matching it
                statement += line
                if ";" not in line:
                    continue
                found = placed.match(statement)
                if found:
                    name, master, x, y, orientation = found.groups()
                    components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orientation)
                statement = ""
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
        raise ValueError(f"{path} has no DIEAREA or no placed components")
    return die, components, nets


class Netlist:
    """Instances, their pin connections and the nets of a flat Verilog netlist."""

    HEAD = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:(?:wire|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$", re.S)
    ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
    TERM = re.compile(r"\\(\S+)\s*(\[\s*\d+\s*(?::\s*\d+\s*)?\])?|([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*(?::\s*\d+\s*)?\])?"
                      r"|(\d*)\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|(\d+)")
    SIMPLE = re.compile(r"^[A-Za-z_][\w$]*(?:\[\d+\])?$")

    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        self.instances = {}
        self.outputs = set()
        self.inputs = set()
        self.vectors = {}
        assigns = []
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                continue
            if keyword.startswith("endmodule"):
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
                continue
            if keyword == "assign":
                found = self.ASSIGN.match(statement)
                if found:
                    assigns.append((found[1], found[2]))
                continue
            found = self.HEAD.match(statement)
            if not found:
                continue
            master, name, body = found[1].lstrip("\\"), found[2].lstrip("\\").rstrip(), found[3]
            pins = {}
            for pin, expression in self.CONNECTION.findall(body):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name] = (master, pins)

        # Join the nets that an assign makes one
        self.parent = {}
        for left, right in assigns:
            for one, other in zip(self.bits(left), self.bits(right)):
                if one is not None and other is not None and self.find(one) != self.find(other):
                    self.parent[self.find(one)] = self.find(other)
        self.inputs = {self.find(port) for port in self.inputs}
        self.nets = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    net = self.find(net)
                    pins[pin] = net
                    self.nets.setdefault(net, []).append((name, pin))
        for port in self.outputs:
            self.nets.setdefault(self.find(port), []).append(("PIN", port))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def declare(self, statement):
        found = self.DECLARATION.match(statement)
        if not found:
            return
        kind, high, low, names = found.groups()
        for term in names.split(","):
            name = term.strip().lstrip("\\").strip()
            if not name:
                continue
            if high is not None:
                self.vectors[name] = (int(high), int(low))
                bits = [f"{name}[{index}]" for index in self.span(int(high), int(low))]
            else:
                bits = [name]
            if kind == "output":
                self.outputs.update(bits)
            elif kind == "input":
                self.inputs.update(bits)

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def bits(self, expression):
        """Net names of an expression, most significant first, None for a constant bit."""
        expression = expression.strip()
        if self.SIMPLE.match(expression) and expression not in self.vectors:
            return [expression]
        if not expression:
            return [None]
        found = []
        for escaped, escaped_index, plain, plain_index, constant_width, number in self.TERM.findall(expression):
            name, index = (escaped, escaped_index) if escaped else (plain, plain_index)
            if name:
                found.extend(self.select(name, index))
            elif number:
                found.append(None)
            else:
                found.extend([None] * int(constant_width or 1))
        return found or [None]

    def select(self, name, index):
        index = index.strip("[] ")
        if not index:
            if name in self.vectors:
                return [f"{name}[{bit}]" for bit in self.span(*self.vectors[name])]
            return [name]
        if ":" in index:
            high, low = (int(value) for value in index.split(":"))
            return [f"{name}[{bit}]" for bit in self.span(high, low)]
        return [f"{name}[{int(index)}]"]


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


def read_used(path):
    used = set()
    for line in Path(path).read_text().splitlines():
        entry = line.split("#", 1)[0].strip()
        if entry:
            used.add(entry)
    return used


def listing(pins):
    names = [f"{instance}/{pin}" if instance != "PIN" else f"port {pin}" for instance, pin in pins]
    if len(names) > SHOWN_LOADS:
        return ", ".join(names[:SHOWN_LOADS]) + f" and {len(names) - SHOWN_LOADS} more"
    return ", ".join(names)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell modules of a final layout: count, cells, "
                                                 "distance to the logic, loads and clock stubs.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final flat Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell and macro sizes")
    parser.add_argument("--used", required=True, help="spare output pins that a change uses, one instance/pin a line")
    parser.add_argument("--modules", type=int, default=48, help="expected number of modules")
    parser.add_argument("--distance", type=float, default=25.0, help="largest distance from a logic cell to a module, um")
    parser.add_argument("--out", required=True, help="summary file")
    options = parser.parse_args()

    started = time.monotonic()
    failures = []
    summary = []

    def report(text):
        summary.append(f"spare report: {text}")
        say(text)

    def fail(text):
        failures.append(text)

    # Read the inputs
    try:
        macros = read_lefs(options.lef)
        say(f"{len(macros)} LEF macros from {len(options.lef)} files")
        die, components, def_nets = read_def(options.def_file)
        say(f"{options.def_file}: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
            f"{len(components)} placed components, {len(def_nets)} nets")
        netlist = Netlist(options.netlist)
        say(f"{options.netlist}: {len(netlist.instances)} instances, {len(netlist.nets)} nets")
        used = read_used(options.used)
        say(f"{options.used}: {len(used)} spare outputs listed as used")
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    missing_lef = sorted({master for master, *_ in components.values() if master not in macros})
    if missing_lef:
        say(f"FAIL: no LEF gives the size of {', '.join(missing_lef[:5])}")
        sys.exit(1)

    def centre(name):
        master, x, y, orientation = components[name]
        width, height = macros[master][:2]
        if orientation in TURNED:
            width, height = height, width
        return x + width / 2, y + height / 2

    # Group the spares into modules
    modules = {}
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found:
            fail(f"{name} is named as a spare but not as spare_<unit>_<NN>_<role>")
            continue
        unit, number, role = found.groups()
        modules.setdefault(f"spare_{unit}_{number}", {})[role] = name

    # Check each module's cells and masters
    for module, cells in sorted(modules.items()):
        absent = [role for role in ROLES if role not in cells]
        if absent:
            fail(f"module {module} has {len(cells)} of the 19 cells, without {', '.join(absent)}")
        for role, name in cells.items():
            master = components[name][0]
            if master != ROLES[role] + FLAVOUR:
                fail(f"module {module}: {name} is {master}, not {ROLES[role] + FLAVOUR}")

    # Check that every module is numbered from 00 in its unit
    by_unit = {unit: sorted(module for module in modules if module[len("spare_"):-3] == unit) for unit in UNITS}
    for unit, names in by_unit.items():
        numbers = [int(name[-2:]) for name in names]
        if numbers != list(range(len(numbers))):
            fail(f"the {unit} modules are numbered {', '.join(f'{number:02d}' for number in numbers)}, "
                 f"not 00 to {len(numbers) - 1:02d}")
    if len(modules) != options.modules:
        fail(f"{len(modules)} modules, not {options.modules}")

    # Compare the spares of the netlist and the DEF
    netlist_spares = {name for name in netlist.instances if name.startswith("spare_")}
    def_spares = {name for cells in modules.values() for name in cells.values()}
    lost = {}
    for name in sorted(netlist_spares - def_spares):
        found = SPARE.match(name)
        if found:
            lost.setdefault(f"spare_{found[1]}_{found[2]}", []).append(name)
        else:
            fail(f"{name} in the netlist is named as a spare but not as spare_<unit>_<NN>_<role>")
    for module, names in sorted(lost.items()):
        if module not in modules:
            fail(f"module {module} is in the netlist, but none of its {len(names)} cells is placed in the DEF")
        else:
            fail(f"{', '.join(names)} of module {module} in the netlist {'is' if len(names) == 1 else 'are'} "
                 f"not placed in the DEF")
    for name in sorted(def_spares - netlist_spares):
        fail(f"{name} is placed in the DEF but is not in the netlist")
    for name in sorted(def_spares & netlist_spares):
        if netlist.instances[name][0] != components[name][0]:
            fail(f"{name} is {netlist.instances[name][0]} in the netlist and {components[name][0]} in the DEF")

    # Name the unit of every cell, by its instance name or else by its neighbours
    units = {name: unit_of(name) for name, (master, *_) in components.items() if not SKIPPED.match(master)}
    named = sum(unit is not None for unit in units.values())
    spread_units(units, def_nets, 16, 8)
    say(f"{named} cells named by unit, {sum(unit is not None for unit in units.values()) - named} more by their "
        f"neighbours, {sum(unit is None for unit in units.values())} left without a unit")

    # Find the logic cells and the module centres
    logic = [name for name, (master, *_) in components.items()
             if name not in def_spares and not SKIPPED.match(master)
             and not master.startswith("fakeram") and not macros[master][2]]
    centres = {}
    for module, cells in sorted(modules.items()):
        points = [centre(name) for name in cells.values()]
        centres[module] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Count the modules and cells by unit
    regions = {}
    for name in logic:
        region = units[name] or "other"
        regions[region] = regions.get(region, 0) + 1
    report(f"{len(modules)} modules, {len(def_spares)} spare cells, {len(logic)} logic cells")
    report(f"{'unit':<12} {'modules':>7} {'spare cells':>11} {'logic cells':>11} {'logic per module':>16}")
    for unit in (*UNITS, "other"):
        count = len(by_unit.get(unit, []))
        spare_cells = sum(len(modules[module]) for module in by_unit.get(unit, []))
        share = f"{regions.get(unit, 0) / count:.0f}" if count else "-"
        report(f"{unit:<12} {count:>7} {spare_cells:>11} {regions.get(unit, 0):>11} {share:>16}")

    # Measure each logic cell's distance to the nearest module
    worst = {}
    if centres:
        places = list(centres.items())
        for name in logic:
            x, y = centre(name)
            distance, module = min((abs(x - module_x) + abs(y - module_y), module) for module, (module_x, module_y) in places)
            region = units[name] or "other"
            if region not in worst or distance > worst[region][0]:
                worst[region] = (distance, name, x, y, module)
    if worst:
        largest, cell, cell_x, cell_y, nearest = max(worst.values())
        report(f"largest distance {largest:.1f} um (limit {options.distance:g}), from {cell} at "
               f"({cell_x:.2f}, {cell_y:.2f}) to {nearest} at ({centres[nearest][0]:.2f}, {centres[nearest][1]:.2f})")
        for region in (*UNITS, "other"):
            if region in worst:
                distance, name, x, y, module = worst[region]
                report(f"  {region:<12} {distance:5.1f} um from {name} at ({x:.2f}, {y:.2f}) to {module}")
        if largest > options.distance:
            fail(f"{cell} at ({cell_x:.2f}, {cell_y:.2f}) is {largest:.1f} um from the nearest module, {nearest}, "
                 f"over {options.distance:g} um")
    elif logic:
        fail("no module is placed, so no distance can be measured")

    # Read the loads and drivers of the spares' nets
    def master_of(name):
        return netlist.instances[name][0] if name in netlist.instances else None

    def direction(name, pin):
        if name == "PIN":
            return "INPUT"
        master = master_of(name)
        pins = macros.get(master, NO_MACRO)[3]
        return pins.get(pin, pins.get(pin.split("[")[0], "INPUT"))

    def loads(net, outside=None):
        return [(name, pin) for name, pin in netlist.nets.get(net, [])
                if (name, pin) != outside and direction(name, pin) != "OUTPUT"]

    def drivers(net):
        return [(name, pin) for name, pin in netlist.nets.get(net, []) if direction(name, pin) == "OUTPUT"] \
            + [("PIN", net)] * (net in netlist.inputs)

    def scan_path(net, depth=0):
        """Scan flops at the end of a net through buffers, and the loads that are not on a scan path."""
        pins = loads(net)
        if pins and all(pin == "SI" and SCAN_FLOP.match(master_of(name) or "") for name, pin in pins):
            return [name for name, _ in pins], []
        if len(pins) == 1 and depth < 16 and PASSING.match(master_of(pins[0][0]) or ""):
            buffer = pins[0][0]
            outputs = [net for pin, net in netlist.instances[buffer][1].items() if direction(buffer, pin) == "OUTPUT"]
            if len(outputs) == 1 and outputs[0] is not None:
                flops, stray = scan_path(outputs[0], depth + 1)
                if stray or len(flops) <= 1:
                    return flops, stray
                return [], loads(outputs[0])
        return [], [(name, pin) for name, pin in pins if not (pin == "SI" and SCAN_FLOP.match(master_of(name) or ""))]

    # Check the used list against the spares
    spare_outputs = {f"{name}/{pin}" for name in netlist_spares
                     for pin, kind in macros.get(master_of(name), NO_MACRO)[3].items() if kind == "OUTPUT"}
    for entry in sorted(used - spare_outputs):
        fail(f"{options.used} lists {entry}, which is not an output pin of a spare cell")

    # Scan flops that a used register still feeds beside its new loads
    def chain_of_used(net):
        pins = loads(net)
        flops = [name for name, pin in pins if pin == "SI" and SCAN_FLOP.match(master_of(name) or "")]
        if flops:
            return flops
        for name, pin in pins:
            if not PASSING.match(master_of(name) or ""):
                continue
            outputs = [out for out_pin, out in netlist.instances[name][1].items() if direction(name, out_pin) == "OUTPUT"]
            if len(outputs) == 1 and outputs[0] is not None:
                found, stray = scan_path(outputs[0])
                if found and not stray:
                    return found
        return []

    # Check the connections of every spare in the netlist
    loaded = f"and {options.used} does not list it as used"
    for name in sorted(netlist_spares):
        found = SPARE.match(name)
        if not found:
            continue
        unit, number, role = found.groups()
        module = f"spare_{unit}_{number}"
        master, pins = netlist.instances[name]
        cell_pins = macros.get(master, NO_MACRO)[3]
        outputs = [pin for pin, kind in cell_pins.items() if kind == "OUTPUT"]
        inputs = [pin for pin, kind in cell_pins.items() if kind == "INPUT"]
        in_use = any(f"{name}/{pin}" in used for pin in outputs)
        tie = netlist.instances.get(f"{module}_tielo", (None, {}))[1].get("L")

        # Check the loads of each output; a used register keeps its scan link
        for pin in outputs:
            if f"{name}/{pin}" in used:
                net = pins.get(pin)
                if role in REGISTERS:
                    flops = chain_of_used(net) if net else []
                    if not flops:
                        fail(f"used register {name}/{pin} drives no scan input, so it has left its scan chain")
                    elif role == "sdfh0" and flops != [f"{module}_sdfh1"]:
                        fail(f"used register {name}/{pin} leads to {', '.join(flop + '/SI' for flop in flops)}, "
                             f"not to {module}_sdfh1/SI")
                continue
            net = pins.get(pin)
            if net is None:
                if role in REGISTERS:
                    fail(f"{name}/{pin} is unconnected, so the module is not in a scan chain")
                continue
            if role == "tielo":
                stray = [(other, other_pin) for other, other_pin in loads(net, (name, pin))
                         if not other.startswith(f"{module}_")]
                if stray:
                    fail(f"spare output {name}/{pin} drives {listing(stray)}, {loaded}")
            elif role in REGISTERS:
                flops, stray = scan_path(net)
                partner = f"{module}_sdfh1"
                if stray:
                    fail(f"spare output {name}/{pin} drives {listing(stray)}, {loaded}")
                elif not flops:
                    fail(f"{name}/{pin} drives no scan input, so the module is not in a scan chain")
                elif role == "sdfh0" and flops != [partner]:
                    fail(f"{name}/{pin} leads to {', '.join(flop + '/SI' for flop in flops)}, not to {partner}/SI")
                elif role == "sdfh1" and any(flop.startswith(f"{module}_") for flop in flops):
                    fail(f"{name}/{pin} leads back into its own module, to {', '.join(flops)}")
            else:
                stray = loads(net, (name, pin))
                if stray:
                    fail(f"spare output {name}/{pin} drives {listing(stray)}, {loaded}")

        # Check the tied inputs and the register controls
        if role in ("tielo", "tiehi"):
            continue
        for pin in inputs:
            net = pins.get(pin)
            if role in REGISTERS and pin != "D":
                if net is None:
                    fail(f"{name}/{pin} is unconnected")
                elif pin == "CLK" and (net == tie or not drivers(net)):
                    fail(f"{name}/CLK is on {net}, which no clock drives")
                continue
            if in_use:
                continue
            if tie is None or net != tie:
                fail(f"{name}/{pin} is on {net or 'no net'}, not on {module}_tielo/L's net")

    # Count the spares left by unit, a cell being used when one of its outputs is listed
    left = {}
    for name in sorted(netlist_spares):
        found = SPARE.match(name)
        if not found:
            continue
        unit, number, role = found.groups()
        cell_pins = macros.get(master_of(name), NO_MACRO)[3]
        taken = any(f"{name}/{pin}" in used for pin, kind in cell_pins.items() if kind == "OUTPUT")
        counts = left.setdefault(unit, {"modules": set(), "cells": 0, "used": 0, "registers": 0, "registers_used": 0})
        counts["modules"].add(number)
        counts["cells"] += 1
        counts["used"] += taken
        if role in REGISTERS:
            counts["registers"] += 1
            counts["registers_used"] += taken
    report(f"{'unit':<12} {'modules':>7} {'cells':>6} {'used':>5} {'left':>5} {'registers left':>15}")
    for unit in UNITS:
        counts = left.get(unit)
        if counts:
            report(f"{unit:<12} {len(counts['modules']):>7} {counts['cells']:>6} {counts['used']:>5} "
                   f"{counts['cells'] - counts['used']:>5} {counts['registers'] - counts['registers_used']:>15}")
    total = sum(counts["cells"] for counts in left.values())
    taken = sum(counts["used"] for counts in left.values())
    report(f"spares left: {total - taken} of {total} cells, {taken} used")

    # Estimate each module's clock stub from its centre to the nearest other pin of its clock net
    stubs = []
    report(f"{'module':<22} {'centre':>16} {'clock net':<40} {'stub estimate, um':>17}")
    for module in sorted(modules):
        nets = []
        for role in REGISTERS:
            instance = netlist.instances.get(f"{module}_{role}")
            net = instance[1].get("CLK") if instance else None
            if net is not None and net not in nets:
                nets.append(net)
        module_x, module_y = centres[module]
        stub = None
        for net in nets:
            others = [centre(other) for other, _ in netlist.nets.get(net, [])
                      if other in components and not other.startswith(f"{module}_sdfh")]
            if others:
                length = min(abs(x - module_x) + abs(y - module_y) for x, y in others)
                stub = length if stub is None else max(stub, length)
        if stub is not None:
            stubs.append((stub, module, ", ".join(nets)))
        shown = f"{stub:.1f}" if stub is not None else "-"
        report(f"{module:<22} {f'({module_x:.1f}, {module_y:.1f})':>16} {', '.join(nets) or 'none':<40} {shown:>17}")
    if stubs:
        stub, module, nets = max(stubs)
        report(f"largest clock stub estimate {stub:.1f} um, {module} on {nets}: the Manhattan distance from the "
               "module's centre to the nearest other cell centre on the net, not the routed wire")

    # Give the verdict
    for text in failures:
        report(f"FAIL: {text}")
    if not failures:
        report("PASS")
    say(f"{time.monotonic() - started:.1f} s")
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text("\n".join(summary) + "\n")
    say(f"summary in {options.out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
