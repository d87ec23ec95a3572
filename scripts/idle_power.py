#!/usr/bin/env python3
# Idle power against the sustained workload

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
import reset_sim_cells  # noqa: E402

LEVELS = {
    "block": {"bench": "tb/block/leiria_ec_tb.sv", "bench_top": "leiria_ec_tb", "design_top": "leiria_ec",
              "sdc": "sdc/leiria_ec_func.sdc"},
    "engine": {"bench": "tb/engine/tile_engine_tb.sv", "bench_top": "tile_engine_tb", "design_top": "tile_engine",
               "sdc": "sdc/tile_engine_func.sdc"},
}
TRACE_LEAD_NS = 20.0
ANNOTATED_SHARE = 95.0
PERIOD = re.compile(r"period (\d+) ps")
IDLE_START = re.compile(r"^FIGURE idle_start_ns (\d+(?:\.\d+)?)", re.M)
IDLE_END = re.compile(r"^FIGURE idle_end_ns (\d+(?:\.\d+)?)", re.M)
WORKLOAD = re.compile(r"workload: (\d+) words in (\d+) cycles from cycle (\d+)")
RATE = re.compile(r"^FIGURE msymbols_per_s (\d+(?:\.\d+)?)", re.M)
NET_LINE = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


class Failure(Exception):
    pass


def run_step(command, label):
    started = time.time()
    result = subprocess.run(command, cwd=REPOSITORY)
    print(f"idle_power: {label}: {time.time() - started:.0f} s, exit status {result.returncode}")
    return result.returncode


def window_of(test, log_text, override):
    if override:
        start, end = (float(value) for value in override.split(":"))
        return start, end, "given on the command line"
    if test == "idle":
        start = IDLE_START.search(log_text)
        end = IDLE_END.search(log_text)
        if not start or not end:
            raise Failure("the idle run printed no FIGURE idle_start_ns and idle_end_ns")
        return float(start.group(1)), float(end.group(1)), "FIGURE idle_start_ns to idle_end_ns"
    period = PERIOD.search(log_text)
    window = WORKLOAD.search(log_text)
    if not period or not window:
        raise Failure("the workload run printed no measurement window")
    period_ps = int(period.group(1))
    low_ps = period_ps - period_ps // 2
    cycles = int(window.group(2))
    first = int(window.group(3))
    start = (low_ps + first * period_ps) / 1000.0
    end = (low_ps + (first + cycles) * period_ps) / 1000.0
    rate = RATE.search(log_text)
    shown = f", {rate.group(1)} Msymbols/s" if rate else ""
    return start, end, f"measured window, {cycles} cycles from cycle {first}{shown}"


def difference(early, late, result, duration):
    """Write the activity between the stop times of two traces of one run."""
    with open(early) as first, open(late) as second, open(result, "w") as out:
        for line_number, (before, after) in enumerate(zip(first, second), 1):
            before = before.rstrip("\n")
            after = after.rstrip("\n")
            if DURATION.match(after):
                out.write(f"(DURATION {duration})\n")
                continue
            match_after = NET_LINE.match(after)
            if match_after is None:
                if before != after:
                    raise Failure(f"the two traces differ at line {line_number}")
                out.write(after + "\n")
                continue
            match_before = NET_LINE.match(before)
            if match_before is None or match_before.group(1) != match_after.group(1):
                raise Failure(f"the two traces differ at line {line_number}")
            values = [int(match_after.group(index)) - int(match_before.group(index)) for index in range(2, 8)]
            if min(values) < 0:
                raise Failure(f"activity runs backwards at line {line_number}")
            out.write(f"{match_after.group(1)}(T0 {values[0]}) (T1 {values[1]}) (TZ {values[2]}) (TX {values[3]}) "
                      f"(TB {values[4]}) (TC {values[5]}))\n")
        if first.readline() or second.readline():
            raise Failure("the two traces differ in length")


def figures_of(report):
    figures = {}
    for line in Path(report).read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    for name in ("cells_mw", "macros_mw", "annotated_pins", "unannotated_pins"):
        if name not in figures:
            raise Failure(f"{report} has no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Idle power of the drained design against its sustained workload")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the design's top first")
    parser.add_argument("--spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="parasitics; INSTANCE is top for the top's own")
    parser.add_argument("--libs", required=True, help="libraries of the power corner, separated by spaces")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--period-ns", default="1.005")
    parser.add_argument("--sdc", help="functional constraints of the grade, in place of the level's own")
    parser.add_argument("--idle-args", default="+test=idle")
    parser.add_argument("--workload-args", default="+test=workload")
    parser.add_argument("--idle-window", help="START:END in ns, in place of the bench's markers")
    parser.add_argument("--workload-window", help="START:END in ns, in place of the bench's measured window")
    parser.add_argument("--work", default="build/targets/idle_power")
    parser.add_argument("--simulator", default=str(REPOSITORY / "tools" / "targets_power_sim.sh"))
    parser.add_argument("--timer", default=str(REPOSITORY / "tools" / "targets_timer.sh"))
    parser.add_argument("--power-script", default=str(REPOSITORY / "tools" / "targets_power.tcl"))
    arguments = parser.parse_args()

    try:
        passed = measure(arguments)
    except Failure as error:
        print(f"idle_power: {error}")
        passed = False
    except (OSError, ValueError, KeyError) as error:
        print(f"idle_power: stopped by {error!r}")
        passed = False
    print(f"idle_power: {'PASS' if passed else 'FAIL'}, idle standard-cell power at most {arguments.limit:g}% "
          f"of the sustained workload's, {arguments.level} level")
    return 0 if passed else 1


def measure(arguments):
    level = LEVELS[arguments.level]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    spefs = []
    for item in arguments.spef:
        if "=" not in item:
            raise Failure(f"--spef {item} is not INSTANCE=FILE")
        instance, path = item.split("=", 1)
        spefs.append((instance, path))
    inputs = arguments.netlist + [path for _, path in spefs] + arguments.libs.split()
    inputs += [level["bench"], level["sdc"], arguments.simulator, arguments.timer, arguments.power_script]
    missing = [path for path in inputs if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        raise Failure("missing or empty inputs: " + ", ".join(missing))
    print(f"idle_power: {arguments.level} level, bench {level['bench']}")
    for netlist in arguments.netlist:
        print(f"idle_power: netlist {netlist}")
    for instance, path in spefs:
        print(f"idle_power: parasitics of {'the top' if instance == 'top' else instance}: {path}")
    if not spefs:
        print("idle_power: no parasitics, wire loads left out")

    # Copy the inputs, which the layout runs may rewrite meanwhile
    copies = work / "inputs"
    shutil.rmtree(copies, ignore_errors=True)
    copies.mkdir()
    netlists = []
    for index, path in enumerate(arguments.netlist):
        netlists.append(copies / f"netlist{index}_{Path(path).name}")
        shutil.copyfile(path, netlists[-1])
    copied = {}
    for instance, path in spefs:
        if path not in copied:
            copied[path] = copies / f"parasitics{len(copied)}_{Path(path).name}"
            shutil.copyfile(path, copied[path])
    spefs = [(instance, copied[path]) for instance, path in spefs]

    # Build the gate-level bench
    try:
        models = reset_sim_cells.write_models(netlists, work / "cells")
    except RuntimeError as error:
        raise Failure(str(error))
    build = work / "build"
    sources = [level["bench"]] + [str(path) for path in netlists] + models
    status = run_step([arguments.simulator, "build", str(build), level["bench_top"], str(work / "build.log")]
                      + sources, "build of the gate-level bench")
    if status != 0:
        raise Failure(f"the simulator build failed; see {work / 'build.log'}")

    # Run each test whole to find its window
    tests = {"idle": arguments.idle_args.split(), "workload": arguments.workload_args.split()}
    overrides = {"idle": arguments.idle_window, "workload": arguments.workload_window}
    period = [f"+period_ns={arguments.period_ns}"]
    with ThreadPoolExecutor(max_workers=2) as pool:
        statuses = dict(zip(tests, pool.map(
            lambda test: run_step([arguments.simulator, "run", str(build), str(work / f"{test}_run.log")]
                                  + tests[test] + period, f"{test} run ({' '.join(tests[test])})"), tests)))
    windows = {}
    for test in tests:
        log_text = (work / f"{test}_run.log").read_text(errors="replace")
        if statuses[test] != 0 or "BENCH PASS" not in log_text:
            raise Failure(f"the {test} run did not pass; see {work / f'{test}_run.log'}")
        start, end, source = window_of(test, log_text, overrides[test])
        if end - start < 100.0:
            raise Failure(f"the {test} window from {start} to {end} ns is too short")
        windows[test] = (start, end)
        print(f"idle_power: {test} window {start:.3f} to {end:.3f} ns ({source})")

    # Trace each run to the start and to the end of its window
    # Both traces of a run open at the same time slot a little before the window, so what the
    # simulator counts when a trace opens cancels in their difference.
    jobs = []
    for test, (start, end) in windows.items():
        opening = max(0, round((start - TRACE_LEAD_NS) * 1000))
        for edge, stop in (("start", start), ("end", end)):
            saif = work / f"{test}_{edge}.saif"
            saif.unlink(missing_ok=True)
            jobs.append((test, edge, saif, [arguments.simulator, "run", str(build), str(work / f"{test}_{edge}.log")]
                         + tests[test] + period + [f"+targets_saif={saif}", f"+targets_start_ps={opening}",
                                                   f"+targets_stop_ps={round(stop * 1000)}"]))
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda job: run_step(job[3], f"{job[0]} trace to the window {job[1]}"), jobs))
    for (test, edge, saif, _), status in zip(jobs, results):
        if status != 0 or not saif.is_file():
            raise Failure(f"the {test} trace to the window {edge} failed; see {work / f'{test}_{edge}.log'}")

    # Keep the activity inside each window
    for test, (start, end) in windows.items():
        difference(work / f"{test}_start.saif", work / f"{test}_end.saif", work / f"{test}.saif",
                   round(end * 1000) - round(start * 1000))
        (work / f"{test}_start.saif").unlink()
        (work / f"{test}_end.saif").unlink()
        print(f"idle_power: {test} activity in {work / f'{test}.saif'}")

    # Sum the power of each window
    figures = {}
    for test in windows:
        report = work / f"{test}_power.txt"
        report.unlink(missing_ok=True)
        environment = dict(os.environ)
        environment.update({
            "TARGETS_LIBS": arguments.libs,
            "TARGETS_TOP": level["design_top"],
            "TARGETS_NETLISTS": " ".join(str(path) for path in netlists),
            "TARGETS_SPEFS": " ".join(f"{'-' if instance == 'top' else instance} {Path(path).resolve()}"
                                      for instance, path in spefs),
            "TARGETS_CLOCKS": arguments.clocks,
            "TARGETS_SDC": str((REPOSITORY / (arguments.sdc or level["sdc"])).resolve()),
            "TARGETS_SAIF": str(work / f"{test}.saif"),
            "TARGETS_SCOPE": f"bench/{level['bench_top']}/dut",
            "TARGETS_REPORT": str(report),
        })
        log = work / f"{test}_power.log"
        started = time.time()
        status = subprocess.run([arguments.timer, arguments.power_script, str(log)], env=environment,
                                cwd=REPOSITORY).returncode
        print(f"idle_power: {test} power: {time.time() - started:.0f} s, exit status {status}")
        if status != 0 or not report.is_file():
            raise Failure(f"the {test} power run failed; see {log}")
        figures[test] = figures_of(report)
        annotated = figures[test]["annotated_pins"]
        unannotated = figures[test]["unannotated_pins"]
        share = 100.0 * annotated / max(annotated + unannotated, 1.0)
        print(f"idle_power: {test}: {annotated:.0f} pins annotated, {unannotated:.0f} not ({share:.1f}%)")
        if share < ANNOTATED_SHARE:
            raise Failure(f"the {test} activity reaches fewer than {ANNOTATED_SHARE:g}% of the pins")

    # Compare the two windows
    idle_cells = figures["idle"]["cells_mw"]
    idle_macros = figures["idle"]["macros_mw"]
    workload_cells = figures["workload"]["cells_mw"]
    workload_macros = figures["workload"]["macros_mw"]
    if workload_cells <= 0:
        raise Failure("the workload shows no standard-cell power")
    ratio = 100.0 * idle_cells / workload_cells
    print("idle_power: window     standard cells (mW)  SRAM macros (mW)")
    print(f"            workload  {workload_cells:19.3f}  {workload_macros:16.3f}")
    print(f"            idle      {idle_cells:19.3f}  {idle_macros:16.3f}")
    print(f"idle_power: idle is {ratio:.2f}% of the workload's standard-cell power, at most {arguments.limit:g}%")
    return ratio <= arguments.limit


if __name__ == "__main__":
    sys.exit(main())
