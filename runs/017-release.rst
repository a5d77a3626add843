017 Release run: clean checkout, eco with one antenna session
============================================================

Run 017 ran ``make signoff``, then ``make handoff``, in a clean clone of the
repository with an empty build folder, on a machine that had no earlier
build. It started at commit e6763cb, at the first step of synthesis.

- Before any flow stage read them, the clone was brought to commit d3751ee
  (an antenna session takes out a new diode beside a trunk wire on Metal2
  rather than route the trunk anew). That commit changed only the eco
  scripts, so every stage ran as at d3751ee.
- The chain stopped in the eco's second antenna session, whose
  ``repair_antennas`` ended on signal 11 (below). Commit a4122f3 then took
  the second session out of the chain, so that the eco's last session is
  the first antenna session and its output becomes the routed database.
  In the clone, after ``git pull`` to a4122f3, that output was copied to
  ``5_route.odb`` and the eco stamp touched by hand, in place of running the
  eco's first four sessions again, whose scripts a4122f3 did not change;
  ``make signoff`` and ``make handoff`` then went on from the final
  database. This is the one step of the run that was not the committed
  chain running unattended.

Stage figures (flow log)
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree
     - 252 clock gate clones, slow-corner setup after the tree's repairs
       -0.346 ns (as run 016)
   * - global routes, slow / fast / slow-final sessions
     - setup -0.069 ns after the slow session; hold +0.004 ns after the
       fast one; the slow-final session from setup -0.227 ns to -0.128 ns,
       with hold -0.232 ns at the slow corner on the estimate (the
       core-to-host crossing into ``u_host_if.hst_data[26]``, as run 016),
       416 diodes
   * - detailed routing
     - 35,222 markers in the first pass, 0 at the end, 68 minutes at ten
       threads
   * - eco, slow session
     - input setup +0.236 ns, hold +0.018 ns (sign-off extraction); 69
       buffers, 5 cells sized, 25 buffers at macro input pins (1 for the
       driver's distance); 3 hold buffers; one trunk net beside a new pin
       routed anew; 0 markers
   * - eco, fast session
     - input hold -0.059 ns on 108 endpoints (sign-off extraction); 50 hold
       buffers, 7 delay cells at ports; hold +0.100 ns on the input's
       extraction; 0 markers after five passes
   * - eco, slow-final session
     - input setup -0.770 ns (``scan_en`` to the clone gates' ``SCE``
       through the electrical repair's buffer chain, timed only in the
       flow's constraints); 2 cells sized, 1 buffer; setup +0.071 ns;
       0 markers; 126 antenna nets
   * - eco, antenna session
     - 126 antenna nets; 293 diodes inserted, 5 of them on trunk nets and
       13 beside trunk wires on Metal2 taken out again; 120 nets routed
       anew, no trunk net among them; markers 3,595, 281, 182, 2, 5, 0 in
       six passes, 13 minutes at ten threads; 9 antenna nets left

A scratch session of the same script on the detailed route's output
(before the timing eco; four threads) took 114 antenna nets to 10 with 0
markers in six passes.

The second antenna session
--------------------------

The second session read the first one's output (9 antenna nets) and
stopped in ``repair_antennas``::

    [INFO GRT-0012] Found 9 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...
     4# grt::RepairAntennas::insertDiode(odb::dbNet*, odb::dbMTerm*, odb::dbITerm*, ...

The scratch session's output (10 antenna nets) gives the same crash in a
short script that reads it, removes the fill cells and calls
``repair_antennas``, with every cell locked and with none locked. The
first session's input, where ``repair_antennas`` ran clean, differs from
its output in the diodes that the session inserted and in the 18 that it
took out again by ``dbInst_destroy``; which of these the crash needs was
not found. The nets left are, at least in part, those whose diodes were
taken out. The second session is out of the chain.

Sign-off
--------

The sign-off run of ``make signoff`` read::

    OPEN  antenna      0 of 1 items passed, 217 s
    FAIL  electrical   37 of 38 items passed, 334 s
    FAIL  slack        78 of 79 items passed, 356 s
    FAIL  clocks       38 of 39 items passed, 469 s
    FAIL  routing      4 of 6 items passed, 1430 s
    PASS  lvs          26 of 26 items passed, 2347 s
    FAIL  drc          3 of 4 items passed, 2910 s
    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL dsa_chip (not signed off): 22 passed; failed: routing, drc, slack, clocks, electrical, record; open: antenna

The electrical, slack and clocks failures are pending rows with nothing
left under them (``nothing fails under the pending row
dsa_chip:slack:output_hold/*: remove the row``, and the same for both slew
rows): the eco's fast session closed the host output hold, and the slew
misses of run 015 are gone. The record failed on the setup slack and the
excepted endpoints, which differ from run 015's. What remains open:

- 9 antenna nets (worst ``_07216_`` on Metal3 at ``place19797/A``, ratio
  292.72 against 200);
- two Metal2 spacing markers, found by the routing check and by DRC as
  M2.e: ``_07270_`` and ``clknet_leaf_237_core_clk_regs`` at 1136.467
  1526.970 um, ``clknet_leaf_12_core_clk_regs`` and ``u_core.in_word[14]``
  at 758.230 1693.090 um. Both are beside trunk nets that the eco's
  reroutes hold as obstructions; the router reported 0 markers in every
  session, so it did not apply the wide-metal spacing to those
  obstructions. Which session drew them was not traced;
- the top routing layer (tool row, 71 bond pads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 017
   * - setup, slow corner
     - +0.391 ns
     - +0.028 ns (``u_bank5.valid_q`` to ``u_bist.all_ones_q``)
   * - hold, worst
     - -0.046 ns (host outputs, fast)
     - +0.085 ns (shift and capture, fast)
   * - slew over the limit
     - 1 pin
     - 0
   * - clock-pin slew, typical corner
     - 298 ps
     - 112.5 ps
   * - antenna nets
     - 111
     - 9
   * - router and DRC markers
     - 0
     - 2
   * - clock insertion, slow corner
     - 3.021 ns
     - 2.569 ns
   * - utilization over the L, routed
     - 52.9%
     - 53.3%
   * - power at the workload
     - 60.0 mW
     - 60.8 mW
   * - static IR drop at the workload
     - 0.56%
     - 0.57% (6.8 mV)
   * - electromigration, worst of the budget
     - 75.9%
     - 95.0% (VDD, a cell's Metal1 connection)

The project's own checks of the final database passed::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.569 ns (limit 3.5)
    CLOCK PASS
    cells and macros 2330652 um2, utilization over the l 53.3% (routed, band 52.0% to 54.0%, target 53.0%)
    floorplan checks passed
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 95.0% of that budget

The setup margin fell from +0.391 ns to +0.028 ns on the BIST compare. The
path runs from the read register of ``u_bank5`` through two ``sg13g2_buf_2``
that drive about 200 fF each across the bank stack; it was not traced
further in this run.

.. image:: 017-routed.png
   :width: 480

With the pending rows brought up to run 017 (commit cbcb50c), two more
sign-off runs of the same database ran side by side at seven cores each::

    signoff run signoff/dsa_chip.toml --record -j 7 --out build/signoff/record
    SIGNOFF OPEN dsa_chip (not signed off): 25 passed; open: routing, antenna, drc; not applicable: lock, frozen, rebuilt, levels, faults, record

    signoff run signoff/dsa_chip.toml --release -j 7 --out build/signoff/release
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 32574, recorded as 32588 (within 0.02)
            fail setup_slack_ns: 0.027522, recorded as 0.3907 (within 0.17)
    SIGNOFF FAIL dsa_chip (not signed off): 25 passed; failed: routing, antenna, drc, record; not applicable: lock, frozen, rebuilt, levels, faults

The first wrote run 017's figures to ``runs/signoff.csv``; the release run
compared with the record as it stood before, run 015's. Under the release
bars every open item fails, so the release verdict stands as FAIL.

Hand-off views and reports
--------------------------

``make handoff`` then ran on the final database and its sign-off run and
exited 0, with every view written (GDS, LEF, Liberty at the three corners,
netlist, the sign-off SPEF at the three corners, the common SDC and the
four mode files) and the two reports. From the IR report::

    workload  60.75 mW on the run test=workload, mode func, corner typ_1p20V_25C
    net       power   average      worst   of VDD   limit      x1.25   of VDD   limit
    VDD     32.6 mW   4.82 mV   6.823 mV   0.569%   1.60%   8.529 mV   0.711%   2.00%  within
    VSS     32.6 mW   4.00 mV   5.999 mV   0.500%   1.60%   7.499 mV   0.625%   2.00%  within

From the electromigration report (worst wire or via of a layer, in percent
of 70% of half the LEF DC limit)::

    VDD:   Metal1 94.99%  Metal3 18.48%  Metal4 18.49%  Metal5 18.48%  TopVia1 14.98%  TopMetal2 11.66%
           at the pads: Metal3 18.48%, Metal4 18.49%, Metal5 18.48%
    VSS:   Metal1 77.64%  TopMetal1 21.71%  Metal3 11.42%  Metal4 11.43%  TopMetal2 8.88%
           at the pads: TopMetal1 21.71%, TopVia2 1.80%

.. image:: 017-ir-vdd.png
   :width: 320

The map gives the largest VDD drop of each 7.56 um pixel, from 0 (blue) to
6.823 mV (red). The drops rest on the SRAMs' abstract pins and typical
Liberty currents and are estimates. The worst Metal1 connection rose from
71.9% (run 015) to 95.0% of its budget. It is a cell's own rail stub at
(734.63, 1685.88) um and was not traced further.

The committed chain list ``doc/scan_chains.txt`` is identical to the list
that ``scripts/scan_chains.py`` writes from run 017's final database.
