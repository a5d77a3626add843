021 Rebuild on a replaced machine: one make signoff from an empty build folder
==============================================================================

Run 021 ran on a machine that replaced the one of runs 001 to 020, with no
build folder of an earlier run on it. It ran in a fresh clone of commit
9a11957, whose flow inputs are those of commit 9cbcd18 (runs 019 and 020):
between 5446c63 and 9a11957 only the run record of run 020, the README, the
test and integration notes and the pending row's wording changed.
``make signoff SIGNOFF_CORES=7`` ran once, from 12:48 to 14:30, with make
exit 0, and the local CI run of commit 9a11957 beside it for its first nine
minutes. ``signoff run --release`` (eight jobs), ``make scan-chains`` and
``make handoff`` followed on the same database.

Stage times (stamps of the run's build folder)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis, floorplan, placement
     - 12:49, 12:49, 12:52
   * - clock tree
     - 12:54
   * - global routing with repair
     - 13:08
   * - detailed routing
     - 13:30
   * - eco: fill, slow, fast and slow-final sessions
     - 13:46
   * - antenna stage: first session (293 diodes, 1 antenna net left),
       second session (758 diode names renumbered up to ``ANTENNA_763``,
       0 antenna nets)
     - 13:58
   * - final database; GDS with seal ring and fill
     - 14:00; 14:05
   * - sign-off run and own checks, make exit 0
     - 14:30

The whole make took 1 hour 42 minutes on this machine, against 3 hours
20 minutes for the same stages in run 020.

Repeatability
-------------

The databases of run 020 were not on this machine, so they were compared
through what the repository holds. The routed picture that
``flow/scripts/picture.py`` drew from run 021's final database and the IR
map of ``make handoff`` are byte for byte ``020-routed.png`` and
``020-ir-vdd.png``. The chain list that ``make scan-chains`` wrote from run
021's final database left ``doc/scan_chains.txt`` unchanged. Every figure of
the sign-off report equals run 020's but the bench's time: setup +0.298 ns
(``u_core.u_back.u_bank5.valid_q`` to ``u_core.u_bist.all_ones_q``, slow
corner, in ``func``, ``bist`` and ``capture``), hold +0.066 ns at the typical
corner, +0.069 ns at the fast corner and +0.070 ns at the slow corner
(``u_host_if.g_entry[0].data_q[58]`` to ``hst_data[26]``), +0.085 ns in
``shift`` at the fast corner, power 60.742 mW. The IR and electromigration
reports give the same rows as run 020's.

For a comparison in a later run, the first 20 hex digits of the SHA-1 of
run 021's outputs, as ``sha1sum`` printed them::

    59e7c46993e4b67bdca1  2_floorplan.odb
    16890e1fe1d6c41c2214  3_place.odb
    038a583254a25c3dc220  4_cts.odb
    472afb0c72597d3cb8fe  5_1_grt.odb
    38945934c50a813f3283  5_2_route.odb
    7de2721d345da9b10cee  5_6_eco_slow_final.odb
    12b460b45818bb24d62b  5_8_eco_antenna_second.odb
    12b460b45818bb24d62b  6_final.odb
    bd81ec82630a5b080ca9  6_final.v

Sign-off
--------

The sign-off run of ``make signoff``::

    PASS  bench        17 of 17 items passed, 27 s
    PASS  slack        78 of 78 items passed, 158 s
    OPEN  routing      5 of 6 items passed, 443 s
            fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1736.000 105.000 um, ...
    PASS  gatesim      24 of 24 items passed, 814 s
    PASS  lvs          26 of 26 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1343 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsa_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The top-layer tool row was retried in this run with signoff 1.6d and
stands as before: the check counts the 71 signal pads, whose bond pads are
TopMetal2 shapes of the kit's pad cells. ``signoff run --release`` on the
same database, 14:30 to 14:49::

    SIGNOFF FAIL dsa_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

The bench's twelve runs took 14.1 s of simulation (27 s for the bench
check), against 35.2 s in run 020 on the earlier machine.

The project's own checks of the final database passed::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2330832 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, VDD Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um

``make handoff`` exited 0 with every view written. Its IR report::

    VDD     32.6 mW   4.82 mV   6.821 mV   0.568%   1.60%   8.526 mV   0.711%   2.00%  within
    VSS     32.6 mW   3.99 mV   5.998 mV   0.500%   1.60%   7.498 mV   0.625%   2.00%  within

The picture of run 021 is that of run 020 (``020-routed.png``), byte for
byte, and is not committed again.
