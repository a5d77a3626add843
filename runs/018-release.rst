018 Release run: trunk spacing held in the eco, antenna stage with a repair round
================================================================================

Run 018 ran in a clean clone of the repository with an empty build folder.
Its flow was built in three steps, each a plain ``make`` of committed files,
and each later step redid only the stages whose stamped inputs had changed:

- ``make route`` at commit bb87e24, synthesis to detailed routing and fill.
  The routed database ``5_2_route.odb`` is byte for byte the one of run 017.
- ``make gds`` at commit 8930fbe, which changed only the eco scripts: the
  three timing sessions and the antenna session as then committed (no
  repair round). That session left 0 markers and 10 antenna nets. The make
  was stopped once the eco stamp was written, during the final step.
- ``make gds`` at commit a2602e0, which put the antenna session in a stage
  of its own with one repair round inside the session. Only that stage ran
  again (its stamp was new), on the same slow-final output, then the final
  database and the GDS.

With the pending rows at commit 05d8bf8, ``make signoff`` ran the sign-off
and the project's own checks on that database, and ``signoff run
--release`` ran beside it, at seven cores each. ``make handoff`` followed.
The eco's timing sessions have the same scripts at 8930fbe and a2602e0, so a
clean run of commit 05d8bf8 would run them on the same inputs; such a run
was not made.

Cause and fix
-------------

Run 017 left two Metal2 spacing markers (M2.e) beside clock trunk wires.
The eco's reroutes hold every untouched trunk net as obstructions, and the
router keeps only the narrow spacing of 0.21 um from an obstruction, also
from a trunk wire 0.4 um wide, where the spacing table asks 0.24 um over a
parallel run of more than 1 um. A scratch reroute of both nets on run 017's
database put ``u_core.in_word[14]`` 0.22 um from ``clknet_leaf_12`` again,
both with the obstructions as drawn and with their effective width set to
the wire's. With each obstruction of a wire 0.39 um or wider widened by
0.03 um on its long sides, the same net went 2.1 um away and the router
ended with 0 markers. In run 018 the eco's sessions widened 4,676 to 4,850
such obstructions, every session ended with 0 markers, and the sign-off
routing check and DRC found none.

Of run 017's 9 antenna nets, one had lost its diode because the diode's pin
lay within 0.5 um of a trunk wire. Such diodes now move along their row to
the nearest free sites out of that reach (13 diodes, 0.48 to 5.76 um);
placement blockages over the trunk had left the detailed placer moving none
of them. The other nets had diodes that the detailed route joined above the
violating layer. A second session on a first one's output crashed in
``repair_antennas`` in run 017, but one round of repair and routing inside
the session did not: on run 017's slow-final output (scratch, four threads)
it took 10 antenna nets to 1.

Stage figures (flow log)
------------------------

Synthesis to detailed routing is run 017's (35,222 markers in the first
pass of detailed routing, 0 at the end).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - eco, slow session
     - setup +0.236 ns and hold +0.018 ns on the input's sign-off
       extraction; 69 buffers, 5 cells sized, 25 buffers at macro input
       pins, 3 hold buffers; one trunk net beside a new pin routed anew;
       markers 1,349 in the first pass, 0 after six
   * - eco, fast session
     - input hold -0.059 ns on 108 endpoints; 49 hold buffers, 7 delay
       cells at ports; hold +0.100 ns on the estimate; 0 markers after five
       passes
   * - eco, slow-final session
     - input setup -0.770 ns (as run 017); setup +0.071 ns on the estimate;
       0 markers after four passes; 126 antenna nets
   * - antenna stage, first route
     - 293 diodes, 5 on trunk nets left out, 13 beside trunk wires moved;
       markers 3,488 to 0 in six passes; 10 antenna nets
   * - antenna stage, repair round
     - 18 diodes; markers 592 to 0 in six passes; 0 antenna nets; 21
       minutes for the stage at ten threads

Sign-off
--------

The sign-off run of ``make signoff``::

    PASS  antenna      1 of 1 items passed, 162 s
    FAIL  slack        75 of 78 items passed, 351 s
            fail setup/func/slow_1p08V_125C: -0.066084 ns (at least 0), u_core.u_back.u_bank5.valid_q$_DFF_PN0_/Q to u_core.u_bist.all_ones_q$_DFF_PN0_/D; 1 of 17377 endpoints miss, by 0.06608 ns in all
    OPEN  routing      5 of 6 items passed, 868 s
    PASS  lvs          26 of 26 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 2579 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dsa_chip (not signed off): 27 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The same setup miss is reported in the bist and capture modes. The routing
item open is the top-layer tool row. ``signoff run --release`` on the same
database::

    SIGNOFF FAIL dsa_chip (not signed off): 27 passed; failed: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

The setup miss is on the BIST compare that run 017 met with 0.028 ns. The
path leaves ``u_bank5.valid_q`` (128 fF, 0.81 ns slew) and crosses the bank
stack through ``sg13g2_buf_2`` repeaters that drive 235 fF and 200 fF, then
a ``sg13g2_buf_4`` on 307 fF. The antenna stage, which times nothing,
added load and wire on it. A scratch slow-corner session on run 018's
antenna-stage output, on run 018's sign-off extraction, took the estimate
from -0.066 ns to +0.058 ns (three threads). Its antenna round, after 0
markers and with 4 antenna nets, then ended on signal 11 in
``RepairAntennas::setDiodeLoc``, as run 017's second antenna session had.
No such session is in the chain.

The crash has a plain cause. ``repair_antennas`` names a new diode
``ANTENNA_`` and the count of those already in the design plus one, and
stops on signal 11 when that name is taken. Each session that takes diodes
out leaves gaps: run 017's second session read 727 such names up to
``ANTENNA_745``, run 018's touch-up session 758 up to ``ANTENNA_763``. On
run 017's crash input, a short script that renamed them first inserted 30
diodes and ended normally, and the same script without the renaming
crashed. With the names made dense, the touch-up session's round inserted
24 diodes, but its reroute kept 2 markers after eight passes and the
session passed its input on (scratch, six threads). Every eco session now
renumbers the names before its edits; in run 018's chain no session found
a gap there, so it changes nothing in this run.

The project's own checks of the final database passed::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2330804 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 94.8% of that budget, VDD Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um

.. image:: 018-routed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - setup, slow corner
     - +0.028 ns
     - -0.066 ns, 1 endpoint (``u_bank5.valid_q`` to ``u_bist.all_ones_q``)
   * - hold, worst
     - +0.085 ns
     - +0.068 ns (func, bist and capture, typical corner)
   * - clock-pin slew, typical corner
     - 112.5 ps
     - 112.0 ps
   * - antenna nets
     - 9
     - 0
   * - router and DRC markers
     - 2
     - 0
   * - clock insertion, slow corner
     - 2.569 ns
     - 2.569 ns
   * - utilization over the L, routed
     - 53.3%
     - 53.3%
   * - power at the workload
     - 60.75 mW
     - 60.75 mW
   * - static IR drop at the workload
     - 0.569% (6.823 mV)
     - 0.568% (6.821 mV)
   * - electromigration, worst of the budget
     - 95.0%
     - 94.8% (the same VDD Metal1 connection)
   * - bench simulation time
     - 38.7 s
     - 33.4 s

Hand-off views and reports
--------------------------

``make handoff`` ran on the final database and its sign-off run and exited
0, with every view written (GDS, LEF, Liberty at the three corners, netlist,
the sign-off SPEF at the three corners, the common SDC and the four mode
files) and the two reports. The Liberty views were written from the func
constraints without the board's driving cell. From the IR report::

    workload  60.75 mW on the run test=workload, mode func, corner typ_1p20V_25C
    net       power   average      worst   of VDD   limit      x1.25   of VDD   limit
    VDD     32.6 mW   4.82 mV   6.821 mV   0.568%   1.60%   8.526 mV   0.711%   2.00%  within
    VSS     32.6 mW   3.99 mV   5.998 mV   0.500%   1.60%   7.498 mV   0.625%   2.00%  within

From the electromigration report (worst wire or via of a layer, in percent
of 70% of half the LEF DC limit)::

    VDD:   Metal1 94.76%  Metal3 18.48%  Metal4 18.48%  Metal5 18.48%  TopVia1 14.98%  TopVia2 14.33%  TopMetal2 11.66%
           at the pads: Metal3 18.48%, Metal4 18.48%, Metal5 18.48%
    VSS:   Metal1 77.63%  TopMetal1 21.71%  Metal3 11.42%  Metal4 11.42%  TopVia2 10.03%  TopMetal2 8.88%
           at the pads: TopMetal1 21.71%, TopVia2 1.80%

.. image:: 018-ir-vdd.png
   :width: 320

The map gives the largest VDD drop of each pixel, from 0 (blue) to 6.821 mV
(red). The drops rest on the SRAMs' abstract pins and typical Liberty
currents and are estimates. The worst Metal1 connection is the cell rail
stub at (734.63, 1685.88) um that run 017 reported, and was not traced.
