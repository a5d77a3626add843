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

![Routed chip, run 014](runs/014-routed.png)

The design is **not signed off**. Run 013 built it from a clean checkout to a
GDS with seal ring and fill and ran the whole `signoff run` in all four modes
at the three corners. Run 014 added timing repair on the global routes with
layer capacitance fitted to the sign-off extraction: the function, logic,
power, IR and LVS checks pass, the clock insertion meets its 3.5 ns, and the
remaining misses are one setup path (-0.158 ns), hold at two bitmap BIST
address pins and four host outputs (under 0.025 ns), slew and capacitance on
66 pins, clock-pin slew on 2 pins, 98 antenna nets, one Metal2 spacing marker
left by the router, and the top routing layer. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

Figures are from run 014 (`signoff run` on the routed database, and the
project's own scripts) unless another run is named.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner 1.08 V 125 C, 5% OCV | 8.503 ns, slack >= 0 | -0.158 ns in func, bist and capture (1 endpoint, a BIST compare behind a small gate on a long routed wire); -1.513 ns on 685 endpoints in run 012 | signoff slack |
| Hold, every corner | slack >= 0 | -0.018 ns fast, -0.015 ns typical and -0.002 ns slow at the bitmap BIST address pins (1 to 2 endpoints) | signoff slack |
| Host output hold, fast corner | slack >= 0 | -0.024 ns on 4 of 39 host outputs | signoff slack |
| Clock insertion from the `clk` pad | <= 3.5 ns | 2.739 ns, rising edge, slow corner, sign-off's maximum-RC parasitics | `scripts/check_clock.py` |
| Clock trunk rule | double width, double spacing | 313 trunk nets under the rule and routed at its width | `scripts/check_clock.py` |
| Clock-pin slew, typical corner | <= 150 ps | 178 ps on 2 of 7,743 clock pins (one gated tree of bank queue 1) | signoff clocks |
| Link rate sustained | >= 99% | 100% | bench `+test=workload` |
| Pairs lost at the peak workload | 0 | 0 | bench `+test=workload` |
| Drain, clk cycles per word | <= 4.04 | 4.001 | bench `+test=workload` |
| Standard cells | about 31,000 | 29,680 logic cells after synthesis, 32,515 with buffers and ties (signoff size) | signoff size |
| Pads | 89 (71 signal, 18 supply) | 89 | `rtl/dsa_chip.sv` |
| Utilization over the L-shaped core | 53% | 55.4% routed, cells and macros without fill | `scripts/check_floorplan.py` |
| Southeast notch kept clear | no cell, wire or strap | clear | `scripts/check_floorplan.py` |
| Scan | eight balanced chains | 8 chains of 967 to 968 flops, each starting on a link flop, flushed in simulation of the routed netlist | `scripts/scan_shift_sim.py` |
| No unknown control output after reset | none | none in 300 cycles (four-state, routed netlist) | `scripts/xprop_sim.py` |
| BIST on the final netlist | all ten macros pass | passes, with every other bench run, from random and all-ones starts | signoff gatesim |
| Power at the workload | | 60.0 mW (pads 28.2 mW, macros 0.6 mW) | signoff power |
| Static IR drop | 2% at 1.25 times the workload power | 0.52% on VDD and 0.49% on VSS at the workload, so 0.65% at 1.25 times | signoff ir |
| Electromigration | under 70% of half the LEF DC limit | every supply wire and via under, worst at 76.7% of that budget (a cell's Metal1 connection) | `scripts/check_em.py` |
| DRC and LVS | clean, no waiver | LVS clean; DRC with density clean but for one M2.b marker, the router's last (run 013: clean) | signoff drc, lvs |
| Antennas | none | 98 nets after detailed routing | signoff antenna |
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

- Setup misses by 0.158 ns on one BIST compare path at the slow corner: an
  `sg13g2_inv_1` drives 335 fF of routed wire, and the launching read
  register is clocked late behind a capture gate clone. The timing ECO on
  the routed database (`make eco`, `flow/scripts/eco.tcl`) is out of the
  chain: its first reroute left 121 clock nets under the trunk rule open
  without a router violation, and with those nets routed anew its own new
  nets came out longer than its repair assumed (run 012).
- Hold misses by up to 0.018 ns at the bitmap BIST address pins and by
  0.024 ns at four host outputs at the fast corner.
- Slew at the banks' write data pins (55 pins at the slow corner), load on 11
  pins and clock-pin slew on 2 pins at the typical corner are over their
  limits.
- 98 nets break an antenna ratio after detailed routing; the flow repairs
  antennas only on the global routes.
- The detailed router leaves one Metal2 spacing marker beside a clock trunk
  net, which DRC also reports (M2.b).
- The 71 signal pads' bond-pad connections are TopMetal2 shapes, which the
  routing check counts as signal nets above Metal5; the limit, which counts
  ports, cannot be met by pads on TopMetal2.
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
placement, clock tree with its repairs, global routing and three repair
sessions on the global routes (slow-corner electrical and setup, fast-corner
hold, then slow-corner setup again and antennas), detailed routing with two
rounds of antenna repair, the final database and the GDS with seal ring and
fill (`make gds`), then the whole `signoff run`, the project's own
checks of the routed database (`make final-checks`: scan flush, four-state
run, clock insertion with the sign-off run's slow-corner parasitics, trunk
rule, floorplan) and the electromigration check (`make em-check`). Run 013
ran it in a fresh clone with an empty build folder in 1 hour 46 minutes on
15 cores shared with other work (detailed routing 39 minutes, the sign-off
run 31), and its databases came out bit for bit equal to run 012's. The
timing ECO on the routed database (`make eco`) is not in that chain (see
Open items). `make handoff` writes the views for integration (GDS, LEF,
Liberty at three corners, netlist, SPEF, SDC) to `build/handoff/`.
`make model` runs the Murphi models (outside CI, about six minutes).

Each flow stage is redone when the content of its inputs changes; results go
to `build/`, which may be a link to a cache folder. The repairs on the global
routes read the routing layers' capacitance from `flow/scripts/layer_rc.tcl`,
which `scripts/fit_layer_rc.py` fitted to run 012's routed database and its
sign-off extraction; it is regenerated by hand when the floorplan or the
routing rules change.

## Tools

The project needs, installed: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen (used by `signoff`), the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with pytest, and rumur for the Murphi models. `.ci/run` installs
pytest.
