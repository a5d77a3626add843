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

![Routed chip, release 1.0, run 032](runs/032-routed.png)

The current release is 1.1: release 1.0's layout with ECO 1, which holds the
ten SRAMs idle in scan shift and their BIST ports off in test mode (section
Release 1.1). The design is **not signed off**. Release 1.0's sign-off run
ends SIGNOFF OPEN with one tool row open: the sign-off command counts the
bond pads of the signal pads as signal nets on TopMetal2. Run 020, its
release run, went in one `make signoff` from a fresh clone with an empty
build folder through synthesis, the clock tree, routing, the timing eco and
the antenna stage on the routed database, and the GDS with seal ring and
fill, and ran the whole `signoff run` in all four modes at the three
corners; setup, hold, slew, load and clock-pin slew are met everywhere,
the sign-off command's antenna, DRC and LVS checks are clean, and the
function, logic, power, IR and electromigration checks pass, as do the
project's own checks. The ECO's
sign-off run (run 023) ends SIGNOFF OPEN with the same tool row and no
other item open: the checks above, the ECO's frozen table, its fault and its
goals pass, with 98 nets routed again against the goal of 100. Run 024
built both releases and ran both sign-off runs and the project's own checks
in one `make signoff` from a fresh clone with an empty build folder, with
the same verdicts, figures and databases (runs/024).

Run 032 changed release 1.0's layout, which ECO 1 inherits, for two faults
of the kit's rules that the sign-off command does not show: the power
ring's TopMetal2 sides are now 5.0 um apart, as the kit's recommended rule
TM2.bR asks, and a stage after the antenna stage gives a gate behind an
SRAM pin a second diode at the pin where the routed wires join diffusion to
it only on a higher metal (`u_bank2`'s `A_ADDR[4]` read 245 against 200 in
the strict reading of the antenna rule, which counts the SRAM's own metal).
It rebuilt both releases on a replaced machine. Their sign-off runs gave
the verdicts above, release 1.0's with run 020's figures and release
1.1's with 99 nets routed again and setup +0.311 ns (runs/032). The
project's check of the kit's rules that sign-off does not make
(`scripts/check_kit_rules.py`) finds no TM2.bR marker and no gate over 220
in the strict antenna reading on either layout, and fails on the kit's
recommended pad rule Pad.fR at every bond pad (Known issues).

Release 1.2 (ECO 2, section Release 1.2) is under way: a cut-short copy no
longer keeps good flags, the first number after a reset must be confirmed,
`ID` reads a value of its own, and spare cells are added. Its RTL and bench
patches, models and patch script are done, and its configuration's
function checks pass (runs/025, runs/026). Its layout of record
(runs/033) ends sign-off OPEN with only the listed rows, and fails the
project's electromigration check at 100.03% of its budget on one Metal1
segment, so it has no hand-off views; see Release 1.2.

## Targets and results

Release 1.0's figures are from run 020 (`signoff run` on the final database
at commit 5446c63, and the project's own scripts) unless another run is
named, release 1.1's from run 023 (`signoff run` of
`signoff/dsa_chip_eco1.toml` on the ECO's final database, and the project's
own scripts), and release 1.2's from run 033 (`signoff run` of
`signoff/dsa_chip_eco2.toml`, SIGNOFF OPEN with the listed rows, and `make
eco2-checks`, which fails on electromigration). Run 020's databases are byte for byte those of run 019 (the
GDS but for its date records). Runs 021 and 022 rebuilt release 1.0 by one
`make signoff` from an empty build folder on a replaced machine, and gave
the same figures, databases and chain list (runs/021, runs/022). Run 024
rebuilt both releases by one `make signoff` from an empty build folder, with
the databases and figures of runs 021 and 023 (runs/024).

| Target | Specification | Release 1.0 (run 020) | Release 1.1, ECO 1 (run 023) | Release 1.2, ECO 2 (run 033) | From |
|---|---|---|---|---|---|
| Core clock setup, slow corner 1.08 V 125 C, 5% OCV | 8.503 ns, slack >= 0 | +0.298 ns in func, bist and capture (BIST compare, `u_bank5.valid_q` to `u_bist.all_ones_q`), +2.551 ns in shift | +0.305 ns in func, bist and capture (same path), +2.532 ns in shift (run 023); +0.311 ns (run 032) | +0.038 ns in func, bist and capture, +2.529 ns in shift (run 033) | signoff slack |
| Hold, every corner | slack >= 0 | +0.066 ns worst (func, bist and capture, typical corner); func +0.069 ns fast, +0.070 ns slow; shift +0.085 ns fast; host outputs included | +0.042 ns worst (func, bist and capture, slow corner; +0.050 typical, +0.060 fast); shift +0.086 ns fast | +0.039 ns worst (func, bist and capture, slow corner; +0.053 typical, +0.058 fast; run 033) | signoff slack |
| Clock insertion from the `clk` pad | <= 3.5 ns | 2.569 ns, rising edge, slow corner, sign-off's maximum-RC parasitics | 2.570 ns | 2.573 ns (run 033) | `scripts/check_clock.py` |
| Clock trunk rule | double width, double spacing | 299 trunk nets under the rule and routed at its width | 299 trunk nets, as release 1.0 | 299 trunk nets (run 033) | `scripts/check_clock.py` |
| Clock-pin slew, typical corner | <= 150 ps | 91.1 ps worst | 91.6 ps worst | 92.2 ps worst (run 033) | signoff clocks |
| Slew and load | Liberty's limits | within every limit | within every limit | within every limit (run 033) | signoff electrical |
| Link rate sustained | >= 99% | 100% | 100% | 100% | bench `+test=workload` |
| Pairs lost at the peak workload | 0 | 0 | 0 | 1 (missed: the first hunted copy after `rst_n`, see Open items) | bench `+test=workload` |
| Drain, clk cycles per word | <= 4.04 | 4.001 | 4.001 | 4.001 | bench `+test=workload` |
| Standard cells | about 31,000 | 29,680 logic cells after synthesis, 32,515 with buffers and ties (signoff size) | 32,648 with buffers and ties after the patched synthesis; 34 cells added by the ECO and 6 antenna diodes, 98 nets routed again (run 023), 99 (run 032) | 37,729 with buffers and ties after the patched synthesis; the proved patch adds 4,507 gates and a register and removes 4,139 gates; the ECO added 5,918 cells, removed 4,139 and resized 79, and routed 12,873 nets again against its goal of 13,450 (run 033) | signoff size |
| Pads | 89 (71 signal, 18 supply) | 89 | 89 | 89 | `rtl/dsa_chip.sv` |
| Die | 9.38e6 to 9.79e6 um2 (outline at RTL freeze) | 9.551e6 um2, 3214.56 x 2971.08 um | the same | the same | signoff placement |
| Utilization over the L-shaped core | 53%, 52% to 54% | 53.3% routed, cells and macros without fill | 53.3% | 53.7% (run 033) | `scripts/check_floorplan.py` |
| Southeast notch kept clear | no cell, wire or strap | clear | clear | clear (run 033) | `scripts/check_floorplan.py` |
| Signal routing layers | Metal1 to Metal5 | no routed signal wire above Metal5; the sign-off count of nets above Metal5 (71, the bond pads) stands open as a tool row | as release 1.0 (tool row) | as release 1.0 (tool row; run 033) | `scripts/check_floorplan.py` |
| Scan | eight balanced chains | 7 chains of 968 flops and one of 967, flushed in simulation of the routed netlist in the order of `doc/scan_chains.txt` | the same chains, flushed; every macro's enables 0 at each shift edge | 8 chains of 968 flops (doc/scan_chains_1.2.txt), flushed in list order; every macro's enables 0 at each shift edge (run 033) | `scripts/scan_shift_sim.py` |
| No unknown control output after reset | none | none in 300 cycles (four-state, routed netlist) | none | none (run 033) | `scripts/xprop_sim.py` |
| BIST on the final netlist | all ten macros pass | passes, with every other bench run, from random and all-ones starts | passes, with every other bench run | passes, with every other bench run (run 033) | signoff gatesim |
| Power at the workload | none stated; the IR and EM targets are set at it | 60.7 mW (pads 28.2 mW, clock 16.6 mW, macros 0.6 mW, estimate for the macros) | 60.7 mW | 70.5 mW over the sustained window (pads 32.5 mW, clock 16.8 mW, macros 3.7 mW with the access power added; run 033) | signoff power |
| Static IR drop | 2% at 1.25 times the workload power | 0.57% (6.8 mV) at the workload on the worse rail, so 0.71% at 1.25 times | 0.57%, 0.71% at 1.25 times | 0.64% (7.6 mV) at the workload on VDD, so 0.79% at 1.25 times (run 033) | signoff ir |
| Electromigration | under 70% of half the LEF DC limit | every supply wire and via under; worst on VDD at 94.8% of that budget (a cell's Metal1 connection) | 94.8% of the budget worst | 100.03% of the budget, one VDD Metal1 segment at (734.6, 1685.9) um at the sustained-window power (missed; 97.7% in run 031); VSS 81.8% (run 033) | `scripts/check_em.py` |
| DRC and LVS | clean, no waiver | clean, no marker from DRC or the router (runs 020 and 032) | clean (runs 023 and 032) | clean (run 033) | signoff drc, lvs, routing |
| The kit's recommended rules, which sign-off does not check | clean, no waiver | TM2.bR: none (run 032); Pad.fR: 1,054 markers at the bond pads (missed, Known issues) | the same (run 032) | TM2.bR: none; Pad.fR: the same 1,054 markers (run 033) | `scripts/check_kit_rules.py` |
| Antennas | none | none (runs 020 and 032) | none (runs 023 and 032) | none (run 033) | signoff antenna |
| Antennas, strict reading with the SRAMs' own metal, which sign-off does not check | none over 200; up to 220 may stand | three cell inputs at 200.2, 200.9 and 201.3, none over 220 (run 032; before its macro pin stage `u_bank2` `A_ADDR[4]` read 245) | the same three (run 032) | two of the same cell inputs (200.9, 201.3), none over 220 (run 033); the estimate of the macro pin stage read at most 129.6 at the SRAM pins on run 032's ECO 2 layout | `scripts/check_kit_rules.py`, `make macro-antenna-report` |
| Line and branch coverage | 90% | 98.6% and 97.4% | 98.8% and 97.7% | 98.9% and 97.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | signoff mutants |

## RTL freeze

The RTL is frozen at the commit that declares it here, on 2026-12-20, after
the last change that run 010 called for (the SPI toggles' reset, see
runs/010). Further changes go through the ECO process. Measured in run 010:

| Figure | Value |
|---|---|
| Standard-cell area, routed, without fill | 896,209 um2 |
| Macro area, ten SRAMs | 1,387,180 um2 |
| Outline at 53% over the L | an L of 4,308,300 um2 (the L was then 4,166,240 um2; the outline from run 015 on, 4,376,696 um2, is derived from run 014's routed area in doc/plan.rst, Floorplan) |

## Known issues

Misses of the kit's rules that the sign-off command does not check, found
by `scripts/check_kit_rules.py`, by their names:

- `dsa_chip:drc:rule/Pad.fR` and `dsa_chip_eco1:drc:rule/Pad.fR`: the
  kit's recommended exit length of 7 um for metal that leaves a pad
  opening is missed at the edge of every bond pad that faces its pad cell,
  1,054 markers on each layout (Metal2 582, Metal3 to TopMetal1 89 each,
  TopMetal2 116; runs/032). The shapes are the kit's pad cells and bond
  pads as the flow places them (`place_bondpad` in
  `flow/scripts/floorplan.tcl`), and were not changed. Release 1.2's layout
  of run 032 has the same 1,054 markers (`dsa_chip_eco2:drc:rule/Pad.fR`).

## Open items

- The sign-off routing check counts the 71 signal pads' bond-pad connections,
  TopMetal2 shapes of the kit's pad cells, as signal nets above Metal5; no
  setting exempts them. That row is a tool row in `signoff/pending`, and the
  signal-layer check of `scripts/check_floorplan.py` (no routed signal wire
  above Metal5) stands in for it. The limit stays.
- The sign-off record `runs/signoff.csv` holds setup and hold from a
  scratch database that the committed scripts built from run 018's
  fast-session output; run 020's antenna-stage output is byte for byte
  that database, and its sign-off gave the same figures. Run 020's record
  check passed against it.
- The worst electromigration row (94.8% of the budget) is a Metal1 stub
  into a clock gate whose own power is 2.35 uW; the IR solver sinks
  86.2 uA at the stub's end, so it has attached other cells' current to
  that node (runs/020). Run 025 read it again on the rebuilt release 1.1:
  the current comes from the TopMetal1 strap's via stack 0.67 um away and
  the node passes on 0.016 uA. Which instances the solver attaches there
  was not traced.
- The worst setup path, the BIST compare from `u_bank5.valid_q` to
  `u_bist.all_ones_q`, still crosses the bank stack through
  `sg13g2_buf_2` and `sg13g2_buf_4` repeaters on nets of 200 fF and more.
  It is met by 0.298 ns because the eco's last slow session repairs to a
  margin of 0.3 ns, ahead of the antenna stage, which times nothing and
  cost the path 94 ps in run 018.
- Release 1.0 lets the SRAMs run in scan shift and capture: their enables
  and `A_BIST_EN` come from chain contents, so `A_BIST_EN` can change while a
  memory enable is high, which the datasheet rule that the design review's
  R8 made a requirement forbids. Release 1.1 holds the enables low in shift
  and `A_BIST_EN` low in test mode. In both, ATPG must treat the macros as
  unknown, the host clock divider flop must be loaded with 0 in every
  pattern (Production test, section Capture), and the logic that feeds only
  the macros' functional inputs, with the test pin inputs of release 1.1's
  gates, is tested neither by scan nor by BIST.
- `signoff run --release` on the ECO's database gave SIGNOFF FAIL with
  only the top-layer tool row failed (runs/023, and runs/024 on its
  rebuilt database).
- Release 1.1's host clock arrives 26 ps later than release 1.0's at the
  slow corner, in runs 022 and 023 alike, and hold at the host register is
  +0.042 ns (release 1.0: +0.070 ns). The divided host clock's net at the
  clock multiplexer gained 4 fF of wire capacitance in the ECO; how the
  rest of the delay arises was not traced.
- The `ID` register reads the same on release 1.0 and 1.1 parts, so a test
  program cannot tell them apart over SPI. Release 1.2 reads a value of its
  own.
- Release 1.2 is not signed off. Run 033's layout ends sign-off OPEN with
  only the listed rows, but fails `make eco2-checks` on electromigration
  (below), and `make handoff` stops there. Its close sessions read setup
  0.08 ns or more better on their own parasitics than the extraction of
  their route showed (runs/033), and the second met it only with a larger
  margin; which estimated nets make that gap was not traced.
- Release 1.2's electromigration at the peak-workload power misses its
  budget: one VDD Metal1 segment at (734.6, 1685.9) um reads 100.03% of
  the budget of 70% of half the LEF limit in run 033 (97.7% in run 031 and
  100.1% in run 027 on the same segment); the next is 81.8% on VSS (`make
  eco2-checks`). Sign-off has no electromigration item. It was not mended,
  and the hand-off views of release 1.2 are still run 031's.
- The repair sessions' own timing of the nets that the resizer changes
  read up to 1.7 ns better than the extraction of the result (runs/030);
  the sessions therefore rebuild their parasitics after each pass, and
  the close session starts 0.120 ns below the repair session's last
  rebuilt figure (runs 030 and 031). Why the resizer's parasitics of a net are wrong after a
  pass (one net of eight loads read its pins' 22 fF alone) was not traced.
- At the peak workload release 1.2 loses one pair against the goal of 0:
  after `rst_n` window rule 2 drops the first hunted header as unconfirmed,
  and that pair's only other copy is one of the workload's failing-CRC
  fifth. The row stands in `signoff/pending`; the workload is unchanged.
- The bench's checks at the macro pins are assertions in the patched
  wrappers: sign-off's design check refuses a bench that binds a checker
  into the macros (`bench/inside`), so gate-level runs carry no such check.
  On netlists the scan flush with `--macro-pins` checks the three pins of
  every macro at each shift edge. The RTL bench cannot set `bist_en` or the
  BIST memory enable in test mode (only a chain load can), and a force on
  them is refused by sign-off's design check (`bench/inside`). Release
  1.2's bench raises `scan_en` and `test_mode` while a started BIST drives
  a macro instead, and fails with each of ECO 1's three gates removed (three
  faults of the ECO 2 configuration); release 1.1's bench has no such run.
- The Liberty views of the hand-off have no arcs for the host bus, whose
  timing refers to the forwarded `hst_clk`; the integration notes give its
  budgets instead.
- Four mutants survive the bench: two flops without a reset (track context
  hunting flag, a registered copy of the link-down level), an output FIFO
  entry's `hst_last` bit that 1,920-word sets never reach, and the window
  term that frees a slot in the exact cycle a drain ends, which the
  interface leaves free. The first two are masked: `link_down` is high
  through every datapath reset and for two `clk` edges after it, so every
  track context loads its hunting flag again before a word can be taken. A
  simulation of the `resets` run on sign-off's mutant build of the hunting
  flag passed, and it failed with six counter errors once the context was
  kept from that load. The link-down copy's mutant was not simulated.
- Releases 1.0 and 1.1 open the first hunted number after a reset without
  confirmation, and a copy that loses words and is then cut short by a
  close or a link reset can leave misaligned words under restored flags.
  Release 1.2's RTL and interface close both (doc/models.rst, decisions 5
  and 12).
- Releases 1.0 and 1.1, which are frozen, keep two faults that release 1.2
  mends. A word in the link cycle right after a header that closes its slot
  (window rule 5 or close rule 2) is taken, so a status word can complete a
  cut copy, or a rewrite's first write can land under the replaced copy's
  restored flags. `CTRL.CORE_RESET` and a BIST start can clear the host
  outputs at a core edge where `hst_clk` falls, half a host period before
  the next rising `hst_clk` edge.
- The bench's twelve runs took 35.2 s of simulation in run 020's sign-off
  run (59 s for the whole bench check), under the 40 s aim, and 14.1 s
  (27 s) in run 021's on the machine that replaced it. Release 1.2's runs
  took 44 s in all in run 031's sign-off run and 53 s in run 033's, over
  that aim.

## Release 1.0

Release 1.0 is commit 5446c63 of 2026-12-22, built as run 020 (runs/020)
by one `make signoff` in a fresh clone with an empty build folder, and
`make handoff` after it. Its flow inputs are those of commit 9cbcd18 (run
019). Its databases and views are not committed; `make signoff` and `make
handoff` rebuild them. The `signoff run` of `make signoff` gave SIGNOFF
OPEN, with only the top-layer tool row open, and its figures lie within
the record of `runs/signoff.csv`. `signoff run --release` of the same
database gave SIGNOFF FAIL (failed: routing, the same tool row). The
project's own checks passed, and `make handoff` built every view. Run
021 repeated the build and `signoff run --release` on a replaced machine
with the same verdicts and figures (runs/021).

The layout of record is now run 032's (runs/032): the flow of run 020 with
the ring's TopMetal2 sides 5.0 um apart and the macro pin antenna stage,
which gave two SRAM inputs a second diode and a new route (`u_bank2`
`A_ADDR[4]`, `u_bank3` `A_REN`). Its `signoff run` gave SIGNOFF OPEN with
only the top-layer tool row open and run 020's figures, the record check
passed, and the project's own checks passed but the check of the kit's
rules, which fails on Pad.fR (Known issues). `make handoff
HANDOFF_RELEASE=1.0` was not run on it. The design is not signed off.

## Release 1.1

Release 1.1 is release 1.0's layout with ECO 1, built by the flow of commit
b0a1989 on 2026-12-23 as run 023 (runs/023; its first build, run 022, routed
too many nets again). In every one of the ten SRAMs' wrappers it holds
`A_MEN` and `A_BIST_MEN` low while `scan_en` is 1 and `A_BIST_EN` low while
`test_mode` is 1, so that no macro is accessed in shift, the BIST ports are
off through the scan test, and `A_BIST_EN` never changes under an enable in
test mode (Production test, section SRAMs in scan). Functional and BIST
behaviour are those of release 1.0. The RTL and bench changes are patches
in `eco/` on a copy of release 1.0's, whose `rtl/` stays locked, and the ECO
is a scripted stage on release 1.0's final database with its own sign-off
configuration, `signoff/dsa_chip_eco1.toml`. It added 34 cells (30 gates
and 4 buffers) and 6 antenna diodes, resized one, moved none and routed 98
nets again, against goals of 50, 10, 0 and 100 that were set before its
first run. While it routes, every other net of the release is held; 20 nets
beside the new pins were released to the router and 18 of them moved.

The ECO configuration's sign-off run (run 023) gave SIGNOFF OPEN with only
the top-layer tool row open: bench, gate-level runs with BIST, equivalence
with the patched synthesis, timing in all four modes at three corners, the
frozen table (ports, pins, pin order, outline, clock tree and placement),
the goals, DRC, LVS, antennas, IR, power, coverage, mutants, the record and
the fault with release 1.0's logic at the macro pins passed, as did the
project's own checks (scan flush with every macro's enables checked in
shift, four-state run, clock, floorplan, electromigration), and `make
handoff` built release 1.1's views. Hold at the host register is 28 ps
lower than in release 1.0 (+0.042 ns at the slow corner), from a later host
clock (runs/022, runs/023).

Run 024 (runs/024) built release 1.0 and ECO 1 in one `make signoff` in a
fresh clone of commit 56222c3 with an empty build folder, whose flow inputs
are run 023's. Release 1.0's databases came out with run 021's SHA-1 and
ECO 1's with run 023's, both sign-off runs gave SIGNOFF OPEN with only the
top-layer tool row open and the figures of runs 021 and 023, the project's
own checks passed on both databases, and `make handoff` built release
1.1's views.

Run 032 built ECO 1 on run 032's release 1.0 (runs/032). Its sign-off run
gave SIGNOFF OPEN with only the top-layer tool row open; the goals passed
with 34 cells added, one resized, none moved and 99 nets routed again
(goal 100), setup is +0.311 ns and hold +0.042 ns, and `make eco1-checks`
passed. The check of the kit's rules fails on Pad.fR as release 1.0's does
(Known issues). `make handoff HANDOFF_RELEASE=1.1` was not run on it.

Open: the top-layer tool row stands for the ECO's database as for release
1.0's. The design is not signed off.

## Release 1.2

Release 1.2 is ECO 2 on release 1.1's final database. A copy that replaced
a complete copy and has written a payload word leaves its pair missing with
all-ones flags when a close or a link reset cuts it short (releases 1.0 and
1.1 restored the replaced copy over words that may be misaligned). While no
number has been opened since a reset or `CTRL.RESTART`, a header found by a
hunting context opens its number only when another track names it or a
header is found in frame. `ID` reads `0x4B445312`. The layout gains 59
groups of spare cells for metal-only fixes (doc/plan.rst, section Spare
cells). The interface and the integration notes describe release 1.2.

The RTL and bench changes are `eco/eco2_rtl.patch` and
`eco/eco2_bench.patch`, applied after ECO 1's to a copy under `build/`.
`scripts/eco_patch.py` finds the changed registers from the patched
synthesis and copies their new fan-in into the database, and
`flow/scripts/eco2.tcl` applies it in three or more sessions, each on the
sign-off extraction of its input, with stamps of their own inputs. The
first (`flow/scripts/eco2_insert.tcl`) sweeps the gates that drive
nothing, adds the register `write_mark` on a clock leaf and in a scan
chain, adds the spares and repairs on placement parasitics; the repair
session and the close sessions (`flow/scripts/eco2_repair.tcl`,
`flow/scripts/eco2_close.tcl`) repair slew, load, setup and hold.
They repair setup in passes: after each, a resize of a start cell that has
no room for its new size is taken back and the cell is held for the next
pass, and the parasitics are rebuilt, with the extraction for every net
whose pins are those of the session's start and scaled placement
estimates for the rest. A cell back at its start size keeps its nets'
wires through the incremental global route, which would drop them
(`flow/scripts/eco2_taken_back.tcl`). The second session also moves one
flop between scan chains where their lengths differ by more than one.
Every session routes with every untouched net held, as ECO 1 does, routes
anew any net that lost its wire in the incremental global route, and keeps
every start cell in place. Before it routes, each session moves its new
cells whose pins lie under a held net's Metal2 to the nearest place where
fewer are (`scripts/eco_pin_access.py`), and the antenna diodes of the
repair and close sessions likewise (`flow/scripts/eco2_diode_access.tcl`),
since a blocked pin releases the held net for another round. A round whose
markers name no held net is followed by one that releases the held nets
beside them (`flow/scripts/eco2_marker_release.tcl`). The antenna round
sees only the nets that a session routes, so the close sessions also route
anew the nets that break an antenna rule on their input. A close session
also takes back a resize that overlaps a start cell on either side (a
mirrored cell grows to the left) and repairs again, and it runs again on
the extraction of its output, to its margin plus the setup that the
extraction missed, while that misses setup or hold at the slow corner, up
to three times (`flow/scripts/eco2_slack.tcl`).
After the fill,
`flow/scripts/fill_metal5_gaps.py` adds Metal5 squares in the gaps between
routed Metal5 wires. The
configuration is `signoff/dsa_chip_eco2.toml`, with its frozen exceptions
in `signoff/dsa_chip_eco2_swept.toml` (generated) and goals set from the
patch before the first run.

Release 1.2 also mends three faults of the first release 1.2 RTL, the
second and third also in releases 1.0 and 1.1. The close mask counts a
rewrite whose first write meets the close as missing, so its pair gets
all-ones flags. A word in the link cycle right after a header that closes
its slot (window rule 5, close rule 2) is refused, and its copy is
cancelled and counted once. `CTRL.CORE_RESET` and a BIST start reach the
host outputs only at core edges where `hst_clk` rises. Each has a bench run
that failed before the mend (`first_write`, `header_close`, and the host
check with `host`) and a fault of the ECO configuration with the logic
before it. The power, IR and electromigration runs take the workload's
sustained window, with the SRAMs' access power from `make
eco2-macro-power` (doc/plan.rst, section Power).

The layout of record is run 033's (runs/033; earlier layouts in runs/026
to runs/031), ECO 2 on release 1.1 as run 032 rebuilt it, with the ring's
TopMetal2 sides 5.0 um apart and the second diodes at the SRAM pins. Its
sign-off gives SIGNOFF OPEN with the two listed rows alone, the top-layer
tool row and the pair lost at the workload. Every other check passes,
among them setup (+0.038 ns at the slow corner), hold (+0.039 ns), slew
and load, the antenna rule, the frozen placement and the ECO's goals
(5,918 cells added, 4,139 removed, 79 resized, none moved, 12,873 nets
routed again against 13,450), DRC, LVS, equivalence, gate-level runs with
BIST, the nine faults, IR (0.64%, so 0.79% at 1.25 times) and power
(70.5 mW). The check of the kit's rules finds no TM2.bR marker, the 1,054
Pad.fR markers of Known issues and, in the strict antenna reading, two cell
inputs at 200.9 and 201.3 and no gate over 220. `make eco2-checks` passes
the scan flush of eight chains of 968 flops with the macro pins, the
four-state run and the clock and floorplan checks, and fails on
electromigration: one VDD Metal1 segment at (734.6, 1685.9) um reads
100.03% of the budget (97.7% in run 031). `make handoff` stops on the same
segment, so release 1.2 has no hand-off views of this layout, and release
1.2 is not signed off.

Run 032's layout of ECO 2 on the same release 1.1 failed sign-off on setup
(-0.130 ns) and on nets routed again (13,773). Run 033 found that most of
the excess came from held nets released at pins of new cells under their
Metal2, and changed the route steps as the second paragraph of this
section describes; its first session released 475 held nets where run
032's released 1,298.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `dsa_chip` |
| `tb/` | the self-checking chip bench (`dsa_tb`), twelve runs |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | model tests, reference cases in `tests/cases/` (release 1.2's in `tests/cases/release12/`) with their generator, and the faults of the ECO configurations |
| `flow/` | ORFS configuration by stage, Tcl hooks, constraints by mode in `flow/sdc/` |
| `signoff/` | sign-off configurations (release 1.0, ECO 1 for release 1.1, ECO 2 for release 1.2 with its generated frozen exceptions), locked limits, open items in `signoff/pending` |
| `eco/` | ECO 1's patches to the RTL and bench, applied to a copy in `build/eco1/src`, and ECO 2's (`eco2_*.patch`), applied after them in `build/eco2/src` |
| `scripts/` | the project's own checks and analysis scripts |
| `doc/` | plan, interface, protocol models, design review, integration notes |
| `runs/` | run records, table of runs and layout pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests and the tests of the ECO's pin access step on
drawn inputs (pytest, `make test-model` and `make test-scripts`),
`signoff run --only lock,design,bench,coverage,mutants`,
the same check's `lock,design,bench` on release 1.1's patched RTL and bench
(`make eco1-bench`, configuration `signoff/dsa_chip_eco1.toml`) and on
release 1.2's (`make eco2-bench`, `signoff/dsa_chip_eco2.toml`), the flow
through placement (`make place`, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, a cell in the
notch or an unconnected supply), `signoff run --early` on the placed database
(`make early`), the floorplan and scan check (`make check-floorplan`), a flush
of every scan chain in Icarus (`make scan-sim`) and a four-state run of the
placed netlist (`make xprop-sim`). A run in a fresh clone with an empty
home folder took 19 minutes at commit ca858c2 on an idle machine, 27
minutes at commit b0a1989 at low priority with five sign-off jobs beside
run 023's ECO stage, 26 minutes at commit 1d18b5e at low priority beside
run 022's sign-off run,
9 minutes at commit 9a11957 beside run 021's flow, 13 minutes at
commit 0084d0b at low priority beside run 026's ECO stage, and 15 minutes
at commit 6f11546 at low priority beside run 032's ECO 2 stage, and 14
minutes at commit 3fa232e at low priority beside run 033's ECO 2 stage.

`make signoff` rebuilds the chip from a clean checkout: synthesis, floorplan,
placement, clock tree with its repairs, global routing and three repair
sessions on the global routes (slow-corner electrical and setup with buffers
at the SRAM input pins, fast-corner hold, then slow-corner setup again and
antennas), detailed routing, the timing eco on the routed database (`make
eco`: on the sign-off extraction, slow-corner electrical, setup and hold,
then fast-corner hold, then slow-corner electrical and setup again to a
margin of 0.3 ns, with the untouched clock trunk nets held as obstructions
widened to the wide-metal spacing), the antenna stage (`make antenna`:
diodes with every other cell locked, none on the trunk nets, those beside
trunk wires moved along their row, then one round of repair and routing in
the same session, at most eight router passes a route; a session that
leaves routing markers is run again without the round, and if that one
leaves markers too its input goes on, with a `.passed_on` note beside its
output; a second session on the first one's output when that reports
antenna nets), the macro pin antenna stage (`make macro-antenna`,
`flow/macro_antenna.mk`: the strict antenna ratio of every gate behind an
SRAM pin estimated on the routed wires with the SRAM's own share, and a
second diode at the pin and a new route, with every other net held, for a
gate at 150 or more), the final
database and the GDS with seal ring and fill (`make gds`), then the whole
`signoff run`, the project's own checks of the routed database (`make
final-checks`: scan flush against the chain list, four-state run, clock
insertion with the sign-off run's slow-corner parasitics, trunk rule,
floorplan), the electromigration check (`make em-check`) and the check of
the kit's rules that sign-off does not make (`make kit-rules`, and
`eco1-kit-rules` and `eco2-kit-rules` after the ECOs' own checks:
`scripts/check_kit_rules.py` runs the kit's tables of recommended rules,
TM2.bR from an own deck, and the strict reading of the kit's antenna deck,
about 20 minutes a layout in run 032; `tests/kit_rules_inputs.py` runs it
on six small drawn layouts). `make macro-antenna-report ODB=...` prints the
estimate for any database. Run 017 ran it
in a fresh clone with an empty build folder: 2 hours 58 minutes from the
checkout to the end of the eco and 1 hour 15 minutes more to the end of the
sign-off run, on 15 cores with scratch sessions beside it (detailed routing
68 minutes, the eco 55, the sign-off run about 50). In run 019 the
checkout to detailed routing took 1 hour 56 minutes, the eco 41, the
antenna stage's two sessions 24 and 8, the final database and GDS about
20, and the sign-off run about 40 beside the release run. Run 020, the
same stages in one make, took 3 hours 20 minutes from the checkout to the
end of the sign-off run: detailed routing done after 1 hour 31 minutes,
the eco after 2 hours 2 minutes, the GDS after 2 hours 43 minutes. Run
021, the same make on the machine that replaced it, took 1 hour 42
minutes.
After release 1.0's checks, `make signoff` builds ECO 1 on release 1.0's
final database (`make eco1-gds`): the patched copy of the RTL and bench in
`build/eco1/src` (`eco/rtl.patch`, `eco/bench.patch`), its synthesis, the
list of macro pins that the patch changed (`scripts/eco_changes.py`), a
session that puts a gate in front of each such pin with every start cell
locked, buffers the test pin nets and routes the changed nets, a session
that repairs slew, load and setup on those nets alone, then the final
database and the GDS with seal ring and fill. While a session routes, every
routed net that it did not touch is held as obstructions
(`flow/scripts/eco1_route.tcl`); a session whose route leaves markers
writes the held nets in them and no database, and make runs it again with
those nets released with their wires, at most four times. It then runs the ECO
configuration's `signoff run` and the project's own checks on the ECO's
database (`make eco1-checks`, with the scan flush also checking every
macro's enables in shift). In run 023 the ECO stage took 51 minutes
and its sign-off run 47 minutes (14 jobs), with CI's run beside the
ECO stage at low priority. Run 024, the whole `make signoff` through both
releases on an idle machine, took 4 hours 46 minutes: 2 hours 45 minutes
to release 1.0's GDS, 35 minutes for its sign-off run and own checks, 45
for the ECO stage and 40 for the ECO's sign-off run and own checks.
Since release 1.2, `make signoff` runs each release's sign-off run and own
checks (4 jobs) beside the next ECO's layout stage, and then builds ECO 2
on release 1.1's final database (`make eco2-gds`: the copy with ECO 2's
patches in `build/eco2/src`, its synthesis, the patch from
`scripts/eco_patch.py`, a session that applies it, sweeps, adds the spares,
repairs and routes, two repair sessions, the final database and the GDS), and
ends with ECO 2's sign-off run and own checks (`make eco2-checks`, with the
chain list `doc/scan_chains_1.2.txt` that `make eco2-chains` writes). The
patch script proves its patch with ABC and feeds each counterexample back
into its simulation. `make eco2-macro-power` prints the SRAMs' access power
in the workload's sustained window, which `signoff/dsa_chip_eco2.toml` sets
as `macro_mw`. In run 026, release 1.0 took 1 hour 28 minutes to its GDS
and ECO 1 20 minutes; ECO 2's patch took 5 minutes, its first session about
an hour, its repair session 24 minutes, its GDS 10 minutes and its
sign-off run 31 minutes (13 jobs). In run 030 ECO 2's first session took
66 minutes with its extraction, the repair session 38 (three routing
rounds) and the close session 9, the GDS 10 and the sign-off run 37
minutes (13 jobs).
`make scan-chains` writes the
test program's chain list `doc/scan_chains.txt` from the final database.
`make handoff` writes the views of release 1.2, ECO 2's database, for
integration (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) and the
IR and electromigration reports to `build/handoff/`, and fails when a view
is missing; it needs that ECO configuration's sign-off run.
`HANDOFF_RELEASE=1.1` or `1.0` writes an earlier release's views instead.
`make handoff HANDOFF_RELEASE=1.0` writes release 1.0's to
`build/handoff_1.0/` from its own sign-off run.
`make model` runs the Murphi models (outside CI, about six minutes).

Each flow stage is redone when the content of its inputs changes; results go
to `build/`, which may be a link to a cache folder. The repairs on the global
routes read the routing layers' capacitance from `flow/scripts/layer_rc.tcl`,
which `scripts/fit_layer_rc.py` fitted to run 015's routed database and its
sign-off extraction; it is regenerated by hand when the floorplan or the
routing rules change.

## Tools

The project needs, installed: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen (used by `signoff`), ABC as `yosys-abc` (the ECO patch's
proof), the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with pytest, and rumur for the Murphi models. `.ci/run` installs
pytest.

The sign-off command's DRC and antenna checks do not show two kinds of
fault of the kit's rules: the recommended rules (with KLayout 0.30.8 the
kit's TM2.bR finds nothing between two wide TopMetal2 lines), and the
strict reading of the antenna rule, in which only diffusion that the metal
up to a layer joins to a gate protects it there, with the metal inside the
SRAMs counted. `scripts/check_kit_rules.py` checks both on each release's
GDS; its misses stand under Known issues.

Where the command cannot serve the design, its row in `signoff/pending`
starts with 'tool:' and a check of the project's own stands in. One does:
the routing check counts the bond pads of the signal pads as signal nets
above Metal5, and the signal-layer check of `scripts/check_floorplan.py`
stands in for it.
