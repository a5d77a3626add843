023 ECO 1 with the release's other nets held: release 1.1 rebuilt
=================================================================

Run 022's ECO routed 123 nets again against the goal of 100 in
``signoff/dsa_chip_eco1.toml``. Its sessions made or changed 79 nets; 44
more came out of the detailed router with new wires although neither
session touched them. Run 023 changes how the ECO routes, so that only the
nets that a session touches, and those that the router needs to move at
their pins, can change, and builds the ECO again with ``make eco1-gds``.
The goals stay as run 022 set them.

Where it ran
------------

Run 023 ran in the clone of run 022 (``make signoff`` at commit 23aa2ea
from an empty build folder, whose release 1.0 databases have the SHA-1
prefixes of run 021), moved to commit b0a1989. Between 23aa2ea and b0a1989
no input of release 1.0's flow changed, and make rebuilt none of its
stages. In that clone, from 05:22, ``make eco1-gds``, the ECO
configuration's ``signoff run`` (14 jobs), ``make eco1-checks`` and ``make
handoff`` ran one after the other: the ECO stage 05:22 to 06:13, the
sign-off run to 07:00, the own checks to 07:08 and the hand-off to 07:12.

Before it, the same stage ran as a scratch build in the same clone (a
second ECO folder, commands from ``make -n``), whose first session started
at its second round with the 18 nets that a stopped attempt's first round
had found; its own sign-off run (8 jobs) and own checks ran on it while the
fresh clone below ran. The make build's databases equal that build's (see
The ECO stage).

It is not one ``make signoff`` from an empty build folder. A fresh clone of
commit 527b57e (the same flow inputs as b0a1989) started ``make signoff`` at
04:09 and was stopped at 05:22 in release 1.0's timing eco, since at that
pace it could not reach the ECO's sign-off in the time left for the work; see
Not run.

The cause in run 022
--------------------

The sign-off check's figure compares every net's wiring in the start and
final databases. Comparing the nets sections of the two DEF files that
run 022's frozen check wrote gives 34 new nets, 45 nets with new pins and
new wires, and 44 nets with new wires and their old pins. Release 1.0's
routing script for ECOs (``flow/scripts/eco_route.tcl``) holds only the
clock trunk nets while the router runs; every other net is free, and the
router moves it where it clears markers.

The change
----------

``flow/scripts/eco1_route.tcl`` replaces ``eco_route.tcl`` in ECO 1's
sessions. Every routed net that the session did not touch goes to the
router as obstructions (44,836 nets in the first session, with the
wide-wire widening of ``eco_route.tcl``), with its pins, wire and guides
taken off, and comes back unchanged after the last detailed route.

Held that way, a route of the first session kept 38 Metal2 markers after 12
passes, all at pins of the changed nets beside a held net's wire; 18 held
nets lie in them, all among run 022's 44. Two ways of clearing them within
one session failed in scratch runs on release 1.0's final database: with
those nets' wires destroyed and routed anew, a second ``detailed_route``
left 372 markers; with their wires put back as routed nets (after a first
route of 5 passes), 402 after 12 passes, and the next round began with
2,557. In both most markers name the put-back nets, many of them against
obstructions. The most likely cause is that the router's second call in a
session keeps parts of its first call's view of the design: its log shows
no second reading of the design. That was not proven.

So each round is a session of its own. A session whose route leaves
markers writes the held nets in them to ``5_1_eco1_insert.odb.release``
(or the repair session's) and no database; ``flow/eco1.mk`` runs the
session again with those nets released with their wires, as routed nets
that the router may move, at most four times. The first round stops after
5 router passes, since it mostly finds the nets to release; later rounds
take the routing step's 12. A round that ends with markers naming no held
net after 12 passes, or a fourth round with markers, fails the stage.

The ECO stage
-------------

From the stage's logs (``make eco1-gds``)::

    (first session, round 1, 5 passes)
    gates added: 30
    nets open to repair: 45
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    trunk nets beside pins of new cells, routed anew: clknet_leaf_95_core_clk clknet_leaf_96_core_clk
    nets touched 79, wires destroyed 46
    nets held while routing: 44836, wide wire obstructions widened: 4817
    changed nets (5 passes): 48 markers
    RELEASE ROUND: 48 markers, held nets in them: 18: net16229 _15605_ ...
    (first session, round 2, 12 passes)
    nets released by earlier rounds: 18
    nets held while routing: 44818, wide wire obstructions widened: 4817
    changed nets (12 passes): 0 markers
    [INFO GRT-0015] Inserted 6 diodes.
    antenna round 0 (12 passes): 0 markers
    routing violations 0, antenna violations 0
    (second session, round 1, 5 passes)
    nets open to repair: 94
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0098] No setup violations found
    nets touched 2, wires destroyed 1
    changed nets (5 passes): 4 markers
    RELEASE ROUND: 4 markers, held nets in them: 2: net16922 net25151
    (second session, round 2, 12 passes)
    changed nets (12 passes): 0 markers
    routing violations 0, antenna violations 0

The stage started at 05:22 with the start extraction; the four sessions
ended at 05:29, 05:40, 05:48 and 05:52, the final database at 05:57, and
the GDS with seal ring and fill at 06:13, 51 minutes after the start. The
first round of each session found the same nets as the scratch runs, and
the make-built databases equal the scratch build's (first 20 hex digits of
the SHA-1)::

    896ae1f9b4df327d20ce  5_1_eco1_insert.odb
    7b8cb81030e55ee5612e  5_2_eco1_repair.odb
    7b8cb81030e55ee5612e  6_final.odb
    354710b91b96e1dfa76a  6_final.v

The streamed GDS files with seal ring and fill differ in their SHA-1
(7f46cb538bdbe36ad316 for the make build); they were not compared further.

Of the 20 released nets, 18 came out with new wires and 2 kept theirs.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/dsa_chip_eco1.toml -j 14`` on the make build's final
database, 06:13 to 07:00::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  bench        17 of 17 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  frozen       6 of 6 items passed, 509 s
    PASS  slack        78 of 78 items passed, 606 s
    PASS  gatesim      24 of 24 items passed, 840 s
    OPEN  routing      5 of 6 items passed, 1105 s
            fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1736.000 105.000 um, ...
    PASS  mutants      2 of 2 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1447 s
    PASS  lvs          26 of 26 items passed, 2578 s
    PASS  drc          3 of 3 items passed, 2705 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 94 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsa_chip_eco1 (not signed off): 30 passed; open: routing; not applicable: lock, rebuilt, levels

The only open item is the top-layer tool row of ``signoff/pending``. The
clone lies outside the project's own folder, so the lock check had no lock
to compare with; ``signoff lock`` in the project's checkout gives LOCK
PASS. The record check compared the run's figures with run 022's ECO
figures in ``runs/signoff.csv``. The scratch build's sign-off run of the
same database, in the clone at commit fd09c24 with the stage's scripts
of commit 2d89e18 copied in and run 022's pending row for the goal still in
``signoff/pending``, gave the same figures and failed only that
stale row (``nothing fails under the pending row ...: remove the row``);
the row had been taken out at commit 527b57e.

The figures are ``cells_added`` 34 (30 gates and 4 buffers; the six
antenna diodes are not counted), ``cells_removed`` 0, ``cells_resized`` 1,
``cells_moved`` 0 and ``nets_rerouted`` 98, against the goals of at most 50
added, 10 resized, 0 moved and 100 rerouted (``cells_removed`` has no
goal). The 98 are the 34 new nets, the 46 nets whose wires the first
session destroyed (30 nets cut at the macro pins, the test pin nets that
took a load, two clock trunk nets beside new pins and the rest of the
touched nets) and the 18 released nets that the router moved.

The project's own checks of the ECO's database (``make eco1-checks``)::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    MACRO PINS PASS: 10 macros with every enable at 0 in shift
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.570 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2331216 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, ...

``make eco1-checks`` exited 0 at 07:08. The committed chain list holds for
the ECO's database, which adds no flip-flop.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 from run 022's sign-off run of release 1.0, release 1.1 from
runs 022 and 023.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 022)
     - Release 1.1, run 022
     - Release 1.1, run 023
   * - Setup, func, bist and capture, slow corner
     - +0.298 ns
     - +0.306 ns
     - +0.305 ns (same path)
   * - Setup, shift, slow corner
     - +2.551 ns
     - +2.536 ns
     - +2.532 ns
   * - Hold, func, bist and capture: slow, typical, fast
     - +0.070, +0.066, +0.069 ns
     - +0.042, +0.050, +0.060 ns
     - +0.042, +0.050, +0.060 ns (same path)
   * - Hold, shift: slow, typical, fast
     - +0.277, +0.167, +0.085 ns
     - +0.329, +0.183, +0.087 ns
     - +0.329, +0.183, +0.086 ns
   * - Host clock arrival, slow corner
     - 3.974 ns
     - 4.000 ns
     - 4.000 ns
   * - Clock-pin slew, typical corner
     - 91.1 ps
     - 91.6 ps
     - 91.6 ps
   * - Cells added, resized, moved
     -
     - 34, 1, 0 (and 6 antenna diodes)
     - 34, 1, 0 (and 6 antenna diodes)
   * - Nets routed again
     -
     - 123
     - 98
   * - Wire length, vias
     - 3,866,771 um, 373,432
     - 3,875,518 um, 373,902
     - 3,875,514 um, 373,873
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - Static IR drop, worse rail
     - 0.568% (0.711% at 1.25 times)
     - 0.568% (0.711% at 1.25 times)
     - 0.568% (0.711% at 1.25 times)
   * - Electromigration, worst of budget
     - 94.8%
     - 94.8%
     - 94.8%
   * - Power at the workload
     - 60.742 mW
     - 60.744 mW
     - 60.744 mW

The host clock reaches its flip-flops 26 ps later than in release 1.0 at
the slow corner in both ECO builds, so it does not come from the 26 nets
that only run 022's router moved. Comparing the slow-corner extractions of release
1.0 and run 023's ECO net by net: the wire capacitance of
``u_core.u_clock_reset.host_divider_q``, the divided clock at the host
clock multiplexer's input, rose from 116.2 to 120.3 fF, and the test pin
net ``net21396`` (a ``test_mode`` buffer's output, which now also feeds two
``A_BIST_EN`` gates and a new buffer) from 98 to 312 fF. Which change
delays the host clock by how much was not traced further.

Hand-off
--------

``make handoff`` on the ECO's database (release 1.1) wrote every view and
both reports to ``build/handoff`` and exited 0. Its IR report::

    database  build/eco1/flow/results/ihp-sg13g2/dsa_chip/base/6_final.odb
    sign-off  build/signoff/dsa_chip_eco1 (version 1.6d, verdict OPEN)
    VDD     32.6 mW   4.82 mV   6.821 mV   0.568%   1.60%   8.526 mV   0.711%   2.00%  within
    VSS     32.6 mW   3.99 mV   5.998 mV   0.500%   1.60%   7.498 mV   0.625%   2.00%  within

Not run, and open
-----------------

- One ``make signoff`` in a fresh clone with an empty build folder,
  through both releases, has not run to its end at this commit (see Where
  it ran). It takes about three hours on this machine.
- ``signoff run signoff/dsa_chip_eco1.toml --release -j 14 --out
  build/signoff/eco1_release`` on the same database (07:13 to 07:58) gave
  ``SIGNOFF FAIL dsa_chip_eco1 (not signed off): 30 passed; failed:
  routing; not applicable: lock, rebuilt, levels``: the release bars let no
  item stay open, and only the top-layer tool row failed.
- The RTL bench cannot set ``bist_en`` or the BIST memory enable in test
  mode, so a change that dropped the ``test_mode`` gate on ``A_BIST_EN`` or
  the ``scan_en`` gate on ``A_BIST_MEN`` passes the RTL bench. The scan
  flush's macro-pin check catches it on a netlist; none of sign-off's 30
  mutants fell on the three gates (4 survivors, those of release 1.0).
- No IR or power run in shift or capture.
- The ``ID`` register does not tell release 1.1 parts from release 1.0.
- ``runs/signoff.csv`` keeps run 022's ECO figures; run 023's sign-off run
  compared its figures with them (record check).

``.ci/run`` in a fresh clone of commit b0a1989 with an empty home folder
passed in 27 minutes, at low priority with five sign-off jobs beside the
ECO stage.

The picture (``023-routed.png``) was drawn from the scratch build's final
database, whose SHA-1 equals the make build's.
