#!/usr/bin/env python3
# Engine boundary budget from flat timing

import argparse
import math
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CORNERS = ("fast", "slow")
MAX_THREADS = 4
ANNOTATION_SHARE = 0.02
SKIPPED = {"clk": "clock", "scan_en": "constant"}
INPUT_GROUPS = (
    ("rst_n", ("rst_n",)),
    ("sym", ("sym_valid", "sym_data")),
    ("ld", ("ld_valid", "ld_row", "ld_data")),
    ("sv_req", ("sv_req",)),
    ("bs_ready", ("bs_ready",)),
    ("scan_in", ("scan_in",)),
)
OUTPUT_GROUPS = (
    ("sym_ready", ("sym_ready",)),
    ("sv", ("sv_valid", "sv_row", "sv_data")),
    ("bs", ("bs_valid", "bs_data", "bs_keep", "bs_last")),
    ("st", ("st_idle", "st_tile_done")),
    ("scan_out", ("scan_out",)),
)
NUMBER = r"-?\d+(?:\.\d+)?"
LINES = {
    "ANNOTATION": re.compile(rf"^BOUNDARY-ANNOTATION (\S+) (\d+) (\d+) (\d+)$"),
    "ENGINE": re.compile(rf"^BOUNDARY-ENGINE (\S+) (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "SKIP": re.compile(r"^BOUNDARY-SKIP (\S+) (\S+) (\S+) (clock|constant)$"),
    "UNTIMED": re.compile(r"^BOUNDARY-UNTIMED (\S+) (\S+) (\S+) (input|output) (unloaded|no_arrival)$"),
    "IN": re.compile(rf"^BOUNDARY-IN (\S+) (\S+) (\S+) ({NUMBER}) (rise|fall) ({NUMBER}) ({NUMBER}) (\S+) (\S+) "
                     rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+) (\S+)$"),
    "OUT": re.compile(rf"^BOUNDARY-OUT (\S+) (\S+) (\S+) ({NUMBER}) (rise|fall) ({NUMBER}) (\d+) (\d+) "
                      rf"({NUMBER}|none) ({NUMBER}|none) (\S+)$"),
    "DONE": re.compile(r"^BOUNDARY-DONE (\S+)$"),
}
PROGRESS = re.compile(r"^boundary_budget: .*$", re.M)


class Unparsed(Exception):
    pass


def pairs(items, option):
    found = {}
    for item in items:
        if "=" not in item:
            raise ValueError(f"{option} {item} is not CORNER=FILE")
        name, value = item.split("=", 1)
        found[name] = value
    if "all" in found:
        for corner in CORNERS:
            found.setdefault(corner, found["all"])
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise ValueError(f"{option} has no file for {', '.join(missing)}")
    return found


def engine_ports(netlist, module):
    """Every port bit of the module, as {name: direction}."""
    text = Path(netlist).read_text(errors="replace")
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if start is None:
        raise Unparsed(f"{netlist} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Unparsed(f"{netlist}: module {module} declares no ports")
    return ports


def base(port):
    return port.split("[", 1)[0]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def parse_log(corner, text, engines, ports):
    """The corner's lines, checked against every engine and port."""
    result = {"annotation": None, "engines": {}, "inputs": [], "outputs": [], "untimed": [], "done": False}
    seen = {}
    for line in text.splitlines():
        if line.startswith("BOUNDARY-ERROR"):
            raise Unparsed(f"the timer stopped: {line}")
        if not line.startswith("BOUNDARY-"):
            continue
        kind = line.split(" ", 1)[0][len("BOUNDARY-"):]
        match = LINES.get(kind, re.compile("$^")).match(line)
        if match is None:
            raise Unparsed(f"unparsed line: {line}")
        fields = match.groups()
        if fields[0] != corner:
            raise Unparsed(f"a line of corner {fields[0]} in the {corner} log: {line}")
        if kind == "ANNOTATION":
            result["annotation"] = tuple(int(value) for value in fields[1:])
        elif kind == "ENGINE":
            result["engines"][fields[1]] = {"registers": int(fields[2]), "mean": float(fields[3]),
                                            "min": float(fields[4]), "max": float(fields[5])}
        elif kind == "DONE":
            result["done"] = True
        else:
            engine, port = fields[1], fields[2]
            if engine not in engines or port not in ports:
                raise Unparsed(f"unknown engine or port: {line}")
            if (engine, port) in seen:
                raise Unparsed(f"{engine}/{port} given twice")
            seen[(engine, port)] = kind
            if kind == "SKIP":
                if SKIPPED.get(port) != fields[3]:
                    raise Unparsed(f"{engine}/{port} left out unexpectedly: {line}")
            elif kind == "UNTIMED":
                if fields[3] != ports[port]:
                    raise Unparsed(f"{engine}/{port} has the wrong direction: {line}")
                result["untimed"].append((engine, port, fields[3], fields[4]))
            elif kind == "IN":
                record = {"engine": engine, "port": port, "time": float(fields[3]), "edge": fields[4],
                          "inside": float(fields[5]), "slack": float(fields[6]), "clock": fields[7],
                          "launch": fields[8], "launch_clock": float(fields[9]), "launch_delay": float(fields[10]),
                          "cells": float(fields[11]), "wire": float(fields[12]), "driver": fields[13],
                          "load": fields[14]}
                total = record["launch_clock"] + record["launch_delay"] + record["cells"] + record["wire"]
                if abs(total - record["time"]) > 0.01:
                    raise Unparsed(f"{engine}/{port}: launch, cells and wire add up to {total:.3f}, "
                                   f"not {record['time']:.3f}")
                result["inputs"].append(record)
            elif kind == "OUT":
                result["outputs"].append({
                    "engine": engine, "port": port, "time": float(fields[3]), "edge": fields[4],
                    "slack": float(fields[5]), "captures": int(fields[6]), "to_ports": int(fields[7]),
                    "soonest": None if fields[8] == "none" else float(fields[8]),
                    "latest": None if fields[9] == "none" else float(fields[9]), "endpoint": fields[10]})
    if result["annotation"] is None:
        raise Unparsed("no parasitic annotation line")
    if not result["done"]:
        raise Unparsed("the timer did not reach its last line")
    missing_engines = [engine for engine in engines if engine not in result["engines"]]
    if missing_engines:
        raise Unparsed(f"no clock arrival for {', '.join(missing_engines)}")
    missing = [f"{engine}/{port}" for engine in engines for port in ports if (engine, port) not in seen]
    if missing:
        raise Unparsed(f"{len(missing)} engine pins have no line, such as {', '.join(missing[:4])}")
    return result


def run_corners(arguments, environments, work):
    """Both corners' timer sessions side by side, with their progress lines."""
    runs = {}
    for corner in CORNERS:
        log = work / f"{corner}.log"
        log.unlink(missing_ok=True)
        print(f"boundary_budget: {corner}: timing with {environments[corner]['THREADS']} threads, log {log}")
        runs[corner] = (subprocess.Popen([arguments.timer, arguments.timer_script, str(log)],
                                         env=environments[corner], cwd=REPOSITORY), log, time.time())
    shown = {corner: 0 for corner in CORNERS}
    status = {}
    while len(status) < len(runs):
        time.sleep(2)
        for corner, (process, log, started) in runs.items():
            if corner in status:
                continue
            finished = process.poll()
            if log.is_file():
                lines = PROGRESS.findall(log.read_text(errors="replace"))
                for line in lines[shown[corner]:]:
                    print(f"  {line}")
                shown[corner] = len(lines)
            if finished is not None:
                status[corner] = finished
                print(f"boundary_budget: {corner}: the timer ran for {time.time() - started:.0f} s, "
                      f"exit status {finished}")
    return {corner: (status[corner], runs[corner][1]) for corner in CORNERS}


def input_table(corner, result):
    means = {engine: values["mean"] for engine, values in result["engines"].items()}
    lines = [f"Engine inputs at {corner}: earliest arrival minus the engine's mean register clock arrival (ps)",
             f"  {'group':<9} {'pins':>5} {'untimed':>7} {'min':>8} {'1%':>8} {'median':>8} {'first cell':>10} "
             f"{'hold slack':>10}  worst pin"]
    worst_paths = []
    for group, names in INPUT_GROUPS:
        records = [record for record in result["inputs"] if base(record["port"]) in names]
        untimed = sum(1 for engine, port, direction, reason in result["untimed"] if base(port) in names)
        if not records:
            lines.append(f"  {group:<9} {0:>5} {untimed:>7}  no pin timed")
            continue
        offsets = [record["time"] - means[record["engine"]] for record in records]
        inside = [record["inside"] - means[record["engine"]] for record in records]
        worst = min(records, key=lambda record: record["time"] - means[record["engine"]])
        lines.append(f"  {group:<9} {len(records):>5} {untimed:>7} {min(offsets):8.1f} {percentile(offsets, 0.01):8.1f} "
                     f"{statistics.median(offsets):8.1f} {min(inside):10.1f} "
                     f"{min(record['slack'] for record in records):10.1f}  {worst['engine']}/{worst['port']}")
        worst_paths.append((group, worst))
    lines.append(f"Worst input of each group at {corner}: its earliest path (ps)")
    lines.append(f"  {'group':<9} {'clock-mean':>10} {'launch':>7} {'cells':>7} {'wire':>7} {'= pin':>7} "
                 f"{'channel':>7}  launch point -> top driver -> first cell")
    for group, worst in worst_paths:
        mean = means[worst["engine"]]
        lines.append(f"  {group:<9} {worst['launch_clock'] - mean:10.1f} {worst['launch_delay']:7.1f} "
                     f"{worst['cells']:7.1f} {worst['wire']:7.1f} {worst['time'] - mean:7.1f} "
                     f"{worst['inside'] - worst['time']:7.1f}  {worst['launch']} -> {worst['driver']} -> "
                     f"{worst['load']}")
    return lines


def output_table(corner, result):
    means = {engine: values["mean"] for engine, values in result["engines"].items()}
    lines = [f"Engine outputs at {corner}: earliest arrival against the engine's mean and the top's capture clock (ps)",
             f"  {'group':<9} {'pins':>5} {'untimed':>7} {'min-mean':>8} {'1%':>8} {'median':>8} {'min-capt':>8} "
             f"{'1%':>8} {'median':>8} {'capt-mean':>9} {'hold slack':>10}  worst pin"]
    for group, names in OUTPUT_GROUPS:
        records = [record for record in result["outputs"] if base(record["port"]) in names]
        untimed = sum(1 for engine, port, direction, reason in result["untimed"] if base(port) in names)
        if not records:
            lines.append(f"  {group:<9} {0:>5} {untimed:>7}  no pin timed")
            continue
        offsets = [record["time"] - means[record["engine"]] for record in records]
        captured = [record for record in records if record["latest"] is not None]
        margins = [record["time"] - record["latest"] for record in captured]
        worst = min(records, key=lambda record: record["slack"])
        if captured:
            capture = (f"{min(margins):8.1f} {percentile(margins, 0.01):8.1f} {statistics.median(margins):8.1f} "
                       f"{max(record['latest'] - means[record['engine']] for record in captured):9.1f}")
        else:
            capture = f"{'to ports only':>35}"
        lines.append(f"  {group:<9} {len(records):>5} {untimed:>7} {min(offsets):8.1f} {percentile(offsets, 0.01):8.1f} "
                     f"{statistics.median(offsets):8.1f} {capture} {worst['slack']:10.1f}  "
                     f"{worst['engine']}/{worst['port']} -> {worst['endpoint']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Earliest arrival at every engine pin, flat, at the fast and slow corners")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-spef", action="append", required=True, metavar="CORNER=FILE",
                        help="the top's parasitics at slow and fast; one file for both with all=FILE")
    parser.add_argument("--engine-spef", action="append", required=True, metavar="CORNER=FILE",
                        help="the engine's parasitics at slow and fast; one file for both with all=FILE")
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--engines", default="u_engine0 u_engine1 u_engine2 u_engine3")
    parser.add_argument("--top", default="leiria_ec")
    parser.add_argument("--engine", default="tile_engine")
    parser.add_argument("--slow-libs", required=True, help="libraries of the slow corner, separated by spaces")
    parser.add_argument("--fast-libs", required=True, help="libraries of the fast corner, separated by spaces")
    parser.add_argument("--work", default="build/boundary_budget")
    parser.add_argument("--timer", default=str(REPOSITORY / "tools" / "targets_timer.sh"))
    parser.add_argument("--timer-script", default=str(REPOSITORY / "tools" / "boundary_budget.tcl"))
    arguments = parser.parse_args()

    try:
        top_spef = pairs(arguments.top_spef, "--top-spef")
        engine_spef = pairs(arguments.engine_spef, "--engine-spef")
    except ValueError as error:
        print(f"boundary_budget: FAIL, {error}")
        return 1
    libraries = {"slow": arguments.slow_libs, "fast": arguments.fast_libs}
    threads = os.environ.get("THREADS", str(MAX_THREADS))
    if not threads.isdigit() or int(threads) < 1:
        print(f"boundary_budget: FAIL, THREADS={threads} is not a thread count")
        return 1
    threads = min(int(threads), MAX_THREADS)

    # Check the inputs
    inputs = [arguments.top_netlist, arguments.engine_netlist, arguments.sdc, arguments.timer, arguments.timer_script]
    inputs += [top_spef[corner] for corner in CORNERS] + [engine_spef[corner] for corner in CORNERS]
    inputs += arguments.slow_libs.split() + arguments.fast_libs.split()
    missing = [path for path in inputs if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"boundary_budget: missing or empty input {path}")
        print("boundary_budget: FAIL, inputs missing")
        return 1
    try:
        ports = engine_ports(arguments.engine_netlist, arguments.engine)
    except Unparsed as error:
        print(f"boundary_budget: FAIL, {error}")
        return 1
    engines = arguments.engines.split()
    print(f"boundary_budget: top netlist {arguments.top_netlist}, engine netlist {arguments.engine_netlist} "
          f"in {' '.join(engines)}, {len(ports)} port bits each")
    print(f"boundary_budget: top parasitics slow {top_spef['slow']}, fast {top_spef['fast']}")
    print(f"boundary_budget: engine parasitics slow {engine_spef['slow']}, fast {engine_spef['fast']}")
    print(f"boundary_budget: constraints {arguments.sdc}")

    # Time each corner in a session of its own
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    environments = {}
    for corner in CORNERS:
        environment = dict(os.environ)
        environment.update({
            "THREADS": str(threads),
            "TMPDIR": "/tmp",
            "BOUNDARY_CORNER": corner,
            "BOUNDARY_LIBS": libraries[corner],
            "BOUNDARY_TOP": arguments.top,
            "BOUNDARY_TOP_NETLIST": str(Path(arguments.top_netlist).resolve()),
            "BOUNDARY_ENGINE_NETLIST": str(Path(arguments.engine_netlist).resolve()),
            "BOUNDARY_TOP_SPEF": str(Path(top_spef[corner]).resolve()),
            "BOUNDARY_ENGINE_SPEF": str(Path(engine_spef[corner]).resolve()),
            "BOUNDARY_ENGINES": " ".join(engines),
            "BOUNDARY_SDC": str(Path(arguments.sdc).resolve()),
        })
        environments[corner] = environment
    finished = run_corners(arguments, environments, work)

    # Read each corner's lines
    results = {}
    passed = True
    for corner in CORNERS:
        status, log = finished[corner]
        if status != 0:
            text = log.read_text(errors="replace") if log.is_file() else ""
            for line in re.findall(r"^(?:BOUNDARY-ERROR|\[ERROR|Error).*$", text, re.M)[:5]:
                print(f"  {line}")
            print(f"boundary_budget: {corner}: FAIL, the timer exited with {status}; see {log}")
            passed = False
            continue
        try:
            result = parse_log(corner, log.read_text(errors="replace"), engines, ports)
        except Unparsed as error:
            print(f"boundary_budget: {corner}: FAIL, {error}; see {log}")
            passed = False
            continue
        instances, unannotated_ports, unannotated_pins = result["annotation"]
        print(f"boundary_budget: {corner}: {instances} instances, drivers without parasitics: "
              f"{unannotated_ports} top ports and {unannotated_pins} cell pins")
        # Unloaded outputs and tie cells have no wires, so only a larger share points at a wrong file.
        if unannotated_pins > ANNOTATION_SHARE * instances:
            print(f"boundary_budget: {corner}: FAIL, more than {100 * ANNOTATION_SHARE:g}% of the cells drive nets "
                  f"that the parasitics do not hold")
            passed = False
            continue
        print(f"boundary_budget: {corner}: {len(result['inputs'])} inputs and {len(result['outputs'])} outputs timed, "
              f"{len(result['untimed'])} pins untimed")
        results[corner] = result
    if not passed:
        print("boundary_budget: FAIL")
        return 1

    # Tabulate
    report = []
    for corner in CORNERS:
        result = results[corner]
        report.append(f"Engine register clock arrival at {corner} (ps)")
        report.append(f"  {'engine':<10} {'registers':>9} {'mean':>8} {'min':>8} {'max':>8}")
        for engine in engines:
            values = result["engines"][engine]
            report.append(f"  {engine:<10} {values['registers']:>9} {values['mean']:8.1f} {values['min']:8.1f} "
                          f"{values['max']:8.1f}")
        report.append("")
        report += input_table(corner, result)
        report.append("")
        report += output_table(corner, result)
        report.append("")
        untimed = {}
        for engine, port, direction, reason in result["untimed"]:
            bits, owners = untimed.setdefault((base(port), direction, reason), (set(), set()))
            bits.add(port)
            owners.add(engine)
        for (name, direction, reason), (bits, owners) in sorted(untimed.items()):
            listed = " ".join(sorted(bits, key=lambda bit: int(bit[len(name) + 1:-1]) if "[" in bit else 0))
            report.append(f"Untimed at {corner}: {name} {direction} ({reason.replace('_', ' ')}) in "
                          f"{len(owners)} engines: {listed}")
        report.append("")
    text = "\n".join(report)
    (work / "summary.txt").write_text(text + "\n")
    print(text)
    print(f"boundary_budget: tables in {work / 'summary.txt'}")
    print("boundary_budget: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
