#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def run_name(path):
    name = Path(path).name.removesuffix(".log").removeprefix("run.")
    return name.removeprefix("test=")


def read_log(path):
    """The figures that a bench run printed, whether it passed, and the FIGURE lines it could not read."""
    figures = {}
    unreadable = []
    lines = Path(path).read_text(errors="replace").splitlines()
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        else:
            unreadable.append(line)
    # Verilator's closing lines start with "- ", and signoff adds its own
    # SIGNOFF lines after the bench's last line.
    verdicts = [line for line in lines if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
    passed = bool(verdicts) and verdicts[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    return figures, passed, unreadable


def main():
    parser = argparse.ArgumentParser(description="Bench latency figures against the specification's bounds.")
    parser.add_argument("--log", nargs="+", required=True, help="logs of the bench runs")
    parser.add_argument("--limits", default="signoff/fdeq_top.limits.toml")
    parser.add_argument("--figure", nargs="+", default=["bin_latency_cycles", "rotation_latency_cycles"])
    args = parser.parse_args()

    report = Report()

    # BOUNDS
    # The bench prints NAME and the sign-off goals bound bench_NAME.
    bounds = {}
    try:
        with open(args.limits, "rb") as stream:
            goals = tomllib.load(stream).get("goal", [])
        for goal in goals:
            bounds[goal.get("figure")] = goal.get("max")
    except (OSError, tomllib.TOMLDecodeError) as fault:
        report.check("latency:limits", False, f"{args.limits} not read: {fault}")

    # LOGS
    values = {}
    for path in args.log:
        if not Path(path).is_file():
            report.check(f"latency:log/{path}", False, "missing")
            continue
        figures, passed, unreadable = read_log(path)
        report.check(f"latency:log/{run_name(path)}", passed and not unreadable,
                     f"{path}, {'BENCH PASS' if passed else 'no BENCH PASS'}, {len(figures)} figures"
                     + (f", unreadable {unreadable[:2]}" if unreadable else ""))
        for name, value in figures.items():
            values.setdefault(name, []).append((value, run_name(path)))

    # VERDICT
    for name in args.figure:
        bound = bounds.get(f"bench_{name}")
        if bound is None:
            report.check(f"latency:{name}", False, f"no goal bench_{name} with a max in {args.limits}")
            continue
        if name not in values:
            report.check(f"latency:{name}", False, "printed by no bench run")
            continue
        worst, run = max(values[name])
        runs = ", ".join(f"{label} {value:g}" for value, label in values[name])
        report.check(f"latency:{name}", worst <= bound,
                     f"{worst:g} cycles in {run} ({runs}), at most {bound:g} (bench_{name} in {args.limits})")

    print(f"latency figures: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
