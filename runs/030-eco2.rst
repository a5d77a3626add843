030 ECO 2, fourth build: parasitics rebuilt between repair passes, dropped wires routed anew, scan chains balanced
=================================================================================================================

Run 030 builds ECO 2 (release 1.2) again on release 1.1's final database
with the RTL, bench, patch and goals of runs 026 and 027 unchanged. Two
layout attempts before it, runs 028 and 029, stopped in their repair and
close sessions; what they showed is the reason for each change below. All
three ran in the main checkout on the release 1.0 and 1.1 databases of run
026 (SHA-1 prefixes ``12b460b45818bb24d62b`` and ``7b8cb81030e55ee5612e``;
release 1.1's final database was written again at 15:14 from the same
routed database, with the same SHA-256 as before, since a new checkout's
file dates made ``make`` redo its last stage).

Runs 028 and 029
----------------

Run 028 (commit 233506a, ``make eco2-gds`` from 11:22) laid the insert out
again, since a comment in ``flow/scripts/eco2.tcl`` had changed its stamp.
Its repair session repaired setup in passes, as committed in 233506a::

    worst slack max -2.935                        (insert's extraction)
    pass 0: worst slack max 0.103; 139 start-cell resizes taken back, -0.661
    pass 1: worst slack max 0.128; none taken back
    worst slack min 0.050
    nets touched 362, wires destroyed 270
    Signal 11 ... odb::dbWirePathItr::begin(odb::dbWire*)

The resizes taken back in the passes were not among the cells whose nets
are routed anew, so their nets were held as drawn, and odb's wire reader
crashed while the held nets were read. Which net it stopped at was not
recorded; run 029 later showed a second way to the same crash (a held net
that lost its wire in the incremental global route), so which of the two
stopped run 028 is not known. Run 029 started on run 028's insert
database (its stamp was unchanged) with commit d832d45, which routes those
cells' nets anew and balances the scan chains (below). Two starts of its
repair session stopped at once in ``repair_design`` with ``EST-0104``
(inconsistent parasitics state). Scratch sessions through the flow's own
``make run`` call on the insert database showed the cause: the scan chain
move had changed three nets' pins after the extraction was read, and any
such change, through odb or through the timer's ``connect_pin_cmd``, did
the same. Set before the estimate, the scaled wire values (below) did not;
a comment of commit cd3408b that said they did is corrected in 101d3c9.
With the move before the extraction (101d3c9) the repair session ran from
16:04::

    worst slack max -2.935
    scan: write_mark moved from chain 4 to chain 7 ...; 968 flops in each chain
    pass 0: worst slack max 0.086; 159 taken back, -0.955
    pass 1: 13 buffers, worst slack max 0.110; 1 taken back
    worst slack min 0.050, worst slack max 0.110
    nets touched 706; round 1: 181 markers, 62 held nets released; round 2 routed

The extraction of that route read -1.601 ns (1.7 ns below the session's
last figure). Its worst path runs from ``cand_track[1]`` through start
cell ``_47342_`` (``sg13g2_inv_1``, eight loads, 230 fF) and the patch's
gates into ``g_entry[4].entry_quality[0]``. The close session then read
-1.601 ns, repaired to +0.050 ns on its own figures (124 resizes taken back
after its first pass), and crashed in the same wire reader while it held
the nets for its route.

What the runs showed
--------------------

- Estimates against the extraction. On run 028's insert database, the
  7,278 nets that the insert changed have 108.4 pF and 1,349 kohm of wire
  on the platform's wire values and 135.0 pF and 1,739 kohm on sign-off's
  slow-corner extraction (1.245 and 1.29 times; the extraction's own corner
  scale of 1.12 is in that); over all 34,485 nets the ratio of capacitance
  is 1.23. The worst path read -1.279 ns on estimates alone and -2.935 ns
  extracted (scratch sessions, ``report_checks`` on each).
- The session's own timing after a pass. A scratch session that repeated
  run 029's repair session with probes read the net of ``_47342_`` at
  22 fF, its loads' pins alone, after the first pass and its take-backs,
  against 230 fF extracted and 199 fF estimated. Run 029's repair database,
  timed on the insert's extraction with estimates for the 591 nets whose
  pins the session changed, read -1.257 ns; the session had ended at
  +0.110 ns, and the extraction of its route read -1.601 ns. A resize taken
  back through odb's ``swapMaster`` is seen by the timer (scratch: the
  path moved by 0.74 ns and back), but the parasitics that the resizer had
  set for the cell's nets stay.
- The crash in the close session. A copy of the close session that printed
  each held net before reading its wire stopped at ``_06061_``: the net had
  a wire when the held nets were listed, and none when its turn came; only
  the changed nets' wires were destroyed in between, and the incremental
  global route ran. At the end of the repair step no net shared a wire
  with another, and four start cells had their pins in a new order after
  resizes, all four with a new size.

What changed in the flow
------------------------

- ``flow/scripts/eco2_repair.tcl``:

  - A start cell whose resize a pass takes back is routed anew
    (``::taken_back``), as ``place_new_cells`` already did (run 028's
    crash).
  - Scan balance: where the chains differ by more than one flop, the flop
    of the longest chain whose move into the shortest adds the least wire
    moves there; the three scan inputs swap their nets in a ring. This
    comes before the extraction is read (``EST-0104`` otherwise); the
    extraction then names six scan pins on nets that they left
    (``STA-1651``), and those three nets are left to their estimates.
  - Wire estimates are scaled to the extraction (1.245 times the
    capacitance and 1.29 times the resistance of the platform's values).
  - After each setup pass and its take-backs, the parasitics are rebuilt
    from the start of the session: every net gets its placement estimate
    and the extraction is read over them, but for the nets whose pins are
    no longer those of the start (a filtered copy of the extraction). The
    passes go on, up to six, until the rebuilt slack is met and no resize
    was taken back. The same rebuild follows the last slew and load repair
    and the hold repair.

- ``flow/scripts/eco2.tcl`` (all three sessions, so the insert ran again):
  the held nets are listed after the incremental global route, and a net
  that had a wire at the session's start and has none there is routed
  anew.

A scratch repair session with these changes, on run 028's insert database
and its extraction, read::

    start: parasitics rebuilt, 3 nets changed since the start; worst slack max -2.935
    pass 0: worst slack max 0.086; 159 taken back; rebuilt: -2.283
    pass 1: 205 buffers, 48 resizes, worst slack max 0.108; 26 taken back; rebuilt: -0.216
    pass 2: 18 buffers, worst slack max 0.108; none taken back; rebuilt: 0.108
    nets whose wires the incremental global route dropped, routed anew: 2

It was stopped in its third routing round, before an extraction, once run
030's own layout stage was due to start.

The sessions
------------

``make build/eco2/insert.done`` (commit 9f3881a) ran from 16:58, and ``make
eco2-gds`` (commit 7e7ed50) followed it at 18:04, 10 threads a session::

    insert (16:58 to 18:04; its database has the same SHA-1 as run 028's insert)
      gates added: 4507, endpoints moved: 982, gates swept: 4139, spare cells: 590
      [INFO RSZ-0038] Inserted 472 buffers in 271 nets; [INFO RSZ-0051] Resized 200 instances
      worst slack max 0.084                        (placement parasitics)
      start cells resized: 80, resizes taken back for want of room: 41
      nets whose wires the incremental global route dropped, routed anew: 0
      round 1 (3 passes): 6107 markers, 1294 held nets released
      round 2 (12 passes): 0 markers; 28 diodes, antenna round clean
    repair (18:04 to 18:42), on the insert's extraction
      worst slack max -2.935, tns -1737.584; 21 slew and load pins on 6 nets
      scan: write_mark moved from chain 4 to chain 7; 968 flops in each chain
      pass 0: 79 buffers, 233 resizes; 0.086; 159 taken back; rebuilt -2.283
      pass 1: 205 buffers, 48 resizes; 0.108; 26 taken back; rebuilt -0.216
      pass 2: 18 buffers; 0.108; none taken back; rebuilt 0.108
      hold: 1 buffer, worst slack min 0.050
      nets touched 1042; nets whose wires the incremental global route dropped: 2
      round 1: 424 markers, 160 held nets released; round 2: 0 markers, then
      2 antenna-round markers, 1 net released; round 3: 0 markers, 5 diodes,
      antenna violations 1 left
    close (18:42 to 18:51), on the repair's extraction
      worst slack max -0.012 (the repair session's last rebuilt figure: +0.108)
      pass 0: 3 resizes; 0.052; 3 taken back; rebuilt -0.010
      pass 1: 2 buffers, 1 resize; 0.032; 1 taken back; rebuilt -0.005
      pass 2: 1 buffer; 0.032; none taken back; rebuilt 0.029
      hold: none; worst slack min 0.051
      nets touched 19; nets whose wires the incremental global route dropped: 5
      round 1: 4 markers, 1 net released; round 2: 0 markers; antenna violations 1 left

The GDS was written at 19:01. The final database's SHA-1 begins
``23b0823410ee20602ebc``. The routed picture is ``runs/030-routed.png``.

Sign-off
--------

``signoff run signoff/dsa_chip_eco2.toml -j 13 --record`` (19:01 to 19:38)
gave SIGNOFF FAIL: 28 passed; failed antenna and goals; open routing (the
top-layer tool row); record not applicable, since the run wrote its figures.
The figures were not kept: ``runs/signoff.csv`` stays as it was, since this
database fails::

    FAIL  antenna      1 nets break an antenna rule: _13473_ on Metal4 at eco2_3929/B_N (ratio 216.27, at most 200.00)
    FAIL  goals        nets_rerouted: 13736 (at most 13450)
                       bench_pairs_lost: 1 (at most 0) [open, as listed]
    OPEN  routing      top_layer: 71 nets above Metal5 (tool row)

Passed, among the rest: slack (setup +0.017 ns at the slow corner in func,
bist and capture; shift +2.514 ns), electrical (no slew or load pin over),
frozen (every start cell in place), drc, lvs, equiv, rtl, gatesim, bench,
coverage, mutants, faults 9 of 9, clocks, ir and power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 030
   * - Setup, slow corner, func
     - -2.500 ns (824 endpoints)
     - +0.017 ns
   * - Hold, worst (func)
     - +0.061 ns slow, +0.074 typical, +0.077 fast
     - +0.053 ns slow, +0.065 typical, +0.069 fast
   * - Slew and load
     - 13 and 1 pins over
     - none over
   * - Clock-pin slew, typical corner
     - 95.8 ps
     - 91.6 ps
   * - Power at the workload (sustained window)
     - 70.45 mW
     - 70.48 mW (pads 32.5, clock 16.7, macros 3.7)
   * - Static IR drop, worse rail
     - 0.63% (7.62 mV)
     - 0.64% (7.62 mV, VDD), so 0.79% at 1.25 times
   * - Cells added, removed, resized, moved (goals 6,050, 4,180, 400, 0)
     - 5,689, 4,139, 69, 0
     - 5,933, 4,139, 78, 0
   * - Nets rerouted (goal 13,450)
     - 13,414
     - 13,736 (missed)
   * - Antennas
     - none
     - one net at ratio 216 against 200 (missed)

The nets rerouted rise by 322 over run 027: the repair session's 302
buffers and their nets, the nets of the 185 start cells whose resizes were
taken back, the seven nets that the incremental global route dropped, and
the 162 held nets that markers released. The goal was set before run 026
and is not changed after a run.

The project's own checks
------------------------

``make eco2-chains`` wrote ``doc/scan_chains_1.2.txt`` (eight chains of 968
flops), and ``make eco2-checks`` on this database, after the sign-off run::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 968 flops, every flop in list order in 32 snapshots
    MACRO PINS PASS: 10 macros with every enable at 0 in shift
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    CLOCK PASS
    floorplan checks passed                (utilization over the L 53.7%)
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 97.7% of that budget,
             VDD Metal1 segment (734.630, 1685.880)-(734.660, 1686.390) width 0.260 um
    VSS: worst 81.01% of the budget

Failed or not run
-----------------

- Release 1.2's sign-off fails on one antenna net and on the goal of nets
  rerouted (13,736 against 13,450).
- The repair and close sessions repair antennas only while the untouched
  nets are held without pins, so the violation on ``_13473_`` (a net that
  the repair session routed) was seen only by the check after the route,
  in both sessions. A stage that puts a diode at each gate pin that the
  check still flags, on the close session's database, and then runs the
  detailed router with no net held, was tried in a scratch folder after
  this run's sign-off: it placed one diode on ``_13473_``, and the
  router's first pass reported 2,460 violations at half way, so it was
  stopped. It is not in the repository.
- The top-layer tool row was tried again in this run's sign-off and is
  unchanged.
- ``make handoff`` was not run for this failing database.
- Release 1.0's and 1.1's sign-off runs were not repeated; the fresh-clone
  ``make signoff`` through all three releases has not run.
- Local CI from a fresh clone of 7e7ed50 with an empty home folder passed
  in 14 minutes.
