"""Functional patch of a routed database from a new synthesis.

Reads the connectivity of the routed database and of the new synthesis
(flow/scripts/eco_dump.tcl) and the cells' Liberty functions. Every net of
both gets a structural key: a flip-flop, macro, pad or clock gate output is a
leaf named after its cell (register names match between the two), a buffer
is transparent, and any other cell is its Liberty function over its input
keys. An input of a sequential cell, macro or pad whose key differs between
the two is a changed endpoint. Its new cone is copied back to the first nets
whose keys the database already has, and the endpoint is moved to the copy.

Writes a Tcl patch for flow/scripts/eco2.tcl and a summary. A random
simulation of both netlists with the patch applied must agree at every
endpoint. ABC then proves the patched netlist equal to the synthesis at
every endpoint. Random values miss a difference that needs a rare case (a
status word behind a header that closes its slot, say), so a net can be
matched to an old net that differs from it there; each counterexample of
the proof, with patterns around it, joins the simulation and the patch is
made again, until the proof holds.

Usage: eco_patch.py DATABASE_DUMP SYNTHESIS_DUMP LIBERTY PATCH_TCL SUMMARY
"""
import re
import subprocess
import sys
import zlib
from pathlib import Path
from collections import defaultdict

import numpy as np

WORDS = 1024
RARE = 64
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
# the scan output muxes are kit cells of the rtl, whose scan input the flow
# stitches to a chain's last register: they are leaves here, and that input
# is no endpoint
SCAN_MUX = re.compile(r"u_scan_mux_\d+\.u_cell$")
SCAN_MUX_MASTER = "scan_output_mux"
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
ANONYMOUS = re.compile(r"^_\d+_$")
PREFIX = "eco2"
# counterexamples of the proof, each a block of patterns in every simulation
BLOCK_WORDS = 16
PROOF_ROUNDS = 24
counterexamples = []


def read_liberty(path):
    """Combinational cells with their output functions, and the sequential ones."""
    cells = {}
    sequential = set()
    cell = pin = None
    direction = {}
    for line in open(path):
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"inputs": [], "outputs": {}}
            continue
        if cell is None:
            continue
        if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
            sequential.add(cell)
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)', line)
        if match and pin:
            direction[(cell, pin)] = match.group(1)
            if match.group(1) == "input":
                cells[cell]["inputs"].append(pin)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', line)
        if match and pin:
            cells[cell]["outputs"][pin] = match.group(1)
    for name in sequential:
        cells.pop(name, None)
    for name in list(cells):
        if any(re.search(r"\bI?QN?\b", f) for f in cells[name]["outputs"].values()):
            sequential.add(name)
            cells.pop(name)
    return cells, sequential


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() == "1":
        return "ONES"
    if text.strip() == "0":
        return "ZEROS"
    return text


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        inst = None
        for line in open(path):
            parts = line.split()
            if parts[0] == "I":
                inst = parts[1]
                self.master[inst] = SCAN_MUX_MASTER if SCAN_MUX.search(inst) else parts[2]
                self.place[inst] = (int(parts[3]), int(parts[4]), parts[5])
            elif parts[0] == "P":
                pin, io, net = parts[1], parts[2], parts[3]
                self.pins[inst].append((pin, io, net))
                if io == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            elif parts[0] == "B":
                name, io, net = parts[1], parts[2], parts[3]
                self.ports[name] = (io, net)
                if io == "INPUT":
                    self.driver[net] = ("<port>", name)
                else:
                    self.loads[net].append(("<port>", name))

    def pin_net(self, inst, pin):
        for name, io, net in self.pins[inst]:
            if name == pin:
                return net
        return None


class Candidates(tuple):
    """Nets of the database that all carry a wanted value, such as a net and
    the nets of its buffer tree; one is chosen once the user's place is known."""


class Names:
    def __init__(self, leaf_name):
        self.leaf_name = leaf_name


class Keys:
    """Structural keys of a netlist's nets, interned as integers."""

    table = {}

    def __init__(self, netlist, cells, leaf_name):
        self.netlist = netlist
        self.cells = cells
        self.key = {}
        self.leaf_name = leaf_name
        for net in list(netlist.driver) + list(netlist.loads):
            self.net_key(net)

    @classmethod
    def intern(cls, item):
        if item not in cls.table:
            cls.table[item] = len(cls.table)
        return cls.table[item]

    def net_key(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.key:
                stack.pop()
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                self.key[net] = self.intern(("undriven", net))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "<port>":
                self.key[net] = self.intern(("port", pin))
                stack.pop()
                continue
            master = self.netlist.master[inst]
            if master not in self.cells:
                self.key[net] = self.intern(("leaf", self.leaf_name[inst], pin))
                stack.pop()
                continue
            cell = self.cells[master]
            inputs = {name: n for name, io, n in self.netlist.pins[inst] if io != "OUTPUT"}
            waiting = [inputs[name] for name in cell["inputs"] if name in inputs and inputs[name] not in self.key]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell["outputs"][pin]
            if function == "A" and list(inputs) == ["A"]:
                self.key[net] = self.key[inputs["A"]]
            else:
                keys = tuple((name, self.key[inputs[name]]) for name in cell["inputs"] if name in inputs)
                self.key[net] = self.intern(("cell", function, keys))
            stack.pop()


def aliases(netlist, cells, inst):
    """Names of a register: its cell without the synthesis suffix, and its Q net.

    Synthesis merges equal registers and keeps either name, and it may leave
    a register's cell unnamed, but the Q net keeps its name.
    """
    names = []
    base = re.sub(r"_clone\d+$", "", inst.split("$")[0])
    if not ANONYMOUS.match(base):
        names.append(base)
    for pin, io, net in netlist.pins[inst]:
        if pin == "Q" and io == "OUTPUT" and not ANONYMOUS.match(net) and not re.match(r"^net\d+$", net):
            names.append(net)
    return names or [inst]


def leaf_names(synthesis, database, cells):
    """One name for each cell that is not combinational, shared by both netlists."""
    synthesis_names = {}
    by_alias = {}
    for inst, master in synthesis.master.items():
        if master in cells:
            continue
        names = aliases(synthesis, cells, inst)
        synthesis_names[inst] = names[0]
        for name in names:
            by_alias[name] = names[0]
    database_names = {}
    for inst, master in database.master.items():
        if master in cells:
            continue
        names = aliases(database, cells, inst)
        found = [by_alias[name] for name in names if name in by_alias]
        database_names[inst] = found[0] if found else "database:" + names[0]
    return synthesis_names, database_names


def endpoints(netlist, cells):
    """Inputs of every cell that is not combinational, by cell and pin; a pad's
    own terminal on a port is not one."""
    port_nets = {net for io, net in netlist.ports.values()}
    found = {}
    for inst, master in netlist.master.items():
        if master in cells:
            continue
        for pin, io, net in netlist.pins[inst]:
            if io != "OUTPUT" and net not in port_nets and not (master == SCAN_MUX_MASTER and pin == "A1"):
                found[(inst, pin)] = net
    return found


def simulate(netlist, cells, leaf_name, extra=None):
    """Random values of every net, leaves seeded by their names."""
    values = {}
    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(WORDS, dtype=np.uint64)

    def leaf(name):
        generator = np.random.default_rng(zlib.crc32(name.encode()))
        value = generator.integers(0, 2**63, WORDS, dtype=np.uint64) ^ (
            generator.integers(0, 2, WORDS, dtype=np.uint64) << np.uint64(63))
        # a counterexample's block holds its values with one bit in 32 flipped
        for number, counterexample in enumerate(counterexamples):
            if name not in counterexample:
                continue
            block = slice(WORDS - (number + 1) * BLOCK_WORDS, WORDS - number * BLOCK_WORDS)
            flips = ones[block].copy()
            for _ in range(5):
                flips &= generator.integers(0, 2**63, BLOCK_WORDS, dtype=np.uint64) << np.uint64(1)
            value[block] = (ones[block] if counterexample[name] else zeros[block]) ^ flips
        return value

    order = []
    pending = {}
    users = defaultdict(list)
    for inst, master in netlist.master.items():
        if master in cells:
            inputs = [net for pin, io, net in netlist.pins[inst] if io != "OUTPUT"]
            pending[inst] = len(inputs)
            for net in inputs:
                users[net].append(inst)
    ready = []

    def settle(net, value):
        values[net] = value
        for inst in users.get(net, []):
            pending[inst] -= 1
            if pending[inst] == 0:
                ready.append(inst)

    for net, (inst, pin) in netlist.driver.items():
        if inst == "<port>":
            settle(net, leaf("port:" + pin))
        elif netlist.master[inst] not in cells:
            name = leaf_name[inst]
            if pin.endswith("_N") or pin == "QN":
                settle(net, ~leaf(name + "/" + pin[:-2] if pin.endswith("_N") else name + "/Q"))
            else:
                settle(net, leaf(name + "/" + pin))
    for net in set(netlist.loads) - set(netlist.driver):
        settle(net, leaf("undriven:" + net))
    ready.extend(inst for inst, count in pending.items() if count == 0)
    while ready:
        inst = ready.pop()
        order.append(inst)
        cell = cells[netlist.master[inst]]
        scope = {"ONES": ones, "ZEROS": zeros}
        for pin, io, net in netlist.pins[inst]:
            if io != "OUTPUT":
                scope[pin] = values[net]
        for pin, io, net in netlist.pins[inst]:
            if io == "OUTPUT":
                settle(net, eval(python_function(cell["outputs"][pin]), {}, scope) & ones)
    unsettled = [inst for inst, count in pending.items() if count > 0]
    if unsettled:
        raise SystemExit(f"eco_patch: {len(unsettled)} cells in a loop or on undriven inputs, as {unsettled[:3]}")
    return values


truth_tables = {}


def truth_table(cell, pin):
    """Rows of a cell output's on-set, over the cell's inputs in order."""
    key = (tuple(cell["inputs"]), cell["outputs"][pin])
    if key not in truth_tables:
        inputs = cell["inputs"]
        rows = []
        for row in range(2 ** len(inputs)):
            scope = {name: (row >> (len(inputs) - 1 - index)) & 1 for index, name in enumerate(inputs)}
            scope.update(ONES=1, ZEROS=0)
            if eval(python_function(cell["outputs"][pin]), {}, scope) & 1:
                rows.append(format(row, f"0{len(inputs)}b") if inputs else "")
        truth_tables[key] = rows
    return truth_tables[key]


def write_blif(netlist, cells, leaf_name, outputs, names):
    """The netlist's logic between its leaves, named by their simulation
    seeds, and the given outputs; names maps both to short BLIF names."""
    def short(key, prefix):
        if key not in names:
            names[key] = f"{prefix}{len(names)}"
        return names[key]

    net_name = {}
    lines = []
    leaves = set()
    for net, (inst, pin) in netlist.driver.items():
        if inst == "<port>":
            seed, invert = "port:" + pin, False
        elif netlist.master[inst] not in cells:
            name = leaf_name[inst]
            if pin.endswith("_N"):
                seed, invert = name + "/" + pin[:-2], True
            elif pin == "QN":
                seed, invert = name + "/Q", True
            else:
                seed, invert = name + "/" + pin, False
        else:
            continue
        leaves.add(short(seed, "i"))
        net_name[net] = f"n{len(net_name)}"
        lines.append(f".names {short(seed, 'i')} {net_name[net]}\n{'0' if invert else '1'} 1")
    for net in set(netlist.loads) - set(netlist.driver):
        seed = "undriven:" + net
        leaves.add(short(seed, "i"))
        net_name[net] = f"n{len(net_name)}"
        lines.append(f".names {short(seed, 'i')} {net_name[net]}\n1 1")
    for inst, master in netlist.master.items():
        if master not in cells:
            continue
        cell = cells[master]
        connected = {pin: net for pin, io, net in netlist.pins[inst]}
        for pin, io, net in netlist.pins[inst]:
            if io != "OUTPUT":
                continue
            for other in cell["inputs"]:
                if connected.get(other) is not None and connected[other] not in net_name:
                    net_name[connected[other]] = f"n{len(net_name)}"
            if net not in net_name:
                net_name[net] = f"n{len(net_name)}"
            inputs = " ".join(net_name[connected[other]] for other in cell["inputs"])
            rows = truth_table(cell, pin)
            body = "\n".join(f"{row} 1" if row else "1" for row in rows)
            lines.append(f".names {inputs} {net_name[net]}" + (f"\n{body}" if rows else ""))
    ports = [(short(key, "o"), net_name[net]) for key, net in outputs]
    for port, net in ports:
        lines.append(f".names {net} {port}\n1 1")
    return leaves, ports, lines


def save_blif(path, leaves, ports, lines):
    with open(path, "w") as blif:
        blif.write(".model logic\n")
        blif.write(".inputs " + " ".join(sorted(leaves)) + "\n")
        blif.write(".outputs " + " ".join(port for port, net in ports) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")


def prove(folder, synthesis, patched, cells, synthesis_names, patched_names, outputs):
    """ABC's proof that the patched netlist equals the synthesis at every
    endpoint; returns a counterexample by leaf seed, or None."""
    folder.mkdir(parents=True, exist_ok=True)
    names = {}
    first = write_blif(synthesis, cells, synthesis_names,
                       [(key, synthesis_net) for key, synthesis_net, patched_net in outputs], names)
    second = write_blif(patched, cells, patched_names,
                        [(key, patched_net) for key, synthesis_net, patched_net in outputs], names)
    leaves = first[0] | second[0]
    save_blif(folder / "synthesis.blif", leaves, first[1], first[2])
    save_blif(folder / "patched.blif", leaves, second[1], second[2])
    counterexample = folder / "counterexample.txt"
    counterexample.unlink(missing_ok=True)
    result = subprocess.run(["yosys-abc", "-c", f"miter {folder / 'synthesis.blif'} {folder / 'patched.blif'}; "
                             f"iprove; write_cex -n {counterexample}"],
                            capture_output=True, text=True, timeout=3600)
    (folder / "abc.log").write_text(result.stdout + result.stderr)
    if re.search(r"^UNSATISFIABLE", result.stdout, re.M):
        return None
    if not re.search(r"^SATISFIABLE", result.stdout, re.M) or not counterexample.exists():
        raise SystemExit(f"eco_patch: the proof neither held nor gave a counterexample, see {folder / 'abc.log'}")
    by_short = {value: key for key, value in names.items()}
    found = {}
    for token in counterexample.read_text().split():
        match = re.fullmatch(r"(i\d+)@0=([01])", token)
        if match and match[1] in by_short:
            found[by_short[match[1]]] = int(match[2])
    if not found:
        raise SystemExit(f"eco_patch: counterexample without leaf values, see {counterexample}")
    return found


def main():
    proof_folder = Path(sys.argv[4]).parent / "proof"
    for round_number in range(PROOF_ROUNDS):
        if make_patch(proof_folder / f"round{round_number}"):
            return
        print(f"eco_patch: proof round {round_number} found a counterexample; "
              f"{len(counterexamples)} now in the simulation")
    raise SystemExit(f"eco_patch: the proof still fails after {PROOF_ROUNDS} rounds")


def make_patch(proof_folder):
    database_dump, synthesis_dump, liberty, patch_path, summary_path = sys.argv[1:6]
    cells, sequential = read_liberty(liberty)
    database = Netlist(database_dump)
    synthesis = Netlist(synthesis_dump)
    synthesis_names, database_names = leaf_names(synthesis, database, cells)
    database_keys = Names(database_names)
    synthesis_keys = Names(synthesis_names)
    database_values = simulate(database, cells, database_names)
    synthesis_values = simulate(synthesis, cells, synthesis_names)

    # cells that are not combinational, matched by leaf name; clock gate
    # clones of the tree follow their original
    database_by_leaf = defaultdict(list)
    for inst, name in database_keys.leaf_name.items():
        database_by_leaf[name].append(inst)
        clone = re.match(r"^(.*)_clone\d+$", inst)
        if clone:
            database_by_leaf[clone.group(1)].append(inst)
    synthesis_leaves = set(synthesis_keys.leaf_name.values())
    missing = sorted(name for name, insts in database_by_leaf.items()
                     if name not in synthesis_leaves and not any(
                         database.master[i].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna",
                                                        "sg13g2_tie", "sg13g2_dllrq", "sg13g2_Filler",
                                                        "sg13g2_Corner", "sg13g2_IOPadIOVdd",
                                                        "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd",
                                                        "sg13g2_IOPadVss", "bondpad"))
                         or re.search(r"_clone\d+$", i) for i in insts))
    added = sorted(inst for inst, name in synthesis_keys.leaf_name.items() if name not in database_by_leaf)
    unplaceable = [inst for inst in added if synthesis.master[inst] not in SCAN_TWIN]
    if missing or unplaceable:
        raise SystemExit("eco_patch: registers or macros differ, which this patch cannot place:\n"
                         f"  only in the database: {missing[:20]}\n  only in the synthesis: {unplaceable[:20]}")

    # nets of the database by their values; a net that is rarely 0 or rarely 1
    # is left out, since its values tell little
    def active(values):
        ones = int(np.unpackbits(values.view(np.uint8)).sum())
        return RARE <= ones <= WORDS * 64 - RARE

    def fingerprint(values):
        return values.tobytes()

    index = defaultdict(list)
    inverse = defaultdict(list)
    for net, values in database_values.items():
        if active(values):
            index[fingerprint(values)].append(net)
            inverse[fingerprint(~values)].append(net)
    changed = []
    for (inst, pin), net in sorted(endpoints(synthesis, cells).items()):
        name = synthesis_keys.leaf_name[inst]
        for target in database_by_leaf[name]:
            old = database.pin_net(target, pin)
            if old is None:
                if re.search(r"_clone\d+$", target):
                    continue
                raise SystemExit(f"eco_patch: {target}/{pin} is not connected in the database")
            if not np.array_equal(database_values[old], synthesis_values[net]):
                if pin in CLOCK_PINS:
                    raise SystemExit(f"eco_patch: the clock of {target}/{pin} changed, which this patch cannot do")
                changed.append((target, pin, net, old))

    # the new cones, down to nets that the database has
    new_cells = []
    made = {}
    counter = [0]

    def database_net(net):
        values = synthesis_values[net]
        if not active(values):
            return None
        found = index.get(fingerprint(values))
        if found:
            return Candidates(sorted(found))
        return None

    def build(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in made:
                stack.pop()
                continue
            found = database_net(net)
            if found is not None:
                made[net] = found
                stack.pop()
                continue
            values = synthesis_values[net]
            if active(values) and fingerprint(values) in inverse:
                source = Candidates(sorted(inverse[fingerprint(values)]))
                counter[0] += 1
                name = f"{PREFIX}_{counter[0]}"
                new_cells.append((name, "sg13g2_inv_1", [("A", source)], "Y", f"{name}_Y"))
                made[net] = f"{name}_Y"
                stack.pop()
                continue
            inst, pin = synthesis.driver[net]
            if inst == "<port>" or synthesis.master[inst] not in cells:
                raise SystemExit(f"eco_patch: {net} is a leaf that the database lacks")
            inputs = [(p, n) for p, io, n in synthesis.pins[inst] if io != "OUTPUT"]
            master = synthesis.master[inst]
            if cells[master]["outputs"].get(pin) == "A" and len(inputs) == 1:
                if inputs[0][1] in made:
                    made[net] = made[inputs[0][1]]
                    stack.pop()
                else:
                    stack.append(inputs[0][1])
                continue
            waiting = [n for p, n in inputs if n not in made]
            if waiting:
                stack.extend(waiting)
                continue
            counter[0] += 1
            name = f"{PREFIX}_{counter[0]}"
            output = f"{name}_{pin}"
            new_cells.append((name, master, [(p, made[n]) for p, n in inputs], pin, output))
            made[net] = output
            stack.pop()

    # new registers keep their synthesis names; their clock is a leaf net of
    # the same tree, chosen in the database session
    new_flops = []
    for inst in added:
        output = synthesis.pin_net(inst, "Q")
        if output in database.driver or output in database.loads:
            raise SystemExit(f"eco_patch: the new register's net {output} is in the database already")
        made[output] = output
    for inst in added:
        inputs = {}
        for pin, io, net in synthesis.pins[inst]:
            if io == "OUTPUT" or pin == "CLK":
                continue
            build(net)
            inputs[pin] = made[net]
        clock = synthesis_values[synthesis.pin_net(inst, "CLK")]
        leaves = sorted(net for net in index.get(fingerprint(clock), [])
                        if any(database.master[i].startswith(("sg13g2_sdf", "sg13g2_dfrbp")) and p == "CLK"
                               for i, p in database.loads[net] if i != "<port>"))
        if not leaves:
            raise SystemExit(f"eco_patch: no clock leaf net for {inst}")
        new_flops.append((inst, SCAN_TWIN[synthesis.master[inst]], inputs, synthesis.pin_net(inst, "Q"), leaves))

    rewires = []
    for target, pin, net, old in changed:
        build(net)
        rewires.append((target, pin, made[net], old))

    # a first place for each new cell: the middle of the endpoints that it feeds
    consumers = defaultdict(list)
    for name, master, inputs, pin, output in new_cells:
        for p, n in inputs:
            consumers[n].append(name)
    for inst, master, inputs, output, leaves in new_flops:
        for n in inputs.values():
            consumers[n].append(inst)
    reach = defaultdict(list)
    for target, pin, net, old in rewires:
        reach[net].append(database.place[target][:2])
    inputs_of = {name: [n for p, n in inputs] for name, master, inputs, pin, output in new_cells}
    inputs_of.update({inst: list(inputs.values()) for inst, master, inputs, output, leaves in new_flops})
    outputs = {name: output for name, master, inputs, pin, output in new_cells}
    outputs.update({inst: output for inst, master, inputs, output, leaves in new_flops})
    place = {}

    def first_place(name):
        if name in place:
            return place[name]
        points = list(reach.get(outputs[name], []))
        place[name] = None
        for user in consumers.get(outputs[name], []):
            found = place[user] if user in place else first_place(user)
            if found:
                points.append(found)
        if not points:
            for n in inputs_of[name]:
                n = n[0] if isinstance(n, Candidates) else n
                if n in database.driver and database.driver[n][0] != "<port>":
                    points.append(database.place[database.driver[n][0]][:2])
        place[name] = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points)) \
            if points else None
        return place[name]

    sys.setrecursionlimit(100000)
    for name in outputs:
        first_place(name)
    unplaced = [name for name in outputs if place[name] is None]
    if unplaced:
        raise SystemExit(f"eco_patch: no first place for {len(unplaced)} new cells, as {unplaced[:3]}")

    # each use of a database net takes the nearest net of its buffer tree
    # that has room under the fanout limit of 8, counting the loads that the
    # patch adds
    added_loads = defaultdict(int)

    def resolve(reference, point):
        if not isinstance(reference, Candidates):
            return reference
        def cost(name):
            driver = database.driver.get(name)
            if driver is None or driver[0] == "<port>":
                distance = 10 ** 12
            else:
                x, y = database.place[driver[0]][:2]
                distance = abs(x - point[0]) + abs(y - point[1])
            full = len(database.loads[name]) + added_loads[name] >= 8
            return (full, distance, name)
        chosen = min(reference, key=cost)
        added_loads[chosen] += 1
        return chosen

    new_cells = [(name, master, [(p, resolve(n, place[name])) for p, n in inputs], pin, output)
                 for name, master, inputs, pin, output in new_cells]
    new_flops = [(inst, master, {p: resolve(n, place[inst]) for p, n in inputs.items()}, output, leaves)
                 for inst, master, inputs, output, leaves in new_flops]
    rewires = [(target, pin, resolve(net, database.place[target][:2]), old) for target, pin, net, old in rewires]

    # check: the database with the patch against the synthesis, at every endpoint
    patched = Netlist.__new__(Netlist)
    patched.master = dict(database.master)
    patched.place = database.place
    patched.pins = defaultdict(list, {k: list(v) for k, v in database.pins.items()})
    for name, master, inputs, pin, output in new_cells:
        patched.master[name] = master
        patched.pins[name] = [(p, "INPUT", n) for p, n in inputs] + [(pin, "OUTPUT", output)]
    for inst, master, inputs, output, leaves in new_flops:
        patched.master[inst] = master
        patched.pins[inst] = [(p, "INPUT", n) for p, n in inputs.items()] + [("Q", "OUTPUT", output)]
    for target, pin, net, old in rewires:
        patched.pins[target] = [(p, io, net if p == pin else n) for p, io, n in patched.pins[target]]
    patched.driver = {}
    patched.loads = defaultdict(list)
    patched.ports = database.ports
    for inst, pins in patched.pins.items():
        for p, io, n in pins:
            if io == "OUTPUT":
                patched.driver[n] = (inst, p)
            else:
                patched.loads[n].append((inst, p))
    for name, (io, net) in database.ports.items():
        if io == "INPUT":
            patched.driver[net] = ("<port>", name)
        else:
            patched.loads[net].append(("<port>", name))
    patched_names = dict(database_keys.leaf_name)
    for inst, master, inputs, output, leaves in new_flops:
        patched_names[inst] = synthesis_keys.leaf_name[inst]
        database_by_leaf[synthesis_keys.leaf_name[inst]].append(inst)
    patched_values = simulate(patched, cells, patched_names)
    mismatches = []
    for (inst, pin), net in endpoints(synthesis, cells).items():
        for target in database_by_leaf[synthesis_keys.leaf_name[inst]]:
            old = patched.pin_net(target, pin)
            if old is None:
                continue
            if not np.array_equal(patched_values[old], synthesis_values[net]):
                mismatches.append(f"{target}/{pin}")
    # the gates that the sweep will remove, and the nets whose pins change,
    # for the goals of the ECO's sign-off configuration
    live_loads = {net: list(loads) for net, loads in patched.loads.items()}
    swept = set()
    queue = list(patched.master)
    while queue:
        inst = queue.pop()
        master = patched.master[inst]
        if inst in swept or master not in cells or re.match(r"^sg13g2_(tie|antenna|fill|decap)", master):
            continue
        outputs = [n for p, io, n in patched.pins[inst] if io == "OUTPUT"]
        if not outputs or any(live_loads.get(n) for n in outputs):
            continue
        swept.add(inst)
        for p, io, n in patched.pins[inst]:
            if io != "OUTPUT":
                live_loads[n] = [load for load in live_loads.get(n, []) if load[0] != inst]
                driver = patched.driver.get(n)
                if driver and driver[0] != "<port>":
                    queue.append(driver[0])
    touched = set()
    for name, master, inputs, pin, output in new_cells:
        touched.add(output)
        touched.update(n for p, n in inputs)
    for inst, master, inputs, output, leaves in new_flops:
        touched.add(output)
        touched.update(inputs.values())
    for target, pin, net, old in rewires:
        touched.update((net, old))
    for inst in swept:
        touched.update(n for p, io, n in database.pins[inst])
    touched = {n for n in touched if n in database.driver or n in database.loads or n in patched.driver}

    with open(summary_path, "w") as summary:
        summary.write(f"changed endpoints {len(changed)}\n")
        summary.write(f"gates that drive nothing after the patch {len(swept)}\n")
        summary.write(f"nets whose pins change {len(touched)}\n")
        summary.write(f"new cells {len(new_cells)}, new registers {len(new_flops)}\n")
        for inst, master, inputs, output, leaves in new_flops:
            summary.write(f"  register {inst}: {master}, {len(leaves)} clock leaf nets\n")
        count = defaultdict(int)
        for name, master, inputs, pin, output in new_cells:
            count[master] += 1
        for master in sorted(count):
            summary.write(f"  {master} {count[master]}\n")
        summary.write(f"simulated patterns {WORDS * 64}, endpoints that differ {len(mismatches)}\n")
        for target, pin, net, old in rewires:
            summary.write(f"endpoint {target}/{pin}: {old} -> {net}\n")
        for name in mismatches:
            summary.write(f"differs {name}\n")
        for name in sorted(swept):
            summary.write(f"swept {name}\n")
    if mismatches:
        raise SystemExit(f"eco_patch: {len(mismatches)} endpoints differ after the patch, as {mismatches[:5]}")

    outputs = {}
    for (inst, pin), net in sorted(endpoints(synthesis, cells).items()):
        for target in database_by_leaf[synthesis_keys.leaf_name[inst]]:
            old = patched.pin_net(target, pin)
            if old is not None:
                outputs.setdefault(f"{target}/{pin}", (f"{target}/{pin}", net, old))
    outputs = list(outputs.values())
    counterexample = prove(proof_folder, synthesis, patched, cells, synthesis_names, patched_names, outputs)
    if counterexample is not None:
        counterexamples.append(counterexample)
        return False
    with open(summary_path, "a") as summary:
        summary.write(f"proved equal at every endpoint by ABC, with {len(counterexamples)} counterexamples "
                      f"of earlier rounds in the simulation\n")

    with open(patch_path, "w") as patch:
        patch.write("# generated by scripts/eco_patch.py\n")
        patch.write("set eco_cells {\n")
        for name, master, inputs, pin, output in new_cells:
            connections = " ".join(f"{{{p} {{{n}}}}}" for p, n in inputs)
            x, y = place[name] or (0, 0)
            patch.write(f"  {{{name} {master} {{{connections}}} {pin} {output} {x} {y}}}\n")
        patch.write("}\nset eco_flops {\n")
        for inst, master, inputs, output, leaves in new_flops:
            connections = " ".join(f"{{{p} {{{n}}}}}" for p, n in inputs.items())
            x, y = place[inst] or (0, 0)
            clock = " ".join(f"{{{n}}}" for n in leaves)
            patch.write(f"  {{{{{inst}}} {master} {{{connections}}} {{{output}}} {{{clock}}} {x} {y}}}\n")
        patch.write("}\nset eco_rewires {\n")
        for target, pin, net, old in rewires:
            patch.write(f"  {{{{{target}}} {pin} {{{net}}}}}\n")
        patch.write("}\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_cells)} new cells, "
          f"{WORDS * 64} patterns agree at every endpoint, and ABC proves every endpoint equal "
          f"({len(counterexamples)} counterexamples in the simulation)")
    return True


if __name__ == "__main__":
    main()
