#!/usr/bin/env python3
"""Usage: scripts/check_em.py [--report FILE] SIGNOFF_OUT_FOLDER ODB [TECH_LEF]"""

import csv
import glob
import os
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    # odb comes with openroad's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

BUDGET = 0.7 * 0.5
BUCKET = 20.0
SAMPLES = 16
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


def fail(message):
    print(f"EM FAIL: {message}")
    sys.exit(1)


def lef_layers(path):
    order = []
    limits = {}
    kinds = {}
    layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
            order.append(layer)
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            # a WIDTH or CUTAREA table form would need its own reading
            if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"unparsed DCCURRENTDENSITY of {layer} in {path}: {line.strip()}")
            limits[layer] = float(words[2])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return order, kinds, limits


def cut_between(order, kinds, lower, upper):
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[low + 1:high] if kinds.get(name) == "CUT"]
    routing = [name for name in order[low + 1:high] if kinds.get(name) == "ROUTING"]
    if len(cuts) != 1 or routing:
        return None
    return cuts[0]


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, item):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[(layer, i, j)].append((box, item))

    def at(self, layer, x, y):
        return [(box, item) for box, item in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def rect_um(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def load_net(block, net, dbu, kinds):
    wires = Index()
    vias = Index()
    pads = []
    pad_outlines = Index()

    # special wires and vias
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                wires.add(shape.getTechLayer().getName(), rect_um(shape, dbu), "wire")
                continue
            definition = shape.getTechVia() or shape.getBlockVia()
            origin_x, origin_y = shape.getViaXY()
            cuts = defaultdict(list)
            for box in definition.getBoxes():
                layer = box.getTechLayer()
                moved = ((box.xMin() + origin_x) / dbu, (box.yMin() + origin_y) / dbu,
                         (box.xMax() + origin_x) / dbu, (box.yMax() + origin_y) / dbu)
                if layer.getType() == "CUT":
                    cuts[layer.getName()].append(moved)
                else:
                    wires.add(layer.getName(), moved, "via metal")
            for cut_layer, boxes in cuts.items():
                outline = rect_um(shape, dbu)
                via = {"layer": cut_layer, "cuts": len(boxes), "name": definition.getName(),
                       "x": origin_x / dbu, "y": origin_y / dbu, "current": 0.0, "rows": 0}
                vias.add(cut_layer, outline, via)

    # pad and macro pins
    for iterm in net.getITerms():
        instance = iterm.getInst()
        master = instance.getMaster()
        if master.isPad():
            pads.append((instance.getName(), rect_um(instance.getBBox(), dbu)))
            pad_outlines.add("pad", rect_um(instance.getBBox(), dbu), instance.getName())
        cuts = defaultdict(list)
        for layer, rect in iterm.getGeometries():
            name = layer.getName()
            if kinds.get(name) == "CUT":
                cuts[name].append(rect_um(rect, dbu))
            else:
                wires.add(name, rect_um(rect, dbu), "pin of " + instance.getName())
        for cut_layer, boxes in cuts.items():
            # pin cuts of one instance are judged as one via per cut
            for box in boxes:
                via = {"layer": cut_layer, "cuts": 1, "name": "pin cut of " + instance.getName(),
                       "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2, "current": 0.0, "rows": 0}
                vias.add(cut_layer, box, via)
    return wires, vias, pads, pad_outlines


def short_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def cross_section(box, x0, y0, x1, y1):
    # current along a segment crosses a shape over its extent across that
    # segment: a pad ring's supply rail is sliced by the i/o fillers into
    # pieces 1 to 5 um long and 18 um wide, and its current runs along them
    if y0 == y1 and x0 != x1:
        return box[3] - box[1]
    if x0 == x1 and y0 != y1:
        return box[2] - box[0]
    return short_side(box)


def segment_width(wires, layer, x0, y0, x1, y1):
    holders = [box for box, kind in wires.at(layer, x0, y0)
               if box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]]
    if holders:
        return max(cross_section(box, x0, y0, x1, y1) for box in holders)

    # a segment from a rail into a cell pin crosses several shapes, so each sample
    # point along it must lie in a shape and the narrowest of those is used
    widths = []
    for step in range(SAMPLES + 1):
        x = x0 + (x1 - x0) * step / SAMPLES
        y = y0 + (y1 - y0) * step / SAMPLES
        boxes = wires.at(layer, x, y)
        if not boxes:
            return None
        widths.append(max(cross_section(box, x0, y0, x1, y1) for box, kind in boxes))
    return min(widths)


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            fail(f"{path} has an unexpected header: {header}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
            except (IndexError, ValueError):
                fail(f"unparsed line {number} of {path}: {row}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def nearest_via(candidates, x0, y0, x1, y1):
    both = [via for box, via in candidates if box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]]
    pool = both or [via for box, via in candidates]
    return min(pool, key=lambda via: (via["x"] - (x0 + x1) / 2) ** 2 + (via["y"] - (y0 + y1) / 2) ** 2)


def check_net(net_name, path, block, dbu, order, kinds, limits):
    net = block.findNet(net_name)
    if net is None or not net.isSpecial():
        fail(f"no special net {net_name} in the database for {path}")
    wires, vias, pads, pad_outlines = load_net(block, net, dbu, kinds)
    rows = read_rows(path)

    # wires and vias inside a pad, corner or i/o filler: the pad connections
    # and the pad ring's own rails
    def at_pad(*points):
        return any(pad_outlines.at("pad", x, y) for x, y in points)

    worst = {}
    worst_pad = {}
    unmatched = []
    segments = 0
    pad_segments = 0
    over = 0
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            if limits.get(layer0) is None or kinds.get(layer0) != "ROUTING":
                fail(f"layer {layer0} in {path} has no DCCURRENTDENSITY in the technology LEF")
            width = segment_width(wires, layer0, x0, y0, x1, y1)
            if width is None:
                unmatched.append(f"{layer0} segment ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
                continue
            allowed = BUDGET * limits[layer0] * width * 1e-3
            ratio = current / allowed
            segments += 1
            if layer0 == order_top(order, kinds) and any(
                    box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3] for name, box in pads):
                pad_segments += 1
            label = f"{layer0} segment ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}) width {width:.3f} um"
            over += ratio >= 1.0
            if ratio > worst.get(layer0, (-1.0, ""))[0]:
                worst[layer0] = (ratio, label, current, allowed)
            if ratio > worst_pad.get(layer0, (-1.0, ""))[0] and at_pad((x0, y0), (x1, y1)):
                worst_pad[layer0] = (ratio, label, current, allowed)
            continue

        cut_layer = cut_between(order, kinds, layer0, layer1)
        if cut_layer is None or cut_layer not in limits:
            fail(f"no single cut layer with a LEF limit between {layer0} and {layer1} in {path}")
        # the two nodes of a via may sit on their own stripes, so the crossing points count too
        candidates = (vias.at(cut_layer, x0, y0) or vias.at(cut_layer, x1, y1)
                      or vias.at(cut_layer, x0, y1) or vias.at(cut_layer, x1, y0))
        if not candidates:
            unmatched.append(f"{layer0}-{layer1} via ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
            continue
        via = nearest_via(candidates, x0, y0, x1, y1)
        via["current"] += current
        via["rows"] += 1

    # a via split over several rows carries their sum
    judged_vias = {id(via): via for key, entries in vias.buckets.items() for box, via in entries if via["rows"]}
    for via in judged_vias.values():
        allowed = BUDGET * limits[via["layer"]] * via["cuts"] * 1e-3
        ratio = via["current"] / allowed
        label = (f"{via['layer']} {via['name']} at ({via['x']:.3f}, {via['y']:.3f}) "
                 f"{via['cuts']} cuts {via['rows']} rows")
        over += ratio >= 1.0
        if ratio > worst.get(via["layer"], (-1.0, ""))[0]:
            worst[via["layer"]] = (ratio, label, via["current"], allowed)
        if ratio > worst_pad.get(via["layer"], (-1.0, ""))[0] and at_pad((via["x"], via["y"])):
            worst_pad[via["layer"]] = (ratio, label, via["current"], allowed)

    print(f"{net_name}: {len(rows)} rows, {segments} wire segments and {len(judged_vias)} vias judged")
    print(f"{net_name}: {pad_segments} {order_top(order, kinds)} segments at {len(pads)} pads judged "
          f"(pad connections), the pad cells' own current is not in the current file")
    for layer in sorted(worst, key=order.index):
        ratio, label, current, allowed = worst[layer]
        print(f"{net_name}:   worst {layer:<9} {100 * ratio:7.2f}% of {1e3 * allowed:.3f} mA "
              f"({1e3 * current:.4f} mA) {label}")
    if worst:
        top = max(worst.values())
        print(f"{net_name}: worst {100 * top[0]:.2f}% of the budget, {top[1]}")
    if unmatched:
        print(f"{net_name}: {len(unmatched)} rows not matched to a database shape, e.g.")
        for text in unmatched[:5]:
            print(f"{net_name}:   {text}")
    print(f"{net_name}: {over} wires and vias at or over the budget")
    summary = (f"{len(rows)} rows, {segments} wire segments and {len(judged_vias)} vias judged, "
               f"{over} at or over the budget, {len(unmatched)} rows not matched to a database shape")
    return worst, over, len(unmatched), segments + len(judged_vias), worst_pad, summary


def order_top(order, kinds):
    return [name for name in order if kinds.get(name) == "ROUTING"][-1]


def report_rows(worst, order):
    lines = []
    for layer in sorted(worst, key=order.index):
        ratio, label, current, allowed = worst[layer]
        lines.append(f"  {layer:<10}{100 * ratio:>8.2f}%{1e3 * current:>10.4f} mA{1e3 * allowed:>9.3f} mA  {label}")
    return lines


def write_report(path, lines, results, order, verdict):
    for net_name, worst, worst_pad, summary in results:
        lines += ["", f"{net_name}: {summary}",
                  f"  {'layer':<10}{'of budget':>9}{'current':>13}{'budget':>12}  worst wire or via"]
        lines += report_rows(worst, order)
        lines += ["  at the pads, inside a pad, corner or i/o filler cell:"]
        lines += report_rows(worst_pad, order) or ["  nothing judged there"]
    lines += ["", verdict]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    arguments = sys.argv[1:]
    report_path = None
    if arguments[:1] == ["--report"] and len(arguments) >= 2:
        report_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) not in (2, 3):
        print(__doc__.strip())
        sys.exit(2)
    folder, odb_path = arguments[0], arguments[1]
    lef_path = arguments[2] if len(arguments) == 3 else TECH_LEF
    if not os.path.isfile(lef_path):
        fail(f"no technology LEF at {lef_path}")
    order, kinds, limits = lef_layers(lef_path)
    if not limits:
        fail(f"no DCCURRENTDENSITY in {lef_path}")
    files = sorted(glob.glob(os.path.join(folder, "ir", "*.current.csv")))
    if not files:
        fail(f"no current files in {os.path.join(folder, 'ir')}")
    if not os.path.isfile(odb_path):
        fail(f"no database at {odb_path}")

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    limits_text = ", ".join(f"{name} {value:g}" for name, value in limits.items())
    print(f"limits: {limits_text} (mA per um or per cut), budget {BUDGET:.2f} of it")
    over = 0
    worst_all = (0.0, "")
    unmatched = 0
    results = []
    for path in files:
        net_name = os.path.basename(path).split(".")[0]
        worst, count, missing, judged, worst_pad, summary = check_net(
            net_name, path, block, dbu, order, kinds, limits)
        if not judged:
            fail(f"nothing judged in {path}")
        unmatched += missing
        over += count
        results.append((net_name, worst, worst_pad, summary))
        for entry in worst.values():
            if entry[0] > worst_all[0]:
                worst_all = (entry[0], f"{net_name} {entry[1]}")

    nets = ", ".join(os.path.basename(path).split(".")[0] for path in files)
    failure = (f"{over} wires and vias at or over 70% of half the LEF limit, "
               f"{unmatched} rows not matched to a database shape, worst at {100 * worst_all[0]:.1f}% of that "
               f"budget, {worst_all[1]}")
    success = (f"EM PASS: every wire and via of {nets} under 70% of half the LEF DC limit, "
               f"worst at {100 * worst_all[0]:.1f}% of that budget, {worst_all[1]}")
    if report_path:
        header = [
            "Electromigration of the supply grid at the workload",
            "",
            f"database  {odb_path}",
            f"currents  {', '.join(files)}",
            f"limits    {limits_text} (mA per um of width or per cut, {lef_path})",
            f"budget    70% of half the LEF DC limit, {BUDGET:.2f} of it; each row gives the worst wire "
            f"or via of a layer in percent of its budget",
        ]
        write_report(report_path, header, results, order,
                     "EM FAIL: " + failure if over or unmatched else success)
    if over or unmatched:
        fail(failure)
    print(success)


if __name__ == "__main__":
    main()
