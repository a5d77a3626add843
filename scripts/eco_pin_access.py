"""Pin access of an eco's new cells under the wires that the eco holds.

An eco session routes its changed nets with every other routed net held as
drawn (flow/scripts/eco1_route.tcl). A new cell that the detailed placer
puts under a held net's Metal2 wire has pins whose only Metal2 tracks that
wire covers, so the router cannot reach them without a marker against the
held net, and that net is then released and routed again. This script
finds, for each of the session's new cells, the signal pins that have no
free access point, and moves the cell to the nearest free place in its own
row or the rows beside it, in either orientation of the row, where fewer of
its pins are blocked. Only new cells move; every other cell is a fixed
obstacle.

An access point is a Metal2 track over a pin's Metal1 shape where a Via1
cut fits inside the shape; it is blocked where a held Metal2 shape comes
within the Metal2 spacing of the via's Metal2 pad.

Input (one record a line, tab-separated, distances in database units):
    TRACK   x0 pitch                          Metal2 tracks x0 + k * pitch
    ROW     orient x1 y1 x2 y2 site_width
    MASTER  name width height
    PIN     master pin x1 y1 x2 y2            a Metal1 shape of a signal pin
    CELL    name master x y orient movable pins
            (pins: the signal pins with a net, comma-separated, or -)
    OBST    x1 y1 x2 y2                       a macro, pad or other block
    WIRE    x1 y1 x2 y2                       a held Metal2 shape

Output: a Tcl file of moves, a line each: "name x y orient", and a summary
on standard output. Usage: eco_pin_access.py INPUT MOVES
"""
import collections
import sys

# Via1 and its Metal2 pad in SG13G2 (database units of 1 nm): cut 0.19 um,
# pad 0.20 x 0.29 um around it, Metal2 spacing 0.21 um
CUT_HALF = 95
PAD_HALF_X = 100
PAD_HALF_Y = 145
SPACING = 210
STEP_Y = 50
# search: sites either side, and rows above and below
SITES = 20
ROWS = 2
BUCKET = 5000

MIRROR = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}


class Design:
    def __init__(self):
        self.track = None
        self.rows = {}
        self.masters = {}
        self.pins = collections.defaultdict(list)
        self.cells = {}
        self.wires = collections.defaultdict(list)
        self.obstructions = []

    def read(self, path):
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "TRACK":
                    self.track = (int(fields[1]), int(fields[2]))
                elif kind == "ROW":
                    x1, y1, x2, y2, site = map(int, fields[2:7])
                    self.rows[y1] = {"orient": fields[1], "x1": x1, "x2": x2, "height": y2 - y1,
                                     "site": site}
                elif kind == "MASTER":
                    self.masters[fields[1]] = (int(fields[2]), int(fields[3]))
                elif kind == "PIN":
                    self.pins[(fields[1], fields[2])].append(tuple(map(int, fields[3:7])))
                elif kind == "CELL":
                    name, master = fields[1], fields[2]
                    pins = [] if fields[7] == "-" else fields[7].split(",")
                    self.cells[name] = {"master": master, "x": int(fields[3]), "y": int(fields[4]),
                                        "orient": fields[5], "movable": fields[6] == "1", "pins": pins}
                elif kind == "OBST":
                    self.obstructions.append(tuple(map(int, fields[1:5])))
                elif kind == "WIRE":
                    box = tuple(map(int, fields[1:5]))
                    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                            self.wires[(bx, by)].append(box)
                else:
                    raise ValueError("unknown record")
            except (IndexError, ValueError) as error:
                raise SystemExit(f"{path}:{number}: line not read ({error}): {line.strip()}")
        if self.track is None:
            raise SystemExit(f"{path}: no TRACK record")
        for name, cell in self.cells.items():
            if cell["master"] not in self.masters:
                raise SystemExit(f"{path}: cell {name} has master {cell['master']}, which has no MASTER record")
            if cell["movable"] and cell["y"] not in self.rows:
                raise SystemExit(f"{path}: movable cell {name} is on no row")

    def blocked(self, box):
        x1, y1, x2, y2 = box
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for w in self.wires.get((bx, by), ()):
                    if w[0] < x2 and x1 < w[2] and w[1] < y2 and y1 < w[3]:
                        return True
        return False

    def shapes(self, master, pin, x, y, orient):
        width, height = self.masters[master]
        for a, b, c, d in self.pins[(master, pin)]:
            if orient == "R0":
                box = (a, b, c, d)
            elif orient == "MX":
                box = (a, height - d, c, height - b)
            elif orient == "MY":
                box = (width - c, b, width - a, d)
            elif orient == "R180":
                box = (width - c, height - d, width - a, height - b)
            else:
                raise SystemExit(f"orientation {orient} not handled")
            yield (box[0] + x, box[1] + y, box[2] + x, box[3] + y)

    def pin_free(self, master, pin, x, y, orient):
        x0, pitch = self.track
        for sx1, sy1, sx2, sy2 in self.shapes(master, pin, x, y, orient):
            first = x0 + -(-(sx1 + CUT_HALF - x0) // pitch) * pitch
            for tx in range(first, sx2 - CUT_HALF + 1, pitch):
                for ty in range(sy1 + CUT_HALF, sy2 - CUT_HALF + 1, STEP_Y):
                    if not self.blocked((tx - PAD_HALF_X - SPACING, ty - PAD_HALF_Y - SPACING,
                                         tx + PAD_HALF_X + SPACING, ty + PAD_HALF_Y + SPACING)):
                        return True
        return False

    def blocked_pins(self, name, x, y, orient):
        cell = self.cells[name]
        return sum(1 for pin in cell["pins"] if (cell["master"], pin) in self.pins
                   and not self.pin_free(cell["master"], pin, x, y, orient))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    design = Design()
    design.read(sys.argv[1])

    # free sites of each row: a byte a site of the row's grid, 1 where a
    # cell or a block stands or where the row has no site
    grid = {}
    for row_y, row in design.rows.items():
        if row["x1"] % row["site"]:
            raise SystemExit(f"row at y {row_y} starts off its site grid")
        grid[row_y] = bytearray(row["x2"] // row["site"] - row["x1"] // row["site"])

    def mark(x1, y1, x2, y2, value):
        for row_y, row in design.rows.items():
            if row_y < y2 and y1 < row_y + row["height"]:
                base = row["x1"] // row["site"]
                s1 = max(0, x1 // row["site"] - base)
                s2 = min(len(grid[row_y]), -(-x2 // row["site"]) - base)
                if s2 > s1:
                    grid[row_y][s1:s2] = bytes([value]) * (s2 - s1)

    for box in design.obstructions:
        mark(*box, 1)
    for name, cell in design.cells.items():
        width, height = design.masters[cell["master"]]
        mark(cell["x"], cell["y"], cell["x"] + width, cell["y"] + height, 1)

    def fits(row_y, x1, x2):
        row = design.rows[row_y]
        if x1 < row["x1"] or x2 > row["x2"]:
            return False
        base = row["x1"] // row["site"]
        return not any(grid[row_y][x1 // row["site"] - base:x2 // row["site"] - base])

    movable = sorted(name for name, cell in design.cells.items() if cell["movable"])
    before = after = moved = pins_total = 0
    moves = []
    row_ys = sorted(design.rows)
    for name in movable:
        cell = design.cells[name]
        width, height = design.masters[cell["master"]]
        pins_total += sum(1 for pin in cell["pins"] if (cell["master"], pin) in design.pins)
        now = design.blocked_pins(name, cell["x"], cell["y"], cell["orient"])
        before += now
        if now == 0 or height != design.rows[cell["y"]]["height"]:
            after += now
            continue
        best = (now, 0, cell["x"], cell["y"], cell["orient"])
        mark(cell["x"], cell["y"], cell["x"] + width, cell["y"] + height, 0)
        index = row_ys.index(cell["y"])
        for row_y in row_ys[max(0, index - ROWS):index + ROWS + 1]:
            row = design.rows[row_y]
            site = row["site"]
            for orient in (row["orient"], MIRROR[row["orient"]]):
                for step in range(-SITES, SITES + 1):
                    x = cell["x"] + step * site
                    if (x - row["x1"]) % site:
                        continue
                    distance = abs(x - cell["x"]) + abs(row_y - cell["y"])
                    if (distance, orient) == (0, cell["orient"]):
                        continue
                    if not fits(row_y, x, x + width):
                        continue
                    count = design.blocked_pins(name, x, row_y, orient)
                    if (count, distance) < best[:2]:
                        best = (count, distance, x, row_y, orient)
        count, distance, x, row_y, orient = best
        after += count
        mark(x, row_y, x + width, row_y + height, 1)
        if (x, row_y, orient) != (cell["x"], cell["y"], cell["orient"]):
            cell.update(x=x, y=row_y, orient=orient)
            moves.append(f"{name} {x} {row_y} {orient}")
            moved += 1

    with open(sys.argv[2], "w") as out:
        out.write("".join(line + "\n" for line in moves))
    print(f"pin access: {len(movable)} new cells, {pins_total} signal pins, {before} blocked by held "
          f"Metal2; {moved} cells moved, {after} blocked after")


if __name__ == "__main__":
    main()
