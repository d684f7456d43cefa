#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CHECK = "proof/mutant111"

OPEN_GATE = """// Open clock gate for the proof.
module fdeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
"""

EQUIVALENCE = """
  // MUTANT EQUIVALENCE
  logic mutant_active;
  logic mutant_read_issue;
  logic mutant_write_issue;

  assign mutant_active = pending || request_valid;
  assign mutant_read_issue = mutant_active && !request_write && (bank_free[host_bank] || own_read[host_bank]);
  assign mutant_write_issue = mutant_active && request_write && (bank_free[host_bank] || own_write[host_bank]);

  always_comb begin
    assert (mutant_read_issue == host_read_issue);
    assert (mutant_write_issue == host_write_issue);
  end
"""

BANK_GUARD = " && buffer_empty[bank] && !init_active;"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    print("tap init proof: 0 passed, 1 failed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", nargs="+", default=["tb/sram/fakeram7_64x28.sv", "tb/sram/fakeram_256x64.sv"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-bank-guard", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    source = out / "src"
    source.mkdir(parents=True)

    # SOURCES
    rtl = pathlib.Path(args.rtl)
    files = sorted((rtl / "part").glob("*.sv")) + [rtl / "common" / "fdeq_clock_gate.sv"]
    files += [pathlib.Path(model) for model in args.models]
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
        shutil.copy(path, source / path.name)

    # The registers in the property's cone that sit behind clock gates load from the partition's input
    # pins, so an open gate lets them take every value that the real gate can.
    (source / "fdeq_clock_gate.sv").write_text(OPEN_GATE)

    access = source / "fdeq_tap_access.sv"
    text = access.read_text()
    anchor = re.search(r"^\s*assign host_write_issue = .*;\n", text, re.MULTILINE)
    if not anchor or "assign host_active = (pending || request_valid) && !init_active;" not in text:
        fail("host issue lines of the tap access not found")
    text = text[:anchor.end()] + EQUIVALENCE + text[anchor.end():]
    if args.drop_bank_guard:
        if text.count(BANK_GUARD) != 1:
            fail("bank-free term of the tap access not found")
        text = text.replace(BANK_GUARD, " && buffer_empty[bank];")
    access.write_text(text)

    # PROOF
    names = " ".join(path.name for path in files)
    (out / "proof.sby").write_text(f"""[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top fdeq_part --compat=vcs --keep-hierarchy {names}
chformal -remove fdeq_write_buffer* fdeq_history_ram* fdeq_tap_ram*
select -assert-count 2 */t:$check
prep -top fdeq_part
flatten
setundef -zero -init
opt_clean

[files]
""" + "".join(f"src/{path.name}\n" for path in files))

    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=out, capture_output=True, text=True,
                             timeout=args.timeout)
    except FileNotFoundError:
        fail("sby not found")
    except subprocess.TimeoutExpired:
        fail(f"sby timed out after {args.timeout} s")
    (out / "sby.log").write_text(run.stdout + run.stderr)

    engine = re.search(r"engine_0 \(abc pdr\) returned (PASS|FAIL)", run.stdout)
    if not engine:
        fail(f"sby gave no verdict (exit {run.returncode}), see {out / 'sby.log'}")
    if engine.group(1) == "FAIL":
        fail(f"counterexample found by abc pdr, see {out / 'sby.log'}")
    if "DONE (PASS, rc=0)" not in run.stdout or run.returncode != 0:
        fail(f"sby did not end in PASS (exit {run.returncode}), see {out / 'sby.log'}")
    print(f"PASS {CHECK}: host issue equal with and without the initialization term")
    print("tap init proof: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
