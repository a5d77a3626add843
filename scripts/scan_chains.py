#!/usr/bin/env python3
"""Write the scan chain list of a database.

Usage: scripts/scan_chains.py DATABASE.odb [LIST]

LIST defaults to doc/scan_chains.txt.
"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHAINS = 8
REPOSITORY = Path(os.path.abspath(__file__)).parent.parent
DEFAULT_LIST = REPOSITORY / "doc" / "scan_chains.txt"

HEADER = re.compile(r"^chain (\d+) in (\S+) out (\S+) length (\d+)$")
FLOP = re.compile(r"^flop (\S+)$")
TOTAL = re.compile(r"^scan flops (\d+)$")

READ = r"""
read_db $::env(ODB)
"""

# follows each chain from its lnk_data pad through SCD pins, buffers and hold
# delay cells to a scan output mux, and from there to its pad
TRACE = r"""
set block [ord::get_db_block]

# pads by port
foreach inst [$block getInsts] {
  if {![string match "*IOPad*" [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pads([[$iterm getNet] getName]) $inst
}

proc output_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "c2p" && [string match "*IOPad*" $master]} {
        return [[[$inst findITerm pad] getNet] getName]
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan output mux at net [$net getName] reaches no output pad"
}

# spare flops (release 1.2) are scan cells with every input tied low and
# belong to no chain
set total 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
    incr total
  }
}

for {set chain 0} {$chain < 8} {incr chain} {
  set port "lnk_data\[$chain\]"
  if {![info exists pads($port)]} {
    error "no pad on $port"
  }
  set net [[$pads($port) findITerm p2c] getNet]
  set flops {}
  set tail ""
  while {$tail eq ""} {
    # every scan load behind the net and its buffers; exactly one is allowed
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" && [string match "sg13g2_sdf*" $master]} {
          lappend loads [list flop $inst]
        } elseif {$pin eq "A1" && [string match "u_scan_mux_*" [$inst getName]]} {
          lappend loads [list mux $inst]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    if {[llength $loads] != 1} {
      error "chain $chain: net [$net getName] after [llength $flops] flops has [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "mux"} {
      set tail $inst
      break
    }
    if {[info exists seen([$inst getName])]} {
      error "chain $chain: [$inst getName] is reached twice"
    }
    set seen([$inst getName]) 1
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: [$inst getName] has no Q net"
    }
  }
  set out [output_port [[$tail findITerm X] getNet]]
  puts "chain $chain in $port out $out length [llength $flops]"
  foreach inst $flops {
    puts "flop [$inst getName]"
  }
}
puts "scan flops $total"
"""


def openroad(script, environment, folder):
    path = Path(folder) / "scan_chains.tcl"
    path.write_text(script)
    return subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(path)],
                          env={**os.environ, **environment}, capture_output=True, text=True)


def parse_trace(text):
    """Chains and the design's scan flop count from the output of TRACE."""
    chains = []
    total = None
    for line in text.splitlines():
        header = HEADER.match(line)
        flop = FLOP.match(line)
        count = TOTAL.match(line)
        if header:
            chains.append({"chain": int(header[1]), "input": header[2], "output": header[3],
                           "length": int(header[4]), "flops": []})
        elif flop:
            if not chains:
                raise ValueError(f"flop {flop[1]} before any chain")
            # the database escapes brackets in names, the netlist and the timing reports do not
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", flop[1]))
        elif count:
            total = int(count[1])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"chain {chain['chain']}: {len(chain['flops'])} flops for length {chain['length']}")
    if len(chains) != CHAINS or total is None:
        raise ValueError(f"{len(chains)} of {CHAINS} chains traced")
    return chains, total


def trace(database, folder):
    """Chains of a database, with the count of scan flops in the design."""
    ran = openroad(READ + TRACE, {"ODB": str(database)}, folder)
    if ran.returncode:
        raise ValueError("openroad failed: " + (ran.stdout[-1500:] + ran.stderr[-1500:]).strip())
    return parse_trace(ran.stdout)


def read_list(path):
    """Chains of a list file; a malformed line raises ValueError."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            if chains and len(chains[-1]["flops"]) != chains[-1]["length"]:
                raise ValueError(f"{path}:{number}: chain {chains[-1]['chain']} has "
                                 f"{len(chains[-1]['flops'])} flops for length {chains[-1]['length']}")
            chains.append({"chain": int(header[1]), "input": header[2], "output": header[3],
                           "length": int(header[4]), "flops": []})
        elif line.startswith("chain ") or " " in line:
            raise ValueError(f"{path}:{number}: not a chain header or a flop name: {line}")
        elif not chains:
            raise ValueError(f"{path}:{number}: flop before the first chain header")
        else:
            chains[-1]["flops"].append(line)
    if not chains:
        raise ValueError(f"{path}: no chain")
    if len(chains[-1]["flops"]) != chains[-1]["length"]:
        raise ValueError(f"{path}: chain {chains[-1]['chain']} has {len(chains[-1]['flops'])} flops "
                         f"for length {chains[-1]['length']}")
    return chains


def differences(listed, traced):
    """Every way in which a list differs from the traced chains."""
    found = []
    if [chain["chain"] for chain in listed] != [chain["chain"] for chain in traced]:
        found.append(f"chains {[c['chain'] for c in listed]} listed, {[c['chain'] for c in traced]} traced")
    for left, right in zip(listed, traced):
        name = f"chain {right['chain']}"
        for key in ("input", "output", "length"):
            if left[key] != right[key]:
                found.append(f"{name}: {key} {left[key]} listed, {right[key]} traced")
        moved = [index for index, (a, b) in enumerate(zip(left["flops"], right["flops"])) if a != b]
        if moved:
            first = moved[0]
            found.append(f"{name}: {len(moved)} positions differ, the first at {first}: "
                         f"{left['flops'][first]} listed, {right['flops'][first]} traced")
    return found


def format_list(chains, source):
    lines = [f"# generated by scripts/scan_chains.py from {source}",
             "# chain N in SCAN_IN out SCAN_OUT length L, then L flops from scan-in to scan-out"]
    for chain in chains:
        lines.append(f"chain {chain['chain']} in {chain['input']} out {chain['output']} length {chain['length']}")
        lines.extend(chain["flops"])
    return "\n".join(lines) + "\n"


def source_name(database):
    try:
        path = database.relative_to(REPOSITORY)
    except ValueError:
        path = database
    return f"{database.name} ({path})"


def main():
    if len(sys.argv) < 2 or sys.argv[1].startswith("-"):
        sys.exit(__doc__)
    database = Path(os.path.abspath(sys.argv[1]))
    output = Path(sys.argv[2]) if len(sys.argv) > 2 else DEFAULT_LIST
    if not database.is_file():
        sys.exit(f"scan_chains: no database {database}")
    with tempfile.TemporaryDirectory() as folder:
        try:
            chains, total = trace(database, folder)
        except ValueError as error:
            sys.exit(f"scan_chains: {error}")
    chained = sum(chain["length"] for chain in chains)
    if chained != total:
        sys.exit(f"scan_chains: {chained} flops in the chains, {total} scan flops in the design")
    output.write_text(format_list(chains, source_name(database)))
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    print(f"scan_chains: {len(chains)} chains of {lengths} flops, {total} scan flops, written to {output}")


if __name__ == "__main__":
    main()
