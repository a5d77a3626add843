#!/usr/bin/env python3
"""Check the core clock's insertion delay from the clk pad and the trunk rule.

Usage: scripts/check_clock.py ROUTED.odb [SLOW.spef]

Without a SPEF the routed wires are extracted with the platform's rules at
nominal RC, which reads faster than the slow corner's maximum RC; the
sign-off run's slow SPEF gives the figure that counts.
"""

import os
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # odb comes with openroad's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "4", *sys.argv])

INSERTION_LIMIT_NS = 3.5
TRUNK_RULE = "clock_trunk"
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
# the router narrows a rule's wire where it meets a pin
TAPER_UM = 10.0

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
LIBRARIES = [f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             f"{PLATFORM}/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
             "build/flow/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"]

failures = []


def trunk_nets(block):
    """Every net of the tree from the clk pad that drives a buffer."""
    start = block.findInst("u_pad_clk").findITerm("p2c").getNet()
    queue = [start]
    trunk = []
    while queue:
        net = queue.pop(0)
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and BUFFER.match(iterm.getInst().getMaster().getName())]
        if buffers:
            trunk.append(net)
        for inst in buffers:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet():
                    queue.append(iterm.getNet())
    return trunk


def near_pin(box, pins, dbu):
    reach = TAPER_UM * dbu
    return any(box.xMin() - reach <= pin.xMax() and pin.xMin() <= box.xMax() + reach
               and box.yMin() - reach <= pin.yMax() and pin.yMin() <= box.yMax() + reach for pin in pins)


def narrow_length(net, rule, dbu):
    """Length of routed wire narrower than the rule, away from the pins."""
    wire = net.getWire()
    if wire is None:
        return None
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    narrow = 0.0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer()
            width = rule.getLayerRule(layer).getWidth() if rule.getLayerRule(layer) else layer.getWidth()
            short_side = min(box.getDX(), box.getDY())
            long_side = max(box.getDX(), box.getDY()) / dbu
            if short_side < width and not near_pin(box.getBox(), pins, dbu):
                narrow += long_side
    return narrow


def check_trunk(block):
    dbu = block.getDefUnits()
    rule = block.findNonDefaultRule(TRUNK_RULE)
    if rule is None:
        failures.append(f"no non-default rule {TRUNK_RULE}")
        return
    for layer in ["Metal2", "Metal3", "Metal4", "Metal5"]:
        tech_layer = block.getTech().findLayer(layer)
        layer_rule = rule.getLayerRule(tech_layer)
        if layer_rule is None or layer_rule.getWidth() < 2 * tech_layer.getWidth() \
                or layer_rule.getSpacing() < 2 * tech_layer.getSpacing():
            failures.append(f"{TRUNK_RULE} is not double width and spacing on {layer}")
    nets = trunk_nets(block)
    if not nets:
        failures.append("no trunk found from u_pad_clk")
    for net in nets:
        assigned = net.getNonDefaultRule()
        if assigned is None or assigned.getName() != TRUNK_RULE:
            failures.append(f"trunk net {net.getName()} has no {TRUNK_RULE} rule")
            continue
        narrow = narrow_length(net, rule, dbu)
        if narrow is None:
            failures.append(f"trunk net {net.getName()} is not routed")
        elif narrow > 0:
            failures.append(f"trunk net {net.getName()} has {narrow:.1f} um of narrow wire")
    print(f"trunk nets: {len(nets)} from u_pad_clk under {TRUNK_RULE}")


def check_insertion(design, spef):
    commands = [*(f"read_liberty {library}" for library in LIBRARIES),
                "set dsa_mode func", "source flow/sdc/dsa_chip.sdc", "set_propagated_clock [all_clocks]"]
    if not spef:
        # the extraction reaches the timer only through a spef
        spef = "build/check_clock.spef"
        commands += [f"extract_parasitics -ext_model_file {PLATFORM}/IHP_rcx_patterns.rules",
                     f"write_spef {spef}"]
    commands.append(f"read_spef {spef}")
    for command in commands:
        design.evalTclString(command)
    report = design.evalTclString("sta::redirect_string_begin; "
                                  "report_clock_latency -clocks core_clk -digits 3; "
                                  "sta::redirect_string_end")
    # every register and macro takes the rising edge
    rising = report.split("fall -> fall")[0]
    totals = [float(value) for value in re.findall(r"^\s*[\d.]+\s+([\d.]+)\s+latency$", rising, re.M)]
    if not totals:
        print(report)
        failures.append("no latency total in report_clock_latency")
        return
    insertion = max(totals)
    print(f"insertion delay from the clk pad, slow corner: {insertion:.3f} ns (limit {INSERTION_LIMIT_NS})")
    if insertion > INSERTION_LIMIT_NS:
        failures.append(f"insertion delay {insertion:.3f} ns over {INSERTION_LIMIT_NS} ns")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    check_trunk(design.getBlock())
    check_insertion(design, sys.argv[2] if len(sys.argv) > 2 else None)
    if failures:
        for failure in failures[:20]:
            print(failure)
        sys.exit(f"CLOCK FAIL: {len(failures)} problems")
    print("CLOCK PASS")


if __name__ == "__main__":
    main()
