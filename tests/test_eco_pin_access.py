"""scripts/eco_pin_access.py on small drawn inputs.

One row of 0.48 um sites, a two-pin master whose pins stand on the Metal2
tracks at 0.48 and 1.44 um of the cell, and held Metal2 wires over some
tracks. Each case states where the new cell must end up, or that the
script must refuse the input.
"""
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "eco_pin_access.py")

HEADER = [
    "TRACK\t0\t480",
    "ROW\tR0\t0\t0\t19200\t3780\t480",
    "ROW\tMX\t0\t3780\t19200\t7560\t480",
    "MASTER\tcell2\t1920\t3780",
    # pin A around the track at 480, pin B around the track at 1440
    "PIN\tcell2\tA\t330\t1470\t620\t1900",
    "PIN\tcell2\tB\t1270\t1470\t1600\t1900",
]


def run(tmp_path, lines):
    source = tmp_path / "input.tsv"
    moves = tmp_path / "moves.txt"
    source.write_text("\n".join(HEADER + lines) + "\n")
    result = subprocess.run([sys.executable, SCRIPT, str(source), str(moves)], capture_output=True, text=True)
    return result, (moves.read_text().split("\n") if moves.exists() else None)


def wire(x):
    """a held vertical Metal2 wire on the track at x, over the first row"""
    return f"WIRE\t{x - 100}\t0\t{x + 100}\t3780"


def test_blocked_cell_moves_to_free_tracks(tmp_path):
    # both pins of the cell at x 4800 lie under held wires (tracks 5280 and 6240)
    result, moves = run(tmp_path, ["CELL\tnew\tcell2\t4800\t0\tR0\t1\tA,B", wire(5280), wire(6240)])
    assert result.returncode == 0, result.stderr
    assert "2 blocked by held Metal2; 1 cells moved, 0 blocked after" in result.stdout
    name, x, y, orient = moves[0].split()
    assert name == "new"
    # the new place keeps both pins off the wires' tracks
    x, y = int(x), int(y)
    pins = {480, 1440} if orient in ("R0", "MX") else {1920 - 480, 1920 - 1440}
    if y == 0:
        assert not {x + p for p in pins} & {5280, 6240}


def test_fixed_cell_stays(tmp_path):
    result, moves = run(tmp_path, ["CELL\told\tcell2\t4800\t0\tR0\t0\tA,B", wire(5280), wire(6240)])
    assert result.returncode == 0, result.stderr
    assert moves == [""]
    assert "0 new cells" in result.stdout


def test_free_cell_stays(tmp_path):
    result, moves = run(tmp_path, ["CELL\tnew\tcell2\t4800\t0\tR0\t1\tA,B", wire(7200)])
    assert result.returncode == 0, result.stderr
    assert moves == [""]
    assert "0 blocked by held Metal2; 0 cells moved" in result.stdout


def test_no_room_no_move(tmp_path):
    # fixed cells fill both rows but for the new cell's own place
    lines = ["CELL\tnew\tcell2\t4800\t0\tR0\t1\tA,B", wire(5280), wire(6240)]
    for index, x in enumerate(range(0, 19200, 1920)):
        if x != 4800:
            lines.append(f"CELL\tfix{index}\tcell2\t{x}\t0\tR0\t0\t-")
        lines.append(f"CELL\ttop{index}\tcell2\t{x}\t3780\tMX\t0\t-")
    result, moves = run(tmp_path, lines)
    assert result.returncode == 0, result.stderr
    # mirrored in its own place, the cell puts pin A on track 6240 and pin
    # B on 5280: both stay blocked, so it stays as it is
    assert "2 blocked by held Metal2; 0 cells moved, 2 blocked after" in result.stdout
    assert moves == [""]


def test_block_is_not_entered(tmp_path):
    # a macro covers every free place but the cell's own
    result, moves = run(tmp_path, ["CELL\tnew\tcell2\t4800\t0\tR0\t1\tA", wire(5280),
                                   "OBST\t0\t0\t4800\t7560", "OBST\t6720\t0\t19200\t7560",
                                   "OBST\t4800\t3780\t6720\t7560"])
    assert result.returncode == 0, result.stderr
    for line in moves:
        if line:
            name, x, y, orient = line.split()
            assert (x, y) == ("4800", "0")


def test_bad_input_fails(tmp_path):
    result, moves = run(tmp_path, ["CELL\tnew\tcell2\t4800\t0\tR0\t1\tA,B", "WIRE\t1\t2\tthree\t4"])
    assert result.returncode != 0
    assert "line not read" in result.stderr


def test_unknown_record_fails(tmp_path):
    result, moves = run(tmp_path, ["CELL\tnew\tcell2\t4800\t0\tR0\t1\tA,B", "VIA\t1\t2\t3\t4"])
    assert result.returncode != 0


def test_cell_off_row_fails(tmp_path):
    result, moves = run(tmp_path, ["CELL\tnew\tcell2\t4800\t100\tR0\t1\tA,B"])
    assert result.returncode != 0
    assert "on no row" in result.stderr
