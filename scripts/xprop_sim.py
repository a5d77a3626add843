#!/usr/bin/env python3
"""Check in Icarus that no control output of a netlist is unknown after reset.

Usage: scripts/xprop_sim.py DATABASE.odb [WORK_FOLDER]
"""

import subprocess
import sys
from pathlib import Path

from scan_shift_sim import NETLIST, compile_bench, openroad

RESET_CYCLES = 32
RUN_CYCLES = 300
# spi_miso has no high-impedance state, and spi_cs_n high holds its shift
# register in reset, so it must be known while the chip is not selected
CONTROLS = ["hst_clk", "hst_valid", "hst_last", "spi_miso", "irq"]


def bench(folder):
    counts = "\n".join(
        f"      if ({name} !== 1'b0 && {name} !== 1'b1) unknown[{index}] = unknown[{index}] + 1;"
        for index, name in enumerate(CONTROLS))
    reports = "\n".join(
        f'    $display("{name} unknown in %0d of %0d samples, last %b", unknown[{index}], samples, {name});'
        for index, name in enumerate(CONTROLS))
    path = folder / "xprop_tb.v"
    path.write_text(f"""`timescale 1ns/100fs
module xprop_tb;
  reg clk = 0;
  reg lnk_clk = 0;
  reg rst_n = 0;
  wire hst_clk;
  wire hst_valid;
  wire hst_last;
  wire [31:0] hst_data;
  wire [3:0] hst_erase;
  wire spi_miso;
  wire irq;
  integer unknown [0:{len(CONTROLS) - 1}];
  integer samples;
  integer cycle;
  integer i;
  integer failed;

  // hst_ready stays low so that hst_valid holds through its own feedback,
  // and an unknown left by reset stays unknown instead of being reloaded
  dsa_chip dut (
    .clk(clk), .rst_n(rst_n), .lnk_clk(lnk_clk), .lnk_valid(1'b0), .lnk_track(4'd0),
    .lnk_data(16'd0), .hst_clk(hst_clk), .hst_valid(hst_valid), .hst_ready(1'b0),
    .hst_last(hst_last), .hst_data(hst_data), .hst_erase(hst_erase), .spi_sclk(1'b0),
    .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso), .irq(irq), .test_mode(1'b0),
    .scan_en(1'b0));

  always #4.2515 clk = ~clk;
  always #5 lnk_clk = ~lnk_clk;

  initial begin
    for (i = 0; i < {len(CONTROLS)}; i = i + 1) unknown[i] = 0;
    samples = 0;
    repeat ({RESET_CYCLES}) @(negedge clk);
    rst_n = 1;

    for (cycle = 0; cycle < {RUN_CYCLES}; cycle = cycle + 1) begin
      @(negedge clk);
      samples = samples + 1;
{counts}
    end

{reports}
    $display("hst_data unknown bits %0d of 32, hst_erase unknown bits %0d of 4",
             $countbits(hst_data, 1'bx, 1'bz), $countbits(hst_erase, 1'bx, 1'bz));
    failed = 0;
    for (i = 0; i < {len(CONTROLS)}; i = i + 1) if (unknown[i] != 0) failed = failed + 1;
    if (failed == 0)
      $display("XPROP PASS: {', '.join(CONTROLS)} known at every falling clk edge of the %0d cycles after a %0d cycle reset",
               samples, {RESET_CYCLES});
    else
      $display("XPROP FAIL: %0d of {len(CONTROLS)} control outputs unknown after a %0d cycle reset", failed, {RESET_CYCLES});
    $finish(0);
  end
endmodule
""")
    return path


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    database = Path(sys.argv[1]).resolve()
    folder = Path(sys.argv[2] if len(sys.argv) > 2 else "build/xprop_sim").resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist, written = openroad(folder, database, "netlist.tcl", NETLIST)
    if written.returncode or not netlist.is_file():
        print(written.stdout[-2000:], written.stderr[-2000:])
        sys.exit("XPROP FAIL: no netlist written")

    program, built = compile_bench(folder, "xprop_tb", bench(folder), netlist)
    if built.returncode:
        print(built.stdout[-3000:], built.stderr[-3000:])
        sys.exit("XPROP FAIL: the netlist does not build")
    try:
        ran = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("XPROP FAIL: the simulation timed out")
    lines = ran.stdout.splitlines()
    print("\n".join(lines[-20:]))
    result = lines[-1] if lines else ""
    if ran.returncode == 0 and result.startswith("XPROP PASS: "):
        return
    if not result.startswith("XPROP FAIL: "):
        print(ran.stderr[-2000:])
        print(f"XPROP FAIL: the simulation ended with code {ran.returncode} and no result")
    sys.exit(1)


if __name__ == "__main__":
    main()
