020 Release run: one make signoff from an empty build folder
============================================================

Run 020 ran in a fresh clone of commit 5446c63 with no build folder.
``make signoff SIGNOFF_CORES=7`` started at 05:56 and ran once, without a
stop, through synthesis, placement, the clock tree, global and detailed
routing, the eco's four timing sessions, the antenna stage, the final
database, the GDS with seal ring and fill, the sign-off run and the
project's own checks. It ended at 09:16 with make exit 0. ``signoff run
--release`` (eight jobs) and ``make handoff`` followed on the same
database. No file of the clone was changed during the run. Between commit
9cbcd18 (run 019) and 5446c63 only the run record of run 019 and the
README changed, so no flow input differs from run 019.

Stage times (stamps of the run's build folder)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
   * - synthesis, floorplan, placement
     - 05:57, 05:58, 06:04
   * - clock tree
     - 06:08
   * - global routing with repair
     - 06:36
   * - detailed routing
     - 07:27
   * - eco: fill, slow, fast and slow-final sessions
     - 07:58
   * - antenna stage: first session (293 diodes, a round of 18, 1 antenna
       net left), second session (758 diode names renumbered up to
       ``ANTENNA_763``, 2 diodes, 0 antenna nets)
     - 08:25
   * - final database; GDS with seal ring and fill
     - 08:28; 08:39
   * - sign-off run and own checks, make exit 0
     - 09:16

The whole make took 3 hours 20 minutes. It reached the eco stamp 2 hours
2 minutes after its start; run 019's first make took 2 hours 37 minutes to
the same stamp on the same machine, with the same outputs.

Repeatability
-------------

The outputs of run 020 were compared with those of run 019 by ``cmp``:
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``5_5_eco_fast.odb``, ``5_6_eco_slow_final.odb``,
``5_8_eco_antenna_second.odb``, ``6_final.odb`` and ``6_final.v`` are byte
for byte equal. ``6_final.gds`` has the same size, and a record-by-record
comparison of its 11,014,749 GDS records finds differences only in the
library's and 308 structures' date records (BGNLIB, BGNSTR). The routed
picture below and the IR map are byte for byte run 019's. Every figure of
the sign-off report equals run 019's except the bench's simulation time
(35.2 s against 36.6 s). The chain list that ``scripts/scan_chains.py``
wrote from run 020's final database equals the committed
``doc/scan_chains.txt``.

Sign-off
--------

The sign-off run of ``make signoff``::

    PASS  antenna      1 of 1 items passed, 236 s
    PASS  slack        78 of 78 items passed, 348 s
    OPEN  routing      5 of 6 items passed, 953 s
            fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1736.000 105.000 um, ...
    PASS  gatesim      24 of 24 items passed, 1507 s
    PASS  lvs          26 of 26 items passed, 1577 s
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsa_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The only item open is the top-layer tool row of ``signoff/pending``: the
check counts the 71 signal pads, whose bond pads are TopMetal2 shapes of
the kit's pad cells. The row was retried in this run with signoff 1.6d and
stands as before. ``signoff run --release`` on the same database::

    SIGNOFF FAIL dsa_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

It ran 09:20 to 09:55, after the make, and failed on the same tool row
only.

Setup is met by +0.298 ns at the slow corner in ``func``, ``bist`` and
``capture`` (the BIST compare, ``u_core.u_back.u_bank5.valid_q`` to
``u_core.u_bist.all_ones_q``), and by +2.551 ns in ``shift``. The worst hold
slack is +0.066 ns at the typical corner (``u_host_if.g_entry[0].data_q[58]``
to ``hst_data[26]``), +0.069 ns at the fast corner, +0.070 ns at the slow
corner, and +0.085 ns in ``shift`` at the fast corner. The worst clock-pin
slew at the typical corner is 91.1 ps. Power at the workload is 60.74 mW,
the static IR drop 0.568% (6.821 mV) on VDD. The sign-off gate-level run of
``+test=spi_bist`` read ``DONE`` with bits [17:8] at ``0x3FF`` within 46,436
cycles of the start write from each of its four starts.

The project's own checks of the final database passed::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2330832 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, VDD Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um

.. image:: 020-routed.png
   :width: 480

Hand-off views and reports
--------------------------

``make handoff`` exited 0 with every view written (GDS, LEF, Liberty at the
three corners, each corner in an OpenROAD session of its own, netlist, the
sign-off SPEF at the three corners, the common SDC and the four mode files)
and the two reports, which are line for line run 019's. From the IR
report::

    workload  60.74 mW on the run test=workload, mode func, corner typ_1p20V_25C
    net       power   average      worst   of VDD   limit      x1.25   of VDD   limit
    VDD     32.6 mW   4.82 mV   6.821 mV   0.568%   1.60%   8.526 mV   0.711%   2.00%  within
    VSS     32.6 mW   3.99 mV   5.998 mV   0.500%   1.60%   7.498 mV   0.625%   2.00%  within

From the electromigration report (worst wire or via of a layer, in percent
of 70% of half the LEF DC limit)::

    VDD:   Metal1 94.77%  Metal3 18.47%  Metal4 18.48%  Metal5 18.47%  TopVia1 14.98%  TopVia2 14.33%  TopMetal2 11.66%
    VSS:   Metal1 77.62%  TopMetal1 21.70%  Metal3 11.41%  Metal4 11.42%  TopVia2 10.03%  TopMetal2 8.87%

.. image:: 020-ir-vdd.png
   :width: 320

The map gives the largest VDD drop of each pixel, from 0 (blue) to 6.821 mV
(red). The drops rest on the SRAMs' abstract pins and typical Liberty
currents and are estimates.

The worst Metal1 connection
---------------------------

The 94.8% row is the 0.51 um stub from the VDD rail at y = 1685.88 um into
the clock gate ``u_core.u_front.g_track[14].u_ctx.u_gate.u_cell``
(``sg13g2_slgcp_1``). The sign-off current file of run 019 was read,
and run 020's is byte for byte the same: the stub's end node at (734.66, 1686.39) um has two
branches only, 86.24 uA in through the stub and 0.016 uA out, so the
solver sinks 86.2 uA there, 103 uW at 1.2 V. The power that sign-off gives
the clock gate is 2.35 uW, about 2 uA. The largest consumer beside it is
the clock buffer ``clkbuf_4_4_0_core_clk`` (``sg13g2_buf_16``, 69.5 uW) in
the row below, which shares that rail; the other neighbours draw 0.2 to 2.3
uW each. The solver has thus attached other cells' currents to that node,
and the stub's own current is about 2 uA; which cells it attached, and
why, was not traced, since the solver's source was not at hand. The row
stays in the report as the solver gives it. The other Metal1 rows were not
examined.
