# krems-DSA

krems-DSA is the read data-set assembler and erasure mapper of a ruggedized
16-track linear tape drive. It takes C1-decoded codeword pairs from the read
channel over a 16-bit source-synchronous link, keeps the best copy of each
pair, maps the payload into C2 order in an eight-bank set buffer, marks every
byte that the C2 decoder must treat as an erasure, and streams each completed
sub data set to the host with ready back-pressure. It is one flat chip in IHP
SG13G2 with an 89-pad ring, clocked at 117.6 MHz, with about 31,000 standard
cells of logic, eight 512x64 set-buffer SRAMs and two 256x64 erasure bitmaps.
Control, counters and memory BIST are reached over SPI, and full scan uses
eight chains on the data pads.

![Routed chip, run 010](runs/010-routed.png)

The design is **not signed off**. Run 010 took it from RTL to a GDS with seal
ring and fill and ran the whole `signoff run` in all four modes at the three
corners: the function, logic, power, IR and LVS checks pass, and timing,
electrical limits, clock slew and insertion, antennas, DRC and the top
routing layer do not yet. Every miss
stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures are from run 010 (`signoff run` on the routed database, and the
project's own scripts) unless another run is named.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner 1.08 V 125 C, 5% OCV | 8.503 ns, slack >= 0 | -1.092 ns in func and bist (188 endpoints, the BIST compare of the macro read registers) | signoff slack |
| Hold, every corner | slack >= 0 | -1.02 ns slow, -0.40 ns fast (scan links between bank queue entries); -2.23 ns in shift at the scan inputs | signoff slack |
| Host output hold, fast corner | slack >= 0 | -0.17 ns on 21 of 39 host outputs | signoff slack |
| Clock insertion from the `clk` pad | <= 3.5 ns | 4.98 ns, rising edge, slow corner, sign-off's maximum-RC parasitics (the gated clocks of the bank queue entries) | `scripts/check_clock.py` |
| Clock trunk rule | double width, double spacing | 291 trunk nets under the rule and routed at its width | `scripts/check_clock.py` |
| Link rate sustained | >= 99% | 100% | bench `+test=workload` |
| Pairs lost at the peak workload | 0 | 0 | bench `+test=workload` |
| Drain, clk cycles per word | <= 4.04 | 4.001 | bench `+test=workload` |
| Standard cells | about 31,000 | 29,680 logic cells after synthesis (signoff size) | signoff size |
| Pads | 89 (71 signal, 18 supply) | 89 | `rtl/dsa_chip.sv` |
| Utilization over the L-shaped core | 53% | 54.8% routed, cells and macros without fill | `scripts/check_floorplan.py` |
| Southeast notch kept clear | no cell, wire or strap | clear | `scripts/check_floorplan.py` |
| Scan | eight balanced chains | 8 chains of 967 to 968 flops, flushed in simulation of the routed netlist | `scripts/scan_shift_sim.py` |
| No unknown control output after reset | none | none in 300 cycles (four-state, routed netlist) | `scripts/xprop_sim.py` |
| BIST on the final netlist | all ten macros pass | passes, with every other bench run, from random and all-ones starts | signoff gatesim |
| Static IR drop | 2% at 1.25 times the workload power | 0.50% on VDD and 0.47% on VSS at the workload, so 0.63% at 1.25 times | signoff ir |
| Electromigration | under 70% of half the LEF DC limit | every supply wire and via passes; worst at 96.1% of that budget, a TopMetal1 macro pin shape on VDD | `scripts/check_em.py` |
| DRC and LVS | clean, no waiver | LVS clean; DRC leaves 1,040 n-well spacing markers at back-to-back macros and one Metal2 density window (see `signoff/pending`) | signoff drc, lvs |
| Line and branch coverage | 90% | 98.6% and 97.4% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants |

## RTL freeze

The RTL is frozen at the commit that declares it here, on 2026-12-20, after
the last change that run 010 called for (the SPI toggles' reset, see
runs/010). Further changes go through the ECO process. Measured in run 010:

| Figure | Value |
|---|---|
| Standard-cell area, routed, without fill | 896,209 um2 |
| Macro area, ten SRAMs | 1,387,180 um2 |
| Outline at 53% over the L | an L of 4,308,300 um2 (the present L is 4,166,240 um2, 2400 x 2169.72 um less a 990.72 x 1050.84 um notch, on a die of 3160.32 x 2933.28 um) |

## Open items

- Timing after routing misses setup by 1.09 ns on the BIST compare paths and
  hold by up to 1.02 ns (2.23 ns in shift at the scan inputs), and 21 host
  outputs miss hold at the fast corner. The timing ECO
  (`flow/scripts/eco.tcl`, `make eco`) repaired hold at the fast corner but
  its incremental detailed route stopped on non-orthogonal wires at the macro
  pins (DRT-1010), so the final database does not include it.
- The core clock's insertion from the `clk` pad is 4.98 ns at the slow corner
  against 3.5 ns, at the gated clocks of the bank queue entries.
- 91 nets break an antenna ratio after detailed routing; the repair after
  detailed routing stalled and is switched off.
- Slew, capacitance and fanout limits, clock-pin slew at the typical corner,
  and one port-register skew in capture are missed; `signoff/pending` has the
  figures.
- DRC finds n-well spacing faults where two banks stand back to back 1.44 um
  apart, and one 800 um window short of Metal2 density.
- The 71 signal pads' bond-pad connections are TopMetal2 shapes, which the
  routing check counts as signal nets above Metal5.
- Four mutants survive the bench: two flops without a reset (track context
  hunting flag, a registered copy of the link-down level) that no port
  sequence found exposes, an output FIFO entry's `hst_last` bit that
  1,920-word sets never reach, and the window term that frees a slot in the
  exact cycle a drain ends, which the interface leaves free.
- The protocol models' decision 5, to confirm the first hunted number after a
  reset, is not in the interface or the RTL (doc/models.rst). A copy that
  loses words and is then cut short by a close or a link reset can leave
  misaligned words under restored flags, which the link format cannot show.
- The bench's twelve runs take 30 to 45 s together, near the 40 s aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `dsa_chip` |
| `tb/` | the self-checking chip bench (`dsa_tb`), twelve runs |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | model tests, reference cases in `tests/cases/` with their generator |
| `flow/` | ORFS configuration by stage, Tcl hooks, constraints by mode in `flow/sdc/` |
| `signoff/` | sign-off configuration, locked limits, open items in `signoff/pending` |
| `scripts/` | the project's own checks and analysis scripts |
| `doc/` | plan, interface, protocol models, design review, integration notes |
| `runs/` | run records, table of runs and layout pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests (pytest), `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, a cell in the
notch or an unconnected supply), `signoff run --early` on the placed database
(`make early`), the floorplan and scan check (`make check-floorplan`), a flush
of every scan chain in Icarus (`make scan-sim`) and a four-state run of the
placed netlist (`make xprop-sim`). A run in a fresh clone took about 14
minutes on 15 cores.

`make signoff` rebuilds the chip from a clean checkout: synthesis, floorplan,
placement, clock tree, routing, the final database and the GDS with seal ring
and fill (`make gds`), then the whole `signoff run`, the project's own checks
of the routed database (`make final-checks`: scan flush, four-state run,
clock insertion with the sign-off run's slow-corner parasitics, trunk rule,
floorplan) and the electromigration check (`make em-check`). Its stages took
about two and a half hours together on 15 cores in run 010, which ran them
one at a time rather than as one `make signoff`. `make handoff`
writes the views for integration (GDS, LEF, Liberty at three corners,
netlist, SPEF, SDC) to `build/handoff/`. `make model` runs the Murphi models (outside CI, about
six minutes).

Each flow stage is redone when the content of its inputs changes; results go
to `build/`, which may be a link to a cache folder.

## Tools

The project needs, installed: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen (used by `signoff`), the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with pytest, and rumur for the Murphi models. `.ci/run` installs
pytest.
