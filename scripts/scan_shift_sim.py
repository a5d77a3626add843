#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a netlist in Icarus.

Usage: scripts/scan_shift_sim.py DATABASE.odb [WORK_FOLDER]
"""

import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
SHIFT_PERIOD_NS = 40.0

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
STDCELL = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
PADS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM = KIT / "sg13g2_sram" / "verilog"
SRAM_FILES = [SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              SRAM / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

NETLIST = r"""
read_db $::env(ODB)
write_verilog $::env(NETLIST)
"""

TRACE = NETLIST + r"""
set block [ord::get_db_block]

# follow each chain from its lnk_data pad to its scan output mux
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst u_pad_lnk_data_$chain]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next ""
    set nets [list $net]
    while {[llength $nets] > 0 && $next eq "" && !$ended} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$name eq "SCD" && [string match "sg13g2_sdf*" $master]} {
          set next [[$inst findITerm Q] getNet]
        } elseif {$name eq "A1" && [string match "u_scan_mux_*" [$inst getName]]} {
          set ended 1
        } elseif {$name eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    if {$ended} {
      break
    }
    if {$next eq ""} {
      error "chain $chain breaks after $length flops at net [$net getName]"
    }
    incr length
    set net $next
  }
  puts "chain $chain length $length"
}
"""


def cell_models(folder):
    """Kit models without specify blocks, which Icarus cannot read, and with
    a small delay on flip-flop outputs so that clock muxes and gates do not
    race the data."""
    text = STDCELL.read_text() + "\n" + PADS.read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    modules = []
    for module in re.split(r"(?=^module )", text, flags=re.M):
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", module)))
        if delayed:
            assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
            module = re.sub(r"^endmodule", assigns + "endmodule", module, count=1, flags=re.M)
        if re.match(r"module sg13g2_s?df", module):
            module = re.sub(r"\bbuf \((Q|Q_N),", r"buf #0.05 (\1,", module)
        modules.append(module)
    # the bond pads are metal only
    modules.append("module bondpad_70x70 (inout pad);\nendmodule\n")
    path = folder / "cells.v"
    path.write_text(PRIMITIVES.read_text() + "\n" + "".join(modules))
    return path


def openroad(folder, database, name, script):
    """Run a Tcl script on the database, with the netlist path in NETLIST."""
    netlist = folder / "netlist.v"
    (folder / name).write_text(script)
    ran = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(folder / name)],
                         env={**os.environ, "ODB": str(database), "NETLIST": str(netlist)},
                         capture_output=True, text=True)
    return netlist, ran


def compile_bench(folder, top, bench_path, netlist):
    program = folder / f"{top}.vvp"
    built = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(program), "-s", top,
                            str(bench_path), str(netlist), str(cell_models(folder)),
                            *map(str, SRAM_FILES)], capture_output=True, text=True)
    return program, built


def bench(folder, lengths):
    longest = max(lengths)
    cycles = 2 * longest + 64
    checks = "\n".join(
        f"    for (i = {length}; i < {cycles}; i = i + 1) "
        f"if (seen[{chain}][i] !== sent[{chain}][i - {length}]) errors = errors + 1;"
        for chain, length in enumerate(lengths))
    path = folder / "scan_tb.v"
    path.write_text(f"""`timescale 1ns/1ps
module scan_tb;
  reg clk = 0;
  reg rst_n = 0;
  reg [15:0] lnk_data = 0;
  wire [31:0] hst_data;
  reg sent [0:{CHAINS - 1}][0:{cycles - 1}];
  reg seen [0:{CHAINS - 1}][0:{cycles - 1}];
  integer cycle;
  integer chain;
  integer i;
  integer errors;

  dsa_chip dut (
    .clk(clk), .rst_n(rst_n), .lnk_clk(1'b0), .lnk_valid(1'b0), .lnk_track(4'd0),
    .lnk_data(lnk_data), .hst_clk(), .hst_valid(), .hst_ready(1'b0), .hst_last(),
    .hst_data(hst_data), .hst_erase(), .spi_sclk(1'b0), .spi_cs_n(1'b1),
    .spi_mosi(1'b0), .spi_miso(), .irq(), .test_mode(1'b1), .scan_en(1'b1));

  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;

  initial begin
    errors = 0;
    for (chain = 0; chain < {CHAINS}; chain = chain + 1)
      for (cycle = 0; cycle < {cycles}; cycle = cycle + 1)
        sent[chain][cycle] = $random;
    #({SHIFT_PERIOD_NS} * 3) rst_n = 1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < {CHAINS}; chain = chain + 1)
        lnk_data[chain] = sent[chain][cycle];
      #({SHIFT_PERIOD_NS} / 4);
      for (chain = 0; chain < {CHAINS}; chain = chain + 1)
        seen[chain][cycle] = hst_data[chain];
    end
{checks}
    if (errors == 0) $display("SCAN PASS: {CHAINS} chains of {', '.join(map(str, lengths))} flops");
    else $display("SCAN FAIL: %0d shifted bits differ", errors);
    $finish;
  end
endmodule
""")
    return path


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    database = Path(sys.argv[1]).resolve()
    folder = Path(sys.argv[2] if len(sys.argv) > 2 else "build/scan_sim").resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist, traced = openroad(folder, database, "trace.tcl", TRACE)
    lengths = [int(value) for value in re.findall(r"^chain \d+ length (\d+)$", traced.stdout, re.M)]
    if traced.returncode or len(lengths) != CHAINS:
        print(traced.stdout[-2000:], traced.stderr[-2000:])
        sys.exit(f"SCAN FAIL: {len(lengths)} of {CHAINS} chains traced")
    if max(lengths) - min(lengths) > 1:
        sys.exit(f"SCAN FAIL: chain lengths {lengths} differ by more than one")

    program, built = compile_bench(folder, "scan_tb", bench(folder, lengths), netlist)
    if built.returncode:
        print(built.stdout[-3000:], built.stderr[-3000:])
        sys.exit("SCAN FAIL: the netlist does not build")
    ran = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1800)
    print(ran.stdout[-2000:])
    if ran.returncode or "SCAN PASS" not in ran.stdout:
        sys.exit("SCAN FAIL")


if __name__ == "__main__":
    main()
