019 Release run: setup margin before the antenna stage, second antenna session
===============================================================================

Run 019 ran in a clean clone of the repository with an empty build folder.
``make signoff SIGNOFF_CORES=7`` started at commit 0842c54 at 00:58 and
built synthesis, placement, the clock tree, global and detailed routing and
the three timing sessions of the eco. The routed database ``5_2_route.odb``
and the outputs of the eco's fill, slow and fast sessions are byte for byte
those of run 018. Once the eco stamp was written (03:35), the make was
stopped in the antenna stage's first session, the clone was moved to commit
9cbcd18, and ``make signoff SIGNOFF_CORES=7`` was run again. Between the two
commits only ``flow/flow.mk`` (the antenna stage) and ``runs/signoff.csv``
changed, so the second make redid the antenna stage, whose stamp covers
``flow/flow.mk``, and everything after it. ``signoff run --release`` ran
beside the sign-off run of that make, at seven cores each, and ``make
handoff`` followed. A single make of commit 9cbcd18 from an empty build
folder was not run.

Cause and fix
-------------

Run 018 missed setup by 0.066 ns on the BIST compare from
``u_core.u_back.u_bank5.valid_q`` to ``u_core.u_bist.all_ones_q``. The eco's
last slow session left that path at +0.071 ns on its estimate and stopped,
since its setup margin was 0.05 ns. The antenna stage after it adds diodes
and reroutes long nets, and times nothing. Run 018's sign-off report shows
it lengthened the two long nets of the path: ``place17612`` (a
``sg13g2_buf_2``) went from 210.6 fF in run 017 to 234.9 fF and
``place17134`` from 289.1 fF to 307.7 fF, 94 ps together. At sign-off only
one other endpoint of run 018 lay below 0.35 ns (``any_one_q``, +0.263 ns),
so the last slow session now repairs setup to a margin of 0.3 ns. It found
79 endpoints within that margin, resized 7 cells (4 in run 018), among them
``place17611`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` and ``place21400``
from ``sg13g2_buf_4`` to ``sg13g2_buf_8``, and ended at +0.322 ns on its
estimate with 0 markers after four passes.

The changed routes then left the antenna stage's first session with one
antenna net after its repair round: ``net17592`` at ``_29175_/C1``, a
ratio of 236.7 against 200 on Metal3 in sign-off's antenna check of a
scratch copy. The stage now runs a second session on the first one's
output whenever the first reports antenna nets. It renumbered 758 diode
names up to ``ANTENNA_763``, which ``repair_antennas`` would have crashed
on (runs/018), inserted 2 diodes and ended with 0 markers and 0 antenna
nets.

Both changes were first run in scratch sessions on run 018's databases at
ten threads, and their outputs are byte for byte the ones of this run. On
the second session's output, ``signoff run --only
parasitics,slack,antenna --record`` gave setup +0.298 ns and hold +0.066 ns
and passed the antenna check. Those figures are the ones in
``runs/signoff.csv``.

Stage figures (flow log)
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis to detailed routing
     - as run 018, 00:58 to 02:54
   * - eco, slow and fast sessions
     - as run 018, to 03:21
   * - eco, slow-final session
     - input setup -0.770 ns; 2 cells sized and 1 buffer for load, 7
       cells sized for setup; +0.322 ns on the estimate; markers 375 in the
       first pass, 0 after four; 126 antenna nets; done 03:35
   * - antenna stage, first session
     - 293 diodes (5 on trunk nets left out, 13 beside trunk wires moved),
       markers 3,485 to 0 in seven passes, 9 antenna nets; round of 18
       diodes, markers 476 to 0 in six passes, 1 antenna net
   * - antenna stage, second session
     - 2 diodes, markers 46 to 0 in two passes, 0 antenna nets; about 8
       minutes
   * - final database and GDS with seal ring and fill
     - 04:13 and about 04:30
   * - ``make signoff``, sign-off run and own checks
     - ended 05:15, make exit 0

Sign-off
--------

The sign-off run of ``make signoff``::

    PASS  antenna      1 of 1 items passed, 163 s
    PASS  slack        78 of 78 items passed, 334 s
    OPEN  routing      5 of 6 items passed, 865 s
            fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1736.000 105.000 um, ...
    PASS  lvs          26 of 26 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 2269 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsa_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The only item open is the top-layer tool row of ``signoff/pending``: the
check counts the 71 signal pads, whose bond pads are TopMetal2 shapes of
the kit's pad cells. Every other check passed. The lock check had nothing
to compare in the clone's folder. ``signoff run --release`` on the same
database::

    SIGNOFF FAIL dsa_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

The worst setup path is still the BIST compare, now met by 0.298 ns at the
slow corner in ``func``, ``bist`` and ``capture``. Shift meets setup by
2.551 ns. The worst hold slack is +0.066 ns at the typical corner, from
``u_host_if.g_entry[0].data_q[58]`` to ``u_host_if.hst_data[26]``, and
+0.069 ns at the fast corner. The worst clock-pin slew at the typical
corner is 91.1 ps at ``u_core.u_back.u_bank3.dout_q[45]``, where run 018
read 112.0 ps at the same pin. The leaf net that drives it from a
``sg13g2_buf_16`` (``clknet_2_0__leaf_u_core.u_back.u_bank3.capture_clk_clone3``,
same driver and sinks in both runs) has 140.4 fF in run 019's typical
extraction and 150.2 fF in run 018's, so its wiring differs. The databases
are identical up to the last slow session, which touched 19 nets, and the
router may move neighbouring wires; which reroute moved this net was not
traced.
The bench's twelve runs took 36.6 s of simulation.

The project's own checks of the final database passed::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2330832 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, VDD Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um

.. image:: 019-routed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
   * - setup, slow corner
     - -0.066 ns, 1 endpoint
     - +0.298 ns (``u_bank5.valid_q`` to ``u_bist.all_ones_q``)
   * - hold, worst
     - +0.068 ns
     - +0.066 ns (func, bist and capture, typical corner)
   * - clock-pin slew, typical corner
     - 112.0 ps
     - 91.1 ps
   * - antenna nets
     - 0
     - 0
   * - router and DRC markers
     - 0
     - 0
   * - standard-cell area, routed
     - 943,624 um2
     - 943,651 um2
   * - utilization over the L, routed
     - 53.3%
     - 53.3%
   * - power at the workload
     - 60.75 mW
     - 60.74 mW
   * - static IR drop at the workload
     - 0.568% (6.821 mV)
     - 0.568% (6.821 mV)
   * - electromigration, worst of the budget
     - 94.8%
     - 94.8% (the same VDD Metal1 connection)
   * - bench simulation time
     - 33.4 s
     - 36.6 s

Hand-off views and reports
--------------------------

``make handoff`` ran on the final database and its sign-off run and exited
0, with every view written (GDS, LEF, Liberty at the three corners, netlist,
the sign-off SPEF at the three corners, the common SDC and the four mode
files) and the two reports. From the IR report::

    workload  60.74 mW on the run test=workload, mode func, corner typ_1p20V_25C
    net       power   average      worst   of VDD   limit      x1.25   of VDD   limit
    VDD     32.6 mW   4.82 mV   6.821 mV   0.568%   1.60%   8.526 mV   0.711%   2.00%  within
    VSS     32.6 mW   3.99 mV   5.998 mV   0.500%   1.60%   7.498 mV   0.625%   2.00%  within

From the electromigration report (worst wire or via of a layer, in percent
of 70% of half the LEF DC limit)::

    VDD:   Metal1 94.77%  Metal3 18.47%  Metal4 18.48%  Metal5 18.47%  TopVia1 14.98%  TopVia2 14.33%  TopMetal2 11.66%
           at the pads: Metal3 18.47%, Metal4 18.48%, Metal5 18.47%
    VSS:   Metal1 77.62%  TopMetal1 21.70%  Metal3 11.41%  Metal4 11.42%  TopVia2 10.03%  TopMetal2 8.87%
           at the pads: TopMetal1 21.70%, TopVia2 1.80%

.. image:: 019-ir-vdd.png
   :width: 320

The map gives the largest VDD drop of each pixel, from 0 (blue) to 6.821 mV
(red). The drops rest on the SRAMs' abstract pins and typical Liberty
currents and are estimates. The worst Metal1 connection lies inside the
clock gate ``u_core.u_front.g_track[14].u_ctx.u_gate.u_cell``
(``sg13g2_slgcp_1`` at 734.40, 1685.88 um), found by a query of run 018's
final database; why that cell's rail stub carries the most current was not
traced.
