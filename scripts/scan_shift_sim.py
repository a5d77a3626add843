#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a netlist in Icarus, in the
order of a chain list.

Usage: scripts/scan_shift_sim.py DATABASE.odb [WORK_FOLDER] [--chains LIST] [--macro-pins]

LIST defaults to doc/scan_chains.txt. With --macro-pins every macro's A_MEN,
A_BIST_MEN and A_BIST_EN must also be 0 at each shift edge, as release 1.1
requires.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from scan_chains import DEFAULT_LIST, TRACE, differences, parse_trace, read_list

CHAINS = 8
SHIFT_PERIOD_NS = 40.0
# snapshots of every flop against the list, after the longest chain is full
ORDER_CHECKS = 32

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

TRACE_NETLIST = NETLIST + TRACE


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


def port_bit(port, bus):
    match = re.fullmatch(rf"{bus}\[(\d+)\]", port)
    if not match:
        raise ValueError(f"{port} is not a bit of {bus}")
    return int(match[1])


def macro_monitor(macros):
    """Checks of the enables at every macro's pins at each rising edge after reset."""
    lines = ["  integer pin_errors = 0;"]
    for macro in macros:
        pins = [f"dut.\\{macro} .{pin}" for pin in ("A_MEN", "A_BIST_MEN", "A_BIST_EN")]
        lines.append(f"  always @(posedge clk) if (rst_n && ({pins[0]} !== 1'b0 || {pins[1]} !== 1'b0 || {pins[2]} !== 1'b0)) begin")
        lines.append("    pin_errors = pin_errors + 1;")
        lines.append(f"    if (pin_errors <= 20) $display(\"MACRO {macro}: A_MEN %b A_BIST_MEN %b A_BIST_EN %b at %0t\", "
                     f"{pins[0]}, {pins[1]}, {pins[2]}, $time);")
        lines.append("  end")
    return "\n".join(lines)


def bench(folder, chains, macros=()):
    lengths = [chain["length"] for chain in chains]
    longest = max(lengths)
    cycles = 2 * longest + 64
    checks = "\n".join(
        f"    for (i = {length}; i < {cycles}; i = i + 1) "
        f"if (seen[{index}][i] !== sent[{index}][i - {length}]) errors = errors + 1;"
        for index, length in enumerate(lengths))
    drives = "\n".join(f"      lnk_data[{port_bit(chain['input'], 'lnk_data')}] = sent[{index}][cycle];"
                       for index, chain in enumerate(chains))
    samples = "\n".join(f"      seen[{index}][cycle] = hst_data[{port_bit(chain['output'], 'hst_data')}];"
                        for index, chain in enumerate(chains))

    # flop k of a chain holds the bit sent k + 1 cycles before the sample
    order = "\n".join(
        f"      if (dut.\\{flop} .Q !== sent[{index}][cycle - {position + 1}]) misplaced({index}, {position}, cycle);"
        for index, chain in enumerate(chains) for position, flop in enumerate(chain["flops"]))
    monitor = macro_monitor(macros) if macros else ""
    if macros:
        verdict = (f'    if (pin_errors == 0) $display("MACRO PINS PASS: {len(macros)} macros with every enable at 0 in shift");\n'
                   f'    else $display("MACRO PINS FAIL: %0d edges with an enable high at a macro", pin_errors);')
    else:
        verdict = ""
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
  integer order_errors;

  dsa_chip dut (
    .clk(clk), .rst_n(rst_n), .lnk_clk(1'b0), .lnk_valid(1'b0), .lnk_track(4'd0),
    .lnk_data(lnk_data), .hst_clk(), .hst_valid(), .hst_ready(1'b0), .hst_last(),
    .hst_data(hst_data), .hst_erase(), .spi_sclk(1'b0), .spi_cs_n(1'b1),
    .spi_mosi(1'b0), .spi_miso(), .irq(), .test_mode(1'b1), .scan_en(1'b1));

  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;

{monitor}

  task misplaced(input integer index, input integer position, input integer at);
    begin
      order_errors = order_errors + 1;
      if (order_errors <= 20) $display("ORDER chain %0d position %0d cycle %0d", index, position, at);
    end
  endtask

  task check_order;
    begin
{order}
    end
  endtask

  initial begin
    errors = 0;
    order_errors = 0;
    for (chain = 0; chain < {CHAINS}; chain = chain + 1)
      for (cycle = 0; cycle < {cycles}; cycle = cycle + 1)
        sent[chain][cycle] = $random;
    #({SHIFT_PERIOD_NS} * 3) rst_n = 1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
{drives}
      #({SHIFT_PERIOD_NS} / 4);
{samples}
      if (cycle > {longest} && cycle <= {longest + ORDER_CHECKS}) check_order;
    end
{checks}
    if (errors == 0 && order_errors == 0)
      $display("SCAN PASS: {CHAINS} chains of {', '.join(map(str, lengths))} flops, every flop in list order in {ORDER_CHECKS} snapshots");
    if (errors != 0) $display("SCAN FAIL: %0d shifted bits differ", errors);
    if (order_errors != 0) $display("SCAN FAIL: %0d flop values out of list order", order_errors);
{verdict}
    $finish;
  end
endmodule
""")
    return path


def main():
    parser = argparse.ArgumentParser(usage="scripts/scan_shift_sim.py DATABASE.odb [WORK_FOLDER] [--chains LIST]")
    parser.add_argument("database")
    parser.add_argument("folder", nargs="?", default="build/scan_sim")
    parser.add_argument("--chains", default=str(DEFAULT_LIST))
    parser.add_argument("--macro-pins", action="store_true")
    options = parser.parse_args()
    database = Path(options.database).resolve()
    folder = Path(options.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        listed = read_list(options.chains)
    except (OSError, ValueError) as error:
        sys.exit(f"SCAN FAIL: chain list: {error}")

    netlist, traced = openroad(folder, database, "trace.tcl", TRACE_NETLIST)
    try:
        if traced.returncode:
            raise ValueError("openroad failed")
        chains, _ = parse_trace(traced.stdout)
    except ValueError as error:
        print(traced.stdout[-2000:], traced.stderr[-2000:])
        sys.exit(f"SCAN FAIL: {error}")
    lengths = [chain["length"] for chain in chains]
    if max(lengths) - min(lengths) > 1:
        sys.exit(f"SCAN FAIL: chain lengths {lengths} differ by more than one")

    # the flush follows the list, so it runs whenever pads and lengths agree
    found = differences(listed, chains)
    for message in found:
        print(f"LIST {options.chains}: {message}")
    shape = [(chain["chain"], chain["input"], chain["output"], chain["length"]) for chain in chains]
    if [(chain["chain"], chain["input"], chain["output"], chain["length"]) for chain in listed] != shape:
        sys.exit("SCAN FAIL: the chain list differs from the netlist in its chains, pads or lengths, "
                 "so no flush was run")

    macros = []
    if options.macro_pins:
        macros = re.findall(r"^\s*RM_IHPSG13_\w+\s+\\(\S+)\s*\(", netlist.read_text(), flags=re.M)
        if not macros:
            sys.exit("SCAN FAIL: --macro-pins, but the netlist has no macro")
    try:
        bench_path = bench(folder, listed, macros)
    except ValueError as error:
        sys.exit(f"SCAN FAIL: {error}")
    program, built = compile_bench(folder, "scan_tb", bench_path, netlist)
    if built.returncode:
        print(built.stdout[-3000:], built.stderr[-3000:])
        sys.exit("SCAN FAIL: the netlist does not build")
    ran = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1800)
    for line in ran.stdout.splitlines()[-40:]:
        placed = re.match(r"ORDER chain (\d+) position (\d+) cycle (\d+)", line)
        if placed:
            index, position = int(placed[1]), int(placed[2])
            line += f" {listed[index]['flops'][position]}"
        print(line)
    reasons = []
    if found:
        reasons.append("the chain list differs from the netlist in its order")
    if ran.returncode or "SCAN PASS" not in ran.stdout:
        reasons.append("the flush does not follow the list")
    if macros and "MACRO PINS PASS" not in ran.stdout:
        reasons.append("a macro is enabled in shift")
    if reasons:
        sys.exit("SCAN FAIL: " + ", and ".join(reasons))


if __name__ == "__main__":
    main()
