# krems-DSA

krems-DSA is the read data-set assembler and erasure mapper of a ruggedized
16-track linear tape drive. It takes C1-decoded codeword pairs from the read
channel over a 16-bit source-synchronous link, keeps the best copy of each
pair, maps the payload into C2 order in an eight-bank set buffer, marks every
byte that the C2 decoder must treat as an erasure, and streams each completed
sub data set to the host with ready back-pressure. It is one flat chip in IHP
SG13G2 with an 89-pad ring, clocked at 117.6 MHz, with about 31,000 standard
cells, eight 512x64 set-buffer SRAMs and two 256x64 erasure bitmaps. Control,
counters and memory BIST are reached over SPI, and full scan uses eight chains
on the data pads.

![Placed chip, run 009](runs/009-placement.png)

The design is **not signed off**. The RTL, bench, models and the flow through
placement are in place and checked on every landing; the clock tree,
routing, GDS and the whole sign-off run have not been run yet.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 8.503 ns, setup slack >= 0 | +0.096 ns in every mode after placement, ideal clocks, scan in | runs/009 |
| Hold at the fast corner | >= 0 | not run (after the clock tree) | |
| Clock insertion from the `clk` pad | <= 3.5 ns | not run | |
| Link rate sustained | >= 99% | 100% | bench `+test=workload` |
| Pairs lost at the peak workload | 0 | 0 | bench `+test=workload` |
| Drain, clk cycles per word | <= 4.04 | 4.001 | bench `+test=workload` |
| Standard cells | about 31,000 | 31,364 after synthesis without ABC buffers (queue depth 4); 38,966 placed with scan and repair buffers | runs/007, runs/009 |
| Pads | 89 (71 signal, 18 supply) | 89 | `rtl/dsa_chip.sv` |
| Utilization over the L-shaped core | 53% | 51.6% after placement (53% expected with the tree and repairs) | runs/009 |
| Southeast notch kept clear | no cell, wire or strap | clear | `scripts/check_floorplan.py`, runs/009 |
| Scan | eight balanced chains | 8 chains of 967 to 968 flops, flushed in simulation of the placed netlist | runs/009, `make scan-sim` |
| Static IR drop | 2% at 1.25 times the workload power | not run | |
| Electromigration | under 70% of half the LEF DC limit | not run | |
| DRC and LVS | clean, no waiver | not run | |
| Line and branch coverage | 90% | 98.6% and 97.4% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants |

## Open items

- Clock tree, hold repair, routing, GDS and the whole `signoff run` have not
  been run, so no figure after placement exists and `signoff/pending` is not
  written yet. The SDC does not yet count port budgets from the mean clock
  arrival, which the whole run needs once the tree is built.
- Placed hold is -0.374 ns at the slow corner before the tree, on the SRAM
  data inputs, whose hold time is about 1 ns (runs/009).
- Four mutants survive the bench: two flops without a reset (track context
  hunting flag, a registered copy of the link-down level) that no port
  sequence found exposes, an output FIFO entry's `hst_last` bit that
  1,920-word sets never reach, and the window term that frees a slot in the
  exact cycle a drain ends, which the interface leaves free.
- The protocol models' decision 5, to confirm the first hunted number after a
  reset, is not in the interface or the RTL (doc/models.rst). A copy that
  loses words and is then cut short by a close or a link reset can leave
  misaligned words under restored flags, which the link format cannot show.
- The bench's twelve runs take 33 to 42 s together, near the 40 s aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `dsa_chip` |
| `tb/` | the self-checking chip bench (`dsa_tb`), twelve runs |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | model tests, reference cases in `tests/cases/` with their generator |
| `flow/` | ORFS configuration, Tcl hooks by stage, constraints by mode in `flow/sdc/` |
| `signoff/` | sign-off configuration, locked limits, open items in `signoff/pending` |
| `scripts/` | floorplan check and analysis scripts |
| `doc/` | plan, interface, protocol models, design review, integration notes |
| `runs/` | run records, table of runs and layout pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests (pytest), `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, a cell in the
notch or an unconnected supply), `signoff run --early` on the placed database
(`make early`), the floorplan and scan check (`make check-floorplan`) and a
flush of every scan chain in Icarus (`make scan-sim`). It takes about 25
minutes on 15 cores.

Other targets: `make model` runs the Murphi models (outside CI, about six
minutes), `make synth`, `make floorplan`, `make picture`, and `make signoff`
runs every check of the sign-off configuration.

Each flow stage is redone when the content of its inputs changes; results go
to `build/`, which may be a link to a cache folder.

## Tools

The project needs, installed: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and rumur for the
Murphi models. `.ci/run` installs pytest.
