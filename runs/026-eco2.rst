026 ECO 2, second build: three RTL mends, the patch proved by ABC, and the layout of release 1.2
================================================================================================

Run 026 builds ECO 2 (release 1.2) again on release 1.1's final database,
with three mends of the release 1.2 RTL, bench runs that fail before each
mend, the power run on the workload's sustained window with the SRAMs'
access power, and a patch script that proves its patch.

Where it ran
------------

A clone of main with an empty build folder on a replaced machine ran ``make
eco1-gds`` from 02:16 (release 1.0's GDS at 03:44, ECO 1's at 04:04). The
final databases equal runs 021 and 023 (first 20 hex digits of the
SHA-1)::

    12b460b45818bb24d62b  release 1.0, 6_final.odb
    7b8cb81030e55ee5612e  release 1.1, 6_final.odb

The RTL mends
-------------

``eco/eco2_rtl.patch`` gains three mends, each with a fault patch in
``tests/cases`` that puts back the logic before it (faults
``release_close_mask``, ``release_header_close`` and
``release_host_reset`` of ``signoff/dsa_chip_eco2.toml``):

- ``dsa_pair_dir``: the close view counted an entry with a saved copy as
  restored, but an entry whose write mark arrives in the cycle of the
  cancel is left missing. A close in the cycle of a rewrite's first write
  therefore left ``DIR_ENTRY`` missing while the drained pair kept the
  replaced copy's good flags over the new copy's first word. The view now
  counts such an entry as missing.
- ``dsa_window`` and ``dsa_front``: the slot state turns closed at the edge
  after the P2 cycle of a header that closes it (window rule 5, close rule
  2), so the word in P1 in that cycle passed its ownership check. The window
  now gives ``header_close`` per slot, the word is refused, and its context
  keeps its kept bit so that the copy is cancelled and counted once at the
  edge with the slot's other copies.
- ``dsa_clock_reset``: ``datapath_hold_q`` took ``CTRL.CORE_RESET`` and a
  running BIST at every core edge, and ``dp_rst_n`` clears the host
  boundary registers at once, so in half of the writes the host outputs
  changed at a core edge where ``hst_clk`` falls. The request is now taken
  only at the core edges where ``host_clk`` rises.

The existing release 1.2 bench passed on the mended RTL (17 of 17 items).
The mended synthesis has 37,757 cells against 32,775 before the mends.
Scratch syntheses of each mend alone gave 32,825 (close view), 38,204
(header close) and 32,649 (datapath reset request): with ``header_close``
in the ownership term, ABC buffered the front for delay again (3,378 more
``sg13g2_buf_1``), as the same-cycle write mark did in run 025. The patch
copies only the changed cones, so the synthesis's buffers do not reach the
layout.

The bench
---------

Release 1.2's bench gains two runs and a check, and replays the three model
cases in one run (``+test=cases``), since sign-off takes at most twelve runs
and the shared list has twelve; ``scripts/eco_design.py`` drops and adds
runs for release 1.2's design file alone. Each new run failed on the RTL
before the mends and passes after them:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends
     - After
   * - ``first_write``: a link reset (18 trials), a flush (16), the close
       timer (12) and the track rule (6) swept over the core cycles of a
       rewrite's first write and over ``lnk_clk`` phases
     - ``set 7a08 word 0 lane 1 (pair 0 payload word 0): erase 0, expected 1``
     - pass
   * - ``header_close``: a status word and a first write right after a
       rule 5 header and after a rule 2 header, at three ``lnk_clk`` phases
       and after one idle link cycle
     - ``pair 7 of 7c00 reads 0aa, expected missing``, ``CNT_CANCELLED reads
       0, planned 1``
     - pass
   * - ``host``, with a check in every run that the host outputs change only
       at a rising ``hst_clk`` edge, and ``CTRL.CORE_RESET`` written while a
       set drains, zero to three ``clk`` cycles after a rising ``hst_clk``
       edge
     - ``a host output changed at 1697124.020 ns, away from a rising hst_clk
       edge``
     - pass

The bench model no longer declares an ambiguity for a flush, the close
timer or a link reset near a rewrite's first write. It accepts the saved
copy restored with its own words and flags, or the pair missing with
all-ones flags, settles which from ``DIR_ENTRY`` where that is read, and
fails a drained pair that is neither. A mixed outcome (``DIR_ENTRY``
missing under the old flags) is what ``first_write`` caught before the
mends. The workload prints its sustained window, ``workload window
169780.1 630128.3``, from the first beat that leaves the chip to the last
link word.

Function sign-off of the ECO configuration (``--only
lock,design,bench,coverage,mutants,faults``, 4 jobs, before the layout):
bench 12 runs pass (link rate 100%, pairs lost 1, drain 4.001 cycles a
word), coverage 98.86% of lines and 97.71% of branches, mutants 28 of 30
and 18 of 20 in control logic, faults 9 of 9. The four survivors are those
of run 025.

Power at the workload
---------------------

``make eco2-macro-power`` runs the workload on the RTL with a counter bound
into each SRAM model and prices the writes and reads in the sustained
window at the typical Liberty's access energies (``scripts/macro_power.py``;
a run without the window line failed, as it must)::

    window 169780.1 to 630128.3 ns (460348.2 ns)
    RM_IHPSG13_1P_512x64_c2_bm_bist: 8 instances, write 80.016 pJ, read 68.8967 pJ, mean 0.252 mW, highest 0.253 mW
    RM_IHPSG13_1P_256x64_c2_bm_bist: 2 instances, write 63.4365 pJ, read 49.634 pJ, mean 0.371 mW, highest 0.455 mW
    total 2.761 mW

The configuration's ``[power]`` takes the window and adds the highest
figure of each kind to every instance, 2.93 mW in all.

The patch and its proof
-----------------------

With random patterns alone, ``scripts/eco_patch.py`` gave 980 changed
endpoints and 4,487 gates. Its own check agreed at every endpoint, but two
endpoints that the header-close mend changes, ``ev_valid`` and
``status_cancel``, were missing: their new term needs a status word of a
kept copy behind a header that closes its slot, rarer than one pattern in
65,536, and for the same reason nets inside the copied cones could be
matched to old nets that differ from them only there. The script now
writes the patched netlist and the synthesis between the same leaves and
endpoints as BLIF, and ABC (``miter``, ``iprove``) proves them equal; each
counterexample joins the simulation as a block of 1,024 patterns around it,
and the patch is made again. The first proof failed with a counterexample,
and after ten rounds (about five minutes) the proof held:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - Changed endpoints
     - 946
     - 982
   * - New gates
     - 3,905 and a register
     - 4,507 and a register
   * - Gates that drive nothing after the patch
     - 3,936
     - 4,139
   * - Nets whose pins change
     - 10,336
     - 11,301

The mends change ``datapath_hold_q``, ``wr_valid``, ``ev_valid``,
``status_cancel`` and the window's 32 ``close_mask`` bits, 36 endpoints,
which is the difference from run 025 (by reading the mends; run 025's list
of endpoints was not compared).

The goals
---------

The goals were set again from the proved patch before the layout stage
started, with run 025's derivation:

.. list-table::
   :header-rows: 1

   * - Goal
     - Max
     - Derivation
   * - Cells added
     - 6,050
     - 4,507 gates and 1 register, repair buffers up to a fifth of the
       gates (902), the 590 spare cells, up to 50 antenna diodes
   * - Cells removed
     - 4,180
     - 4,139 gates that drive nothing, and 1% more
   * - Cells resized
     - 400
     - 150 in run 025's first session
   * - Cells moved
     - 0
     - every start cell is locked
   * - Nets rerouted
     - 13,450
     - the 11,301 nets whose pins change and the nets that repair, trunk
       rules and markers add, 19% more, as in run 025

The layout stage
----------------

``make eco2-gds`` started at 04:17 (10 threads for the sessions). The first
session placed the patch, added the 59 spare groups and repaired on
placement parasitics::

    gates added: 4507
    endpoints moved: 982
    gates swept: 4139
    spare groups: 59, spare cells: 590
    nets open to repair: 5404
    [INFO RSZ-0038] Inserted 471 buffers in 270 nets.
    [INFO RSZ-0051] Resized 200 instances: 200 up, 0 up match, 0 down, 0 VT
    worst slack max 0.084

Its first routing round now stops after three passes (four were run, 0 to
3: 10,469, 7,216, 7,020 and 6,239 markers, 40 minutes) and released 1,315
held nets, 187 of them clock nets, which were routed anew. The second round
cleared every marker (10,206, 6,438, 6,567, 361, 17, 0) and its antenna
round put 24 diodes and routed them clean. The sign-off extraction of the
session's output passed, so the open clock nets of run 025 did not recur.

The repair session first stopped in its route with ``ODB-0370``: a held
net leaves its pins while the router runs, and odb refuses that on a spare
cell, which is dont_touch. Commit 51e2896 lifts the mark for the route.
Since the change does not alter what the first session does, the repair
session alone was run again by hand with make's command line, and the
stage's stamp was brought up to date before ``make eco2-gds`` went on to the
GDS. On the first session's extraction it started at -1.613 ns (806
endpoints), resized 229 cells and ended at +0.050 ns before its route,
whose first round left 277 markers and released 105 nets; the route was
clean after three rounds (the last released one trunk net,
``clknet_4_12_0_core_clk``). The GDS was written at 05:57.

The routed picture is ``runs/026-routed.png``. The final database's SHA-1
begins ``6df9ac13d2132ba62225``.

Sign-off
--------

``signoff run signoff/dsa_chip_eco2.toml -j 13`` (05:58 to 06:29) gave
SIGNOFF FAIL: 25 passed, failed frozen, drc, slack, electrical, goals and
record, with the top-layer tool row open. Equivalence with the patched
synthesis, RTL, gate-level runs with BIST, bench, coverage, mutants, the
nine faults, LVS, antennas, clocks, IR and power passed.

::

    FAIL  frozen       fail placement: 80 changes: _31030_ (was 1290.72 1818.18 R0, is 1289.76 1821.96 MX), ...
    FAIL  slack        setup/func/slow_1p08V_125C: -0.13114 ns, u_core.u_front.u_window.prev_open$_DFF_PN0_/Q to
                       u_core.u_front.u_dir.g_entry[52].entry_owner[0]$_DFFE_PN0P_/D; 167 of 17379 endpoints miss, by 8.737 ns in all
    FAIL  electrical   slew/func/slow_1p08V_125C: 9 pins over; worst _26686_/A1 2.843 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout26778/X 446.6 fF (at most 300)
    FAIL  drc          rule/M5Fil.h: 2 at (1200.00, 1600.00), (1600.00, 1600.00)
    FAIL  goals        cells_moved: 80 (at most 0); bench_pairs_lost: 1 (open, as listed)
    ERROR record       runs/signoff.csv has no row for dsa_chip_eco2

Causes, as far as they were read:

- Frozen placement and the moved-cells goal: every moved start cell that
  was read (59 logic cells from the DEFs) had been resized. The sessions'
  legalizer locks only start cells whose master is unchanged, so a resized
  one moves. Commit 0084d0b keeps resized start cells in place and takes
  back a resize that no longer fits beside its row's other start cells. A
  scratch check on this run's first-session database, with 200 start cells
  upsized by hand, moved none and took back 139. The stage has not run with
  it, and the taken-back resizes will cost slack that the repair must then
  find elsewhere.
- Setup: the worst path runs from the window's ``prev_open`` through the
  header decision (release 1.1's gates) into 23 copied gates and repair
  buffers to a directory entry's owner, 8.25 ns of data path. The repair
  session met +0.050 ns on the first session's extraction and then routed
  again, so its own changes were never timed on their parasitics; a final
  setup repair on the routed database's extraction is missing.
- Electrical: the nets over their limits are driven by repair buffers of
  release 1.0 (``fanout26778``, ``wire26773``) and an antenna-protected net
  whose loads the patch raised; they were not traced further.
- DRC: Metal5 coverage falls under 25% in two 800 um windows at the inner
  corner, where the ECO's rerouting changed Metal5 and the fill was drawn
  around it. Not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 023)
     - Release 1.2 (run 026)
   * - Setup, slow corner, func
     - +0.305 ns
     - -0.131 ns (167 endpoints)
   * - Hold, worst
     - +0.042 ns (slow)
     - +0.001 ns (slow; +0.015 typical, +0.026 fast)
   * - Host clock arrival, slow corner, func
     - not read here
     - 4.052 ns
   * - Clock-pin slew, typical corner
     - 91.6 ps
     - 91.6 ps
   * - Power at the workload
     - 60.7 mW over the whole run
     - 70.4 mW over the sustained window (pads 32.5, clock 16.8, macros 3.7)
   * - Static IR drop, worse rail
     - 0.57% at the workload
     - 0.63% (7.6 mV, VDD) at the workload, so 0.79% at 1.25 times
   * - Cells added, removed, resized, moved
     - 34, 0, 1, 0 (ECO 1)
     - 5,619, 4,139, 149, 80
   * - Nets rerouted
     - 98 (ECO 1)
     - 13,398
   * - Router markers, antennas, LVS
     - none, none, clean
     - none, none, clean

The release 1.2 chain list, ``doc/scan_chains_1.2.txt``, was written from
this run's final database: eight chains of 968, 968, 968, 968, 969, 968,
968 and 967 flops, with ``write_mark`` in chain 4. A new build of the ECO
must write it again.

The final database was lost before the project's own checks ran. ``make
eco2-checks`` was started after commit 0084d0b had changed
``flow/scripts/eco2.tcl``, so make found the stage's stamp out of date and
began the stage again, whose first step empties ``build/eco2/flow``. It was
stopped at once, but the database was gone. ``make eco2-gds`` was then
started again on the committed flow at 06:30. Its first session resized 80
start cells, took 41 of the resizes back for want of room and moved no
start cell, but its route stopped in odb's wire reader
(``dbWirePathItr::begin``, signal 11) with the taken-back cells' nets held.
Commit 11de3f8 routes those nets anew, and the stage, started again at
06:37, routed past that point (7,879 nets touched); it had not finished
when this record was written.

Failed or not run
-----------------

- Sign-off of release 1.2 fails: setup (-0.131 ns, 167 endpoints), slew
  and capacitance (11 pins), the frozen placement and the moved-cells goal
  (80 start cells), Metal5 coverage (rule M5Fil.h, two windows), and the
  record check, which needs a row in ``runs/signoff.csv`` from a run with
  ``--record``; no such row was written for a failing database.
- The placement fix (commits 0084d0b and 11de3f8) has run only as far as
  the first session's route. The setup, electrical and fill causes above
  have no fix yet.
- ``make eco2-checks`` (scan flush with the macro pins, four-state run,
  clock insertion and trunk rule, floorplan, electromigration) did not run
  on this database, so release 1.2's electromigration figure at the
  peak-workload power is not known.
- ``make handoff`` was not run for release 1.2.
- Release 1.0's and 1.1's sign-off runs were not repeated here.
- The fresh-clone ``make signoff`` through all three releases has not run.
