#!/usr/bin/env python3
"""Usage: scripts/check_kit_rules.py [--only recommended|antenna] [--jobs N] GDS OUT_FOLDER

Rule checks of the kit that the sign-off command does not make, on a
streamed layout with its seal ring and fill:

recommended  the kit's recommended rules. First the kit's own DRC deck
             (run_drc.py) on the four tables that hold them (topmetal2 with
             TM2.bR, pad with Pad.fR, npnsubstratetie with npn13G2.bR, mim
             with MIM.gR), recommended rules on. Then TM2.bR again from a
             deck that this script writes: with KLayout 0.30.8 the kit's
             TM2.bR finds nothing between two wide TopMetal2 lines, since
             each line shields the other's copy in its two-layer check. The
             own deck takes the kit's derivation of the wide lines and runs
             the same separation check in transparent mode. Every marker of
             either fails.
antenna      a strict copy of the kit's antenna deck, written to OUT_FOLDER
             at run time: a diode, or a driver's diffusion, protects a gate
             only on the layers whose metal joins it to that gate, where
             the kit's deck counts any diffusion anywhere on the net. It
             reads the metal and gates inside the SRAMs from their GDS, which
             OpenROAD's check_antennas does not see. Its markers are the
             gates at or over the technology LEF's 200; each is listed, and
             one over 220 fails (a ratio up to 220 may stand in this
             reading, as the customer's copy of the check allows).

A check that cannot run (a missing kit file, a substitution that matches
nothing, a tool that exits non-zero, a report that is missing or not read)
fails. The verdict is the last line: KIT RULES PASS or KIT RULES FAIL.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DRC_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = os.path.join(DRC_DIR, "rule_decks")
# the strict reading's markers start at the LEF's 200; a gate up to 220
# stands, as the customer's copy of this check allows, and is listed
STANDS = 220.0

# the ratio that each Ant.b category judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
RECOMMENDED_TABLES = ["topmetal2", "pad", "npnsubstratetie", "mim"]
TOPCELL = "dsa_chip"

# TM2.bR with the kit's values (sg13g2_tech_default.json: TM2_bR 5.0,
# TM2_bR_w 5.0, TM2_bR_cr 50.0) and its derivation of the wide lines
TM2_BR_DECK = """# written by scripts/check_kit_rules.py: the kit's TM2.bR in transparent mode
source($input, $topcell)
deep
report("TM2.bR, transparent", $report)
topmetal2 = input(134, 0)
inductor = input(27, 0)
wide = topmetal2.not(inductor).sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
"""

# (pattern, replacement, what it does); each must match at least once
STRICT = [
    ("area(d) > 0.16 ? 1 : 0", "0",
     "the net-wide diode flag is never set, so every ratio is held to Ant.b's limit"),
    ("{ var =>", '{ "d" => diode, var =>',
     "each layer's ratio sees the diffusion joined to the gate by that layer's connectivity"),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})",
     "a layer's ratio is 0 where that diffusion protects the gate"),
]


class CheckError(Exception):
    pass


def read_rdb(path):
    """(category, text of the item's values) for every item of a KLayout
    report database"""
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise CheckError(f"report {path} not read: {error}")
    items_node = root.find("items")
    if items_node is None or root.find("categories") is None:
        raise CheckError(f"report {path} has no categories or items section")
    items = []
    for item in items_node.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise CheckError(f"report {path}: an item without a category")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category.strip("'"), values))
    return items


def describe(items, limit=20):
    lines = []
    counts = {}
    for category, _ in items:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        lines.append(f"  {category}: {counts[category]}")
    for category, values in items[:limit]:
        lines.append(f"    {category}: {' | '.join(values)[:300]}")
    if limit and len(items) > limit:
        lines.append(f"    ... {len(items) - limit} more")
    return lines


def run_deck(text, gds, run_dir, name, settings):
    """writes the deck $text as run_dir/name.drc, runs it in KLayout on the
    layout and returns the items of its report"""
    deck = os.path.join(run_dir, f"{name}.drc")
    with open(deck, "w") as file:
        file.write(text)
    report = os.path.join(run_dir, f"{name}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={TOPCELL}", "-rd", f"report={report}"] + settings
    with open(os.path.join(run_dir, f"{name}.log"), "w") as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if code != 0:
        raise CheckError(f"klayout exited {code} on {deck}; see {run_dir}/{name}.log")
    return read_rdb(report)


def check_recommended(gds, out, jobs):
    script = os.path.join(DRC_DIR, "run_drc.py")
    if not os.path.isfile(script):
        raise CheckError(f"no {script}")
    run_dir = os.path.join(out, "recommended")
    os.makedirs(run_dir, exist_ok=True)
    for name in os.listdir(run_dir):
        if name.endswith(".lyrdb"):
            os.remove(os.path.join(run_dir, name))
    command = [sys.executable, script, f"--path={os.path.abspath(gds)}", f"--topcell={TOPCELL}",
               f"--run_dir={run_dir}", f"--mp={jobs}"]
    command += [f"--table={table}" for table in RECOMMENDED_TABLES]
    with open(os.path.join(run_dir, "run_drc.log"), "w") as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    # run_drc.py merges the tables' reports into one, *_full.lyrdb; each
    # table's log must say that its run completed
    # (it exits 1 where it finds markers)
    reports = sorted(name for name in os.listdir(run_dir) if name.endswith("_full.lyrdb"))
    if code not in (0, 1) or len(reports) != 1:
        raise CheckError(f"run_drc.py exited {code} with {len(reports)} merged reports; "
                         f"see {run_dir}/run_drc.log")
    for table in RECOMMENDED_TABLES:
        logs = [name for name in os.listdir(run_dir) if name.endswith(f"_{table}.log")]
        done = [name for name in logs
                if f"run for tables '{table}' completed" in open(os.path.join(run_dir, name)).read()]
        if len(done) != 1:
            raise CheckError(f"no completed run of table {table} in {run_dir}")
    items = []
    for name in reports:
        items += read_rdb(os.path.join(run_dir, name))
    if (code == 1) != (len(items) > 0):
        raise CheckError(f"run_drc.py exited {code} with {len(items)} markers in its report")
    print(f"kit deck, recommended rules on ({', '.join(RECOMMENDED_TABLES)}): {len(items)} markers")
    for line in describe(items):
        print(line)
    own = run_deck(TM2_BR_DECK, gds, run_dir, "tm2_br", [])
    print(f"TM2.bR, transparent: {len(own)} markers")
    for line in describe(own):
        print(line)
    return len(items) == 0 and len(own) == 0


def check_antenna(gds, out, jobs):
    deck = os.path.join(DECKS, "antenna.drc")
    if not os.path.isfile(deck):
        raise CheckError(f"no {deck}")
    text = open(deck).read()
    for pattern, replacement, _ in STRICT:
        if pattern not in text:
            raise CheckError(f"the kit's antenna deck no longer holds '{pattern}'")
        text = text.replace(pattern, replacement)
    lines = text.split("\n")
    moved = 0
    for index, line in enumerate(lines):
        if line.strip().startswith("script_dir = "):
            lines[index] = f"  script_dir = '{DECKS}'"
            moved += 1
    if moved != 1:
        raise CheckError(f"the kit's antenna deck has {moved} script_dir lines, not one")
    run_dir = os.path.join(out, "antenna")
    os.makedirs(run_dir, exist_ok=True)
    text = "# written by scripts/check_kit_rules.py from the kit's antenna.drc\n" + "\n".join(lines)
    items = run_deck(text, gds, run_dir, "strict_antenna", ["-rd", f"threads={jobs}"])
    print(f"strict antenna deck: {len(items)} markers")
    for line in describe(items, limit=0):
        print(line)
    # a gate is named on each layer from its first one over the limit up:
    # list each gate once with its worst layer and ratio
    worst = {}
    for category, values in items:
        layer = category.split("_", 1)[1] if "_" in category else category
        ratios = {}
        gate = None
        for value in values:
            if value.startswith("polygon:") or value.startswith("box:"):
                gate = value.split(":", 1)[1].strip()
            found = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", value.strip())
            if found:
                ratios[found.group(1)] = float(found.group(2))
        key = CUMULATIVE.get(layer)
        if gate is None or key is None or key not in ratios:
            raise CheckError(f"antenna marker not read: {category}: {' | '.join(values)[:200]}")
        if gate not in worst or ratios[key] > worst[gate][1]:
            worst[gate] = (layer, ratios[key])
    over = 0
    for gate, (layer, ratio) in sorted(worst.items(), key=lambda entry: -entry[1][1]):
        points = [tuple(float(v) for v in point.split(",")) for point in gate.strip("()").split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        verdict = "over" if ratio > STANDS else f"stands (at most {STANDS})"
        over += ratio > STANDS
        print(f"  gate at ({x:.2f}, {y:.2f}): {ratio:.1f} on {layer}, against 200: {verdict}")
    print(f"strict antenna deck: {len(worst)} gates at or over 200, {over} over {STANDS}")
    return over == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--only", choices=["recommended", "antenna"])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        print(f"no layout {args.gds}")
        print("KIT RULES FAIL")
        return 1
    # KLayout reads a relative report path from the layout's folder
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    passed = True
    for part, check in (("recommended", check_recommended), ("antenna", check_antenna)):
        if args.only not in (None, part):
            continue
        try:
            passed &= check(args.gds, out, args.jobs)
        except CheckError as error:
            print(f"{part}: check could not run: {error}")
            passed = False
    print("KIT RULES PASS" if passed else "KIT RULES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
