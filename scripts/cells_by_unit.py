#!/usr/bin/env python3
"""Cells by unit from the design hierarchy of a hierarchical Yosys stat report."""

import re
import sys
from collections import defaultdict

UNITS = [
    ("track contexts, directory, window", "u_core.u_front"),
    ("address mapper", "u_core.u_back.u_addr_map"),
    ("bank queues", "u_core.u_back.u_queue"),
    ("set-buffer wrappers", "u_core.u_back.u_bank"),
    ("bitmap wrappers", "u_core.u_back.u_emap0"),
    ("bitmap wrappers", "u_core.u_back.u_emap1"),
    ("erasure mapper", "u_core.u_back.u_emap"),
    ("drain", "u_core.u_back.u_drain"),
    ("host interface", "u_core.u_back.u_host_if"),
    ("back glue", "u_core.u_back"),
    ("link receiver and FIFO", "u_core.u_link"),
    ("SPI and registers", "u_core.u_spi"),
    ("SPI and registers", "u_core.u_regs"),
    ("memory BIST", "u_core.u_bist"),
    ("clocks, resets, test muxes", "u_core"),
    ("clocks, resets, test muxes", "u_scan_mux"),
]


def main(path):
    text = open(path).read()
    if "=== design hierarchy ===" not in text:
        sys.exit(f"no design hierarchy in {path}")
    hierarchy = text.split("=== design hierarchy ===", 1)[1].split("\n\n", 2)[1]
    counts = defaultdict(int)
    total = None
    for line in hierarchy.splitlines():
        row = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
        if not row:
            continue
        if row[2] == "dsa_chip":
            total = int(row[1])
            continue
        instance = row[2].split("$dsa_chip.", 1)[1]
        unit = next(name for name, prefix in UNITS if instance.startswith(prefix))
        counts[unit] += int(row[1])
    if total is None:
        sys.exit(f"no total for dsa_chip in {path}")
    print(f"{'unit':34} {'cells':>7}")
    for unit in dict.fromkeys(name for name, _ in UNITS):
        print(f"{unit:34} {counts[unit]:7}")
    print(f"{'pads, macros and top':34} {total - sum(counts.values()):7}")
    print(f"{'total':34} {total:7}")


if __name__ == "__main__":
    main(sys.argv[1])
