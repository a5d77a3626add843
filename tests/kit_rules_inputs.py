#!/usr/bin/env python3
"""Usage: tests/kit_rules_inputs.py OUT_FOLDER

Runs scripts/check_kit_rules.py on six small layouts that this script
draws, and exits non-zero unless each verdict is the one expected:

  tm2_gap_3um     two 10 um TopMetal2 lines 100 um long, 3 um apart: FAIL (TM2.bR)
  tm2_gap_5um     the same lines 5 um apart: PASS
  antenna_long    a 0.2 um2 gate whose poly joins 500 um2 of Metal1: FAIL
  antenna_230     the same gate with 46 um2 of Metal1 (ratio 230): FAIL
  antenna_210     the same gate with 42 um2 of Metal1 (ratio 210, listed, stands): PASS
  antenna_short   the same gate with 2 um2 of Metal1: PASS

Layer numbers are the kit's (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0,
TopMetal2 134/0). Each layout's top cell is dsa_chip, as the check expects.
"""

import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "check_kit_rules.py")


def layout(path, draw):
    lay = db.Layout()
    lay.dbu = 0.001
    top = lay.create_cell("dsa_chip")

    def box(layer, datatype, x1, y1, x2, y2):
        index = lay.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    draw(box)
    lay.write(path)


def tm2(gap):
    def draw(box):
        box(134, 0, 0, 0, 100, 10)
        box(134, 0, 0, 10 + gap, 100, 20 + gap)
    return draw


def antenna(metal_length):
    def draw(box):
        box(1, 0, 0.0, 0.0, 2.0, 1.0)        # Activ
        box(5, 0, 0.9, -0.5, 1.1, 3.0)       # GatPoly across it: gate 0.2 x 1.0
        box(5, 0, 0.7, 2.3, 1.3, 3.0)        # poly landing for the contact
        box(6, 0, 0.92, 2.57, 1.08, 2.73)    # Cont 0.16 x 0.16
        box(8, 0, 0.5, 2.2, 0.5 + metal_length, 3.2)   # Metal1, 1 um wide
    return draw


CASES = [
    ("tm2_gap_3um", tm2(3.0), "recommended", False),
    ("tm2_gap_5um", tm2(5.0), "recommended", True),
    ("antenna_long", antenna(500.0), "antenna", False),
    ("antenna_230", antenna(46.0), "antenna", False),
    ("antenna_210", antenna(42.0), "antenna", True),
    ("antenna_short", antenna(2.0), "antenna", True),
]


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    wrong = 0
    for name, draw, part, passes in CASES:
        gds = os.path.join(out, f"{name}.gds")
        layout(gds, draw)
        result = subprocess.run([sys.executable, CHECK, "--only", part, "--jobs", "2", gds,
                                 os.path.join(out, name)], capture_output=True, text=True)
        lines = result.stdout.strip().split("\n")
        verdict = lines[-1] if lines else ""
        expected = "KIT RULES PASS" if passes else "KIT RULES FAIL"
        ok = verdict == expected and (result.returncode == 0) == passes
        print(f"{name}: {verdict} (exit {result.returncode}), expected {expected}: "
              f"{'as expected' if ok else 'WRONG'}")
        for line in lines[:-1]:
            print(f"  {line}")
        wrong += not ok
    print(f"{len(CASES) - wrong} of {len(CASES)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
