#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RESULT = re.compile(r"^RESULT (\S+)(?: (.*))?$")
KIT_CORNERS = {"slow": "SS", "fast": "FF"}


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


def flow_libraries(args):
    """Liberty of each corner as the partition's flow reads it: the kit's cells and the SRAMs."""
    work = Path(args.out) / "orfs"
    work.mkdir(parents=True, exist_ok=True)
    command = ["make", "--no-print-directory", "-s", "-C", str(work), "-f", f"{args.flow_home}/Makefile",
               f"FLOW_HOME={args.flow_home}", f"WORK_HOME={work}", f"DESIGN_CONFIG={Path(args.flow_config).resolve()}",
               "print-SLOW_LIB_FILES", "print-FAST_LIB_FILES"]
    environment = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    done = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    libraries = {}
    for line in done.stdout.splitlines():
        match = re.match(r"^(SLOW|FAST)_LIB_FILES: (.*)$", line)
        if match:
            libraries[match.group(1).lower()] = match.group(2).split()
    return libraries


def spef(template, corner):
    return template.format(corner=corner, kit_corner=KIT_CORNERS[corner])


def patch_clock_gates(libraries, folder):
    """Copies of the Liberty files without the condition on the clock gates' CLK to GCLK fall arc.

    With scan_en held at 1, OpenSTA takes that condition as true and then drops
    the gate's unconditioned arc, so the gated registers lose their rising
    clock edge in shift mode.
    """
    folder.mkdir(parents=True, exist_ok=True)
    patched = []
    for library in libraries:
        with (gzip.open(library, "rt") if library.endswith(".gz") else open(library)) as stream:
            lines = stream.readlines()
        kept = []
        changed = 0
        for line in lines:
            if line.strip() == 'when : "(ENA) + (!ENA * SE)";' and kept and \
                    kept[-1].strip() == "timing_type : combinational_fall;":
                changed += 1
                continue
            kept.append(line)
        if not changed:
            patched.append(library)
            continue
        copy = folder / Path(library).name.removesuffix(".gz")
        with open(copy, "w") as stream:
            stream.writelines(kept)
        patched.append(str(copy))
    return patched


def partition_derates(args, mode):
    """The partition's derates of library cells (its SRAM views), which the top's SDC can't carry."""
    with open(args.part_sdc.format(mode=mode)) as stream:
        return [line for line in stream if line.startswith("set_timing_derate") and "get_lib_cells" in line]


def run_session(args, mode, corner, libraries):
    folder = Path(args.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    derates = folder / "partition_derates.tcl"
    derates.write_text("".join(partition_derates(args, mode)))
    environment = {
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_TOP": args.top,
        "FLAT_PART": args.part,
        "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
        "FLAT_PART_NETLIST": str(Path(args.part_netlist).resolve()),
        "FLAT_TOP_SPEF": "" if args.no_spef else str(Path(spef(args.top_spef, corner)).resolve()),
        "FLAT_PART_SPEF": "" if args.no_spef else str(Path(spef(args.part_spef, corner)).resolve()),
        "FLAT_SDC": str(Path(args.sdc.format(mode=mode)).resolve()),
        "FLAT_PART_DERATES": str(derates.resolve()),
        "FLAT_IDEAL_CLOCKS": "1" if args.ideal_clocks else "0",
        "FLAT_OUT": str(folder.resolve()),
    }
    command = [args.sta, "-no_splash", "-threads", "1", "-exit", str(HERE / "flat_timing.tcl")]
    with open(folder / "command.sh", "w") as stream:
        stream.write(" ".join(f"{key}={shlex.quote(value)}" for key, value in environment.items()))
        stream.write(" " + " ".join(shlex.quote(word) for word in command) + "\n")
    log = folder / "sta.log"
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout,
                                  env={**os.environ, **environment})
        status = f"exit {done.returncode}"
        finished = done.returncode == 0
    except subprocess.TimeoutExpired:
        status = f"timed out after {args.timeout} s"
        finished = False
    except OSError as fault:
        log.write_text(f"Error: {fault}\n")
        status = "did not start"
        finished = False
    results = {}
    unreadable = []
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if not line.startswith("RESULT"):
            continue
        match = RESULT.match(line)
        if not match:
            unreadable.append(line)
            continue
        # Tcl braces a name that holds brackets.
        fields = [field.strip("{}") for field in (match.group(2) or "").split()]
        results.setdefault(match.group(1), []).append(fields)
    errors = [line for line in lines if line.startswith("Error")]
    black_boxes = re.findall(r"module (\S+) not found\. Creating black box for (\S+)\.", "\n".join(lines))
    return mode, corner, finished, status, results, unreadable, errors, black_boxes, log


def judge(report, args, session):
    mode, corner, finished, status, results, unreadable, errors, black_boxes, log = session
    where = f"{mode}/{corner}"
    complete = finished and "done" in results and not unreadable
    report.check(f"flat:run/{where}", complete,
                 f"sta {status}, {len(errors)} errors, {len(unreadable)} unreadable lines"
                 + ("" if complete else f", see {log}" + (f": {errors[0]}" if errors else "")))
    if not complete:
        return

    modules = sorted({module for module, _ in black_boxes})
    report.check(f"flat:link/{where}", not black_boxes,
                 f"{len(black_boxes)} instances of modules that no netlist or Liberty defines {modules[:5]}"
                 if black_boxes else "every instance is a netlist module or a Liberty cell")

    try:
        names = results["partitions"][0]
        count = int(names[0])
        report.check(f"flat:partitions/{where}", count > 0 and args.partitions in (None, count),
                     f"{count} instances of {args.part}: {' '.join(names[1:])}"
                     + ("" if args.partitions is None else f"; planned {args.partitions}"))

        if args.no_spef:
            print(f"NOTE flat:parasitics/{where}: no SPEF read (--no-spef), wires have no delay, development only")
        else:
            fields = results["unannotated"][0]
            unannotated, listed = int(fields[0]), int(fields[1])
            report.check(f"flat:parasitics/{where}", unannotated == 0,
                         f"{unannotated} loaded nets without parasitics"
                         + "".join(f" {name}" for name in fields[2:])
                         + f" ({listed - unannotated} drivers without load left out)")

        for check in ("setup", "hold"):
            worst, total = (float(field) for field in results[check][0])
            report.check(f"flat:{check}/{where}", worst >= 0, f"WNS {worst:.2f} ps, TNS {total:.2f} ps")

        for fields in results["interface"]:
            direction, check = fields[:2]
            label = direction.replace("_", " ")
            if fields[2] == "none":
                report.check(f"flat:interface/{direction}/{check}/{where}", False,
                             f"no constrained path {label} the partitions")
                continue
            slack, skew, start, end = fields[2:6]
            skew = "n/a" if skew == "n/a" else f"{float(skew):.2f} ps"
            report.check(f"flat:interface/{direction}/{check}/{where}", float(slack) >= 0,
                         f"worst slack {float(slack):.2f} ps on the paths {label} the partitions, "
                         f"{start} to {end}, launch minus capture clock arrival {skew}")

        unclocked, registers = (int(field) for field in results["unclocked"][0][:2])
        report.check(f"flat:clocked/{where}", unclocked == 0,
                     f"{unclocked} of {registers} register clock pins get no active clock edge"
                     + "".join(f" {name}" for name in results["unclocked"][0][2:]))

        for fields in results["clock"]:
            name, count = fields[0], int(fields[1])
            if count == 0:
                report.check(f"flat:clock/{name}/{where}", False, "reaches no edge-triggered register")
                continue
            earliest, latest, top_count, top_mean, part_count, part_mean = fields[2:8]
            spread = float(latest) - float(earliest)
            offset = "n/a"
            if top_mean != "none" and part_mean != "none":
                offset = f"{float(top_mean) - float(part_mean):.2f} ps"
            print(f"FIGURE flat:clock/{name}/{where}: {count} registers, late arrival {float(earliest):.2f} to "
                  f"{float(latest):.2f} ps, spread {spread:.2f} ps ({fields[8]} to {fields[9]}); "
                  f"top {top_count} registers mean {top_mean} ps, partitions {part_count} registers "
                  f"mean {part_mean} ps, top minus partitions {offset}; reported, no limit")
    except (KeyError, IndexError, ValueError) as fault:
        report.check(f"flat:report/{where}", False, f"a result line is missing or unreadable ({fault!r}), see {log}")


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold over the top and its partitions in OpenSTA.")
    parser.add_argument("--top", default="fdeq_top")
    parser.add_argument("--part", default="fdeq_part")
    parser.add_argument("--partitions", type=int, help="the planned count of partition instances")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", help="path with {corner} (slow, fast) or {kit_corner} (SS, FF)")
    parser.add_argument("--part-spef", help="path with {corner} (slow, fast) or {kit_corner} (SS, FF)")
    parser.add_argument("--no-spef", action="store_true", help="development only: time without wire parasitics")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="development only: keep clocks ideal, for netlists without a clock tree")
    parser.add_argument("--sdc", default="constraints/fdeq_top_{mode}.sdc", help="path with {mode}")
    parser.add_argument("--part-sdc", default="constraints/fdeq_part_{mode}.sdc",
                        help="path with {mode}, read for its derates of library cells")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--flow-config", default="flow/fdeq_part/config.mk")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # INPUTS
    inputs = [("top netlist", args.top_netlist), ("partition netlist", args.part_netlist)]
    inputs += [(f"SDC {mode}", args.sdc.format(mode=mode)) for mode in args.modes]
    inputs += [(f"partition SDC {mode}", args.part_sdc.format(mode=mode)) for mode in args.modes]
    missing = []
    if not args.no_spef:
        if not args.top_spef or not args.part_spef:
            missing.append("SPEF paths (--top-spef, --part-spef; --no-spef only while developing)")
        else:
            for corner in args.corners:
                inputs += [(f"top SPEF {corner}", spef(args.top_spef, corner)),
                           (f"partition SPEF {corner}", spef(args.part_spef, corner))]
    missing += [f"{label} {path}" for label, path in inputs if not Path(path).is_file()]
    report.check("flat:inputs", not missing, f"missing {missing}" if missing else f"{len(inputs)} files found")

    try:
        libraries = flow_libraries(args)
    except (OSError, subprocess.SubprocessError) as fault:
        libraries = {}
        print(f"NOTE flat:liberty: {fault}")
    for corner in args.corners:
        found = libraries.get(corner, [])
        absent = [path for path in found if not Path(path).is_file()]
        report.check(f"flat:liberty/{corner}", bool(found) and not absent,
                     f"{len(found)} files from {args.flow_config}" + (f", missing {absent}" if absent else ""))
        if found and not absent:
            libraries[corner] = patch_clock_gates(found, Path(args.out) / "liberty" / corner)
    if not missing:
        for mode in args.modes:
            count = len(partition_derates(args, mode))
            print(f"NOTE flat:derates/{mode}: {count} library cell derates taken from "
                  f"{args.part_sdc.format(mode=mode)}")

    if args.no_spef:
        print("NOTE flat: --no-spef is for development; sign-off needs both levels' SPEF")
    if args.ideal_clocks:
        print("NOTE flat: --ideal-clocks is for development; slack takes ideal clocks, while the arrival "
              "figures follow the clock nets as they are")

    # SESSIONS
    # Each session loads one corner, so that the SDC's mean clock arrival and
    # the parasitics belong to that corner alone.
    if report.failed == 0:
        sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_session, args, mode, corner, libraries[corner]) for mode, corner in sessions]
            for future in futures:
                judge(report, args, future.result())

    print(f"flat timing: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
