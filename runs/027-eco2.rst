027 ECO 2, third build: three layout sessions, Metal5 gap fill, and setup lost to taken-back resizes
=====================================================================================================

Run 027 builds ECO 2 (release 1.2) again on release 1.1's final database
with the RTL, bench, patch and goals of run 026 unchanged, and the layout
stage rebuilt in three sessions. It ran in the main checkout at commits
9f68644 (first session) and b9a14e0 (second and third sessions, GDS), on
the release 1.0 and 1.1 databases of run 026, whose SHA-1 prefixes are
still ``12b460b45818bb24d62b`` and ``7b8cb81030e55ee5612e``.

What changed in the flow
------------------------

- ``flow/eco2.mk``: the layout is three sessions, each with a stamp of its
  own inputs' content: the insert (``flow/scripts/eco2_insert.tcl``), a
  repair on the insert's sign-off extraction, and a second repair on the
  first repair's extraction (both ``flow/scripts/eco2_repair.tcl``, setup
  margins 0.1 and 0.03 ns, hold margin 0.02 ns at the slow corner). A change
  to the repair step no longer reruns the insert (about an hour).
- Nets open to repair are looked up one name at a time. ``get_nets`` given
  the Tcl list found none of 1,001 directory-entry nets whose names hold
  escaped brackets (``STA-0361`` in this run's first start of the insert,
  which was stopped and started again); run 026's first session had the
  same code.
- The repair step opens, besides the nets that the session before changed,
  every net with a slew or load violation in the report of
  ``report_check_types`` on the extraction (the pads' own pins aside).
- The repair step sets the resizer's parasitics source to placement after
  reading the extraction again, so that a net that it changes is estimated
  from placement instead of the wire load model (``EST-0027`` in run 023's
  repair session). Set without the second reading, ``repair_design``
  stopped with ``EST-0104``; scratch sessions on release 1.1's database
  read +0.302 ns before and after the change.
- A resized start cell without room for its new size gets the largest size
  of its family that fits before ``place_new_cells`` takes the resize back.
  Holding the cells without room as dont_touch (17,751 start cells) was
  tried first and stopped ``repair_design`` with ``RSZ-3006``, since a
  buffer may not be put before a dont_touch cell's input.
- ``flow/scripts/fill_metal5_gaps.py``: after ``finish_gds.py``, 2 x 2 um
  Metal5 squares at the Metal5 fill spacings in the gaps between routed
  wires, for release 1.2 only. On release 1.1's layout it raised the two
  windows that run 026 failed from 29.0% and 28.9% to 34.5% and 33.7% (own
  count of Metal5 drawn and fill shapes) and Metal5 over the die from 48.3%
  to 51.4%. On this run's layout it added 73,415 squares.

The sessions
------------

::

    insert (07:14 to 08:10)
      gates added: 4507, endpoints moved: 982, gates swept: 4139, spare cells: 590
      nets open to repair: 6722 (5404 in run 026)
      [INFO RSZ-0038] Inserted 472 buffers in 271 nets.
      [INFO RSZ-0051] Resized 200 instances: 200 up
      worst slack max 0.084                        (placement parasitics)
      start cells resized: 80, resizes taken back for want of room: 41
      round 1 (3 passes): 6107 markers, 1294 held nets released
      round 2 (12 passes): 0 markers; 28 diodes, antenna round clean
    repair (09:30 to 09:48), on the insert's extraction
      worst slack max -2.935, tns -1737.584
      slew and load violations on the extraction: 21 pins on 6 nets
      [INFO RSZ-0051] Resized 199 instances: 199 up;  60 buffers; 1 hold buffer
      worst slack max 0.103, worst slack min 0.050
      resized start cells without room for their size: 139, given a size that fits: 0
      start cells resized: 201, resizes taken back for want of room: 143
      round 1: 126 markers, 47 nets released; round 2: 0 markers, 4 diodes
    close (09:48 to 09:57), on the repair's extraction
      worst slack max -2.464, tns -1406.896
      slew and load violations on the extraction: 18 pins on 3 nets
      [INFO RSZ-0051] Resized 137 instances: 137 up;  7 buffers
      worst slack max 0.023
      resized start cells without room for their size: 132, given a size that fits: 0
      start cells resized: 136, resizes taken back for want of room: 134
      round 1: 23 markers, 10 nets released; round 2: 0 markers

The GDS was written at 10:06. The final database's SHA-1 begins
``39f52067ae6fa4348106``. The routed picture is ``runs/027-routed.png``.

Sign-off
--------

``signoff run signoff/dsa_chip_eco2.toml -j 13`` (10:38 to 11:08) gave
SIGNOFF FAIL: 27 passed; failed slack, electrical and record; open routing
(the top-layer tool row) and goals (the pair lost at the workload, as
listed)::

    FAIL  slack        setup/func/slow_1p08V_125C: -2.4997 ns, u_core.u_link_fifo.out_word[18]$_DFFE_PN0P_/Q to
                       u_core.u_front.u_dir.g_entry[39].entry_owner[0]$_DFFE_PN0P_/D; 824 of 17379 endpoints miss, by 1367 ns in all
    FAIL  electrical   slew/func/slow_1p08V_125C: 13 pins over; worst eco2_3816/B_N 3.14 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout26778/X 488 fF (at most 300)
    ERROR record       runs/signoff.csv has no row for dsa_chip_eco2
    OPEN  routing      top_layer: 71 nets above Metal5 (tool row)
    OPEN  goals        bench_pairs_lost: 1 (at most 0; listed)

Passed, among the rest: frozen (every start cell in place), drc (Metal5
coverage now passes), lvs, antenna, equiv, rtl, gatesim, bench, coverage,
mutants, faults 9 of 9, clocks, ir and power. The goals that run 026 missed
are met: cells moved 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 027
   * - Setup, slow corner, func
     - -0.131 ns (167 endpoints)
     - -2.500 ns (824 endpoints, 1,367 ns in all)
   * - Hold, worst (func)
     - +0.001 ns slow, +0.015 typical, +0.026 fast
     - +0.061 ns slow, +0.074 typical, +0.077 fast
   * - Slew and load
     - 9 and 2 pins over
     - 13 and 1 pins over
   * - Clock-pin slew, typical corner
     - 91.6 ps
     - 95.8 ps
   * - Power at the workload (sustained window)
     - 70.45 mW
     - 70.45 mW (pads 32.5, clock 16.7, macros 3.7)
   * - Static IR drop, worse rail
     - 0.63% (7.6 mV)
     - 0.63% (7.62 mV, VDD), so 0.79% at 1.25 times
   * - Cells added, removed, resized, moved
     - 5,619, 4,139, 149, 80
     - 5,689, 4,139, 69, 0
   * - Nets rerouted (goal 13,450)
     - 13,398
     - 13,414
   * - DRC, LVS, antennas
     - M5Fil.h in two windows, clean, none
     - clean, clean, none

The project's own checks
------------------------

``make eco2-checks`` on this database, after the sign-off run:

::

    SCAN FAIL: chain lengths [968, 968, 968, 968, 969, 968, 968, 967] differ by more than one
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    CLOCK PASS
    floorplan checks passed
    EM FAIL: 1 wires and vias at or over 70% of half the LEF limit, ..., worst at 100.1% of that budget,
             VDD Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um
    VSS: worst 81.00% of the budget, Metal1 segment (1980.260, 1682.100)-(1980.325, 1681.605) width 0.260 um

``make eco2-chains`` wrote ``doc/scan_chains_1.2.txt`` again with the same
content as run 026's. The scan check stops at the chain balance, so no
flush was simulated: the new register ``write_mark`` joins chain 4 (969
flops) while chain 7 has 967. Electromigration at the peak-workload power
misses its budget on one VDD Metal1 segment by 0.14% (release 1.1, over the
whole workload run: 94.8%).

Causes, as far as they were read
--------------------------------

- Setup: the repair sessions buy their slack mostly by upsizing start
  cells (199 and 137 resizes), and almost all of those cells have no room
  in their row: 143 of 201 and 134 of 136 resizes were taken back, and no
  smaller size of the same family fitted in any case. The insert's
  extraction read -2.935 ns against +0.084 ns on its placement parasitics;
  its worst path (read on that extraction) runs from ``cand_track[1]``
  through an ``sg13g2_inv_1`` start cell driving 233 fF at 1.19 ns of slew
  and 25 copied gates and repair buffers into a directory entry's owner.
  Run 026 met -0.131 ns only because its resized start cells moved, which
  the frozen placement forbids. The next step is a repair that gets its
  slack from new cells: buffering the loads of a start cell without room,
  sizing only new cells, or a move sequence without sizing for start cells.
- Electrical: the 14 pins are on two nets, ``_13464_`` and ``net26777``,
  and a scratch session on the final database with sign-off's extraction
  found exactly those (14 pins on 2 nets) with the report that the repair
  step reads. The close session's report after its repair found none, so
  they came back with its later edits: ``fanout26778`` is an
  ``sg13g2_buf_1`` start cell (Liberty limit 300 fF), and a repair that
  upsizes a start cell without room is taken back in ``place_new_cells``
  after that report. That this is what happened to these two drivers was
  not read from the log.
- Scan balance: ``eco2_insert.tcl`` chains the new register ahead of a
  register on its nearest clock leaf, without regard to the chain's length.
- Electromigration: the VDD Metal1 segment at (734.6, 1685.9) um, 0.26 um
  wide, was not traced further.

Tool row
--------

``signoff run --only routing`` was tried again with signoff 1.6d on
release 1.0's and release 1.1's databases (scratch output folders) and ran
in this run's full sign-off: all three still count the 71 signal pads'
bond pads as signal nets on TopMetal2.

After the run
-------------

A scratch session (the ECO session's own make call, with the repair step
replaced by a loop and stopped before the route) on this run's
first-session database and its extraction repaired setup in passes, taking
back the resizes of start cells without room after each pass and holding
those cells dont_touch for the next::

    pass 0 after repair: worst slack max 0.103
    pass 0 taken back: 139
    pass 0 after take-back: worst slack max -0.661
    pass 1 (435 endpoints): worst slack max 0.128, taken back: 0

Commit 233506a makes that loop the repair step, with a last slew and load
repair after it. It has not run in a layout. The scratch's first pass
matches this run's repair session (+0.103 ns, 139 start cells without
room), so that session's result read about -0.66 ns on the estimates after
its take-backs, while the close session read -2.464 ns on its extraction:
a gap of about 1.8 ns between the placement estimates of the changed nets
and the extraction of their routes is not explained.

This run's databases are gone: a comment changed in
``flow/scripts/eco2.tcl`` (commit 2e0849a) changed the first session's
stamp, and the next ``make eco2-gds`` began that stage again, whose first
step empties ``build/eco2/flow``. The sign-off report and the own checks'
output above had been read before.

Failed or not run
-----------------

- Release 1.2's sign-off fails on setup (-2.500 ns), slew and load (14
  pins) and the record row.
- The own scan check fails on chain balance, and the scan flush with the
  macro pins did not run; electromigration misses by 0.14% on one segment.
- ``make handoff`` was not run for this failing database.
- Release 1.0's and 1.1's sign-off runs were not repeated; the fresh-clone
  ``make signoff`` through all three releases has not run.
