#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "checks"))
from latency_figures import Report, read_log  # noqa: E402

RUNS = ["workload", "gaps", "tap_idle", "tap_traffic", "core_reset", "fabric_reset", "rotation", "flags",
        "pair_gaps", "tap_steps", "reset_command", "error_timing"]
REQUIRED = ["bin_latency_cycles", "rotation_latency_cycles"]
WRAPPER = re.compile(r"^\s*module\s+fdeq_tap_ram\b", re.MULTILINE)


def wrapper_files(paths):
    return [path for path in paths if Path(path).is_file() and WRAPPER.search(Path(path).read_text(errors="replace"))]


def build(name, wrapper, arguments, report):
    sources = arguments.source + arguments.model + [wrapper] + arguments.bench
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        report.check(f"rebank:build/{name}", False, f"missing {', '.join(missing)}")
        return None

    # Verilator takes the first of two modules of one name with only a warning,
    # so the map's wrapper must be the only fdeq_tap_ram in the build.
    defining = wrapper_files(sources)
    if defining != [wrapper]:
        report.check(f"rebank:build/{name}", False, f"fdeq_tap_ram defined in {', '.join(defining) or 'no file'}, "
                     f"expected only in {wrapper}")
        return None

    if shutil.which("verilator") is None:
        report.check(f"rebank:build/{name}", False, "verilator not on PATH")
        return None

    object_dir = arguments.build / re.sub(r"[^A-Za-z0-9]+", "_", str(Path(wrapper).with_suffix("")))
    log = arguments.out / name / "build.log"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "--top-module", arguments.top, "--timescale", "1ns/1ps", "-j", str(arguments.jobs),
               "-Mdir", str(object_dir), "-o", f"V{arguments.top}"]
    # The bench tops include their shared declarations and body from beside them.
    command += sorted({f"+incdir+{Path(bench).parent}" for bench in arguments.bench})
    command += sources
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.build_timeout).returncode
    except subprocess.TimeoutExpired:
        report.check(f"rebank:build/{name}", False, f"verilator timed out after {arguments.build_timeout} s, {log}")
        return None
    binary = object_dir / f"V{arguments.top}"
    if status != 0 or not binary.is_file():
        report.check(f"rebank:build/{name}", False, f"verilator exited {status}, {log}")
        return None
    report.check(f"rebank:build/{name}", True, f"{wrapper}, {time.monotonic() - start:.1f} s, {log}")
    return binary


def run(name, binary, test, arguments, report):
    log = arguments.out / name / f"run.test={test}.log"
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run([str(binary), f"+test={test}", "+period_ns=1.0"], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=arguments.run_timeout).returncode
    except subprocess.TimeoutExpired:
        report.check(f"rebank:bench/{name}/{test}", False, f"timed out after {arguments.run_timeout} s, {log}")
        return {}
    figures, passed, unreadable = read_log(log)
    seconds = time.monotonic() - start
    printed = ", ".join(f"{figure} {value:g}" for figure, value in figures.items()) or "no figures"
    if passed and status == 0 and not unreadable:
        report.check(f"rebank:bench/{name}/{test}", True, f"BENCH PASS, {printed}, {seconds:.2f} s")
        return figures
    lines = log.read_text(errors="replace").splitlines()
    first = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion" in line),
                 lines[-1] if lines else "empty log")
    exit_note = f"exit {status}, " if status else ""
    report.check(f"rebank:bench/{name}/{test}", False, f"{exit_note}{first.strip()}, {log}")
    return {}


def main():
    parser = argparse.ArgumentParser(description="Bench latency figures of two tap memory maps on the whole top.")
    parser.add_argument("--map", action="append", required=True, metavar="NAME=WRAPPER",
                        help="a map's name and its fdeq_tap_ram source, given twice")
    parser.add_argument("--source", nargs="+", required=True, help="RTL without the tap memory wrapper")
    parser.add_argument("--model", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--bench", nargs="+", default=["tb/fdeq_tb.sv"], help="bench files, its top among them")
    parser.add_argument("--top", default="fdeq_tb", help="bench top, fdeq_tb_p8 for P = 8")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, help="folder of the Verilator objects, shared between calls")
    arguments = parser.parse_args()
    arguments.build = arguments.build or arguments.out / "obj"

    maps = [entry.split("=", 1) for entry in arguments.map]
    if len(maps) != 2 or any(len(entry) != 2 for entry in maps) or maps[0][0] == maps[1][0]:
        print(f"rebank latency: FAIL, two maps NAME=WRAPPER with different names needed, got {arguments.map}")
        return 1

    report = Report()

    # BENCH RUNS
    figures = {}
    for name, wrapper in maps:
        (arguments.out / name).mkdir(parents=True, exist_ok=True)
        arguments.build.mkdir(parents=True, exist_ok=True)
        binary = build(name, wrapper, arguments, report)
        for test in arguments.runs:
            if binary is None:
                report.check(f"rebank:bench/{name}/{test}", False, "not built")
                continue
            for figure, value in run(name, binary, test, arguments, report).items():
                figures.setdefault(figure, {}).setdefault(name, {})[test] = value

    # COMPARISON
    # Each figure must come from the same runs in both maps with the same value.
    first, second = maps[0][0], maps[1][0]
    for figure in REQUIRED + sorted(set(figures) - set(REQUIRED)):
        by_map = figures.get(figure, {})
        missing = [name for name in (first, second) if name not in by_map]
        if missing:
            where = "either map" if len(missing) == 2 else f"the {missing[0]} map"
            report.check(f"rebank:{figure}", False, f"printed by no run of {where}")
            continue
        tests = set(by_map[first]) | set(by_map[second])
        values = "; ".join(f"{name}: " + ", ".join(f"{test} {value:g}" for test, value in by_map[name].items())
                           for name in (first, second))
        equal = all(by_map[first].get(test) == by_map[second].get(test) for test in tests)
        worst = {name: max(by_map[name].values()) for name in (first, second)}
        report.check(f"rebank:{figure}", equal,
                     f"{worst[first]:g} and {worst[second]:g} cycles ({values})" if equal else f"differ ({values})")

    print(f"rebank latency: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
