#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

RESULT = re.compile(r"^RESULT (known|zero) (\S+) (\d+) (\S+) (\S+)$")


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


def settings(pairs, label):
    found = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        if not name or not value:
            raise SystemExit(f"--{label} takes NAME=VALUE, got {pair!r}")
        found[name] = value
    return found


def stubs(models, names):
    """Port declarations of the modules that the models define, for slang, which reads no UDP or specify path."""
    text = "\n".join(Path(path).read_text(errors="replace") for path in models)
    written = []
    for name in names:
        match = re.search(rf"^\s*module\s+{re.escape(name)}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            raise LookupError(f"no module {name} in the models")
        body = match.group(1)
        header, _, rest = body.partition(");")
        lines = [f"module {name}{header});"]
        for line in rest.splitlines():
            if re.match(r"^\s*(input|output|inout)\b", line):
                lines.append(line.strip())
        written.append("\n".join(lines) + "\nendmodule\n")
    return "".join(written)


def ports(netlist, top):
    """Direction and width of each port of the top, from the lowered Verilog."""
    text = Path(netlist).read_text()
    match = re.search(rf"^module {re.escape(top)}\(.*?^endmodule", text, re.S | re.M)
    if not match:
        raise LookupError(f"no module {top} in {netlist}")
    found = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                                 match.group(0), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        found[name.lstrip("\\")] = (direction, width)
    return found


def bench(top, found, clocks, resets, drives, known, zero, reset_ns, run_ns):
    lines = ["`timescale 1ns/1ps", "module fourstate_bench;"]
    for name, (direction, width) in found.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in found)
    lines.append(f"  {top} dut (\n{connections}\n  );")

    # CLOCKS
    # Each clock starts at its own offset, so no two edges coincide by accident.
    for index, (name, period) in enumerate(clocks.items()):
        half = float(period) / 2
        lines.append(f"  initial begin {name} = 1'b0; #({0.13 * (index + 1):.3f}); forever #({half}) {name} = ~{name}; end")

    # INPUTS AND RESETS
    lines.append("  initial begin")
    for name, (direction, width) in found.items():
        if direction == "input" and name not in clocks and name not in resets:
            lines.append(f"    {name} = {width}'d{int(drives.get(name, '0'), 0)};")
    for name, asserted in resets.items():
        lines.append(f"    {name} = 1'b{asserted};")
    lines.append("  end")
    for index, (name, asserted) in enumerate(resets.items()):
        lines.append(f"  initial #({reset_ns + 0.37 * index:.3f}) {name} = 1'b{1 - int(asserted)};")

    # CHECKS
    # Every watched output is sampled on both edges of every clock from the
    # release of the last reset to the end of the run.
    release = reset_ns + 0.37 * (len(resets) - 1)
    lines.append("  integer samples = 0;")
    watched = [("known", name) for name in known] + [("zero", name) for name in zero]
    for kind, name in watched:
        lines.append(f"  integer bad_{kind}_{name} = 0;")
        lines.append(f"  realtime first_{kind}_{name} = -1;")
    edges = " or ".join(f"posedge {name} or negedge {name}" for name in clocks)
    lines.append(f"  always @({edges}) if ($realtime > {release}) begin")
    lines.append("    #0.01;")
    lines.append("    samples = samples + 1;")
    for kind, name in watched:
        condition = f"(^{name}) === 1'bx" if kind == "known" else f"{name} !== '0"
        lines.append(f"    if ({condition}) begin")
        lines.append(f"      if (bad_{kind}_{name} == 0) first_{kind}_{name} = $realtime;")
        lines.append(f"      bad_{kind}_{name} = bad_{kind}_{name} + 1;")
        lines.append("    end")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append(f"    #({run_ns});")
    for kind, name in watched:
        lines.append(f'    $display("RESULT {kind} {name} %0d %0.2f %h", bad_{kind}_{name}, first_{kind}_{name}, {name});')
    lines.append('    $display("RESULT samples %0d", samples);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        return done.returncode, f"exit {done.returncode}"
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    except OSError as fault:
        return None, str(fault)


def first_error(log):
    lines = Path(log).read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.search(r"error|ERROR|syntax", line)]
    return (errors or lines or ["(empty log)"])[0]


def finish(report):
    print(f"fourstate: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from reset in Icarus.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", nargs="+", required=True, help="RTL, lowered by Yosys before Icarus reads it")
    parser.add_argument("--model", nargs="*", default=[], help="simulation models that Icarus reads as they are")
    parser.add_argument("--model-module", nargs="*", default=[], help="modules of the models that the RTL instantiates")
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="NAME=ASSERTED_LEVEL")
    parser.add_argument("--drive", action="append", default=[], help="NAME=VALUE held on an input, else 0")
    parser.add_argument("--known", nargs="+", required=True, help="outputs that must never be X or Z after reset")
    parser.add_argument("--zero", nargs="*", default=[], help="outputs that must be 0 after reset with idle inputs")
    parser.add_argument("--reset-cycles", type=int, default=20, help="cycles of the slowest clock")
    parser.add_argument("--cycles", type=int, default=3000, help="cycles of the first clock after reset")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        if stale.is_file():
            stale.unlink()
    clocks = settings(args.clock, "clock")
    resets = settings(args.reset, "reset")
    drives = settings(args.drive, "drive")
    if not clocks or not resets:
        parser.error("give at least one --clock and one --reset")

    files = args.source + args.model
    missing = [path for path in files if not Path(path).is_file()]
    report.check("fourstate:inputs", not missing and bool(args.source),
                 f"missing {missing}" if missing else f"{len(args.source)} RTL files, {len(args.model)} models")
    if missing:
        finish(report)

    # LOWERING
    # Icarus can't read whole-array assignments of unpacked arrays, which the
    # RTL uses, so Yosys elaborates it first. Its muxes also pass an X select
    # on as X, where an if statement in Icarus would take the else branch.
    stub_file = out / "model_stubs.v"
    try:
        stub_file.write_text(stubs(args.model, args.model_module))
    except LookupError as fault:
        report.check("fourstate:models", False, str(fault))
        finish(report)
    lowered = out / f"{args.top}_lowered.v"
    blackboxes = [word for name in args.model_module for word in ("--blackboxed-module", name)]
    script = (f"read_slang --top {args.top} --keep-hierarchy {' '.join(blackboxes)} {stub_file} "
              f"{' '.join(args.source)}; write_verilog -noattr {lowered}")
    status, detail = run(["yosys", "-m", "slang", "-q", "-l", str(out / "yosys.log"), "-p", script],
                         out / "yosys.out", args.timeout)
    report.check("fourstate:lower", status == 0 and lowered.is_file(),
                 f"yosys {detail}" + ("" if status == 0 else f": {first_error(out / 'yosys.log')}"))
    if status != 0:
        finish(report)

    # BENCH
    try:
        found = ports(lowered, args.top)
    except LookupError as fault:
        found = {}
        print(f"NOTE fourstate:ports: {fault}")
    named = list(clocks) + list(resets) + list(drives) + args.known + args.zero
    absent = [name for name in named if name not in found]
    report.check("fourstate:ports", not absent, f"not ports of {args.top}: {absent}" if absent else
                 f"{len(found)} ports of {args.top}")
    if absent:
        finish(report)
    slowest = max(float(period) for period in clocks.values())
    reset_ns = args.reset_cycles * slowest
    run_ns = reset_ns + args.cycles * float(next(iter(clocks.values())))
    bench_file = out / "fourstate_bench.sv"
    bench_file.write_text(bench(args.top, found, clocks, resets, drives, args.known, args.zero, reset_ns, run_ns))

    # SIMULATION
    compiled = out / "fourstate.vvp"
    status, detail = run(["iverilog", "-g2012", "-o", str(compiled), "-s", "fourstate_bench", str(bench_file),
                          str(lowered)] + args.model, out / "iverilog.log", args.timeout)
    report.check("fourstate:compile", status == 0, f"iverilog {detail}" +
                 ("" if status == 0 else f": {first_error(out / 'iverilog.log')}"))
    if status != 0:
        finish(report)
    status, detail = run(["vvp", "-n", str(compiled)], out / "vvp.log", args.timeout)
    results = {}
    samples = None
    unreadable = []
    for line in (out / "vvp.log").read_text(errors="replace").splitlines():
        if line.startswith("RESULT samples"):
            samples = int(line.split()[2])
        elif line.startswith("RESULT"):
            match = RESULT.match(line)
            if match:
                results[(match.group(1), match.group(2))] = match.groups()[2:]
            else:
                unreadable.append(line)
    complete = status == 0 and samples is not None and not unreadable
    report.check("fourstate:run", complete and samples > 0,
                 f"vvp {detail}, {samples} samples from {reset_ns:.1f} ns to {run_ns:.1f} ns"
                 + (f", unreadable {unreadable[:2]}" if unreadable else ""))

    # VERDICT
    for kind, names in (("known", args.known), ("zero", args.zero)):
        rule = "never X or Z" if kind == "known" else "0 with idle inputs"
        for name in names:
            if (kind, name) not in results:
                report.check(f"fourstate:{kind}/{name}", False, "no result printed")
                continue
            count, first, last = results[(kind, name)]
            bad = int(count)
            detail = f"{bad} bad samples, {rule}" + (f", first at {first} ns, last value {last}" if bad else "")
            report.check(f"fourstate:{kind}/{name}", bad == 0 and complete, detail)

    finish(report)


if __name__ == "__main__":
    main()
