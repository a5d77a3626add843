024 One make signoff through release 1.0 and ECO 1 from an empty build folder
=============================================================================

Run 024 is the build that runs 022 and 023 left out: one ``make signoff``
in a fresh clone with an empty build folder, through release 1.0, its
sign-off run and own checks, ECO 1 on release 1.0's final database, and the
ECO configuration's sign-off run and own checks. It ran in a fresh clone of
commit 56222c3, whose flow inputs are those of commits 527b57e and b0a1989
(run 023): after 527b57e only the README, the run record of run 023, the
production test manual, the integration notes and the runs table changed.
The clone lay beside the project's lock, so the lock check compared the
locked limits and release 1.0's ``rtl/`` this time. ``make signoff
SIGNOFF_CORES=14`` ran once, from 08:24 to 13:10, with make exit 0,
on an otherwise idle machine but for one ``signoff run --only routing``
(one job) on run 022's release database for its first 17 minutes. ``make
handoff`` followed on the same build folder.

Stage times
-----------

From the stamps of the run's build folder and logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis, placement, clock tree with its repairs
     - 08:25, 08:33, 08:36
   * - global routing and its three repair sessions
     - 09:12
   * - detailed routing
     - 10:07
   * - eco: fill, slow, fast and slow-final sessions
     - 10:33
   * - antenna stage, first and second session
     - 10:50, 10:56
   * - final database; GDS with seal ring and fill
     - 10:56; 11:09
   * - release 1.0's sign-off run (14 jobs)
     - 11:38
   * - release 1.0's own checks (``make final-checks``, ``make em-check``)
     - 11:44
   * - ECO 1: patched copy and synthesis, start extraction
     - 11:45
   * - ECO 1: first session, rounds 1 and 2
     - 11:52, 12:03
   * - ECO 1: second session, rounds 1 and 2
     - 12:09, 12:13
   * - ECO 1: final database; GDS with seal ring and fill
     - 12:14; 12:30
   * - ECO 1's sign-off run (14 jobs)
     - 13:04
   * - ECO 1's own checks (``make eco1-checks``)
     - 13:10

Release 1.0 rebuilt
-------------------

The first 20 hex digits of the SHA-1 of release 1.0's outputs equal those
of run 021::

    59e7c46993e4b67bdca1  2_floorplan.odb
    16890e1fe1d6c41c2214  3_place.odb
    038a583254a25c3dc220  4_cts.odb
    472afb0c72597d3cb8fe  5_1_grt.odb
    38945934c50a813f3283  5_2_route.odb
    7de2721d345da9b10cee  5_6_eco_slow_final.odb
    12b460b45818bb24d62b  5_8_eco_antenna_second.odb
    12b460b45818bb24d62b  6_final.odb
    bd81ec82630a5b080ca9  6_final.v

Its sign-off run gave the verdict of runs 020 to 022, now with the lock
check run and passed (29 passed against 28)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  slack        78 of 78 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 512 s
    OPEN  routing      5 of 6 items passed, 526 s
            fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1736.000 105.000 um, ...
    PASS  ir           2 of 2 items passed, 814 s
    PASS  lvs          26 of 26 items passed, 1683 s
    PASS  drc          3 of 3 items passed, 1780 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsa_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every figure of its report equals run 021's but the bench's simulation time
(24.3 s): setup +0.298 ns, hold +0.066 ns (typical corner), +0.069 ns
(fast), +0.070 ns (slow), shift hold +0.085 ns (fast), clock-pin slew
91.1 ps, wire 3,866,771 um and 373,432 vias, IR drop 0.568%, power
60.742 mW. The project's own checks passed::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2330832 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, ...

ECO 1
-----

The ECO stage's rounds found the nets of run 023: the first session's first
round released the same 18 held nets, its second round ended with 0
markers and 6 diodes, and the second session released the same 2
(``net16922``, ``net25151``) and ended clean::

    gates added: 30
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    nets touched 79, wires destroyed 46
    nets held while routing: 44836, wide wire obstructions widened: 4817
    changed nets (5 passes): 48 markers
    RELEASE ROUND: 48 markers, held nets in them: 18: net16229 _15605_ ...
    nets held while routing: 44818, wide wire obstructions widened: 4817
    changed nets (12 passes): 0 markers
    [INFO GRT-0015] Inserted 6 diodes.
    routing violations 0, antenna violations 0
    (second session)
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0098] No setup violations found
    changed nets (5 passes): 4 markers
    RELEASE ROUND: 4 markers, held nets in them: 2: net16922 net25151
    changed nets (12 passes): 0 markers
    routing violations 0, antenna violations 0

The ECO's databases equal run 023's (first 20 hex digits of the SHA-1)::

    896ae1f9b4df327d20ce  5_1_eco1_insert.odb
    7b8cb81030e55ee5612e  5_2_eco1_repair.odb
    7b8cb81030e55ee5612e  6_final.odb
    354710b91b96e1dfa76a  6_final.v

The stage took 45 minutes from the patched copy to the GDS (run 023: 51
minutes).

Sign-off of the ECO's database
------------------------------

``signoff run signoff/dsa_chip_eco1.toml -j 14``, 12:30 to 13:04::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        17 of 17 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  slack        78 of 78 items passed, 346 s
    PASS  frozen       6 of 6 items passed, 353 s
    PASS  gatesim      24 of 24 items passed, 622 s
    PASS  mutants      2 of 2 items passed, 783 s
    OPEN  routing      5 of 6 items passed, 785 s
            fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1736.000 105.000 um, ...
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  lvs          26 of 26 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 2004 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 72 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsa_chip_eco1 (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels

Run 023's ECO sign-off had 30 passed, with the lock check not applicable
outside the project's folder. Each of the 135 figures of the report equals
run 023's but the bench's simulation time (33.4 s against 43.4 s): setup
+0.305 ns, hold +0.042, +0.050 and +0.060 ns at the slow, typical and fast
corners, shift setup +2.532 ns and hold +0.086 ns (fast), host clock
arrival 4.000 ns at the slow corner, clock-pin slew 91.6 ps, wire
3,875,514 um and 373,873 vias, IR drop 0.568%, power 60.744 mW, 34 cells
added, 1 resized, 0 moved and 98 nets rerouted, coverage 98.8% of lines and
97.7% of branches, mutants 28 of 30 and 18 of 20. The project's own checks
of the ECO's database (``make eco1-checks``) passed::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    MACRO PINS PASS: 10 macros with every enable at 0 in shift
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.570 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2331216 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, ...

``make signoff`` exited 0 at 13:10, 4 hours 46 minutes after the checkout:
2 hours 45 minutes to release 1.0's GDS, 35 minutes for its sign-off run
and own checks, 45 minutes for the ECO stage and 40 for the ECO's sign-off
run and own checks.

Hand-off
--------

``make handoff`` on the same build folder, 13:10 to 13:13, wrote every
view of release 1.1 and both reports and exited 0. Compared with run 023's
hand-off byte for byte, the LEF, the netlist, the SDC files, the Liberty
views of the three corners, the IR and electromigration reports and the IR
map are the same; the slow-corner SPEF differs only in its date line; the
GDS files differ and were not compared further. From its IR report::

    database  build/eco1/flow/results/ihp-sg13g2/dsa_chip/base/6_final.odb
    sign-off  build/signoff/dsa_chip_eco1 (version 1.6d, verdict OPEN)
    VDD     32.6 mW   4.82 mV   6.821 mV   0.568%   1.60%   8.526 mV   0.711%   2.00%  within
    VSS     32.6 mW   3.99 mV   5.998 mV   0.500%   1.60%   7.498 mV   0.625%   2.00%  within

Not run, and open
-----------------

- The top-layer tool row stays open for both configurations. The routing
  check of this run, and a ``signoff run --only routing`` of signoff 1.6d
  on run 022's release 1.0 database earlier the same day, count the 71
  signal pads' bond pads as signal nets on TopMetal2, as in runs 017 to
  023. The design is not signed off.
- ``signoff run signoff/dsa_chip_eco1.toml --release -j 8`` on this run's
  ECO database, 13:14 to 14:24, gave ``SIGNOFF FAIL dsa_chip_eco1 (not
  signed off): 31 passed; failed: routing; not applicable: rebuilt,
  levels``: release bars let no item stay open, and only the tool row
  failed. It was not run on release 1.0's database (run 021: the same
  result).
- The weaknesses listed in run 023 stand: the RTL bench cannot set
  ``bist_en`` or the BIST memory enable in test mode, no IR or power run
  covers shift or capture, the ``ID`` register reads the same on both
  releases, and the cause of the later host clock in release 1.1 was not
  traced beyond two nets' capacitance.
- ``runs/signoff.csv`` keeps run 022's ECO figures, which the record check
  compared with.
- After the run, only the README, this record, the runs table, the
  production test manual, the integration notes and the wording of
  release 1.0's tool row in ``signoff/pending`` (the runs it was retried on)
  changed.

The routed picture drawn from this run's ECO database is byte for byte ``023-routed.png``, so no new picture is committed.
