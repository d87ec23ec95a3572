#!/usr/bin/env python3
# Floorplan and scan check of the placed tile engine

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.02
SLVT_LIMIT = 0.35
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
MACRO_MASTER = "fakeram_256x128"
MACRO_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
SPARE = re.compile(r"^spare_\d+_")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)\w*_ASAP7|^(CK)?INV\w*_ASAP7")

failures = []


def fail(message):
    print(f"  FAIL: {message}")
    failures.append(message)


def passed(message):
    print(f"  ok: {message}")


def read_settings(path):
    """Read the export lines of a make include, expanding $(NAME)."""
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*\+?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for _ in range(5):
        for name, value in settings.items():
            settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def read_lef(paths):
    """Sizes of cells and the direction of their pins."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    """Die, rows, components, pins, nets and special-wire layers of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            orientation = DEF_ORIENTATIONS.get(placed.group(3), placed.group(3))
            design["components"][name.replace("\\", "")] = (master, int(placed.group(1)) / units, int(placed.group(2)) / units, orientation)
        else:
            design["components"][name.replace("\\", "")] = (master, None, None, None)

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name] = {"net": match.group(2).replace("\\", ""), "layers": layers, "location": location,
                                "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
            design["nets"][match.group(1).replace("\\", "")] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", section.group(1)))
    return design


def box_of(master, x, y, sizes):
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def intersect_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def core_of(design):
    rows = design["rows"]
    row_height = min(second[1] - first[1] for first, second in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if second[1] > first[1])
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


def halo_boxes(design, sizes, halo, core):
    boxes = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master == MACRO_MASTER:
            left, bottom, right, top = box_of(master, x, y, sizes)
            boxes.append((max(left - halo, core[0]), max(bottom - halo, core[1]), min(right + halo, core[2]), min(top + halo, core[3])))
    return boxes


def blocked_area(boxes):
    """Area of the union of boxes, by slabs between their x edges."""
    edges = sorted({edge for box in boxes for edge in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        reach = None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area


def utilization(design, sizes, halo):
    core = core_of(design)
    boxes = halo_boxes(design, sizes, halo, core)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values() if master != MACRO_MASTER)
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - blocked_area(boxes)
    return cell_area / free_area, cell_area, free_area


def check_utilization(floorplan, placed, sizes, settings):
    print("utilization (cells and taps over the core less macros and halos)")
    target = float(settings["ENGINE_UTILIZATION"])
    halo = float(settings["ENGINE_MACRO_HALO"])
    share, cell_area, free_area = utilization(floorplan, sizes, halo)
    print(f"  floorplan: {cell_area:.1f} um2 of cells in {free_area:.1f} um2, {100 * share:.1f}%")
    if abs(share - target) > UTILIZATION_TOLERANCE:
        fail(f"floorplan utilization {100 * share:.1f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")
    else:
        passed(f"floorplan utilization {100 * share:.1f}% against {100 * target:.0f}%")
    share, cell_area, free_area = utilization(placed, sizes, halo)
    print(f"  placed: {cell_area:.1f} um2 of cells, {100 * share:.1f}%")


def check_macros(design, sizes, settings):
    print("macros")
    core = core_of(design)
    macros = sorted(((x, name, orientation, y) for name, (master, x, y, orientation) in design["components"].items() if master == MACRO_MASTER))
    if len(macros) != len(MACRO_ORIENTATIONS):
        fail(f"{len(macros)} {MACRO_MASTER} placed, {len(MACRO_ORIENTATIONS)} expected")
        return
    orientations = [orientation for _, _, orientation, _ in macros]
    if orientations != MACRO_ORIENTATIONS:
        fail(f"orientations west to east are {' '.join(orientations)}, expected {' '.join(MACRO_ORIENTATIONS)}")
    else:
        passed(f"orientations west to east {' '.join(orientations)}, each pair facing its column")
    for x, name, orientation, y in macros:
        if abs(y - core[1]) > 0.1:
            fail(f"{name} stands {y - core[1]:.2f} um off the south core edge")
    width = sizes[MACRO_MASTER][0]
    column = float(settings["ENGINE_COLUMN_WIDTH"])
    for first, second in ((0, 1), (2, 3)):
        gap = macros[second][0] - macros[first][0] - width
        if abs(gap - column) > 1.0:
            fail(f"logic column between {macros[first][1]} and {macros[second][1]} is {gap:.2f} um, expected {column:.1f}")
        else:
            passed(f"logic column of {gap:.2f} um between {macros[first][1]} and {macros[second][1]}")

    halo = float(settings["ENGINE_MACRO_HALO"])
    boxes = halo_boxes(design, sizes, halo, core)
    intruders = 0
    for name, (master, x, y, orientation) in design["components"].items():
        if master == MACRO_MASTER or master not in sizes or x is None:
            continue
        cell = box_of(master, x, y, sizes)
        if any(intersect_area(cell, box) > 1e-6 for box in boxes):
            intruders += 1
            if intruders <= 5:
                fail(f"{name} lies in a macro halo")
    if intruders:
        fail(f"{intruders} cells in macro halos of {halo} um")
    else:
        passed(f"no cell within the {halo} um halos")


def check_pins(design):
    print("pins")
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["location"] is None]
    off_edge = [name for name, pin in signal_pins.items() if pin["location"] and abs(pin["location"][1] - die[3]) > 0.5]
    for name in unplaced[:5] + off_edge[:5]:
        fail(f"pin {name} is not on the north edge")
    if unplaced or off_edge:
        fail(f"{len(unplaced)} pins unplaced and {len(off_edge)} off the north edge")
        return
    passed(f"{len(signal_pins)} signal pins on the north edge")

    def span(prefixes):
        xs = [pin["location"][0] for name, pin in signal_pins.items() if name.startswith(prefixes)]
        return (min(xs), max(xs)) if xs else None

    symbols = span(("sym_",))
    buses = span(("ld_", "sv_"))
    bytes_out = span(("bs_",))
    if not symbols or not buses or not bytes_out:
        fail("sym_, ld_, sv_ or bs_ pins missing")
        return
    if symbols[1] < buses[0] and buses[1] < bytes_out[0]:
        passed("sym_ west of the ld_ and sv_ buses, bs_ east of them")
    else:
        fail(f"pin groups out of order: sym_ {symbols}, ld_/sv_ {buses}, bs_ {bytes_out}")
    clock = signal_pins.get("clk")
    centre = (die[0] + die[2]) / 2
    if clock is None or abs(clock["location"][0] - centre) > 0.5:
        fail(f"clk is not at the centre of the edge ({centre:.2f} um)")
    else:
        passed(f"clk at x = {clock['location'][0]:.3f} um, centre {centre:.3f} um")


def check_layers(design, settings):
    print("routing layers")
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    if highest != ROUTING_LAYERS[-1] or lowest not in ROUTING_LAYERS:
        fail(f"signal routing {lowest} to {highest}, expected within M1 to M6 and up to M6")
    else:
        passed(f"signal routing {lowest} to {highest}")
    used = set(design["special_layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer not in ROUTING_LAYERS)
    if above:
        fail(f"wires or pins on {' '.join(above)}")
    else:
        passed(f"wires and pins on {' '.join(sorted(used))}")
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    if supply_layers != {"M6"}:
        fail(f"supply pins on {' '.join(sorted(supply_layers)) or 'no layer'}, expected M6")
    else:
        passed("supply pins on M6")


def check_chains(design, directions, settings):
    print("scan chains")
    count = int(settings.get("SCAN_CHAINS", "4"))
    components = design["components"]
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            loads[net].append((owner, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    for name, pin in design["pins"].items():
        net_of[("PIN", name)] = pin["net"]

    def next_stage(net, seen):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components.get(owner, (None,))[0]
            if master is None:
                continue
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((owner, pin))
            elif PASS_THROUGH.match(master) and directions[master].get(pin) == "INPUT" and owner not in seen:
                seen.add(owner)
                for out_pin, direction in directions[master].items():
                    if direction == "OUTPUT" and (owner, out_pin) in net_of:
                        found.extend(next_stage(net_of[(owner, out_pin)], seen))
        return found

    # Spare flops stay outside the chains until an ECO takes them
    spares = {name for name, (master, *_) in components.items() if SCAN_FLOP.match(master) and SPARE.match(name)}
    scan_flops = {name for name, (master, *_) in components.items() if SCAN_FLOP.match(master)} - spares
    print(f"  {len(spares)} spare flops outside the chains")
    stitched = set()
    lengths = []
    failures_before = len(failures)
    for chain in range(count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in design["pins"] or end not in design["pins"]:
            fail(f"chain {chain}: port {start} or {end} missing")
            continue
        net = design["pins"][start]["net"]
        length = 0
        while True:
            stages = next_stage(net, set())
            flops = [stage for stage in stages if stage[0] != "PIN"]
            outputs = [stage for stage in stages if stage[0] == "PIN"]
            if len(flops) + len(outputs) != 1:
                fail(f"chain {chain}: {len(flops)} scan inputs and {len(outputs)} scan outputs follow stage {length}")
                break
            if outputs:
                if outputs[0][1] != end:
                    fail(f"chain {chain} ends on {outputs[0][1]}")
                break
            flop = flops[0][0]
            if flop in stitched:
                fail(f"chain {chain}: {flop} is on a chain twice")
                break
            stitched.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                fail(f"chain {chain}: {flop} drives no net")
                break
        lengths.append(length)
        print(f"  chain {chain}: {length} flops")
    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 100):
        fail(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    if len(failures) == failures_before:
        passed(f"{count} chains stitch all {len(scan_flops)} scan flops, {min(lengths)} to {max(lengths)} each")
    plain = [name for name, (master, *_) in components.items() if master.startswith("DFF") and not name.startswith("spare_")]
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")


def check_thresholds(design):
    print("threshold voltages")
    cells = [master for master, *_ in design["components"].values() if "_ASAP7_75t_" in master and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    if share > SLVT_LIMIT:
        fail(f"SLVT share {100 * share:.1f}% of {len(cells)} cells is over {100 * SLVT_LIMIT:.0f}%")
    else:
        passed(f"SLVT share {100 * share:.1f}% of {len(cells)} cells")


def main():
    parser = argparse.ArgumentParser(description="Check the placed engine against its floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, scan flops and taps in")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        sizes, directions = read_lef(arguments.lef)
        print(f"reading {arguments.floorplan_def}")
        floorplan = read_def(arguments.floorplan_def)
        print(f"reading {arguments.placed}")
        placed = read_def(arguments.placed)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1
    unknown = sorted({master for master, *_ in placed["components"].values() if master not in sizes})
    if unknown:
        print(f"FAIL: no LEF size for {' '.join(unknown[:5])}")
        return 1

    check_utilization(floorplan, placed, sizes, settings)
    check_macros(placed, sizes, settings)
    check_pins(placed)
    check_layers(placed, settings)
    check_chains(placed, directions, settings)
    check_thresholds(placed)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} failures")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
