#!/usr/bin/env python3
# Spare-cell modules of a level

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODULE_MIX = {
    "invx1": 1, "invx3": 1, "bufx2": 2, "bufx4": 1, "nand2x1": 1, "nor2x1": 1, "and2x2": 1,
    "aoi22x1": 1, "oai22x1": 1, "ao22x1": 1, "oa22x2": 1, "xor2x1": 1, "ao222x2": 1, "sdfhx1": 1,
    "tielox1": 2,
}
MODULE_CELL = re.compile(r"^spare_(\d+)_")
REGISTER = re.compile(r"^(DFF|SDF)")
LEFT_OUT_MASTERS = ("FILLER", "DECAP")
SWAPPED = {"E", "W", "FE", "FW"}
HISTOGRAM_STEP = 5.0


class InputError(Exception):
    pass


def count_of(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


def say(text):
    print(f"spare_report: {text}", flush=True)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_core(self):
        return self.kind.startswith("CORE")

    @property
    def is_spacer(self):
        return self.kind == "CORE SPACER" or self.name.startswith(LEFT_OUT_MASTERS)

    @property
    def is_tie(self):
        return self.kind in ("CORE TIELOW", "CORE TIEHIGH") or self.name.startswith(("TIELO", "TIEHI"))


def read_lef(path, masters):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    master = None
    pin = None
    found = 0
    properties = False
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            properties = True
        elif properties:
            properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO" and len(words) > 1:
            master = Master(words[1])
            masters[master.name] = master
            pin = None
            found += 1
        elif master is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
            if master.width is None:
                raise InputError(f"{path}: macro {master.name} has no SIZE")
            master = None
            pin = None
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and pin is None and len(words) >= 4:
            try:
                master.width = float(words[1])
                master.height = float(words[3])
            except ValueError:
                raise InputError(f"{path}: macro {master.name} has an unreadable SIZE")
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
            master.pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE" and len(words) > 1:
            master.pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if found == 0:
        raise InputError(f"{path} defines no macro")
    return found


class Component:
    __slots__ = ("name", "master", "placed", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.placed = False
        self.x = self.y = 0
        self.orient = "N"


def statements(handle, section):
    tokens = []
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[0] == "END":
            return
        tokens.extend(words)
        if tokens[-1].endswith(";"):
            yield tokens
            tokens = []
    raise InputError(f"the DEF ends inside its {section} section")


def read_def(path, clock_port):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    units = None
    components = {}
    nets = {}
    clock_nets = set()
    seen = set()
    with handle:
        try:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "COMPONENTS":
                    seen.add("COMPONENTS")
                    read_components(statements(handle, "COMPONENTS"), components)
                    say(f"read {len(components):,} components")
                elif words[0] == "NETS":
                    seen.add("NETS")
                    count = read_nets(statements(handle, "NETS"), nets, clock_nets, clock_port)
                    say(f"read {count:,} nets, {len(nets):,} of them on spare cells")
        except UnicodeDecodeError as error:
            raise InputError(f"{path} is not a text DEF: {error}")
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in seen:
        raise InputError(f"{path} has no COMPONENTS section")
    if "NETS" not in seen:
        raise InputError(f"{path} has no NETS section, so the spares' wiring is unknown")
    return units, components, nets, clock_nets


def read_components(section, components):
    for tokens in section:
        if tokens[0] != "-" or len(tokens) < 3:
            raise InputError(f"unreadable component statement: {' '.join(tokens[:6])}")
        component = Component(tokens[1], tokens[2])
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
                try:
                    component.x = int(float(tokens[index + 2]))
                    component.y = int(float(tokens[index + 3]))
                except ValueError:
                    raise InputError(f"unreadable location of component {component.name}")
                component.orient = tokens[index + 5].rstrip(";")
                component.placed = True
        components[component.name] = component


def read_nets(section, nets, clock_nets, clock_port):
    count = 0
    for tokens in section:
        if tokens[0] != "-" or len(tokens) < 2:
            raise InputError(f"unreadable net statement: {' '.join(tokens[:6])}")
        count += 1
        name = tokens[1]
        connections = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        options = tokens[index:]
        is_clock = any(options[position] == "USE" and position + 1 < len(options) and options[position + 1] == "CLOCK"
                       for position in range(len(options)))
        if is_clock or ("PIN", clock_port) in connections:
            clock_nets.add(name)
        if any(instance.startswith("spare_") for instance, _ in connections):
            nets[name] = connections
    return count


def box_of(component, master, units):
    width, height = master.width, master.height
    if component.orient in SWAPPED:
        width, height = height, width
    x0 = component.x / units
    y0 = component.y / units
    return x0, y0, x0 + width, y0 + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = []
        self.used = []
        self.kinds = Counter()

    def missing(self):
        return {kind: count - self.kinds[kind] for kind, count in MODULE_MIX.items() if self.kinds[kind] < count}

    @property
    def complete(self):
        return not self.missing() and not self.used

    def middle(self):
        boxes = [box for _, _, box in self.cells]
        return (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2, \
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2

    def extremes(self):
        points = [centre(box) for _, _, box in self.cells]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        return min(sums), max(sums), min(differences), max(differences)


def farthest(point, extremes):
    low_sum, high_sum, low_difference, high_difference = extremes
    total = point[0] + point[1]
    difference = point[0] - point[1]
    return max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)


def spare_use(component, master, pins_of, tie_nets, clock_nets):
    """Return why a spare counts as used, or None while it is left as placed."""
    for pin, info in master.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = pins_of.get(pin)
        if info["direction"] == "OUTPUT":
            if net is not None:
                return f"{pin} drives {net}"
        elif pin == "CLK":
            if net not in clock_nets and net not in tie_nets:
                return f"CLK on {net or 'no net'}, neither a clock net nor the module's tie"
        elif net not in tie_nets:
            return f"{pin} on {net or 'no net'}"
    return None


def build_modules(components, masters, units, nets, clock_nets):
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pins[instance][pin] = net

    modules = {}
    loose = []
    for component in components.values():
        if not component.name.startswith("spare_"):
            continue
        match = MODULE_CELL.match(component.name)
        if match is None or not component.placed:
            loose.append(component.name)
            continue
        module = modules.setdefault(match.group(1), Module(match.group(1)))
        master = masters[component.master]
        module.cells.append((component, master, box_of(component, master, units)))
        module.kinds[component.master.split("_")[0].lower()] += 1

    # Mark the used cells of each module
    for module in modules.values():
        members = {component.name for component, _, _ in module.cells}
        tie_nets = set()
        for component, master, _ in module.cells:
            if master.is_tie:
                tie_nets.update(net for pin, net in pins[component.name].items()
                                if master.pins.get(pin, {}).get("direction") == "OUTPUT")
        for component, master, _ in module.cells:
            if master.is_tie:
                outside = [instance for net in pins[component.name].values() for instance, _ in nets[net]
                           if instance not in members]
                reason = f"ties {outside[0]}" if outside else None
            else:
                reason = spare_use(component, master, pins[component.name], tie_nets, clock_nets)
            if reason:
                module.used.append((component, master, reason))
    return modules, loose


def report(arguments):
    masters = {}
    for path in arguments.lef:
        count = read_lef(path, masters)
        say(f"read {count} macro{'s' if count != 1 else ''} from {path}")

    units, components, nets, clock_nets = read_def(arguments.def_file, arguments.clock_port)
    unknown = sorted({component.master for component in components.values() if component.master not in masters})
    if unknown:
        raise InputError(f"{count_of(len(unknown), 'master')} without a LEF macro: {', '.join(unknown[:8])}")

    modules, loose = build_modules(components, masters, units, nets, clock_nets)
    if not modules:
        raise InputError(f"no spare module (cells named spare_NN_*) in {arguments.def_file}")
    if loose:
        say(f"{count_of(len(loose), 'spare cell')} outside any module, such as {loose[0]}")

    # Modules
    order = sorted(modules.values(), key=lambda module: int(module.name))
    complete = [module for module in order if module.complete]
    say(f"{len(order)} modules, {len(complete)} complete")
    print(f"    {'module':<8} {'cells':>5} {'x um':>9} {'y um':>9}  state")
    for module in order:
        x, y = module.middle()
        if module.complete:
            state = "complete"
        else:
            faults = [f"missing {count} {kind}" for kind, count in sorted(module.missing().items())]
            faults += [f"{component.name} used ({reason})" for component, _, reason in module.used[:3]]
            if len(module.used) > 3:
                faults.append(f"{len(module.used) - 3} more used")
            state = "INCOMPLETE: " + "; ".join(faults)
        print(f"    {module.name:<8} {len(module.cells):>5} {x:>9.2f} {y:>9.2f}  {state}")

    # Spares by kind
    by_kind = {}
    for module in order:
        used = Counter(master.name.split("_")[0].lower() for _, master, _ in module.used)
        for kind, count in module.kinds.items():
            total, used_count, _ = by_kind.get(kind, [0, 0, 0])
            by_kind[kind] = [total + count, used_count + used[kind], 0]
    for kind in by_kind:
        by_kind[kind][2] = by_kind[kind][0] - by_kind[kind][1]
    say("spares by kind over the level")
    print(f"    {'kind':<10} {'total':>6} {'used':>6} {'left':>6}")
    for kind in sorted(by_kind):
        total, used, left = by_kind[kind]
        print(f"    {kind:<10} {total:>6} {used:>6} {left:>6}")

    # Share of the placed standard cells
    placed = 0
    spare_cells = 0
    left_out = Counter()
    for component in components.values():
        master = masters[component.master]
        if not component.placed:
            left_out["unplaced"] += 1
        elif master.is_block:
            left_out["blocks and macros"] += 1
        elif master.is_spacer:
            left_out["fill and decap"] += 1
        elif not master.is_core:
            left_out[f"class {master.kind or 'none'}"] += 1
        else:
            placed += 1
            if component.name.startswith("spare_"):
                spare_cells += 1
    share = 100.0 * spare_cells / placed if placed else 0.0
    say(f"share {spare_cells:,} spare cells / {placed:,} placed standard cells = {share:.2f}% "
        f"(left out: {', '.join(f'{count:,} {what}' for what, count in sorted(left_out.items())) or 'none'})")

    # Distance from every register to its nearest complete module
    registers = [component for component in components.values()
                 if REGISTER.match(component.master) and not component.name.startswith("spare_") and component.placed]
    if not registers:
        raise InputError(f"no placed register (master DFF* or SDF*) in {arguments.def_file}")
    extremes = [(module, module.extremes()) for module in complete]
    distances = []
    worst = None
    for component in registers:
        point = centre(box_of(component, masters[component.master], units))
        best = None
        for module, reach in extremes:
            distance = farthest(point, reach)
            if best is None or distance < best[0]:
                best = (distance, module)
        if best is None:
            continue
        distances.append(best[0])
        if worst is None or best[0] > worst[0]:
            worst = (best[0], component.name, best[1].name)
    say(f"{count_of(len(registers), 'register')} against {count_of(len(complete), 'complete module')}")

    failures = []
    if worst is None:
        say("worst distance: no complete module, so no register has one in reach")
        if arguments.max_distance is not None:
            failures.append("no complete module")
    else:
        say(f"worst distance {worst[0]:.2f} um, register {worst[1]} to module {worst[2]}")
        top = max(math.ceil(worst[0] / HISTOGRAM_STEP), 1)
        bins = Counter(min(int(distance // HISTOGRAM_STEP), top - 1) for distance in distances)
        for index in range(top):
            low = index * HISTOGRAM_STEP
            print(f"    {low:5.0f} to {low + HISTOGRAM_STEP:5.0f} um  {bins[index]:>7,}")
        if arguments.max_distance is not None:
            beyond = sorted(((distance, component.name) for distance, component in zip(distances, registers)
                             if distance > arguments.max_distance), reverse=True)
            say(f"{count_of(len(beyond), 'register')} beyond {arguments.max_distance:g} um")
            for distance, name in beyond[:10]:
                print(f"    {distance:8.2f} um  {name}")
            if beyond:
                failures.append(f"{count_of(len(beyond), 'register')} beyond {arguments.max_distance:g} um, "
                                f"worst {worst[1]}")

    if arguments.require_complete and len(complete) < len(order):
        failures.append(f"{len(order) - len(complete)} of {count_of(len(order), 'module')} not complete")

    # Figures
    if arguments.json:
        figures = {
            "def": arguments.def_file,
            "modules": len(order),
            "complete_modules": len(complete),
            "spare_cells": spare_cells,
            "placed_cells": placed,
            "share_pct": round(share, 3),
            "registers": len(registers),
            "worst_distance_um": None if worst is None else round(worst[0], 3),
            "worst_register": None if worst is None else worst[1],
            "worst_module": None if worst is None else worst[2],
            "by_kind": by_kind,
            "module_list": [{"module": module.name, "cells": len(module.cells),
                             "x_um": round(module.middle()[0], 3), "y_um": round(module.middle()[1], 3),
                             "complete": module.complete,
                             "used": [component.name for component, _, _ in module.used]} for module in order],
            "failures": failures,
        }
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")
        say(f"wrote {arguments.json}")

    if failures:
        say("FAIL, " + "; ".join(failures))
        return 1
    say("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Report the spare-cell modules of one level's DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of cells, macros or blocks; repeat")
    parser.add_argument("--max-distance", type=float, metavar="UM",
                        help="fail if a register lies farther than this from every complete module")
    parser.add_argument("--require-complete", action="store_true", help="fail if a module is not complete")
    parser.add_argument("--clock-port", default="clk", help="port whose net counts as a clock net (default clk)")
    parser.add_argument("--json", metavar="FILE", help="write the figures to FILE")
    arguments = parser.parse_args()
    say(f"reading {arguments.def_file}")
    try:
        return report(arguments)
    except InputError as error:
        say(f"FAIL, {error}")
        return 2
    except (ValueError, IndexError) as error:
        say(f"FAIL, unreadable input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
