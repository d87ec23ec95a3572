#!/usr/bin/env python3
# Power and clock breakdown of the block: where the idle and workload power goes, and the insertion delay

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
WINDOWS = ("idle", "workload")
CORNERS = ("SS", "TT", "FF")
POWER_CORNER = "TT"
MOST_JOBS = 4
MOST_THREADS = 4
ANNOTATED_SHARE = 95.0
SUM_TOLERANCE = 1e-4
VT_CLASSES = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
ENGINE_GATE = re.compile(r"^u_engine_gate\d+\.u_cell$")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram\w*$")
REGISTER_KIND = re.compile(r"\$_([A-Z]+)_\w*$")
ENABLE_KINDS = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}
PLAIN_KINDS = {"DFF", "SDFF", "DFFSR", "ALDFF"}
SMALL_SET = 8
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")
INSTANCE_LINE = re.compile(r"^(\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
END_LINE = re.compile(r"^# end (\d+) instances, design total (\S+) W$")
LATENCY_LINE = re.compile(r"^(\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)$")
LATENCY_END = re.compile(r"^# end (\d+) groups$")
ACTIVITY_LINE = re.compile(r"^TARGETS-ACTIVITY (\d+) (\d+)$", re.M)
SAIF_NET = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")
LATENCY_GROUPS = ("top_registers_clk", "top_registers_hclk", "engine_registers", "engine_gates_clk",
                  "engine_gates_gclk", "engine_icgs", "top_icgs_clk", "top_icgs_hclk", "top_srams", "engine_srams")

# Groups of each level, in the order of the tables
TOP_GROUPS = (
    ("clock_trunk", "clock, ungated trunk to the engine gates"),
    ("clock_leaves", "clock, ungated, the top's own leaves"),
    ("clock_hclk", "clock, hclk tree, ungated"),
    ("engine_gates", "clock, the 4 engine gates (ICGs)"),
    ("engine_gated", "clock, top buffers behind the engine gates"),
    ("top_gates", "clock, the top's own gates (ICGs)"),
    ("top_gated", "clock, buffers behind the top's own gates"),
    ("registers_ungated", "registers on ungated leaves"),
    ("registers_gated", "registers behind a top gate"),
    ("hold", "hold buffers (hold*)"),
    ("logic", "other cells (logic, ties, spares)"),
    ("srams", "SRAMs (estimate)"),
)
ENGINE_GROUPS = (
    ("clock_ungated", "clock, buffers ahead of the engine's gates"),
    ("gates", "clock, the engine's gates (ICGs)"),
    ("gated", "clock, buffers behind the engine's gates"),
    ("registers_ungated", "registers on the engine's ungated leaves"),
    ("registers_gated", "registers behind the engine's gates"),
    ("hold", "hold buffers (hold*)"),
    ("logic", "other cells (logic, ties, spares)"),
    ("srams", "SRAMs (estimate)"),
)
# The block by function: (label, [(level, group)]); engine groups count all engines
FUNCTIONS = (
    ("ungated clock network above the engine gates", [("top", "clock_trunk"), ("top", "clock_leaves"),
                                                      ("top", "clock_hclk")]),
    ("engine gates and their gated trees", [("top", "engine_gates"), ("top", "engine_gated"),
                                            ("engine", "clock_ungated"), ("engine", "gates"), ("engine", "gated")]),
    ("the top's own gated trees", [("top", "top_gates"), ("top", "top_gated")]),
    ("registers, top, ungated leaves", [("top", "registers_ungated")]),
    ("registers, top, gated", [("top", "registers_gated")]),
    ("registers, engines", [("engine", "registers_ungated"), ("engine", "registers_gated")]),
    ("other cells (logic)", [("top", "logic"), ("engine", "logic")]),
    ("hold buffers", [("top", "hold"), ("engine", "hold")]),
    ("SRAMs, top (estimate)", [("top", "srams")]),
    ("SRAMs, engines (estimate)", [("engine", "srams")]),
)
REASONS = ("reset", "no_enable", "small_set", "other")
REASON_TITLES = {"reset": "enable reads the core reset", "no_enable": "no enable",
                 "small_set": f"set under {SMALL_SET} bits", "other": "other"}


class Failure(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


# Netlists

def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse_netlist(path, module):
    """Cells of one module: {instance: (cell, {pin: net})}, and the aliases of its assigns."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if header is None:
        raise Failure(f"{path} has no module {module}")
    body = header.group(1)
    first = body.find(";")
    if first < 0:
        raise Failure(f"{path}: module {module} has no port list")
    cells = {}
    aliases = []
    line_of = {}
    offset = header.start(1) + first + 1
    for statement in body[first + 1:].split(";"):
        start = offset
        offset += len(statement) + 1
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((plain(assign.group(1)), plain(assign.group(2))))
            continue
        match = STATEMENT.match(statement)
        line = text.count("\n", 0, start) + 1
        if match is None:
            raise Failure(f"{path}:{line}: unparsed statement: {statement[:120]}")
        cell, instance, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = plain(net) if net else ""
        rest = CONNECTION.sub("", connections).replace(",", "").strip()
        if rest:
            raise Failure(f"{path}:{line}: unparsed connections of {instance}: {rest[:120]}")
        if instance in cells:
            raise Failure(f"{path}:{line}: instance {instance} appears twice")
        cells[instance] = (cell, pins)
        line_of[instance] = line
    if not cells:
        raise Failure(f"{path}: module {module} has no cells")
    return cells, aliases


def loads_of(cells, aliases):
    """{net: [(instance, pin)]} of every pin, assigns joined into one net."""
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net
    for left, right in aliases:
        root[find(left)] = find(right)
    loads = defaultdict(list)
    for instance, (_, pins) in cells.items():
        for pin, net in pins.items():
            if net and not net.startswith("{") and "'" not in net:
                loads[find(net)].append((instance, pin))
    return loads, find


def walk_clock(cells, loads, find, root, where):
    """Follow a clock from its port net through buffers and gates.

    Returns {instance: (kind, gate)}: kind is buffer, gate, register, macro or engine; gate is the
    first clock gate above the cell (None on the ungated tree)."""
    found = {}
    stack = [(find(root), None, None)]
    seen = set()
    while stack:
        net, gate, driver = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if (instance, pin) == driver:
                continue
            cell, pins = cells[instance]
            if BUFFER.match(cell) and pin == "A":
                found[instance] = ("buffer", gate)
                stack.append((find(pins["Y"]), gate, (instance, "Y")))
            elif GATE.match(cell) and pin == "CLK":
                found[instance] = ("gate", gate)
                stack.append((find(pins["GCLK"]), gate if gate is not None else instance, (instance, "GCLK")))
            elif REGISTER.match(cell) and pin == "CLK":
                found[instance] = ("register", gate)
            elif MACRO.match(cell) and pin == "clk":
                found[instance] = ("macro", gate)
            elif cell == "tile_engine" and pin == "clk":
                found[instance] = ("engine", gate)
            else:
                raise Failure(f"{where}: clock {root} reaches pin {pin} of {instance} ({cell}), "
                              f"which the breakdown cannot classify")
    return found


def drivers_of(cells, find):
    """{net: instance} of the buffer and gate outputs."""
    drivers = {}
    for instance, (cell, pins) in cells.items():
        if BUFFER.match(cell) and "Y" in pins:
            drivers[find(pins["Y"])] = instance
        elif GATE.match(cell) and "GCLK" in pins:
            drivers[find(pins["GCLK"])] = instance
    return drivers


def classify_top(cells, aliases, path):
    loads, find = loads_of(cells, aliases)
    clk = walk_clock(cells, loads, find, "clk", path)
    hclk = walk_clock(cells, loads, find, "hclk", path)
    both = set(clk) & set(hclk)
    if both:
        raise Failure(f"{path}: {sorted(both)[0]} is on both clock trees")
    engine_gates = [name for name, (kind, _) in clk.items() if kind == "gate" and ENGINE_GATE.match(name)]
    if len(engine_gates) != 4:
        raise Failure(f"{path}: found {len(engine_gates)} engine gates (u_engine_gate*.u_cell) on clk, not 4")
    for name in engine_gates:
        if clk[name][1] is not None:
            raise Failure(f"{path}: engine gate {name} sits behind the gate {clk[name][1]}")
    # The trunk: the buffers from the port to the engine gates
    drivers = drivers_of(cells, find)
    trunk = set()
    for name in engine_gates:
        net = find(cells[name][1]["CLK"])
        while net in drivers:
            driver = drivers[net]
            trunk.add(driver)
            net = find(cells[driver][1]["A"])
    groups = {}
    for tree, found in (("clk", clk), ("hclk", hclk)):
        for name, (kind, gate) in found.items():
            if kind == "engine":
                groups[name] = "engine_instance"
            elif kind == "buffer" and gate is None:
                groups[name] = "clock_hclk" if tree == "hclk" else ("clock_trunk" if name in trunk else "clock_leaves")
            elif kind == "buffer":
                groups[name] = "engine_gated" if ENGINE_GATE.match(gate) else "top_gated"
            elif kind == "gate" and gate is None:
                groups[name] = "engine_gates" if ENGINE_GATE.match(name) else "top_gates"
            elif kind == "gate":
                groups[name] = "engine_gated" if ENGINE_GATE.match(gate) else "top_gated"
            elif kind == "register":
                groups[name] = "registers_ungated" if gate is None else "registers_gated"
            elif kind == "macro":
                groups[name] = "srams"
    engines = [name for name, group in groups.items() if group == "engine_instance"]
    for name in engines:
        if clk[name][1] is None or not ENGINE_GATE.match(clk[name][1]):
            raise Failure(f"{path}: engine {name} is not clocked through an engine gate")
    for name, (cell, _) in cells.items():
        if name in groups:
            continue
        if REGISTER.match(cell) or GATE.match(cell) or MACRO.match(cell):
            raise Failure(f"{path}: {name} ({cell}) is reached by no clock")
        groups[name] = "hold" if name.startswith("hold") else "logic"
    return groups, clk, hclk


def classify_engine(cells, aliases, path):
    loads, find = loads_of(cells, aliases)
    found = walk_clock(cells, loads, find, "clk", path)
    groups = {}
    for name, (kind, gate) in found.items():
        if kind == "buffer":
            groups[name] = "clock_ungated" if gate is None else "gated"
        elif kind == "gate":
            groups[name] = "gates" if gate is None else "gated"
        elif kind == "register":
            groups[name] = "registers_ungated" if gate is None else "registers_gated"
        elif kind == "macro":
            groups[name] = "srams"
        else:
            raise Failure(f"{path}: the engine's clock reaches another engine at {name}")
    for name, (cell, _) in cells.items():
        if name in groups:
            continue
        if REGISTER.match(cell) or GATE.match(cell) or MACRO.match(cell):
            raise Failure(f"{path}: {name} ({cell}) is reached by no clock")
        groups[name] = "hold" if name.startswith("hold") else "logic"
    return groups


def gated_in(cells, aliases, path):
    """Registers of a synthesis netlist whose clock comes through a gate."""
    loads, find = loads_of(cells, aliases)
    found = walk_clock(cells, loads, find, "clk", path)
    found.update(walk_clock(cells, loads, find, "hclk", path))
    return {name for name, (kind, gate) in found.items() if kind == "register" and gate is not None}


# Reasons for the top's ungated registers

def vector_of(name):
    base = re.sub(r"\$_[A-Z]+_\w*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def reasons_of(ungated, all_registers, gated_unbound):
    """{register: reason} for the top's registers on ungated leaves."""
    bits = defaultdict(int)
    for name in all_registers:
        bits[vector_of(name)] += 1
    reasons = {}
    for name in ungated:
        kind = REGISTER_KIND.search(name)
        kind = kind.group(1) if kind else None
        if name in gated_unbound:
            reasons[name] = "reset"
        elif kind in PLAIN_KINDS:
            reasons[name] = "no_enable"
        elif kind in ENABLE_KINDS and bits[vector_of(name)] < SMALL_SET:
            reasons[name] = "small_set"
        else:
            reasons[name] = "other"
    return reasons


# Timer runs

def run_timer(job):
    label, script, log, environment = job
    started = time.time()
    say(f"{label}: started, log {log}")
    status = subprocess.run([str(REPOSITORY / "tools" / "targets_timer.sh"), str(script), str(log)],
                            env=environment, cwd=REPOSITORY).returncode
    say(f"{label}: {time.time() - started:.0f} s, exit status {status}")
    return status


def read_power(report, log):
    lines = Path(report).read_text(errors="replace").splitlines()
    if not lines or not lines[0].startswith("# instance"):
        raise Failure(f"{report} has no header")
    end = END_LINE.match(lines[-1]) if len(lines) > 1 else None
    if end is None:
        raise Failure(f"{report} has no end line; the file is cut short")
    power = {}
    for number, line in enumerate(lines[1:-1], 2):
        match = INSTANCE_LINE.match(line)
        if match is None:
            raise Failure(f"{report}:{number}: unparsed line: {line[:120]}")
        try:
            values = tuple(float(match.group(index)) for index in range(3, 7))
        except ValueError:
            raise Failure(f"{report}:{number}: unparsed figures: {line[:120]}")
        name = match.group(1).replace("\\", "")
        if name in power:
            raise Failure(f"{report}:{number}: {name} appears twice")
        power[name] = (match.group(2), values)
    if len(power) != int(end.group(1)):
        raise Failure(f"{report}: {len(power)} instances, the end line counts {end.group(1)}")
    total = sum(values[3] for _, values in power.values())
    design = float(end.group(2))
    if abs(total - design) > SUM_TOLERANCE * abs(design):
        raise Failure(f"{report}: the instances sum to {total:.6e} W, the design's report to {design:.6e} W")
    text = Path(log).read_text(errors="replace")
    activity = ACTIVITY_LINE.search(text)
    if activity is None:
        raise Failure(f"{log} has no activity annotation")
    annotated, unannotated = int(activity.group(1)), int(activity.group(2))
    share = 100.0 * annotated / max(annotated + unannotated, 1)
    if share < ANNOTATED_SHARE:
        raise Failure(f"{log}: the activity reaches {share:.1f}% of the pins, fewer than {ANNOTATED_SHARE:g}%")
    return power, design, share


def read_latency(report, corner):
    lines = Path(report).read_text(errors="replace").splitlines()
    if len(lines) < 2 or not lines[0].startswith("# corner") or not LATENCY_END.match(lines[-1]):
        raise Failure(f"{report} is cut short or has no header")
    found = {}
    for number, line in enumerate(lines[1:-1], 2):
        match = LATENCY_LINE.match(line)
        if match is None or match.group(1) != corner:
            raise Failure(f"{report}:{number}: unparsed line: {line[:120]}")
        found[match.group(2)] = (int(match.group(3)), float(match.group(4)), float(match.group(5)),
                                 float(match.group(6)), match.group(7), match.group(8))
    missing = [group for group in LATENCY_GROUPS if group not in found]
    if missing:
        raise Failure(f"{report} has no section for {', '.join(missing)}")
    return found


def saif_clock_toggles(path, scope, macros):
    """{macro instance: toggles of its clk pin} from a SAIF; macros are flat names, engines as u_engineN/..."""
    wanted = {tuple(scope.split("/")) + tuple(name.split("/")): name for name in macros}
    stack = []
    found = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1])
            elif line.startswith("(") and line.count("(") > line.count(")"):
                stack.append(line.split()[0])
            elif line == ")":
                if not stack:
                    raise Failure(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
            elif stack and stack[-1] == "(NET" and line.startswith("(clk "):
                instance = tuple(name for name in stack if not name.startswith("("))
                if instance in wanted:
                    match = SAIF_NET.match(line)
                    if match is None:
                        raise Failure(f"{path}:{number}: unparsed net line: {line[:120]}")
                    found[wanted[instance]] = int(match.group(2))
    missing = [name for name in macros if name not in found]
    if missing:
        raise Failure(f"{path} holds no clk activity of {missing[0]} under {scope}")
    return found


# Tables

def vt_of(cell):
    if MACRO.match(cell) or cell == "tile_engine":
        return "macro"
    for suffix, vt in VT_CLASSES.items():
        if cell.endswith(suffix):
            return vt
    raise Failure(f"cell {cell} has no Vt suffix of the kit (_R, _L, _SL)")


def new_sum():
    return {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
            "RVT": 0.0, "LVT": 0.0, "SLVT": 0.0, "macro": 0.0}


def add(into, cell, values):
    into["count"] += 1
    for key, value in zip(("internal", "switching", "leakage", "total"), values):
        into[key] += value
    into[vt_of(cell)] += values[2]


def merge(into, other, scale=1.0):
    for key, value in other.items():
        into[key] += value * scale if key != "count" else value


def power_table(title, rows, out):
    out.append(title)
    out.append("")
    head = (f"{'group':<48} {'cells':>6} {'internal':>9} {'switch':>9} {'leakage':>9} {'total':>9}"
            f"   {'leak RVT':>9} {'LVT':>8} {'SLVT':>8}")
    out.append(head)
    out.append(f"{'':<48} {'':>6} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9}   {'uW':>9} {'uW':>8} {'uW':>8}")
    for label, row in rows:
        out.append(f"{label:<48} {row['count']:>6} {row['internal'] * 1e3:>9.3f} {row['switching'] * 1e3:>9.3f} "
                   f"{row['leakage'] * 1e3:>9.3f} {row['total'] * 1e3:>9.3f}   {row['RVT'] * 1e6:>9.1f} "
                   f"{row['LVT'] * 1e6:>8.1f} {row['SLVT'] * 1e6:>8.1f}")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Power and clock breakdown of the top with its engines")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-spef", action="append", required=True, metavar="CORNER=FILE", help="SS, TT and FF")
    parser.add_argument("--engine-spef", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=LIBS",
                        help="libraries of SS, TT and FF, separated by spaces")
    parser.add_argument("--saif", action="append", required=True, metavar="WINDOW=FILE", help="idle and workload")
    parser.add_argument("--scope", default="bench/leiria_ec_tb/dut")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--unbound-synth", required=True,
                        help="synthesis of the top without the rst_n bound, for the reasons of ungated registers")
    parser.add_argument("--engines", default="u_engine0 u_engine1 u_engine2 u_engine3")
    parser.add_argument("--engine", default="u_engine0", help="the engine of the engine-level tables")
    parser.add_argument("--top", default="leiria_ec")
    parser.add_argument("--engine-module", default="tile_engine")
    parser.add_argument("--label", default="", help="run name for the tables' titles")
    parser.add_argument("--jobs", type=int, default=MOST_JOBS)
    parser.add_argument("--work", default="build/targets/power_breakdown")
    parser.add_argument("--reuse-reports", action="store_true", help="read the timer reports in --work, no runs")
    arguments = parser.parse_args()
    try:
        tables = breakdown(arguments)
    except Failure as error:
        say(f"FAIL, {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL, stopped by {error!r}")
        return 1
    say(f"tables in {tables}")
    say("PASS, every instance classified and every report read")
    return 0


def pairs(items, option, names):
    found = {}
    for item in items:
        if "=" not in item:
            raise Failure(f"{option} {item} is not NAME=VALUE")
        name, value = item.split("=", 1)
        found[name] = value
    missing = [name for name in names if name not in found]
    if missing:
        raise Failure(f"{option} lacks {', '.join(missing)}")
    return found


def breakdown(arguments):
    top_spef = pairs(arguments.top_spef, "--top-spef", CORNERS)
    engine_spef = pairs(arguments.engine_spef, "--engine-spef", CORNERS)
    libs = {corner: value.split() for corner, value in pairs(arguments.libs, "--libs", CORNERS).items()}
    saifs = pairs(arguments.saif, "--saif", WINDOWS)
    engines = arguments.engines.split()
    if arguments.engine not in engines:
        raise Failure(f"--engine {arguments.engine} is not one of {arguments.engines}")
    jobs = min(max(arguments.jobs, 1), MOST_JOBS)
    threads = min(int(os.environ.get("THREADS", MOST_THREADS)), MOST_THREADS)

    # Check the inputs
    inputs = [arguments.top_netlist, arguments.engine_netlist, arguments.sdc, arguments.unbound_synth]
    inputs += list(top_spef.values()) + list(engine_spef.values()) + list(saifs.values())
    inputs += [lib for corner in CORNERS for lib in libs[corner]]
    inputs += [REPOSITORY / "tools" / name for name in ("targets_timer.sh", "power_breakdown.tcl", "clock_latency.tcl")]
    missing = [str(path) for path in inputs if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        raise Failure("missing or empty inputs: " + ", ".join(missing))
    for corner in CORNERS:
        if not libs[corner]:
            raise Failure(f"no libraries for {corner}")
    say(f"top {arguments.top_netlist}, engine {arguments.engine_netlist} in {arguments.engines}")
    for window in WINDOWS:
        say(f"{window} activity {saifs[window]} under {arguments.scope}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Power of each window and latency of each corner, each in a session of its own
    base = dict(os.environ)
    base.update({"THREADS": str(threads), "TMPDIR": "/tmp", "TARGETS_TOP": arguments.top,
                 "TARGETS_SDC": str(Path(arguments.sdc).resolve())})
    runs = []
    for window in WINDOWS:
        environment = dict(base)
        spefs = [f"- {Path(top_spef[POWER_CORNER]).resolve()}"]
        spefs += [f"{engine} {Path(engine_spef[POWER_CORNER]).resolve()}" for engine in engines]
        environment.update({
            "TARGETS_LIBS": " ".join(libs[POWER_CORNER]),
            "TARGETS_NETLISTS": f"{Path(arguments.top_netlist).resolve()} {Path(arguments.engine_netlist).resolve()}",
            "TARGETS_SPEFS": " ".join(spefs),
            "TARGETS_CLOCKS": "propagated",
            "TARGETS_SAIF": str(Path(saifs[window]).resolve()),
            "TARGETS_SCOPE": arguments.scope,
            "TARGETS_REPORT": str(work / f"power_{window}.txt"),
        })
        runs.append((f"{window} power at {POWER_CORNER}", REPOSITORY / "tools" / "power_breakdown.tcl",
                     work / f"power_{window}.log", environment))
    for corner in CORNERS:
        environment = dict(base)
        environment.update({
            "TARGETS_LIBS": " ".join(libs[corner]),
            "TARGETS_TOP_NETLIST": str(Path(arguments.top_netlist).resolve()),
            "TARGETS_ENGINE_NETLIST": str(Path(arguments.engine_netlist).resolve()),
            "TARGETS_TOP_SPEF": str(Path(top_spef[corner]).resolve()),
            "TARGETS_ENGINE_SPEF": str(Path(engine_spef[corner]).resolve()),
            "TARGETS_ENGINES": arguments.engines,
            "TARGETS_CORNER": corner,
            "TARGETS_REPORT": str(work / f"latency_{corner}.txt"),
        })
        runs.append((f"clock latency at {corner}", REPOSITORY / "tools" / "clock_latency.tcl",
                     work / f"latency_{corner}.log", environment))
    if arguments.reuse_reports:
        say(f"reading the reports of an earlier run in {work}")
    else:
        for _, _, log, environment in runs:
            Path(environment["TARGETS_REPORT"]).unlink(missing_ok=True)
        say(f"{len(runs)} timer sessions, at most {jobs} at once, {threads} threads each")
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            statuses = list(pool.map(run_timer, runs))
        failed = [run[0] for run, status in zip(runs, statuses) if status != 0]
        if failed:
            raise Failure(f"the timer failed in: {', '.join(failed)}; see the logs in {work}")
    for label, _, log, environment in runs:
        if not Path(environment["TARGETS_REPORT"]).is_file():
            raise Failure(f"{label} wrote no report; see {log}")

    # Classify the cells from the netlists
    say("reading the netlists")
    top_cells, top_aliases = parse_netlist(arguments.top_netlist, arguments.top)
    engine_cells, engine_aliases = parse_netlist(arguments.engine_netlist, arguments.engine_module)
    top_groups, _, hclk_tree = classify_top(top_cells, top_aliases, arguments.top_netlist)
    engine_groups = classify_engine(engine_cells, engine_aliases, arguments.engine_netlist)
    found_engines = sorted(name for name, group in top_groups.items() if group == "engine_instance")
    if found_engines != sorted(engines):
        raise Failure(f"the top holds the engines {found_engines}, not {engines}")
    say(f"top: {len(top_cells)} cells, engine: {len(engine_cells)} cells, "
        f"{sum(1 for group in top_groups.values() if group == 'registers_ungated')} top registers on ungated leaves")
    unbound_cells, unbound_aliases = parse_netlist(arguments.unbound_synth, arguments.top)
    gated_unbound = gated_in(unbound_cells, unbound_aliases, arguments.unbound_synth)
    say(f"{len(gated_unbound)} registers gated in the synthesis without the rst_n bound")

    # Sum each window
    sums = {}
    engine_sums = {}
    per_instance = {}
    shares = {}
    for window in WINDOWS:
        power, design, share = read_power(work / f"power_{window}.txt", work / f"power_{window}.log")
        per_instance[window] = power
        shares[window] = (design, share)
        top = defaultdict(new_sum)
        each_engine = {engine: defaultdict(new_sum) for engine in engines}
        seen_top = set()
        seen_engine = {engine: set() for engine in engines}
        for name, (cell, values) in power.items():
            if "/" in name:
                engine, inner = name.split("/", 1)
                if engine not in each_engine or inner not in engine_groups:
                    raise Failure(f"power_{window}.txt: {name} is in neither netlist")
                if engine_cells[inner][0] != cell:
                    raise Failure(f"power_{window}.txt: {name} is {cell}, the netlist says {engine_cells[inner][0]}")
                add(each_engine[engine][engine_groups[inner]], cell, values)
                seen_engine[engine].add(inner)
            else:
                if name not in top_groups or top_groups[name] == "engine_instance":
                    raise Failure(f"power_{window}.txt: {name} is in neither netlist")
                if top_cells[name][0] != cell:
                    raise Failure(f"power_{window}.txt: {name} is {cell}, the netlist says {top_cells[name][0]}")
                add(top[top_groups[name]], cell, values)
                seen_top.add(name)
        expected_top = {name for name, group in top_groups.items() if group != "engine_instance"}
        if seen_top != expected_top:
            lost = sorted(expected_top - seen_top)
            raise Failure(f"power_{window}.txt lacks {len(lost)} top cells, such as {lost[0]}")
        for engine in engines:
            if seen_engine[engine] != set(engine_groups):
                lost = sorted(set(engine_groups) - seen_engine[engine])
                raise Failure(f"power_{window}.txt lacks {len(lost)} cells of {engine}, such as {lost[0]}")
        sums[window] = top
        engine_sums[window] = each_engine
        say(f"{window}: {len(power)} instances, {design * 1e3:.3f} mW in all, activity on {share:.1f}% of the pins")

    # Latency of each corner
    latency = {corner: read_latency(work / f"latency_{corner}.txt", corner) for corner in CORNERS}

    # SRAM clock toggles in the idle window
    macros = [name for name, group in top_groups.items() if group == "srams"]
    macros += [f"{engine}/{name}" for engine in engines for name, group in engine_groups.items() if group == "srams"]
    say(f"reading the clk toggles of {len(macros)} SRAMs from {saifs['idle']}")
    toggles = saif_clock_toggles(saifs["idle"], arguments.scope, macros)

    # Ungated top registers by unit and reason
    ungated = [name for name, group in top_groups.items() if group == "registers_ungated"]
    registers = [name for name, (cell, _) in top_cells.items() if REGISTER.match(cell)]
    reasons = reasons_of(ungated, registers, gated_unbound)

    out = write_tables(arguments, sums, engine_sums, shares, latency, macros, toggles, per_instance,
                       top_groups, engine_groups, engines, ungated, reasons, hclk_tree)
    for line in out:
        print(line)
    tables = work / "breakdown.txt"
    tables.write_text("\n".join(out) + "\n")
    return tables


def write_tables(arguments, sums, engine_sums, shares, latency, macros, toggles, per_instance,
                 top_groups, engine_groups, engines, ungated, reasons, hclk_tree):
    out = []
    label = f" ({arguments.label})" if arguments.label else ""
    one = arguments.engine
    for window in WINDOWS:
        design, share = shares[window]
        out.append(f"== {window} window{label}: {design * 1e3:.3f} mW in all at {POWER_CORNER}, "
                   f"activity on {share:.1f}% of the pins")
        out.append("")
        block = {}
        for function, members in FUNCTIONS:
            row = new_sum()
            for level, group in members:
                if level == "top":
                    merge(row, sums[window][group])
                else:
                    for engine in engines:
                        merge(row, engine_sums[window][engine][group])
            block[function] = row
        cells = new_sum()
        for function, row in block.items():
            if not function.startswith("SRAMs"):
                merge(cells, row)
        rows = list(block.items()) + [("standard cells in all", cells)]
        power_table(f"Block by function, {window}", rows, out)
        power_table(f"Top level, {window}", [(title, sums[window][group]) for group, title in TOP_GROUPS], out)
        power_table(f"One engine ({one}), {window}",
                    [(title, engine_sums[window][one][group]) for group, title in ENGINE_GROUPS], out)
        out.append(f"Each engine, {window}: " + ", ".join(
            f"{engine} {sum(row['total'] for key, row in engine_sums[window][engine].items() if key != 'srams') * 1e3:.3f}"
            f" mW cells" for engine in engines))
        out.append("")

    # SRAMs
    out.append("SRAMs by macro (estimates: the macros have typical-only views)")
    out.append("")
    out.append(f"{'macro':<52} {'cell':<18} {'leakage':>8} {'idle int':>8} {'idle':>8} {'work':>8} "
               f"{'idle clk':>9}")
    out.append(f"{'':<52} {'':<18} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'toggles':>9}")
    for name in macros:
        cell, idle = per_instance["idle"][name]
        _, busy = per_instance["workload"][name]
        out.append(f"{name:<52} {cell:<18} {idle[2] * 1e3:>8.3f} {idle[0] * 1e3:>8.3f} {idle[3] * 1e3:>8.3f} "
                   f"{busy[3] * 1e3:>8.3f} {toggles[name]:>9}")
    for level, names in (("top", [name for name in macros if "/" not in name]),
                         ("engines", [name for name in macros if "/" in name])):
        idle = sum(per_instance["idle"][name][1][3] for name in names)
        busy = sum(per_instance["workload"][name][1][3] for name in names)
        running = sum(1 for name in names if toggles[name] > 0)
        out.append(f"SRAMs of the {level}: {len(names)}, {idle * 1e3:.3f} mW idle, {busy * 1e3:.3f} mW workload, "
                   f"clock toggling in the idle window on {running}")
    out.append("")

    # Ungated top registers
    units = defaultdict(lambda: defaultdict(int))
    unit_power = defaultdict(float)
    for name in ungated:
        unit = re.split(r"[.\[$]", name, 1)[0]
        units[unit][reasons[name]] += 1
        unit_power[unit] += per_instance["idle"][name][1][3]
    out.append("Top registers on ungated clock leaves, by unit and reason (idle power at TT)")
    out.append("")
    out.append(f"{'unit':<24} {'regs':>6} " + " ".join(f"{REASON_TITLES[reason]:>28}" for reason in REASONS)
               + f" {'idle mW':>8}")
    ordered = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in ordered:
        out.append(f"{unit:<24} {sum(units[unit].values()):>6} "
                   + " ".join(f"{units[unit][reason]:>28}" for reason in REASONS) + f" {unit_power[unit] * 1e3:>8.3f}")
    out.append(f"{'all':<24} {len(ungated):>6} "
               + " ".join(f"{sum(units[unit][reason] for unit in units):>28}" for reason in REASONS)
               + f" {sum(unit_power.values()) * 1e3:>8.3f}")
    reason_power = defaultdict(float)
    for name in ungated:
        reason_power[reasons[name]] += per_instance["idle"][name][1][3]
    out.append(f"{'idle mW':<31} " + " ".join(f"{reason_power[reason] * 1e3:>28.3f}" for reason in REASONS))
    clocks = defaultdict(int)
    for name in ungated:
        clocks["hclk" if name in hclk_tree else "clk"] += 1
    out.append(f"On clk {clocks['clk']}, on hclk {clocks['hclk']}.")
    out.append("Reasons: gated in the synthesis without the rst_n bound; a register kind without an enable "
               f"($_DFF_, $_SDFF_); an enable on a register vector under {SMALL_SET} bits; the rest.")
    out.append("")

    # Insertion delay
    out.append("Clock insertion delay, rising edge midway between early and late (ps)")
    out.append("")
    out.append(f"{'level':<36} " + " ".join(f"{corner + ' min':>8} {corner + ' mean':>8} {corner + ' max':>8}"
                                             for corner in CORNERS))
    titles = {"top_registers_clk": "top registers, clk", "top_registers_hclk": "top registers, hclk",
              "top_icgs_clk": "top gates' CLK, clk", "top_icgs_hclk": "top gates' CLK, hclk",
              "top_srams": "top SRAMs' clk", "engine_gates_clk": "engine gates' CLK",
              "engine_gates_gclk": "engine gates' GCLK", "engine_icgs": "gates inside the engines, CLK",
              "engine_registers": "registers inside the engines", "engine_srams": "engine SRAMs' clk"}
    for group in ("top_registers_clk", "top_registers_hclk", "top_icgs_clk", "top_srams", "engine_gates_clk",
                  "engine_gates_gclk", "engine_icgs", "engine_registers", "engine_srams"):
        out.append(f"{titles[group] + ' (' + str(latency['SS'][group][0]) + ')':<36} " + " ".join(
            f"{latency[corner][group][1]:>8.1f} {latency[corner][group][2]:>8.1f} {latency[corner][group][3]:>8.1f}"
            for corner in CORNERS))
    out.append("")
    out.append(f"{'engine registers, share above the gates':<44} " + "  ".join(
        f"{corner} {latency[corner]['engine_gates_clk'][2]:.1f} of {latency[corner]['engine_registers'][2]:.1f} ps"
        f" ({100 * latency[corner]['engine_gates_clk'][2] / latency[corner]['engine_registers'][2]:.0f}%)"
        for corner in CORNERS))
    out.append(f"{'engine registers, gate CLK to register':<44} " + "  ".join(
        f"{corner} {latency[corner]['engine_registers'][2] - latency[corner]['engine_gates_clk'][2]:.1f} ps"
        for corner in CORNERS))
    out.append("")
    return out


if __name__ == "__main__":
    sys.exit(main())
