#!/usr/bin/env python3
# Floorplan check of the placed top

import argparse
import math
import os
import re
import sys

from check_floorplan import check_thresholds, fail, failures, overlap, passed, read_def, read_lef, read_settings

CHANNEL_LIMIT = 12.0
COLUMN_WIDTH = 14.0
TOLERANCE = 0.002
PIN_REACH = 0.5
ROOT_DISTANCE = 25.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
TOP_ROUTING_LAYER = "M7"
ENGINE_MASTER = "tile_engine"
STORE_MASTER = "fakeram7_256x256"
STAGING_MASTER = "fakeram_256x64"
CORE_CHAINS = [16, 17, 18]
FABRIC_CHAIN = 19
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_\d+_")
PIN_EDGES = [
    ("sym_*", "west"),
    ("m_axis_*", "east"),
    ("s_ahb_*", "north"),
    ("irq", "north"),
    ("hclk", "north"),
    ("hresetn", "north"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]


def port_height(path, macro):
    """Mean height of a macro's signal pins, which tells its port edge."""
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M).group(1)
    heights = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            heights.append((float(rect.group(2)) + float(rect.group(4))) / 2)
    return sum(heights) / len(heights)


def read_supply(path):
    """Layers of each supply net and the places and cut layers of its vias."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    cuts = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        cuts[name.group(1)] = layers.group(2) if layers else " ".join(sorted(set(re.findall(r"\+\s+RECT\s+(\S+)", entry))))
    layers = {}
    vias = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1)
        layers.setdefault(net, set()).update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", entry))
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\S*)", entry):
            vias.append((net, float(x) / units, float(y) / units, cuts.get(via, via)))
    return layers, vias


def box(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def near(first, second, reach=TOLERANCE):
    return abs(first - second) <= reach


def main():
    parser = argparse.ArgumentParser(description="Check the placed top against its floorplan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed top")
    parser.add_argument("--lef", required=True, help="abstract LEF of the engine")
    parser.add_argument("--platform", required=True, help="platform folder, for the SRAM LEFs")
    parser.add_argument("--config", required=True, help="layout settings of the top (config.mk)")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, after the clock tree")
    arguments = parser.parse_args()

    # Read the inputs
    lefs = [arguments.lef] + [os.path.join(arguments.platform, "lef", f"{name}.lef") for name in (STORE_MASTER, STAGING_MASTER)]
    try:
        settings = read_settings(arguments.config)
        sizes, _ = read_lef(lefs)
        engine_ports = port_height(arguments.lef, ENGINE_MASTER)
        print(f"reading {arguments.placed}")
        design = read_def(arguments.placed)
        supply_layers, supply_vias = read_supply(arguments.placed)
    except (OSError, AttributeError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1
    for master in (ENGINE_MASTER, STORE_MASTER, STAGING_MASTER):
        if master not in sizes:
            print(f"FAIL: no LEF size for {master}")
            return 1
    left, bottom, right, top = design["die"]
    components = {name: item for name, item in design["components"].items() if item[1] is not None}
    macros = {name: item for name, item in components.items() if item[0] in sizes}
    boxes = {name: box(item, sizes) for name, item in macros.items()}
    print(f"die {right - left:.3f} x {top - bottom:.3f} um")

    # Check the engines
    print("engines")
    engines = sorted(name for name, item in macros.items() if item[0] == ENGINE_MASTER)
    if engines != [f"u_engine{index}" for index in range(4)]:
        fail(f"expected engines u_engine0 to u_engine3, found {engines}")
        return report()
    ports_north = engine_ports > sizes[ENGINE_MASTER][1] / 2
    corners = {}
    for name in engines:
        x1, y1, x2, y2 = boxes[name]
        orientation = macros[name][3]
        vertical = "south" if near(y1, bottom) else "north" if near(y2, top) else None
        horizontal = "west" if x1 - left < right - x2 else "east"
        if vertical is None:
            fail(f"{name} is flush with neither the south nor the north edge (y {y1:.3f} to {y2:.3f})")
            continue
        corners[(vertical, horizontal)] = name
        facing_north = ports_north if orientation in ("R0", "MY") else not ports_north
        if orientation not in ("R0", "MX", "MY", "R180"):
            fail(f"{name} is turned ({orientation})")
        elif (vertical == "south") != facing_north:
            fail(f"{name} at the {vertical} {horizontal} corner has its port edge away from the strip ({orientation})")
        else:
            passed(f"{name} at the {vertical} {horizontal} corner, {orientation}, port edge facing the strip")
    if len(corners) != 4:
        fail(f"engines take {len(corners)} corners, not 4")
        return report()
    insets = {"west": boxes[corners[("south", "west")]][0] - left, "east": right - boxes[corners[("south", "east")]][2]}
    for (vertical, horizontal), name in corners.items():
        x1, y1, x2, y2 = boxes[name]
        inset = x1 - left if horizontal == "west" else right - x2
        if not near(inset, insets[horizontal]):
            fail(f"{name} is not in line with the other {horizontal} engine")
    if near(insets["west"], 0) and near(insets["east"], 0):
        passed("engines flush with the die corners")
    elif near(insets["west"], insets["east"]):
        print(f"  note: the die is widened, engines stand {insets['west']:.3f} um in from the west and east edges")
    else:
        fail(f"engines stand in unevenly from the west ({insets['west']:.3f} um) and east ({insets['east']:.3f} um) edges")

    # Check the channels
    print("channels")
    for vertical in ("south", "north"):
        west_box = boxes[corners[(vertical, "west")]]
        east_box = boxes[corners[(vertical, "east")]]
        width = east_box[0] - west_box[2]
        channel = (west_box[2], min(west_box[1], east_box[1]), east_box[0], max(west_box[3], east_box[3]))
        if width <= 0 or width > CHANNEL_LIMIT + TOLERANCE:
            fail(f"{vertical} channel is {width:.3f} um wide, limit {CHANNEL_LIMIT} um")
        else:
            passed(f"{vertical} channel {width:.3f} um wide")
        cells = [name for name, item in components.items() if item[0] not in sizes
                 and channel[0] <= item[1] < channel[2] and channel[1] <= item[2] < channel[3]]
        rows = [row for row in design["rows"] if row[0] < channel[2] and row[2] > channel[0] and channel[1] <= row[1] < channel[3]]
        if cells or rows:
            fail(f"{vertical} channel holds {len(cells)} cells and {len(rows)} rows, such as {(cells + [''])[0]}")
        else:
            passed(f"{vertical} channel is plain (no rows, no cells)")
    strip_bottom = max(boxes[corners[("south", side)]][3] for side in ("west", "east"))
    strip_top = min(boxes[corners[("north", side)]][1] for side in ("west", "east"))
    channel_left = boxes[corners[("south", "west")]][2]
    channel_right = boxes[corners[("south", "east")]][0]
    print(f"  strip y {strip_bottom:.3f} to {strip_top:.3f} ({strip_top - strip_bottom:.3f} um)")

    # Check the SRAMs
    print("macros")
    before = len(failures)
    for name, (x1, y1, x2, y2) in sorted(boxes.items()):
        if x1 < left - TOLERANCE or y1 < bottom - TOLERANCE or x2 > right + TOLERANCE or y2 > top + TOLERANCE:
            fail(f"{name} lies outside the die")
    names = sorted(boxes)
    shrunk = {name: (x1 + TOLERANCE, y1 + TOLERANCE, x2 - TOLERANCE, y2 - TOLERANCE) for name, (x1, y1, x2, y2) in boxes.items()}
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(shrunk[first], shrunk[second]):
                fail(f"{first} overlaps {second}")
    for master in (STORE_MASTER, STAGING_MASTER):
        group = sorted(name for name, item in macros.items() if item[0] == master)
        if len(group) != 4:
            fail(f"expected 4 {master}, found {len(group)}")
            continue
        for name in group:
            if boxes[name][1] < strip_bottom - TOLERANCE or boxes[name][3] > strip_top + TOLERANCE:
                fail(f"{name} lies outside the strip")
            if macros[name][3] not in ("R0", "MY"):
                fail(f"{name} is {macros[name][3]}, so its pins do not face a logic column")
        # Pair each mirrored macro with the plain one across its logic column
        mirrored = [name for name in group if macros[name][3] == "MY"]
        plain = [name for name in group if macros[name][3] == "R0"]
        for name in mirrored:
            if not any(near(boxes[other][0] - boxes[name][2], COLUMN_WIDTH) and near(boxes[other][1], boxes[name][1]) for other in plain):
                fail(f"{name} faces no {master} across a {COLUMN_WIDTH} um column")
        if len(mirrored) != len(plain):
            fail(f"{master}: {len(mirrored)} mirrored and {len(plain)} plain macros make no facing pairs")
    if len(failures) == before:
        passed("SRAMs inside the strip in facing pairs with 14 um columns, no macro outside the die or overlapping")

    # Check the pins
    print("pins")
    interfaces = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        interface = next(((pattern, edge) for pattern, edge in PIN_EDGES if re.fullmatch(pattern.replace("*", ".*"), base)), None)
        if interface is None:
            fail(f"pin {name} belongs to no interface")
            continue
        result = interfaces.setdefault(interface, {"count": 0, "off": []})
        result["count"] += 1
        expected = interface[1]
        if pin["location"] is None:
            result["off"].append(f"{name} (not placed)")
            continue
        x, y = pin["location"]
        edge = ("west" if near(x, left, PIN_REACH) else "east" if near(x, right, PIN_REACH)
                else "south" if near(y, bottom, PIN_REACH) else "north" if near(y, top, PIN_REACH) else "inside")
        if edge != expected:
            result["off"].append(f"{name} (on the {edge} edge)")
        elif edge in ("west", "east") and not strip_bottom <= y <= strip_top:
            result["off"].append(f"{name} (beside an engine at y {y:.3f})")
        elif edge in ("north", "south") and not channel_left <= x <= channel_right:
            result["off"].append(f"{name} (outside the {edge} channel at x {x:.3f})")
        elif not set(pin["layers"]) <= SIGNAL_LAYERS:
            result["off"].append(f"{name} (on {'/'.join(sorted(pin['layers']))})")
    for pattern, edge in PIN_EDGES:
        result = interfaces.get((pattern, edge))
        if result is None:
            fail(f"{pattern}: no pins")
        elif result["off"]:
            fail(f"{pattern}: {len(result['off'])} of {result['count']} pins off the {edge} edge, such as {', '.join(result['off'][:3])}")
        else:
            passed(f"{pattern}: {result['count']} pins on the {edge} edge")

    # Check the layers
    print("routing layers")
    if settings.get("MAX_ROUTING_LAYER") != TOP_ROUTING_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {TOP_ROUTING_LAYER}")
    else:
        passed(f"signals on M1 to {TOP_ROUTING_LAYER}")
    for net, layers in sorted(supply_layers.items()):
        if net not in ("VDD", "VSS") and layers & SUPPLY_LAYERS:
            fail(f"special net {net} uses {' '.join(sorted(layers & SUPPLY_LAYERS))}")
    for net in ("VDD", "VSS"):
        missing = (SUPPLY_LAYERS | {"M7"}) - supply_layers.get(net, set())
        if missing:
            fail(f"{net} has no straps on {' '.join(sorted(missing))}")
        else:
            passed(f"{net} straps on M7, M8 and M9")
    for name in engines:
        x1, y1, x2, y2 = boxes[name]
        joined = {net for net, x, y, cut in supply_vias if "V6" in cut and x1 <= x <= x2 and y1 <= y <= y2}
        if joined != {"VDD", "VSS"}:
            fail(f"{name} supply pins are not joined to M7 on both nets (found {' '.join(sorted(joined)) or 'none'})")
        else:
            passed(f"{name} supply pins joined to the M7 straps")

    # Check the clock root
    # Walk back from each engine's clock pin through buffers and inverters to its clock gate.
    print("clock root")
    axis = (channel_left + channel_right) / 2
    centre = (strip_bottom + strip_top) / 2
    net_of = {connection: net for net, connections in design["nets"].items() for connection in connections}
    for name in engines:
        gate = None
        net = net_of.get((name, "clk"))
        for _ in range(20):
            drivers = [(owner, pin) for owner, pin in design["nets"].get(net, []) if pin in ("GCLK", "Y") and owner in components]
            if len(drivers) != 1:
                break
            owner, pin = drivers[0]
            master = components[owner][0]
            if pin == "GCLK" and master.startswith("ICG"):
                gate = owner
                break
            if not PASS_THROUGH.match(master):
                break
            net = net_of.get((owner, "A"))
        if gate is None:
            fail(f"{name} clock comes from no clock gate")
            continue
        distance = math.hypot(components[gate][1] - axis, components[gate][2] - centre)
        if distance > ROOT_DISTANCE:
            fail(f"{gate} for {name} stands {distance:.1f} um from the strip centre, limit {ROOT_DISTANCE} um")
        else:
            passed(f"{gate} for {name} {distance:.1f} um from the strip centre")

    check_chains(design, components, net_of)
    check_thresholds(design)
    return report()


def check_chains(design, components, net_of):
    """Engine chains pass through to their ports; the top's chains each keep to one clock."""
    print("scan chains")
    nets = design["nets"]

    def driver(net):
        found = [(owner, pin) for owner, pin in nets.get(net, []) if owner in components and pin in ("Y", "QN", "GCLK")]
        return found[0] if len(found) == 1 else None

    def clock_port(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            stage = driver(net)
            if stage is None:
                return None
            owner, pin = stage
            master = components[owner][0]
            net = net_of.get((owner, "CLK")) if master.startswith("ICG") else net_of.get((owner, "A")) if PASS_THROUGH.match(master) else None
        return None

    def register_behind(net):
        for _ in range(6):
            stage = driver(net)
            if stage is None:
                return None
            owner, pin = stage
            master = components[owner][0]
            if master.startswith(("SDF", "DFF")):
                return owner
            if not PASS_THROUGH.match(master):
                return None
            net = net_of.get((owner, "A"))
        return None

    def next_stages(net, seen):
        """Scan inputs, engine scan pins and scan outputs that a net reaches through buffers."""
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append((owner, pin))
                continue
            master = components.get(owner, (None,))[0]
            if master is None:
                continue
            if (master.startswith("SDF") and pin == "SI") or (master == ENGINE_MASTER and pin.startswith("scan_in")):
                found.append((owner, pin))
            elif PASS_THROUGH.match(master) and pin == "A" and owner not in seen:
                seen.add(owner)
                found.extend(next_stages(net_of.get((owner, "Y")), seen))
        return found

    # Follow each engine chain from its port to the engine and back
    before = len(failures)
    for chain in range(16):
        engine = f"u_engine{chain // 4}"
        lane = chain % 4
        reached = next_stages(design["pins"].get(f"scan_in[{chain}]", {}).get("net"), set())
        if reached != [(engine, f"scan_in[{lane}]")]:
            fail(f"scan_in[{chain}] reaches {reached}, not {engine} scan_in[{lane}]")
        reached = next_stages(net_of.get((engine, f"scan_out[{lane}]")), set())
        if reached != [("PIN", f"scan_out[{chain}]")]:
            fail(f"{engine} scan_out[{lane}] reaches {reached}, not scan_out[{chain}]")
    if len(failures) == before:
        passed("chains 0 to 15 pass from their ports to the engines and back")

    # Follow the top's own chains
    # Spare flops stay outside the chains until an ECO takes them
    spares = {name for name in components if SPARE.match(name) and components[name][0].startswith("SDF")}
    scan_flops = ({name for name, item in components.items() if item[0].startswith("SDF")}) - spares
    print(f"  {len(spares)} spare flops outside the chains")
    stitched = set()
    lengths = {}
    for chain in CORE_CHAINS + [FABRIC_CHAIN]:
        expected = "hclk" if chain == FABRIC_CHAIN else "clk"
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        flops = []
        while True:
            stages = next_stages(net, set())
            if len(stages) != 1:
                fail(f"chain {chain}: {len(stages)} scan inputs or outputs follow stage {len(flops)}")
                break
            owner, pin = stages[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {pin}")
                break
            if owner in stitched or owner not in scan_flops:
                fail(f"chain {chain}: {owner} is on a chain twice or is no scan flop")
                break
            stitched.add(owner)
            flops.append(owner)
            net = net_of.get((owner, "QN"))
        lengths[chain] = len(flops)
        mixed = [flop for flop in flops if clock_port(flop) != expected]
        if mixed:
            fail(f"chain {chain}: {len(mixed)} flops not clocked from {expected}, such as {mixed[0]}")
        if flops:
            last = flops[-1]
            source = register_behind(net_of.get((last, "D")))
            if source is not None and clock_port(source) != clock_port(last):
                fail(f"chain {chain} ends on {last}, the first stage of a crossing")
        print(f"  chain {chain}: {len(flops)} flops on {expected}")
    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    core = [lengths.get(chain, 0) for chain in CORE_CHAINS]
    if max(core) - min(core) > max(2, max(core) // 100):
        fail(f"clk chains are unbalanced: {min(core)} to {max(core)} flops")
    plain = [name for name, item in components.items() if item[0].startswith("DFF") and not item[0].startswith("DFFASR")
             and not name.startswith("spare_")]
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")
    if not missing and not plain:
        passed(f"chains 16 to 19 stitch all {len(scan_flops)} scan flops, each on one clock")


def report():
    if failures:
        print(f"TOP FLOORPLAN CHECK FAILED: {len(failures)} failures")
        return 1
    print("TOP FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
