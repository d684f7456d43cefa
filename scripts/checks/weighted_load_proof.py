#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CHECK = "proof/mutant107"

# The kit's clock gate as a latch and an AND, so that the proof sees the
# partition's real gated clocks.
CLOCK_GATE_CELL = """module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

STEP_PORT = ("  output logic [127:0] write_data\n);\n",
             "  output logic [127:0] write_data,\n  output logic         step_load\n);\n\n"
             "  assign step_load = stage_valid[3];\n")
STEP_CONNECTION = ("    .write_data    (update_data)\n  );\n",
                   "    .write_data    (update_data),\n    .step_load     (step_load)\n  );\n")

# A step product reads the weighted error either one cycle after its load,
# or two cycles after it with no error use, block start or reset between,
# so that the error digits and the matrix behind that register are unchanged.
PROPERTY = """
  // PROOF
  logic step_load;
  logic load_1, load_2, use_1, use_2, begin_1, begin_2, reset_1, reset_2;

  always_ff @(posedge clk) begin
    load_1 <= weighted_load;
    load_2 <= load_1;
    use_1 <= error_use;
    use_2 <= use_1;
    begin_1 <= block_begin;
    begin_2 <= begin_1;
    reset_1 <= reset_n;
    reset_2 <= reset_1;
  end

  logic [1:0] proof_cycles;

  always_ff @(posedge clk) begin
    if (proof_cycles != 2'd3)
      proof_cycles <= proof_cycles + 2'd1;
  end

  always_comb begin
    assume (scan_en == 1'b0);
    if (proof_cycles < 2'd2)
      assume (!rst_n);
    if (proof_cycles == 2'd3 && step_load)
      assert (CLAIM);
  end

"""
CLAIM = "load_1 || (load_2 && !use_2 && !begin_2 && reset_2)"
WRONG_CLAIM = "load_1"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    print("weighted load proof: 0 passed, 1 failed")
    sys.exit(1)


def patch(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        fail(f"anchor for the proof not found once in {path.name}")
    path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", nargs="+", default=["tb/sram/fakeram7_64x28.sv", "tb/sram/fakeram_256x64.sv"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong-claim", action="store_true", help="claim a read always one cycle after its load")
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
    (source / "clock_gate_cell.sv").write_text(CLOCK_GATE_CELL)
    names = [path.name for path in files] + ["clock_gate_cell.sv"]

    patch(source / "fdeq_tap_update.sv", *STEP_PORT)
    patch(source / "fdeq_part.sv", *STEP_CONNECTION)
    claim = WRONG_CLAIM if args.wrong_claim else CLAIM
    patch(source / "fdeq_part.sv", "  // SCAN\n", PROPERTY.replace("CLAIM", claim) + "  // SCAN\n")

    # PROOF
    (out / "proof.sby").write_text(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top fdeq_part --compat=vcs --keep-hierarchy {" ".join(names)}
chformal -remove fdeq_write_buffer* fdeq_history_ram* fdeq_tap_ram*
select -assert-count 3 */t:$check
prep -top fdeq_part
flatten
setundef -zero -init
opt_clean

[files]
""" + "".join(f"src/{name}\n" for name in names))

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
    print(f"PASS {CHECK}: every read of the weighted error follows its load by one cycle, or by two "
          "with no error use, block start or reset between")
    print("weighted load proof: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
