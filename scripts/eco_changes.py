"""Macro input pins whose logic a patch changed, from two synthesized netlists.

For every input pin of every macro the script collects the sources of its
combinational fan-in: flip-flop, latch and clock gate outputs, pad outputs
and constants. A pin whose sources differ between the release netlist and
the patched one is listed with the sources that the patch added. The eco
accepts only pins that gained a test pin (scan_en or test_mode) and nothing
else, and stops on any other difference.

    python3 scripts/eco_changes.py RELEASE.v PATCHED.v OUTPUT.txt
"""
import re
import sys

OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SOURCE_CELLS = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp|IOPad|tie)")
MACROS = re.compile(r"^RM_IHPSG13_")
TEST_PADS = {"u_pad_scan_en": "scan_en", "u_pad_test_mode": "test_mode"}


def name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[name(left)] = name(right)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_changes: cannot read the statement '{statement[:80]}' of {path}")
        master, instance, ports = match.group(1), name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", ports, flags=re.S):
            pins[pin] = name(net) if net.strip() else None
        cells[instance] = (master, pins)
    return cells, aliases


def drivers(cells, aliases):
    driven = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                driven[net] = (instance, pin)
    return driven


def sources(net, cells, aliases, driven, seen):
    while net in aliases and net not in driven:
        net = aliases[net]
    if re.match(r"^\d+'[bh]", net):
        return {"const " + net}
    if net not in driven:
        return {"port " + net}
    instance, pin = driven[net]
    master = cells[instance][0]
    if master.startswith("sg13g2_tie"):
        return {f"{master}/{pin}"}
    if SOURCE_CELLS.match(master) or MACROS.match(master):
        return {f"{instance}/{pin}"}
    if instance in seen:
        return set()
    seen.add(instance)
    found = set()
    for input_pin, input_net in cells[instance][1].items():
        if input_pin in OUTPUTS or input_net is None:
            continue
        found |= sources(input_net, cells, aliases, driven, seen)
    return found


def macro_pins(path):
    cells, aliases = read_netlist(path)
    driven = drivers(cells, aliases)
    result = {}
    for instance, (master, pins) in cells.items():
        if not MACROS.match(master):
            continue
        for pin, net in pins.items():
            if net is None or pin.startswith(("A_DOUT", "B_DOUT")):
                continue
            bits = [net]
            if net.startswith("{"):
                bits = [name(bit) for bit in net.strip("{} ").split(",")]
            for index, bit in enumerate(reversed(bits)):
                key = (instance, pin if len(bits) == 1 else f"{pin}[{index}]")
                result[key] = sources(bit, cells, aliases, driven, set())
    return result


def main():
    release = macro_pins(sys.argv[1])
    patched = macro_pins(sys.argv[2])
    if set(release) != set(patched):
        sys.exit("eco_changes: the two netlists have different macro pins")
    changes = []
    failed = False
    for key in sorted(release):
        added = patched[key] - release[key]
        removed = release[key] - patched[key]
        if not added and not removed:
            continue
        tests = {TEST_PADS.get(source.split("/")[0]) for source in added}
        if removed or None in tests or len(tests) != 1:
            print(f"eco_changes: {key[0]}/{key[1]} changed in a way the eco does not make: "
                  f"added {sorted(added)}, removed {sorted(removed)}")
            failed = True
            continue
        changes.append(f"{key[0]} {key[1]} {tests.pop()}")
    if failed:
        sys.exit(1)
    if not changes:
        sys.exit("eco_changes: the patch changes no macro pin")
    with open(sys.argv[3], "w") as output:
        output.write("\n".join(changes) + "\n")
    print(f"eco_changes: {len(changes)} macro pins gain a test pin")


if __name__ == "__main__":
    main()
