"""The VCD window cutter of the idle-power check (scripts/vcd_window.c)."""
import os
import shutil
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CUTTER = os.path.join(os.path.dirname(HERE), "scripts", "vcd_window.c")

DUMP = """$timescale 1 ps $end
$scope module tb $end
$var wire 1 ! clk $end
$var wire 4 " bus [3:0] $end
$var real 64 ##2! throughput $end
$var real 64 $#2! start_ns $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b0000 "
r0 ##2!
r0 $#2!
$end
#10
1!
b0101 "
r99.5 ##2!
#20
0!
r8199.7 $#2!
#30
1!
b1111 "
#40
0!
#50
"""


@pytest.fixture(scope="module")
def cutter(tmp_path_factory):
    if shutil.which("cc") is None:
        pytest.fail("no C compiler to build the VCD window cutter")
    program = str(tmp_path_factory.mktemp("cutter") / "vcd_window")
    subprocess.run(["cc", "-O2", "-o", program, CUTTER], check=True)
    return program


def cut(cutter, tmp_path, start, end):
    dump = tmp_path / "dump.vcd"
    window = tmp_path / "window.vcd"
    dump.write_text(DUMP)
    status = subprocess.call([cutter, str(dump), str(window), str(start), str(end)])
    return status, window.read_text() if window.exists() else ""


def test_window_starts_at_zero_with_held_values(cutter, tmp_path):
    status, text = cut(cutter, tmp_path, 15, 35)
    assert status == 0
    body = text.split("$enddefinitions $end\n", 1)[1]
    assert body.startswith("#0\n$dumpvars\n1!\nb0101 \"\n$end\n")
    assert "#5\n0!\n" in body
    assert "#15\n1!\nb1111 \"\n" in body
    assert body.rstrip().endswith("#20")


def test_real_variables_are_left_out(cutter, tmp_path):
    status, text = cut(cutter, tmp_path, 5, 25)
    assert status == 0
    assert "$var real" not in text
    assert not [line for line in text.splitlines() if line.startswith(("r", "R"))]
    assert "$var wire 1 ! clk $end" in text


def test_window_past_the_dump_fails(cutter, tmp_path):
    status, _ = cut(cutter, tmp_path, 100, 200)
    assert status != 0
