033 ECO 2 on run 032's release 1.1: new cells off the held nets' Metal2
=======================================================================

Run 033 lays release 1.2 (ECO 2) out once more, on release 1.1 as run 032
rebuilt it (the ring's TopMetal2 sides 5.0 um apart, the second diodes at
the SRAM pins). The RTL, bench, patch, goals and limits are those of runs
026 to 032; the goals were derived before run 026 and are not changed.

Before
------

Run 032 laid ECO 2 out on its release 1.1 (``make eco2-gds``, 18:10 to
20:16) and stopped before that layout's sign-off ended. Its sign-off run,
``signoff run signoff/dsa_chip_eco2.toml -j 10`` at the start of this run
(commit 482390a, 21:14 to 21:44), gave::

    FAIL  slack        75 of 78 items passed
            fail setup/func/slow_1p08V_125C: -0.12984 ns (at least 0),
              u_core.u_front.cand_track[3]$_DFFE_PN0P_/Q to
              u_core.u_front.u_dir.g_entry[11].entry_owner[3]$_DFFE_PN0P_/D;
              80 of 17379 endpoints miss, by 3.529 ns in all
    FAIL  goals        8 of 10 items passed
            fail nets_rerouted: 13773 (at most 13450)
    ERROR record       runs/signoff.csv has no row for dsa_chip_eco2
    SIGNOFF FAIL dsa_chip_eco2 (not signed off): 28 passed; failed: slack, goals, record;
      open: routing; not applicable: rebuilt, levels

Every other check passed, among them hold (+0.032 ns), the electrical
limits, antenna, DRC, LVS, equivalence, frozen, faults and power.

Where the nets routed again came from
-------------------------------------

A scratch script (not in the repository) wrote, for each net of a
database, a hash of its wire shapes and of its pins, and compared release
1.1's final database with each session's output. For run 032's final
database it counts 13,773 nets, sign-off's figure: 5,430 new, 4,139 gone
(the swept gates' nets) and 4,204 whose wires differ. Of the last, 1,457
kept their pins, and 1,291 of those were held nets that a routing round
released from a marker (1,298 in the first session alone).

The first session's first round (4 passes, every untouched net held) left
6,177 markers. Placed over the instances of the insert database, 4,908 of
the 4,993 markers that name a held net's shape lie on a new cell, 4,169 on
a cell of the patch, 422 on a spare and 302 on a fanout buffer of the
insert's repair. The new cells stand in the free sites between release
1.1's cells, where a held net's Metal2 may run over a pin's only Metal2
track: the router can reach such a pin only with a marker against that
net. A model of the access points (a Via1 cut on a Metal2 track inside the
pin's Metal1 shape, blocked where a held Metal2 shape comes within 0.21 um
of the via's pad) found 2,034 of the 17,717 signal pins of the new cells
blocked, on 1,614 cells, by 1,205 held nets; 1,136 of those nets were
among the 1,298 that the round released.

Changes
-------

- ``scripts/eco_pin_access.py`` and ``flow/scripts/eco_pin_access.tcl``
  (commit d02ef7a): after a session places its new cells, each new cell
  with a blocked pin moves to the nearest place in its row or two rows
  either side, in either orientation of the row, where fewer pins are
  blocked. Only the session's own new cells move.
  ``tests/test_eco_pin_access.py`` checks it on drawn inputs (``make
  test-scripts``, in CI); with its move taken out, or with every pin taken
  as blocked, the tests fail.
- ``flow/scripts/eco2_slack.tcl`` and the route stage in ``flow/eco2.mk``
  (commits 7655f4b and cec2c2f): each close session's output is extracted
  and timed at the slow corner with the flow's constraints, and while setup
  or hold is negative another close session repairs on that extraction, up
  to three, each to its predecessor's margin plus the setup that the
  predecessor's extraction missed. On run 032's final database the script
  read -0.1298 ns setup and +0.0324 ns hold, sign-off's figures.
- ``flow/scripts/eco2_diode_access.tcl`` (commit 813c6cf): in the repair
  and close sessions ``repair_antennas`` is wrapped, and the diodes that it
  places move off the held nets' Metal2 the same way.
- ``flow/scripts/eco2_marker_release.tcl`` (commit 2503ad7): a round whose
  markers name no held net no longer stops the session; the next round
  releases the held nets with a wire within 1 um of those markers.
- ``flow/scripts/eco2_taken_back.tcl`` (commit 8cee707): a cell whose
  resize was taken back counts as unchanged, and its nets keep their wires
  through ``global_route -end_incremental``, which drops the wires of every
  net of a swapped cell: in a scratch session on this run's insert
  database, 300 cells swapped to the next size and back lost the wires of
  all their 788 nets, and with the wires detached over the call the 549
  nets so kept came back identical.
- ``flow/scripts/eco2_close.tcl`` (commit 354b35e): a resized start cell
  in a mirrored orientation (MY or R180, which the pin access step gives
  new cells) grows to the left, into the cell before it, and
  ``take_back_without_room`` looks only at the cell after it; ``eco2.tcl``
  then took such resizes back after the timing that counted them. The
  close sessions now take back every resize that overlaps a start cell on
  either side, hold those cells and repair setup again. In a scratch
  session on this run's repair database, 16 mirrored cells resized to the
  next size all grew to the left, and the check took 8 of them back.

The sessions
------------

``make eco2-gds`` in a second checkout of the same commits with a copy of
run 032's build folder up to ECO 2's synthesis and patch (10 threads;
release 1.1's GDS step ran again there, and its database stamps were
unchanged).

First session (commit d02ef7a, 21:41 to 22:53, after release 1.1's GDS step)::

    pin access: 5612 new cells, 17717 signal pins, 2185 blocked by held Metal2;
      1558 cells moved, 107 blocked after
    round 1 (4 passes): 10493 -> ... -> 1622 markers (run 032: 6177);
      held nets in them: 475 (run 032: 1298)
    round 2, round 3: the changed nets routed with no marker; the antenna round's
      diode shorted a held net's Metal2 (net17531, then net17414), 1 net released each
    round 4: 0 markers; routing violations 0, antenna violations 1 (left to the close session)

Of the 1,558 moves, 1,231 stay in the cell's row, 1,182 within five sites,
and 633 mirror the cell. By the scratch comparison the session changed
12,458 nets (run 032: 13,255): 5,081 new, 4,139 gone and 3,238 routed
again, 456 of them released held nets.

Repair session. The first start (commit 813c6cf) stopped after its second
round on one Metal2 spacing marker between two changed nets
(``eco2_504_Y`` and ``eco2_2556_Y``) with no held net in it; commit 2503ad7
followed. A second start was stopped for commit 8cee707. The third
(23:23 to 23:55)::

    before repair: worst slack max -2.690
    setup passes 0 to 4: 142, 16, 7, 1, 0 resizes taken back; +0.104 ns on its own parasitics
    cells back at their start size, whose nets keep their wires: 166
    start cells resized: 127, resizes taken back for want of room: 12
    pin access: 272 new cells, 544 signal pins, 108 blocked; 87 cells moved, 6 blocked after
    nets touched 806 (the stopped start: 985)
    wires kept through the incremental global route: 180 nets
    round 1: 204 markers, 77 held nets; round 2: 1 marker, no held net;
    round 3: 4 nets beside it released, 0 markers; diode access: 2 diodes

After it, the scratch comparison counts 12,834 nets changed since release
1.1.

Close sessions at commit cec2c2f (00:36 to 01:41), each on the extraction
of the one before:

.. list-table::
   :header-rows: 1

   * - Session
     - Margin
     - Own parasitics after repair
     - Resizes taken back after the timing
     - Extraction of its output
   * - 1
     - 0.030 ns
     - +0.031 ns
     - 3
     - -0.052 ns
   * - 2
     - 0.082 ns
     - +0.074 ns
     - 5
     - -0.009 ns
   * - 3
     - 0.091 ns
     - +0.080 ns
     - 6
     - -0.011 ns

All three extractions had their worst path from
``u_core.u_front.cand_track[1]`` to
``u_core.u_front.u_dir.g_entry[18].entry_quality[1]``, through patch
gates that the pin access step had mirrored. That build was stopped before
its GDS, and commit 354b35e followed; the route stage started again at
01:47 from the repair session's database.

The route stage again at commit 354b35e (from 01:47), close session 1::

    before close: worst slack max -0.244
    close pass 0: resizes that overlap a start cell, taken back and held: 3
    close pass 1: resizes that overlap a start cell, taken back and held: 1
    close pass 2: resizes that overlap a start cell, taken back and held: 0
    worst slack max 0.031
    round 1: 4 markers, 2 held nets; round 2: 0 markers; antenna violations 0
    close session 1 (setup margin 0.03 ns): extracted setup -0.0496 ns, hold 0.0392 ns

The worst path is the same one. Timed alone on the extractions, its
endpoint read -0.244 ns on the repair session's output and -0.050 ns on
this session's: the session bought 0.194 ns on it where its own parasitics
promised 0.275 ns. The rest of the gap lies in the nets that the session
changed, which it times on scaled placement estimates; which of them was
not traced.

Close session 2, at a margin of 0.080 ns (0.03 plus 0.0496)::

    close pass 0 to 4: resizes that overlap a start cell, taken back and held: ..., 2, 2, 0
    worst slack max 0.085
    start cells resized: 3 (kept)
    nets touched 49
    round 1: 7 markers, 3 held nets; round 2: 0 markers
    close session 2 (setup margin 0.080 ns): extracted setup 0.0376 ns, hold 0.0392 ns

The stage then streamed the GDS from that database.

Nets routed again
-----------------

The scratch comparison with release 1.1's final database (the same script
that gave sign-off's 13,773 on run 032's database):

.. list-table::
   :header-rows: 1

   * - Database
     - New
     - Gone
     - Routed again
     - Of them, released held nets
     - All
   * - Run 032, final
     - 5,430
     - 4,139
     - 4,204
     - 1,332
     - 13,773
   * - Run 033, first session
     - 5,081
     - 4,139
     - 3,238
     - 456
     - 12,458
   * - Run 033, repair session
     - 5,353
     - 4,139
     - 3,342
     - 508
     - 12,834
   * - Run 033, first close session (354b35e)
     - 5,372
     - 4,139
     - 3,342
     - 510
     - 12,853
   * - Run 033, second close session, the final database
     - 5,387
     - 4,139
     - 3,347
     - 510
     - 12,873

The goal is 13,450; sign-off's own figure for the final database is
12,873, as the scratch count.

Sign-off
--------

``signoff run signoff/dsa_chip_eco2.toml -j 10 --record`` in the second
checkout (commit 354b35e, 02:54 to 03:28)::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 71 nets above Metal5 ... [open: tool: ...]
    OPEN  goals        9 of 10 items passed
            fail bench_pairs_lost: 1 (at most 0) [open, as listed]
    PASS  slack        78 of 78 items passed
    PASS  faults       9 of 9 items passed
    figures: ... cell_area_um2=9.6401e+05 ... power_mw=70.461 period_ns=8.503
      setup_slack_ns=0.037588 hold_slack_ns=0.039175
    SIGNOFF OPEN dsa_chip_eco2 (not signed off): 28 passed; open: routing, goals;
      not applicable: lock, rebuilt, levels, record

The goals read cells added 5,918 (at most 6,050), removed 4,139 (4,180),
resized 79 (400), moved 0 and nets rerouted 12,873 (13,450). Setup is
+0.038 ns in func, bist and capture at the slow corner and +2.529 ns in
shift; hold is +0.039 ns worst (slow corner), +0.053 typical, +0.058 fast,
and +0.077 ns in shift at the fast corner. Clock-pin slew 92.2 ps, IR
drop 0.64% (7.62 mV), power 70.46 mW. Every other check passed, DRC, LVS,
equivalence, frozen, gatesim and the electrical limits among them. The
lock check had nothing to compare in the second checkout, which has no
copy of the locked limits beside it; the configuration and the limits
file are those of this commit. ``--record`` wrote the 16 figures of
``dsa_chip_eco2`` to ``runs/signoff.csv``, which was committed.

The project's own checks
------------------------

``make eco2-checks`` (03:28 to 03:33)::

    SCAN PASS: 8 chains of 968, ..., 968 flops, every flop in list order in 32 snapshots
    MACRO PINS PASS: 10 macros with every enable at 0 in shift
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge ...
    insertion delay from the clk pad, slow corner: 2.573 ns (limit 3.5)
    CLOCK PASS
    floorplan checks passed                (utilization over the l 53.7%)
    VDD: worst 100.03% of the budget, Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um
    VSS: worst 81.76% of the budget
    EM FAIL: 1 wires and vias at or over 70% of half the LEF limit

``make eco2-chains`` wrote ``doc/scan_chains_1.2.txt`` again with no
change. ``make handoff`` stopped at its electromigration report on the
same segment, so no view of this database was built. ``make
eco2-kit-rules`` (02:54 to 03:24, 4 jobs)::

    kit deck, recommended rules on (topmetal2, pad, npnsubstratetie, mim): 1054 markers
    TM2.bR, transparent: 0 markers
    strict antenna deck: 4 gates at or over 200, 0 over 220.0
      (201.3 on Metal3 at two gates near (1363, 1688); 200.9 on Metal4 at two near (758, 1797))
    KIT RULES FAIL

The 1,054 markers are the Pad.fR markers of Known issues; the four gates
are the two cell inputs of run 032's layouts, and they stand.

The routed picture is ``runs/033-routed.png``. ``make ci`` in a fresh
clone of 3fa232e with an empty home folder passed in 832 s beside the
route stage.

Failed or not run
-----------------

- Setup on the extraction of run 033's close sessions at commit cec2c2f:
  -0.052, -0.009 and -0.011 ns. The close sessions time the nets that
  they change on scaled placement estimates and read 0.08 ns or more too
  much; the second session at commit 354b35e covered that with its larger
  margin, and the gap itself was not closed.
- The repair session's own ``take_back_without_room`` still looks only at
  the cell after a resized cell; the close sessions' check covers both
  sides. The repair session was not run again with it.
- Electromigration: one VDD Metal1 segment at (734.6, 1685.9) um reads
  100.03% of the budget (run 031: 97.7% on the same segment), so ``make
  eco2-checks`` and ``make handoff`` fail. It was not mended.
- ``tests/kit_rules_inputs.py`` was not run again; the runs of the three RTL
  mends ran in the sign-off's bench and gatesim checks, which passed.
