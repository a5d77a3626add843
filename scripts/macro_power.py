#!/usr/bin/env python3
"""Macro access power over the workload's sustained window.

Usage: scripts/macro_power.py SOURCE_FOLDER LIBERTY_FOLDER WORK_FOLDER

Runs the bench's workload on the RTL of SOURCE_FOLDER (a design file's
copy, such as build/eco2/src) with a counter bound into every SRAM model,
counts the writes and reads at each macro's pins between the start and end
of the sustained window that the workload prints, and prices them at the
typical Liberty's access energies.
"""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CORNER = "typ_1p20V_25C"
WRITE_WHEN = "A_MEN & A_WEN & !A_REN"
READ_WHEN = "A_MEN & !A_WEN & A_REN"
THREADS = 4

COUNTER = """module macro_access_count (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  longint writes = 0;
  longint reads = 0;
  longint both = 0;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("window_to_ns=%f", to_ns)) to_ns = 0.0;
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns && men === 1'b1) begin
      if (wen === 1'b1 && ren === 1'b1) both = both + 1;
      else if (wen === 1'b1) writes = writes + 1;
      else if (ren === 1'b1) reads = reads + 1;
    end
  end

  final $display("ACCESS %m %0d %0d %0d", writes, reads, both);

endmodule
"""


def fail(text):
    sys.exit(f"macro_power: {text}")


def access_energy(liberty, when):
    """Rise energy in pJ of the A_CLK internal_power group under a when condition."""
    text = liberty.read_text()
    clock = re.search(r"pin\(A_CLK\)\s*\{(.*?)\n\s*bus\(A_DIN\)", text, re.S)
    if not clock:
        fail(f"{liberty.name}: no A_CLK pin group")
    wanted = when.replace(" ", "")
    for group in re.finditer(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)',
                             clock[1]):
        if group[1].replace(" ", "") == wanted:
            return float(group[2])
    fail(f"{liberty.name}: no A_CLK internal power when {when}")


def build(source, work):
    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    counter = work / "macro_access_count.sv"
    binds = "".join(f"bind {macro} macro_access_count u_access_count "
                    f"(.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));\n" for macro in MACROS)
    counter.write_text(COUNTER + "\n" + binds)
    models_folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [models_folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [models_folder / f"{macro}.v" for macro in MACROS]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(THREADS), "--Mdir", str(work / "obj"), "--top-module", bench["top"], "-o", "bench",
               *[f"-I{folder}" for folder in bench["inc"]], "tests/sim_models/kit_cells.sv", *map(str, models),
               *design["files"], *bench["files"], str(counter)]
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"verilator failed, see {work / 'build.log'}")
    return work / "obj" / "bench"


def run(program, work, name, plusargs):
    result = subprocess.run([str(program), "+verilator+seed+1", "+test=workload", *plusargs],
                            capture_output=True, text=True, timeout=600)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "ERROR" in result.stdout:
        fail(f"the workload failed, see {work / name}.log")
    return result.stdout


def main():
    if len(sys.argv) != 4:
        fail("usage: macro_power.py SOURCE_FOLDER LIBERTY_FOLDER WORK_FOLDER")
    source, liberty_folder, work = map(Path, sys.argv[1:])
    work.mkdir(parents=True, exist_ok=True)
    energy = {}
    for macro in MACROS:
        liberty = liberty_folder / f"{macro}_{CORNER}.lib"
        energy[macro] = (access_energy(liberty, WRITE_WHEN), access_energy(liberty, READ_WHEN))

    program = build(source, work)
    first = run(program, work, "window", [])
    window = re.search(r"^workload window ([0-9.]+) ([0-9.]+)$", first, re.M)
    if not window:
        fail("the workload printed no 'workload window' line")
    start, end = float(window[1]), float(window[2])
    if not 0.0 <= start < end:
        fail(f"window {start} to {end} ns is empty")

    second = run(program, work, "counted", [f"+window_from_ns={start}", f"+window_to_ns={end}"])
    rows = re.findall(r"^ACCESS (\S+) (\d+) (\d+) (\d+)$", second, re.M)
    if len(rows) != 10:
        fail(f"{len(rows)} macro counters reported, 10 expected")

    length = end - start
    print(f"window {start:.1f} to {end:.1f} ns ({length:.1f} ns)")
    print(f"{'instance':<48} {'writes':>7} {'reads':>7} {'mW':>7}")
    per_macro = {macro: [] for macro in MACROS}
    for path, writes, reads, both in rows:
        if int(both) != 0:
            fail(f"{path} has {both} cycles with both A_WEN and A_REN")
        macro = MACROS[0] if ".u_bank" in path else MACROS[1]
        write_pj, read_pj = energy[macro]
        milliwatts = (int(writes) * write_pj + int(reads) * read_pj) / length
        per_macro[macro].append(milliwatts)
        print(f"{path.removeprefix('dsa_tb.'):<48} {writes:>7} {reads:>7} {milliwatts:>7.3f}")
    for macro in MACROS:
        values = per_macro[macro]
        write_pj, read_pj = energy[macro]
        print(f"{macro}: {len(values)} instances, write {write_pj} pJ, read {read_pj} pJ, "
              f"mean {sum(values) / len(values):.3f} mW, highest {max(values):.3f} mW")
    print(f"total {sum(sum(values) for values in per_macro.values()):.3f} mW")


if __name__ == "__main__":
    main()
