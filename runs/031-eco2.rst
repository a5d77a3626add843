031 ECO 2, fifth build: antenna nets of the close session's input routed anew
=============================================================================

Run 031 builds ECO 2 (release 1.2) again from run 030's insert and repair
databases, whose stamps are unchanged, with a new close session. The RTL,
bench, patch and goals are those of runs 026 to 030.

Cause
-----

Run 030's sign-off failed on one antenna net, ``_13473_`` (a ``nor3_2``
driving three gates of the patch), at ``eco2_3929/B_N`` with a Metal4
cumulative ratio of 216 against 200. The router's antenna round
(``flow/scripts/eco1_route.tcl``) checks only the nets that a session
routes, because the held nets have no pins while it runs. The repair
session routed ``_13473_``, and its antenna round put a diode
(``ANTENNA_795``) beside another of the net's gates, ``eco2_2418``, 270 um
away. The route after that round left the net over the limit at
``eco2_3929``, and the close session held the net as drawn, so no antenna
round saw it again.

Fix
---

The close session is now a step of its own, ``flow/scripts/eco2_close.tcl``.
It runs ``check_antennas`` on its input database, runs the repair of
``eco2_repair.tcl`` with the close margin as before, and then destroys the
wires of the nets that the check named. ``eco2.tcl`` routes such nets anew,
as nets whose wires were dropped, so they are among the routed nets when
the antenna round checks. The session has three antenna rounds
(``ECO2_CLOSE_ANTENNA_ROUNDS`` in ``flow/eco2.mk``). The insert and repair
sessions are unchanged, so their databases were kept.

The close session (``make eco2-gds``, commit d01a857, 20:58 to 21:12, 10
threads)::

    worst slack max -0.012
    nets that break an antenna rule on the input: 1: _13473_
    pass 0: 3 resizes; 0.052; 3 taken back; rebuilt -0.010
    pass 1: 2 buffers, 1 resize; 0.032; 1 taken back; rebuilt -0.005
    pass 2: 1 buffer; 0.032; none taken back; rebuilt 0.029
    worst slack min 0.051
    nets whose wires the incremental global route dropped, routed anew: 6
    round 1: 4 markers, held nets in them: 1 (net20999)
    round 2: changed nets (12 passes): 0 markers
             [INFO GRT-0012] Found 1 antenna violations.
             [INFO GRT-0015] Inserted 1 diodes.
             antenna round 0 (12 passes): 0 markers
             routing violations 0, antenna violations 0

The timing repair is that of run 030's close session, figure for figure;
the six dropped nets are run 030's five and ``_13473_``. The GDS was
written at 21:19.

Sign-off
--------

``signoff run signoff/dsa_chip_eco2.toml -j 13 --record`` (21:20 to 21:47)
gave SIGNOFF FAIL: 29 passed; failed goals; open routing (the top-layer
tool row, tried again and unchanged); not applicable rebuilt, levels and
record. The figures that ``--record`` wrote to ``runs/signoff.csv`` were not
kept, since the database fails::

    PASS  antenna      1 of 1 items passed
    FAIL  goals        8 of 10 items passed
            fail nets_rerouted: 13736 (at most 13450)
            fail bench_pairs_lost: 1 (at most 0) [open, as listed]
    OPEN  routing      5 of 6 items passed
            fail top_layer: 71 nets above Metal5 ... [open: tool: ...]
    slack setup/func/slow_1p08V_125C pass 0.014901 ns, u_window.distance_prev[15]
          to u_dir.g_entry[30].entry_owner[2]
    slack hold/func/slow_1p08V_125C pass 0.052874 ns

Every other check passed, among them slack, electrical, frozen, drc, lvs,
equiv, rtl, gatesim, bench, coverage, mutants, faults (9 of 9), clocks, ir
and power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - Setup, slow corner, func, bist and capture
     - +0.017 ns
     - +0.015 ns
   * - Hold, worst
     - +0.053 ns slow, +0.065 typical, +0.069 fast
     - +0.053 ns slow, +0.065 typical, +0.069 fast
   * - Slew and load
     - none over
     - none over
   * - Clock-pin slew, typical corner
     - 91.6 ps
     - 91.6 ps
   * - Power at the workload (sustained window)
     - 70.48 mW
     - 70.48 mW (pads 32.5, clock 16.7, macros 3.7)
   * - Static IR drop, worse rail
     - 0.64% (7.62 mV, VDD)
     - 0.64% (7.62 mV, VDD), so 0.79% at 1.25 times
   * - Cells added, removed, resized, moved (goals 6,050, 4,180, 400, 0)
     - 5,933, 4,139, 78, 0
     - 5,933, 4,139, 78, 0 (placed cells 50,828 against 50,827, the new
       diode)
   * - Antennas
     - one net at ratio 216 against 200 (missed)
     - none
   * - Nets rerouted (goal 13,450)
     - 13,736 (missed)
     - 13,736 (missed)

Where the rerouted nets come from
---------------------------------

The NETS sections of DEF files written from release 1.1's final database
and from the insert, repair and final databases were compared net by net
in a scratch script (not in the repository). A net counts where it is new,
where it is gone, or where its routing differs from the database before.
For run 031's final database the comparison gives 13,741 nets, five more
than sign-off's figure:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets
     - Of which
   * - Insert
     - 13,250
     - 4,139 nets of swept gates gone, 5,077 new (4,507 gates, the
       repair buffers and the spare cells' ties), 4,034 routed again
       (about 1,240 of them held nets that markers released)
   * - Repair
     - 483
     - 320 new nets of its 320 buffers, 54 held nets released by markers,
       8 clock nets, 101 other nets that it changed
   * - Close
     - 8
     - 5 new nets of its buffers, 3 others

Of the insert's 4,034 nets routed again, 1,356 keep the pins that they had
in release 1.1 (the released held nets and the clock nets routed anew), 468
only lost loads, 446 only gained loads and 1,764 both. The insert alone
leaves 200 nets of the goal for timing repair, and the repair session's
buffers alone take 320. The insert's first routing round releases the held
nets that block the patch, and run 025's record shows that further passes
with the nets held clear few of those markers. A scratch repair session on
the insert database, with the 27,595 start cells that have no free site
beside them held through setup repair (so that no resize would be taken back
and bought again with buffers), inserted 8 buffers and resized 4 cells in
its first pass and stopped there at -2.165 ns; it then stopped on a
take-back of a cell that the slew repair had resized before the hold. It is
not in the repository. Of the repair session's 320 buffers, 302 are
repair_timing's rebuffers. The nets that they split are driven by 89 start
cells, 13 placement buffers of release 1.0, 84 of the insert's fanout
buffers, 60 patch gates and 55 earlier rebuffers, so about 200 of them sit
behind cells that the insert made and that may still move and be resized. A
second scratch repair session whose first setup pass only resized and
swapped pins (repair_timing -sequence sizeup,swap) resized 316 cells, took
back 212 start-cell resizes for want of room and read -2.865 ns after the
rebuild; its next two passes inserted 310 and 60 buffers, and it was stopped
there. Sizing the insert's own cells does not stand in for those buffers.
The goal was derived before run 026 and is not changed after a run, so it
stays missed. No layout that would meet it was tried.

The project's own checks
------------------------

``make eco2-checks`` on this database, after the sign-off run::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 968 flops, every flop in list order in 32 snapshots
    MACRO PINS PASS: 10 macros with every enable at 0 in shift
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 2.573 ns (limit 3.5)
    CLOCK PASS
    floorplan checks passed                (utilization over the L 53.7%)
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 97.7% of that budget,
             VDD Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um
    VSS: worst 81.01% of the budget

The chain list ``doc/scan_chains_1.2.txt`` is run 030's; the close session
changes no scan connection. The routed picture is ``runs/031-routed.png``.

``make handoff`` (21:54 to 21:56) wrote release 1.2's views of this
database into ``build/handoff`` and its check found every view present. The
IR report there names the sign-off verdict it rests on (FAIL, on the goal
above).

Failed or not run
-----------------

- Release 1.2's sign-off fails on the goal of nets rerouted (13,736 against
  13,450), as in run 030.
- The top-layer tool row was tried again in this run's sign-off and is
  unchanged.
- Release 1.0's and 1.1's sign-off runs were not repeated; the fresh-clone
  ``make signoff`` through all three releases has not run.
