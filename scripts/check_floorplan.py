#!/usr/bin/env python3
"""Usage: scripts/check_floorplan.py PLACED.odb [flow/config.mk]"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # odb comes with openroad's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = (52.0, 54.0)
# a placed database has no clock tree and no repair buffers yet; they
# raised the cells and macros by a factor of 1.078 from placement to the
# routed database in run 014, so a placed database is held to the band
# divided by that
PLACED_GROWTH = 1.078
NOTCH_SHARE = (0.18, 0.22)
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_CHAINS = 8

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(a, b, margin=0.0):
    """True when box a reaches more than margin into box b on both axes."""
    return (min(a[2], b[2]) - max(a[0], b[0]) > margin) and (min(a[3], b[3]) - max(a[1], b[1]) > margin)


def wire_in(wire, area, dbu):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if inside(box_um(shape.shape, dbu), area):
                return True
    return False


def main():
    odb_path = sys.argv[1]
    config = settings(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()

    die = [float(v) for v in config["DIE_AREA"].split()]
    core = [float(v) for v in config["CORE_AREA"].split()]
    notch = [float(v) for v in config["DSA_NOTCH_AREA"].split()]
    check(box_um(block.getDieArea(), dbu) == die, "die area differs from DIE_AREA")
    check(box_um(block.getCoreArea(), dbu) == core, "core area differs from CORE_AREA")

    # outline: the notch is the southeast corner of the core, about a fifth of it
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    check(notch[2] == core[2] and notch[1] == core[1], "the notch is not the southeast corner of the core")
    share = notch_area / core_area
    check(NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1], f"the notch is {100 * share:.1f}% of the core")
    l_area = core_area - notch_area

    # cells: none in the notch, utilization over the l
    cell_area = 0.0
    macros = {}
    pads = {}
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        box = box_um(inst.getBBox(), dbu)
        if master.isBlock():
            macros[name] = inst
        elif master.getName().startswith("sg13g2_IOPad"):
            pads[name] = inst
            continue
        elif master.getType().startswith("PAD") or master.getType().startswith("COVER"):
            continue
        elif master.getName().startswith("sg13g2_sdf"):
            scan_flops.append(inst)
        if master.getType() != "CORE_SPACER":
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
        check(not inside(box, notch), f"{name} lies in the notch")
    utilization = 100.0 * cell_area / l_area
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
    if routed:
        band = UTILIZATION_BAND
    else:
        band = tuple(round(limit / PLACED_GROWTH, 1) for limit in UTILIZATION_BAND)
    check(band[0] <= utilization <= band[1],
          f"utilization over the l is {utilization:.1f}%, outside {band} for a "
          f"{'routed' if routed else 'placed'} database")

    # no signal wire anywhere in the notch, no supply wire more than half a
    # rail into it (the rail on its top edge also feeds the row above)
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and wire_in(wire, notch, dbu):
            check(False, f"net {net.getName()} is routed into the notch")
        for special in net.getSWires():
            for shape in special.getWires():
                if inside(box_um(shape, dbu), notch, margin=0.5):
                    layer = "a via" if shape.isVia() else shape.getTechLayer().getName()
                    check(False, f"{net.getName()} strap on {layer} in the notch")
                    break

    # signal layers
    check(config.get("MAX_ROUTING_LAYER") == "Metal5", "MAX_ROUTING_LAYER is not Metal5")
    check(config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, "MIN_ROUTING_LAYER is not a signal layer")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                check(False, f"signal net {net.getName()} uses {layer.getName()}")
                break

    # pads by edge
    edges = {}
    for name, inst in pads.items():
        box = box_um(inst.getBBox(), dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"w": centre[0] - die[0], "e": die[2] - centre[0], "s": centre[1] - die[1], "n": die[3] - centre[1]}
        edge = min(distances, key=distances.get)
        pad_pin = inst.findITerm("pad")
        port = pad_pin.getNet().getName() if pad_pin is not None and pad_pin.getNet() is not None else name
        position = centre[1] if edge in "we" else centre[0]
        edges.setdefault(edge, []).append((position, port, name))
    for edge in edges:
        edges[edge].sort()

    # the supply pads break the kit's rules where they abut another pad, so
    # an io filler must stand between them
    supply_masters = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
    for edge, row in edges.items():
        spans = []
        for _, _, name in row:
            box = box_um(pads[name].getBBox(), dbu)
            spans.append((box[1], box[3]) if edge in "we" else (box[0], box[2]))
        for (low, high), (next_low, _), (_, _, name), (_, _, next_name) in zip(spans, spans[1:], row, row[1:]):
            supplies = [n for n in (name, next_name) if pads[n].getMaster().getName() in supply_masters]
            check(not supplies or next_low - high >= 1.0, f"{name} and {next_name} abut without a filler")

    def ports_on(edge):
        return [port for _, port, _ in edges.get(edge, [])]

    for _, port, name in sum(edges.values(), []):
        edge = next(e for e in edges if any(n == name for _, _, n in edges[e]))
        if port.startswith("lnk_"):
            check(edge == "w", f"{port} is on edge {edge}, not west")
        elif port.startswith("hst_"):
            check(edge in "ne", f"{port} is on edge {edge}, not north or east")
        elif port in ("clk", "rst_n", "irq", "test_mode", "scan_en") or port.startswith("spi_"):
            check(edge == "s", f"{port} is on edge {edge}, not south")
    for edge in "nesw":
        names = [name for _, _, name in edges.get(edge, [])]
        for supply in ("vdd", "vss", "iovdd", "iovss"):
            check(any(re.search(rf"u_pad_{supply}_{edge}\d*$", n) for n in names),
                  f"no {supply} pad on edge {edge}")

    # the forwarded clocks sit in the middle of their buses
    link = [p for p in ports_on("w") if p.startswith("lnk_")]
    if check("lnk_clk" in link, "lnk_clk pad not found"):
        middle = link.index("lnk_clk")
        check(abs(middle - (len(link) - 1) / 2) <= 1, f"lnk_clk is pad {middle} of {len(link)} on the link bus")
    host = [p for p in ports_on("n") if p.startswith("hst_")] + \
        [p for p in reversed(ports_on("e")) if p.startswith("hst_")]
    if check("hst_clk" in host, "hst_clk pad not found"):
        middle = host.index("hst_clk")
        check(abs(middle - (len(host) - 1) / 2) <= 1, f"hst_clk is pad {middle} of {len(host)} on the host bus")

    # macros: banks 0 to 3 in the west arm, 4 to 7 above the notch, pairs
    # facing across a pin channel, bitmaps upright
    check(len(macros) == 10, f"{len(macros)} macros, not 10")
    for name, inst in macros.items():
        box = box_um(inst.getBBox(), dbu)
        orient = inst.getOrient()
        bank = re.search(r"u_bank(\d+)", name)
        if bank:
            index = int(bank.group(1))
            expected = "MX" if index % 2 == 0 else "R0"
            check(orient == expected, f"{name} is {orient}, not {expected}")
            if index < 4:
                check(box[2] <= notch[0] and box[1] < notch[3], f"{name} is not in the west arm")
            else:
                check(box[1] >= notch[3] and box[0] >= notch[0] - 1.0, f"{name} is not above the notch")
        else:
            check(orient == "R0", f"{name} is {orient}, not R0")

    # scan: eight chains from lnk_data[7:0] once the flops are stitched
    # the hold repair puts buffers and delay cells between a pad and its head
    if scan_flops:
        heads = 0
        for bit in range(SCAN_CHAINS):
            pad = pads.get(f"u_pad_lnk_data_{bit}")
            nets = [pad.findITerm("p2c").getNet()] if pad is not None else []
            found = False
            for _ in range(16):
                nets = [net for net in nets if net is not None]
                if not nets:
                    break
                if any(i.getMTerm().getName() == "SCD" for net in nets for i in net.getITerms()):
                    found = True
                    break
                nets = [o.getNet() for net in nets for i in net.getITerms() if i.isInputSignal()
                        and re.match(r"sg13g2_(buf|dlygate)", i.getInst().getMaster().getName())
                        for o in i.getInst().getITerms() if o.isOutputSignal()]
            heads += found
        check(heads == SCAN_CHAINS, f"{heads} scan chains start on lnk_data, not {SCAN_CHAINS}")
        unstitched = [f.getName() for f in scan_flops if f.findITerm("SCD").getNet() is None]
        check(not unstitched, f"{len(unstitched)} scan flops are not stitched")
        scan_note = f"{len(scan_flops)} scan flops, {heads} chains"
    else:
        scan_note = "no scan flops yet, chains not checked"

    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, notch {notch[2] - notch[0]:.2f} x "
          f"{notch[3] - notch[1]:.2f} um ({100 * share:.1f}%), l {l_area:.0f} um2")
    print(f"cells and macros {cell_area:.0f} um2, utilization over the l {utilization:.1f}% "
          f"({'routed' if routed else 'placed'}, band {band[0]}% to {band[1]}%, target {UTILIZATION_TARGET}%)")
    print(f"pads: " + ", ".join(f"{e} {len(edges.get(e, []))}" for e in "nesw") + f"; {scan_note}")
    for message in failures:
        print(f"FAIL {message}")
    print(f"{len(failures)} floorplan checks failed" if failures else "floorplan checks passed")
    sys.exit(1 if failures else 0)


main()
