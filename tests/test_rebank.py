import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_rebank.py"
BAD_MAP = ROOT / "tests" / "cases" / "rebank_bad_map.json"


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout.strip().splitlines()


def test_rebanked_map_passes():
    status, lines = run_check()
    assert status == 0, "\n".join(lines)
    assert lines[-1].startswith("check_rebank: PASS")
    assert sum("12 a word" in line for line in lines) == 4


def test_fallback_map_passes():
    status, lines = run_check("--fallback")
    assert status == 0, "\n".join(lines)
    assert "26 in all" in "\n".join(lines)


def test_bit_mapped_twice_fails():
    status, lines = run_check("--map", str(BAD_MAP))
    assert status != 0
    assert "tap bit 111 of local bin 0 is stored 2 times" in "\n".join(lines)
    assert lines[-1] == "check_rebank: FAIL, 64 tap bits stored more than once"


def test_withdrawn_macro_fails():
    status, lines = run_check("--old")
    assert status != 0
    assert lines[-1] == "check_rebank: FAIL, 1 withdrawn macro"


def test_macro_counts_at_p8():
    status, lines = run_check("--partitions", "8")
    assert status == 0, "\n".join(lines)
    assert "macros: 20 tap and 2 history a partition, 22 in all, 3160.08 um2, 176 at P = 8" in lines

    # the map before the rebank, 48 macros at P = 8 as in the plan of record
    status, lines = run_check("--old", "--partitions", "8")
    assert status != 0
    assert "macros: 4 tap and 2 history a partition, 6 in all, 2849.09 um2, 48 at P = 8" in lines
