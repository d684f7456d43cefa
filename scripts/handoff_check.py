#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "checks"))
from flat_timing import Report, patch_clock_gates  # noqa: E402

RESULT = re.compile(r"^RESULT (\S+)(?: (.*))?$")
NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"
PORT_DELAY = re.compile(rf"^set_(input|output)_delay {NUMBER} ")
FILE_COMMANDS = re.compile(r"(^|[\s\[;])(source|read_sdc|include|open|exec)\s")
SIGNOFF_PROCS = ["at_mean_arrival", "mean_clock_arrival", "clock_arrival::"]
CHECK_CATEGORIES = ["no_input_delay", "no_output_delay", "multiple_clock", "no_clock", "unconstrained_endpoints",
                    "loops", "generated_clocks"]


def kit_libraries(args):
    """Liberty of each corner as the partition's flow reads it: the kit's cells and the SRAMs."""
    work = Path(args.out) / "orfs"
    work.mkdir(parents=True, exist_ok=True)
    command = ["make", "--no-print-directory", "-s", "-C", str(work), "-f", f"{args.flow_home}/Makefile",
               f"FLOW_HOME={args.flow_home}", f"WORK_HOME={work}", f"DESIGN_CONFIG={Path(args.flow_config).resolve()}"]
    command += [f"print-{corner.upper()}_LIB_FILES" for corner in args.corners]
    environment = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    done = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    libraries = {}
    for line in done.stdout.splitlines():
        match = re.match(r"^([A-Z]+)_LIB_FILES: (.*)$", line)
        if match:
            libraries[match.group(1).lower()] = match.group(2).split()
    return libraries


def views(args, level, mode, corner):
    folder = Path(args.handoff) / level
    return {
        "netlist": folder / f"{level}.v",
        "view": folder / f"{level}_{corner}.lib",
        "spef": folder / f"{level}_{corner}.spef",
        "sdc": folder / f"{level}_{mode}.sdc",
    }


def statements(path):
    """The SDC's commands, with continued lines joined and comments left out."""
    joined = []
    pending = ""
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = pending + line
        pending = ""
        if line.strip() and not line.lstrip().startswith("#"):
            joined.append(line.strip())
    if pending.strip():
        joined.append(pending.strip())
    return joined


def signoff_names():
    """The sign-off command's install folder, wherever it is, and the procedures of its SDC helper."""
    names = ["/opt/signoff"] + SIGNOFF_PROCS
    command = shutil.which("signoff")
    if command:
        names.append(str(Path(command).resolve().parent.parent))
    return re.compile("|".join(re.escape(name) for name in sorted(set(names))))


def judge_sdc(report, level, mode, path):
    lines = statements(path)
    forbidden = signoff_names()
    named = [line for line in lines if FILE_COMMANDS.search(line) or forbidden.search(line)]
    report.check(f"handoff:sdc/{level}/{mode}", not named,
                 f"{len(named)} commands read a file or name the sign-off's own procedures: {named[0][:120]}"
                 if named else f"{len(lines)} commands, none reads a file")

    delays = [line for line in lines if line.startswith(("set_input_delay", "set_output_delay"))]
    computed = [line for line in delays if not PORT_DELAY.match(line)]
    unreferenced = [line for line in delays if "-reference_pin" not in line]
    pins = sorted({match.group(1) for line in delays for match in [re.search(r"-reference_pin (\S+ \S+)", line)]
                   if match})
    if not delays:
        report.check(f"handoff:delays/{level}/{mode}", False, "no port delay")
        return
    report.check(f"handoff:delays/{level}/{mode}", not computed,
                 f"{len(computed)} of {len(delays)} port delays are not a plain number: {computed[0][:120]}"
                 if computed else f"{len(delays)} port delays, each a plain number")
    report.check(f"handoff:reference/{level}/{mode}", not unreferenced,
                 f"{len(unreferenced)} of {len(delays)} port delays count from the clock's ideal edge, "
                 f"not from a register of the built tree: {unreferenced[0][:120]}"
                 if unreferenced else f"every port delay against {len(pins)} reference pins {' '.join(pins)}")


def run_session(args, level, blocks, mode, corner, kit):
    folder = Path(args.out) / f"{level}_{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    files = views(args, level, mode, corner)
    environment = {
        "HANDOFF_KIT_LIBERTY": " ".join(kit),
        "HANDOFF_BLOCK_LIBERTY": " ".join(str(views(args, block, mode, corner)["view"].resolve()) for block in blocks),
        "HANDOFF_BLOCKS": " ".join(blocks),
        "HANDOFF_LEVEL": level,
        "HANDOFF_NETLIST": str(files["netlist"].resolve()),
        "HANDOFF_VIEW": str(files["view"].resolve()),
        "HANDOFF_SPEF": str(files["spef"].resolve()),
        "HANDOFF_SDC": str(files["sdc"].resolve()),
        "HANDOFF_SUPPLIES": " ".join(args.supplies),
        "HANDOFF_OUT": str(folder.resolve()),
    }
    command = [args.sta, "-no_splash", "-threads", "1", "-exit", str(HERE / "handoff_check.tcl")]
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

    # Warnings count from the hand-off views on, since the kit's own Liberty
    # warns about itself.
    results = {}
    unreadable = []
    errors = []
    warnings = []
    kit_warnings = 0
    phase = "start"
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith("RESULT"):
            match = RESULT.match(line)
            if not match:
                unreadable.append(line)
                continue
            fields = (match.group(2) or "").split()
            if match.group(1) == "phase":
                phase = fields[0] if fields else phase
            elif match.group(1) == "error":
                errors.append(match.group(2) or "")
            else:
                results.setdefault(match.group(1), []).append([field.strip("{}") for field in fields])
        elif line.startswith("Error"):
            errors.append(line)
        elif line.startswith("Warning"):
            if phase == "kit":
                kit_warnings += 1
            else:
                warnings.append(f"{phase}: {line}")
    return level, blocks, mode, corner, finished, status, results, unreadable, errors, warnings, kit_warnings, log


def judge(report, session):
    level, blocks, mode, corner, finished, status, results, unreadable, errors, warnings, kit_warnings, log = session
    where = f"{level}/{mode}/{corner}"
    complete = finished and "done" in results and not unreadable
    report.check(f"handoff:run/{where}", complete,
                 f"sta {status}, {len(unreadable)} unreadable lines" + ("" if complete else f", see {log}"))
    report.check(f"handoff:errors/{where}", not errors,
                 f"{len(errors)} errors, the first: {errors[0][:160]}" if errors else "no error")
    report.check(f"handoff:warnings/{where}", not warnings,
                 f"{len(warnings)} warnings on the hand-off views, the first: {warnings[0][:160]}" if warnings
                 else f"no warning on the hand-off views ({kit_warnings} from the kit's Liberty)")
    if not complete:
        return

    try:
        found = {fields[0]: int(fields[1]) for fields in results.get("blocks", [])}
        for block in blocks:
            count = found.get(block, 0)
            report.check(f"handoff:blocks/{block}/{where}", count > 0,
                         f"{count} instances of {block} linked to its timing view")

        if "view" not in results:
            report.check(f"handoff:view/{where}", False, "the level's timing view was not compared")
        else:
            fields = results["view"][0]
            view_pins, ports, missing, extra = (int(field) for field in fields[:4])
            report.check(f"handoff:view/{where}", missing == 0 and extra == 0 and view_pins > 0,
                         f"{view_pins} pins in the timing view, {ports} ports in the netlist, "
                         f"{missing} ports without a pin and {extra} pins without a port "
                         f"{' '.join(fields[4:])}".rstrip())

        if "parasitics" not in results:
            report.check(f"handoff:parasitics/{where}", False, "the SPEF was not read")
        else:
            fields = results["parasitics"][0]
            listed, unannotated = int(fields[0]), int(fields[1])
            report.check(f"handoff:parasitics/{where}", listed >= 0 and unannotated == 0,
                         f"{unannotated} loaded nets without parasitics {' '.join(fields[2:])}".rstrip()
                         + f" ({listed - unannotated} drivers without load left out)")

        clocks = results["clocks"][0]
        report.check(f"handoff:clocks/{where}", int(clocks[0]) > 0, f"{clocks[0]} clocks {' '.join(clocks[1:])}")

        checked = {fields[0]: fields[1:] for fields in results.get("setup_check", [])}
        for category in CHECK_CATEGORIES:
            if category not in checked:
                report.check(f"handoff:check_setup/{category}/{where}", False, "not reported")
            elif category not in ("no_input_delay", "unconstrained_endpoints"):
                count = int(checked[category][0])
                report.check(f"handoff:check_setup/{category}/{where}", count == 0,
                             f"{count} objects {' '.join(checked[category][1:])}".rstrip())

        without = int(checked["no_input_delay"][0])
        fields = results["unbounded_inputs"][0]
        report.check(f"handoff:input_delay/{where}", int(fields[0]) == 0,
                     f"{without} inputs without a delay, {fields[0]} of them start no constrained path "
                     f"{' '.join(fields[1:])}".rstrip())

        untimed = results["untimed_endpoints"][0]
        fields = results["unconstrained_endpoints"][0]
        report.check(f"handoff:unconstrained/{where}", int(fields[0]) == 0,
                     f"{fields[0]} endpoints reached by an unconstrained path {' '.join(fields[1:])}".rstrip()
                     + f"; {untimed[0]} endpoints untimed by the SDC's own exceptions {' '.join(untimed[1:])}".rstrip())

        slack = {fields[0]: (float(fields[1]), float(fields[2])) for fields in results["slack"]}
        print(f"FIGURE handoff:slack/{where}: setup WNS {slack['setup'][0]:.2f} ps TNS {slack['setup'][1]:.2f} ps, "
              f"hold WNS {slack['hold'][0]:.2f} ps TNS {slack['hold'][1]:.2f} ps; reported, no limit")
    except (KeyError, IndexError, ValueError) as fault:
        report.check(f"handoff:report/{where}", False, f"a result line is missing or unreadable ({fault!r}), see {log}")


def main():
    parser = argparse.ArgumentParser(description="Read each level's hand-off views together in a fresh OpenSTA "
                                                 "session, in every mode and corner.")
    parser.add_argument("--handoff", required=True, help="folder with one folder of views for each level")
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL, or LEVEL:BLOCK,... for a level whose netlist holds other levels as cells")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"],
                        choices=["slow", "fast", "typical"])
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"],
                        help="supply pins of the timing views, which the netlists leave out")
    parser.add_argument("--flow-config", default="flow/fdeq_part/config.mk")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    levels = []
    for entry in args.level:
        level, _, blocks = entry.partition(":")
        levels.append((level, [block for block in blocks.split(",") if block]))

    # INPUTS
    missing = []
    count = 0
    for level, blocks in levels:
        for mode in args.modes:
            for corner in args.corners:
                files = list(views(args, level, mode, corner).values())
                files += [views(args, block, mode, corner)["view"] for block in blocks]
                count += len(files)
                missing += [str(path) for path in files if not path.is_file()]
    missing = sorted(set(missing))
    report.check("handoff:inputs", not missing, f"missing {missing}" if missing else f"{count} views found")

    # With scan_en held at 1, OpenSTA drops the clock arc of the kit's clock
    # gates, so every session reads the copies without its condition that
    # flat timing reads too.
    try:
        kit = kit_libraries(args)
    except (OSError, subprocess.SubprocessError) as fault:
        kit = {}
        print(f"NOTE handoff:liberty: {fault}")
    for corner in args.corners:
        found = kit.get(corner, [])
        absent = [path for path in found if not Path(path).is_file()]
        report.check(f"handoff:liberty/{corner}", bool(found) and not absent,
                     f"{len(found)} files of the kit from {args.flow_config}"
                     + (f", missing {absent}" if absent else ""))
        if found and not absent:
            kit[corner] = patch_clock_gates(found, Path(args.out) / "liberty" / corner)
        else:
            kit.pop(corner, None)

    # CONSTRAINTS AS WRITTEN
    for level, _ in levels:
        for mode in args.modes:
            path = views(args, level, mode, args.corners[0])["sdc"]
            if path.is_file():
                judge_sdc(report, level, mode, path)

    # SESSIONS
    # One corner a session, as an integrator's timer reads the views.
    if not missing:
        sessions = [(level, blocks, mode, corner) for level, blocks in levels for mode in args.modes
                    for corner in args.corners if corner in kit]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_session, args, level, blocks, mode, corner, kit[corner])
                       for level, blocks, mode, corner in sessions]
            for future in futures:
                judge(report, future.result())

    print(f"handoff check: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
