022 ECO 1: the SRAMs held in scan shift, release 1.1
====================================================

Release 1.0 lets the ten SRAMs run in test mode. In shift and capture every
macro takes ``clk``, and its enables and ``A_BIST_EN`` decode from flip-flops
in the chains, so the macros are read and written on every shift cycle and
``A_BIST_EN`` can change with ``A_MEN`` or ``A_BIST_MEN`` high. ECO 1 holds
``A_MEN`` and ``A_BIST_MEN`` low while ``scan_en`` is 1 and ``A_BIST_EN`` low
while ``test_mode`` is 1, at each of the ten macros (Plan, section Test;
Production test, section SRAMs in scan). The change is ``eco/rtl.patch``
and ``eco/bench.patch`` on a copy of release 1.0's RTL and bench under
``build/eco1/src``, and the scripted stage ``make eco1-gds`` on release
1.0's final database (``flow/eco1.mk``, ``flow/scripts/eco1.tcl``).

Run 022 ran in the clone of run 022's release build (``make signoff`` at
commit 23aa2ea from an empty build folder, 20:24 to 00:35), which rebuilt
release 1.0. That clone was then moved to commit 1d18b5e, whose release 1.0
flow inputs are the same, and ``make eco1-gds``, the ECO configuration's
``signoff run`` and ``make eco1-checks`` ran in it. It is therefore not one
``make signoff`` from an empty build folder; see Not run.

Release 1.0 rebuilt
-------------------

The first 20 hex digits of the SHA-1 of the release build's outputs equal
those of run 021::

    59e7c46993e4b67bdca1  2_floorplan.odb
    16890e1fe1d6c41c2214  3_place.odb
    038a583254a25c3dc220  4_cts.odb
    472afb0c72597d3cb8fe  5_1_grt.odb
    38945934c50a813f3283  5_2_route.odb
    7de2721d345da9b10cee  5_6_eco_slow_final.odb
    12b460b45818bb24d62b  5_8_eco_antenna_second.odb
    12b460b45818bb24d62b  6_final.odb
    bd81ec82630a5b080ca9  6_final.v

Its sign-off run gave the verdict of runs 020 and 021, and the project's own
checks passed as there::

    PASS  slack        78 of 78 items passed, 448 s
    OPEN  routing      5 of 6 items passed, 748 s
    PASS  drc          3 of 3 items passed, 2420 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsa_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, ...

The ECO's targets
-----------------

The goals of ``signoff/dsa_chip_eco1.toml`` were set from the patched
synthesis before the first ECO session ran. ``scripts/eco_changes.py``
compares the fan-in sources of every macro input pin in release 1.0's
netlist and in the patched one: 30 pins gain a test pin and nothing else
changes (``A_MEN`` and ``A_BIST_MEN`` gain ``scan_en`` and ``A_BIST_EN``
gains ``test_mode``, at each of ten macros). Each pin gets one gate.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derivation
   * - ``cells_added``
     - 50
     - 30 gates, up to one buffer a macro on the test pin nets, up to one
       antenna diode a macro
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``cells_resized``
     - 10
     - one driver of a test pin net a macro
   * - ``nets_rerouted``
     - 100
     - 30 new nets, the 30 nets cut at the macro pins, up to 20 test pin and
       buffer nets, up to 20 trunk nets beside new pins

The ECO stage
-------------

The patched synthesis shares one ``A_BIST_EN`` gate among the ten macros
and folds the other two into the enable logic. The database gets one
``sg13g2_nor2b_1`` beside each changed pin instead, with the old net on
``B_N`` and the test pin on ``A``. The sign-off equivalence check compares
the macro inputs of the final netlist with the patched synthesis.
``scan_en`` is taken from the nearest net of its buffer tree with room for a
load (8 to 249 um away). ``test_mode`` has no net near the banks: its tree
serves the pads, the clock multiplexers and the reset synchronizers, so the
ten ``A_BIST_EN`` gates reach back 517 to 3,090 um to it.

Two sessions run, each on the sign-off extraction of its input. The first
places the gates with every start cell locked, buffers the test pin nets on
placement parasitics, and routes the changed nets with the untouched clock
trunk held as obstructions (``flow/scripts/eco_route.tcl`` of release 1.0),
with one antenna round. The second repairs slew, load, fanout and setup on
the routed gates. In both only the nets that the ECO made or changed are
open to the resizer.

A first attempt, with the resizer free, was stopped in its second session:
``repair_design`` at the flow's 20% margins reworked 43 of release 1.0's
nets, whose slew lies within 20% of the limit after the antenna stage's
reroutes, and added 34 buffers. Its first session had also routed the test
pin nets unbuffered, and its antenna round put 16 diodes on two of them and
left one net over the ratio. The stage now buffers those nets before
routing and keeps the resizer to the ECO's nets. From the stage's log::

    gates added: 30
    nets open to repair: 45
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    trunk nets beside pins of new cells, routed anew: clknet_leaf_95_core_clk clknet_leaf_96_core_clk
    nets touched 79, wires destroyed 46
    [INFO GRT-0015] Inserted 6 diodes.
    routing violations 0, antenna violations 0
    (second session)
    nets open to repair: 77
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0098] No setup violations found
    nets touched 2, wires destroyed 1

``A_BIST_EN`` has no setup arc in the macros' views, so no sign-off mode
times it. The second session reports its arrival at the slow corner on the
extraction of the first one's output: 3.52 to 5.83 ns from the ``clk`` pad,
against 2.57 ns of clock insertion and an 8.503 ns period.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/dsa_chip_eco1.toml -j 13 --record`` on the ECO's
final database, 00:55 to 01:35::

    PASS  bench        17 of 17 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  slack        78 of 78 items passed, 244 s
    FAIL  frozen       6 of 7 items passed, 401 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    OPEN  routing      5 of 6 items passed, 745 s
            fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1736.000 105.000 um, ...
    PASS  gatesim      24 of 24 items passed, 849 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1092 s
    PASS  rtl          6 of 6 items passed, 1148 s
    PASS  lvs          26 of 26 items passed, 2236 s
    PASS  drc          3 of 3 items passed, 2248 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 123 (at most 100)
    PASS  faults       1 of 1 items passed, 63 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dsa_chip_eco1 (not signed off): 27 passed; failed: frozen, goals; open: routing; not applicable: lock, rebuilt, levels, record

The frozen table's exception for fill cells matched nothing: the fill cells
came back under their names, and no start cell moved or went. The exception
was taken out, and ``--only frozen,goals`` on the same database then gave
``PASS frozen 6 of 6 items passed``. The figures are ``cells_added`` 34
(30 gates and 4 buffers; the six antenna diodes are not counted),
``cells_removed`` 0, ``cells_resized`` 1, ``cells_moved`` 0 and
``nets_rerouted`` 123. The goal of 100 rerouted nets is missed: the
sessions made or changed 81 nets, and 42 more changed without either
session touching them, most likely neighbours that the detailed router
moved while it cleared the markers round the new pins and diodes (not
traced net by net). The derivation left those out; the goal stays, and the
miss is a row in ``signoff/pending``. With that row and the fixed frozen
table the run would read SIGNOFF OPEN with the top-layer tool row and the
goal open; that whole run was not repeated.

Equivalence proved all 2,836 macro inputs, 7,743 registers and 41 outputs
of the final netlist equal to the patched synthesis (with ``scan_en`` and
``test_mode`` at 0). The fault ``release_logic_at_macro_pins``, the patched
wrappers with release 1.0's expressions at the three pins, was caught::

    %Error: dsa_sram_emap.sv:96: Assertion failed in dsa_tb.dut.u_core.u_back.u_emap0: 'assert' failed.

The project's own checks of the ECO's database (``make eco1-checks``, run
as its five scripts)::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    MACRO PINS PASS: 10 macros with every enable at 0 in shift
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2331216 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, ...

The macro-pin check of the scan flush fails on release 1.0's final
database, as it must::

    MACRO u_core.u_back.u_emap0.u_macro: A_MEN 0 A_BIST_MEN 1 A_BIST_EN 0 at 380000
    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    MACRO PINS FAIL: 15152 edges with an enable high at a macro
    SCAN FAIL: a macro is enabled in shift

On the RTL, a bench that bound a pin checker into the two macro modules
failed ``+test=spi_bist`` on release 1.0's RTL with ``A_MEN or A_BIST_MEN is
high while scan_en is high`` at all ten macros, and passed on the patched
RTL. Sign-off's design check refuses such a bench (``bench/inside``), so the
committed checks are the wrapper assertions.

Release 1.0 against release 1.1
-------------------------------

Both from run 022's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO 1)
   * - Setup, func, bist and capture, slow corner
     - +0.298 ns
     - +0.306 ns (same path, BIST compare from ``u_bank5.valid_q``)
   * - Setup, shift, slow corner
     - +2.551 ns
     - +2.536 ns
   * - Hold, func, bist and capture: slow, typical, fast
     - +0.070, +0.066, +0.069 ns
     - +0.042, +0.050, +0.060 ns (``u_host_if.g_entry[0].data_q[58]`` to
       ``hst_data[26]``)
   * - Hold, shift: slow, typical, fast
     - +0.277, +0.167, +0.085 ns
     - +0.329, +0.183, +0.087 ns
   * - Host clock arrival, slow corner
     - 3.974 ns
     - 4.000 ns
   * - Clock-pin slew, typical corner
     - 91.1 ps
     - 91.6 ps
   * - Cells added, resized, moved
     - 
     - 34, 1, 0 (and 6 antenna diodes)
   * - Nets routed again
     - 
     - 123
   * - Wire length, vias
     - 3,866,771 um, 373,432
     - 3,875,518 um, 373,902
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Static IR drop, worse rail
     - 0.568% (0.711% at 1.25 times)
     - 0.568% (0.711% at 1.25 times)
   * - Electromigration, worst of budget
     - 94.8%
     - 94.8%
   * - Power at the workload
     - 60.742 mW
     - 60.744 mW

The hold margin of the host register fell because ``host_clk`` reaches its
flip-flops 26 ps later at the slow corner (9 ps at the fast corner); the
host clock's own cells are unchanged, so one of the rerouted nets, most
likely the long ``test_mode`` net, added to its coupling load. Which net
was not traced. The power and IR figures are at the functional workload,
where the new gates do not switch; no IR run covers shift or capture.

Hand-off
--------

``make handoff`` on the ECO's database (release 1.1) wrote every view and
both reports to ``build/handoff``. Its IR report::

    VDD     32.6 mW   4.82 mV   6.821 mV   0.568%   1.60%   8.526 mV   0.711%   2.00%  within
    VSS     32.6 mW   3.99 mV   5.998 mV   0.500%   1.60%   7.498 mV   0.625%   2.00%  within

The first attempt stopped because the sign-off report of an ECO names two
``6_final.odb`` inputs, the start and the final database;
``scripts/handoff_ir.py`` now takes the one it is given.

Not run, and open
-----------------

- One ``make signoff`` in a fresh clone with an empty build folder, through
  both releases, was not run to its end. A fresh clone was started at
  commit b776488 and stopped during its release 1.0 detailed routing to free
  the machine, since it could not reach the ECO's sign-off within the
  session. Run 022's release part was one such ``make signoff`` (commit
  23aa2ea); its ECO part ran in the same clone afterwards, at commits
  1d18b5e to fd8b19d.
- ``signoff run --release`` was not run on the ECO's database.
- The ``nets_rerouted`` goal (above).
- The RTL bench cannot set ``bist_en`` or the BIST memory enable in test
  mode, so a change that dropped the ``test_mode`` gate on ``A_BIST_EN`` or
  the ``scan_en`` gate on ``A_BIST_MEN`` passes the RTL bench. The scan
  flush's macro-pin check catches it on a netlist; none of sign-off's 30
  mutants fell on the three gates (4 survivors, those of release 1.0).
- No IR or power run in shift or capture.
- The ``ID`` register does not tell release 1.1 parts from release 1.0.

The picture is the ECO's final database (``022-routed.png``); at this scale
it cannot be told from release 1.0's.
