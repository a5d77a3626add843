#!/usr/bin/env python3
"""Usage: scripts/handoff_ir.py SIGNOFF_OUT_FOLDER ODB GDS LIMITS_TOML OUT_FOLDER"""

import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

NETS = ("VDD", "VSS")
SCALE = 1.25
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LOG_FIELDS = {
    "net": r"^Net\s*:\s*(\S+)",
    "power_w": r"^Total power\s*:\s*(\S+) W",
    "supply_v": r"^Supply voltage\s*:\s*(\S+) V",
    "average_drop_v": r"^Average IR drop\s*:\s*(\S+) V",
    "worst_drop_v": r"^Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"^Percentage drop\s*:\s*(\S+) %",
    "max_current_a": r"^Maximum current\s*:\s*(\S+) A",
    "resistors": r"^Number of resistors\s*:\s*(\d+)",
}
# terminals of the pad ring: the supply pads' own and the i/o cells' rails
PAD_TERMINALS = {"pad", "vdd", "vss"}
MAP_WIDTH = 400
BAR_HEIGHT = 14
EMPTY = (70, 70, 70)


def fail(message):
    print(f"IR REPORT FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_json(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")


def signed_input(report, path, suffix):
    # sign-off records each input by the path it was given, which may be
    # another flow folder holding the same file
    # an eco's report also names its start database, so the path given is
    # taken first
    named = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(suffix)}
    entries = [named[path]] if path in named else list(named.values())
    if len(entries) != 1:
        fail(f"sign-off's report names {len(entries)} inputs ending in {suffix}, none of them {path}")
    if not os.path.isfile(path):
        fail(f"no {path}")
    if sha256(path) != entries[0]:
        fail(f"{path} is not the {suffix.lstrip('/')} that sign-off ran on")
    return entries[0]


def read_log(path, net):
    if not os.path.isfile(path):
        fail(f"no {path}")
    text = open(path).read()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path} does not end with SCRIPT FINISHED")
    figures = {}
    for key, pattern in LOG_FIELDS.items():
        found = re.findall(pattern, text, re.MULTILINE)
        if not found:
            fail(f"no '{pattern}' in {path}")
        if len(set(found)) != 1:
            fail(f"'{pattern}' differs within {path}: {found}")
        figures[key] = found[0] if key == "net" else float(found[0])
    if figures["net"] != net:
        fail(f"{path} is the log of net {figures['net']}, not {net}")
    return figures


def read_voltages(path, supply):
    if not os.path.isfile(path):
        fail(f"no {path}")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != VOLTAGE_HEADER:
            fail(f"{path} has an unexpected header: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((row[0], row[1], float(row[3]), float(row[4]), abs(float(row[5]) - supply)))
            except (IndexError, ValueError):
                fail(f"unparsed line {number} of {path}: {row}")
    if not points:
        fail(f"{path} has no rows")
    return points


def count_currents(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != CURRENT_HEADER:
            fail(f"{path} has an unexpected header: {header}")
        rows = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != len(CURRENT_HEADER):
                fail(f"unparsed line {number} of {path}: {row}")
            rows += 1
    return rows


def three_figures(value):
    return float(f"{value:.2e}")


def colour(fraction):
    # blue through cyan, green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(round(a + (b - a) * part)) for a, b in zip(low, high))


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, points, worst):
    core = [point for point in points if point[1] not in PAD_TERMINALS]
    if not core:
        fail("no core terminals in the VDD voltage file")
    x_low = min(point[2] for point in core)
    x_high = max(point[2] for point in core)
    y_low = min(point[3] for point in core)
    y_high = max(point[3] for point in core)

    # a pixel no finer than the pitch of the rails, where most terminals lie,
    # so that no pixel row falls between two rails
    counts = {}
    for point in core:
        counts[round(point[3], 3)] = counts.get(round(point[3], 3), 0) + 1
    busiest = max(counts.values())
    heights = sorted(y for y, count in counts.items() if count >= busiest / 10)
    gaps = sorted(b - a for a, b in zip(heights, heights[1:]))
    pitch = gaps[len(gaps) // 2] if gaps else 0.0
    step = max(pitch, (x_high - x_low) / (MAP_WIDTH - 1))
    width = int(math.floor((x_high - x_low) / step)) + 1
    height = int(round((y_high - y_low) / step)) + 1

    def place(x, y):
        return height - 1 - int(round((y - y_low) / step)), int((x - x_low) / step)

    # each pixel shows the largest drop among the terminals in it
    drops = [[None] * width for _ in range(height)]
    for _, _, x, y, drop in core:
        row, column = place(x, y)
        if drops[row][column] is None or drop > drops[row][column]:
            drops[row][column] = drop
    pixels = [[EMPTY if drop is None else colour(drop / worst) for drop in row] for row in drops]

    # white cross at the worst terminal
    _, _, x, y, _ = max(core, key=lambda point: point[4])
    row, column = place(x, y)
    for offset in range(-4, 5):
        if 0 <= row + offset < height:
            pixels[row + offset][column] = (255, 255, 255)
        if 0 <= column + offset < width:
            pixels[row][column + offset] = (255, 255, 255)

    # scale bar, no drop on the left to the worst drop on the right
    pixels.append([(255, 255, 255)] * width)
    bar = [colour(column / (width - 1)) for column in range(width)]
    pixels.extend(list(bar) for _ in range(BAR_HEIGHT))
    write_png(path, pixels)
    return x_low, y_low, x_high, y_high, step, width, len(pixels)


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip())
        sys.exit(2)
    folder, odb_path, gds_path, limits_path, out = sys.argv[1:]

    # sign-off's results must be of this database and layout
    report = read_json(os.path.join(folder, "report.json"))
    odb_digest = signed_input(report, odb_path, "/6_final.odb")
    signed_input(report, gds_path, "/dsa_chip.gds")
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        fail("sign-off's report has no ir or power check")
    power_items = {item["name"]: item["text"] for item in checks["power"].get("items", [])}
    if "total" not in power_items:
        fail("sign-off's power check has no total")
    figures = report.get("figures", {})
    for key in ("power_mw", "pad_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"sign-off's report has no figure {key}")

    if not os.path.isfile(limits_path):
        fail(f"no {limits_path}")
    with open(limits_path, "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"no [limits] ir_drop_pct in {limits_path}")

    results = {}
    for net in NETS:
        log = read_log(os.path.join(folder, "ir", f"{net}.log"), net)
        points = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), log["supply_v"])
        worst = max(points, key=lambda point: point[4])
        # the log rounds to three figures; a voltage file from another run would differ
        if three_figures(worst[4]) != three_figures(log["worst_drop_v"]):
            fail(f"{net}: worst drop {worst[4]:.6f} V in the voltage file, {log['worst_drop_v']} V in the log")
        rows = count_currents(os.path.join(folder, "ir", f"{net}.current.csv"))
        if rows != log["resistors"]:
            fail(f"{net}: {rows} rows in the current file, {int(log['resistors'])} resistors in the log")
        results[net] = (log, points, worst, rows)

    supply = results["VDD"][0]["supply_v"]
    if supply <= 0:
        fail(f"VDD supply of {supply} V in its log")
    os.makedirs(out, exist_ok=True)
    map_path = os.path.join(out, "ir_vdd.png")
    vdd_worst = results["VDD"][2][4]
    x_low, y_low, x_high, y_high, step, width, height = draw_map(map_path, results["VDD"][1], vdd_worst)

    lines = [
        "Static IR drop at the workload",
        "",
        f"database  {odb_path}",
        f"sha256    {odb_digest}",
        f"sign-off  {folder} (version {report.get('version')}, verdict {report.get('verdict')})",
        f"workload  {power_items['total']}",
        f"          chip {figures['power_mw']:.2f} mW, of which pads {figures['pad_power_mw']:.2f} mW "
        f"and macros {figures['macro_power_mw']:.2f} mW",
        f"limit     {limit:g}% of {supply:g} V at the workload ({limits_path}), "
        f"so {limit * SCALE:g}% at {SCALE:g} times its power",
        "",
        f"{'net':<5}{'power':>10}{'average':>10}{'worst':>11}{'of VDD':>9}{'limit':>8}"
        f"{'x' + format(SCALE, 'g'):>11}{'of VDD':>9}{'limit':>8}",
    ]
    for net in NETS:
        log, points, worst, rows = results[net]
        drop = worst[4]
        percent = 100.0 * drop / supply
        lines.append(
            f"{net:<5}{1e3 * log['power_w']:>7.1f} mW{1e3 * log['average_drop_v']:>7.2f} mV"
            f"{1e3 * drop:>8.3f} mV{percent:>8.3f}%{limit:>7.2f}%"
            f"{1e3 * drop * SCALE:>8.3f} mV{percent * SCALE:>8.3f}%{limit * SCALE:>7.2f}%"
            f"  {'within' if percent <= limit else 'OVER'}")
    lines.append("")
    for net in NETS:
        log, points, worst, rows = results[net]
        ties = sum(1 for point in points if point[4] == worst[4])
        lines.append(f"{net}: worst at {worst[0]} {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f}) um, "
                     f"{ties} terminals at that drop; {len(points)} terminals, {rows} grid resistors, "
                     f"largest resistor current {1e3 * log['max_current_a']:.2f} mA")
    for item in checks["ir"].get("items", []):
        lines.append(f"sign-off {item['name']}: {item['status']}, {item['text']}")
    for note in checks["ir"].get("notes", []):
        lines.append(f"sign-off note: {note}")
    lines += [
        "",
        f"Static drop scales linearly with current, so the {SCALE:g} column is the workload's drop "
        f"times {SCALE:g}; no analysis was run at that power.",
        f"Map {os.path.basename(map_path)}: {width} x {height} pixels over the cell terminals of "
        f"({x_low:.1f}, {y_low:.1f}) to ({x_high:.1f}, {y_high:.1f}) um, {step:.2f} um a pixel, north up.",
        f"Each pixel shows the largest VDD drop among its terminals, from blue (0 mV) to red "
        f"({1e3 * vdd_worst:.3f} mV), as in the bar below the map; gray pixels hold no terminal (macros, notch).",
        "The white cross marks the worst terminal.",
    ]
    with open(os.path.join(out, "ir_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
