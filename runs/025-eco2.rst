025 ECO 2, first build: the patch, its function sign-off, and a routed first session with four open clock nets
==============================================================================================================

Run 025 is the first build of ECO 2 (release 1.2) on release 1.1's final
database: a cut-short copy that has written leaves its pair missing, the
first number after a reset needs a second track or a header found in frame,
``ID`` reads ``0x4B445312``, and 59 groups of spare cells are added. The
RTL, bench, models, patch script and ECO stage were written for it. The ECO
configuration's function checks pass. The ECO stage's first session placed,
repaired and routed the patch in two rounds with no marker, but the
sign-off extraction of its output found four clock nets open, which
stopped the stage before its repair session. The ECO has no final
database, sign-off run or own checks yet.

Where it ran
------------

A clone of commit 5b1c655 with an empty build folder, on a replaced
machine, ran ``make eco1-gds``. Release 1.0 took 15:24 to 16:58 (synthesis
to the GDS) and ECO 1 16:58 to 17:13. The final databases equal runs 021
and 023 (first 20 hex digits of the SHA-1)::

    12b460b45818bb24d62b  release 1.0, 6_final.odb
    7b8cb81030e55ee5612e  release 1.1, 6_final.odb

The clone then moved to commit e21f080, where ``make eco2-patch`` ran at
17:25, and to c60fcf8, which adds only the goals, where ``make eco2-gds``
started at 17:32. No input of release 1.0's flow or of ECO 1 changed, and
make rebuilt neither.

The RTL change
--------------

The patch ``eco/eco2_rtl.patch`` changes four files. ``dsa_pair_dir``
gains a write mark (``write_valid``, ``write_slot``, ``write_pair``): a mark
on an entry that holds a saved complete copy drops it (``overwrite``), so
that a later cancel leaves the pair missing, and a header in the cycle of
the mark does not save it again. ``dsa_window`` applies window rule 4 while
no number has been opened (decision 5), and ``dsa_regs`` reads the new
``ID``.

The first version marked the entry in the P1 cycle of the write, from
``work && group_end && owned``. Its synthesis had 38,036 cells against
release 1.1's 32,676: the ownership result comes late in P1, and with its
decode into the 64 entries' clock gate enables on the directory's longest
path, ABC rebuilt the whole core for delay (3,437 more ``sg13g2_buf_1``
alone). The mark now comes from a register (``write_mark``) in the next
cycle, with the slot and pair of the payload write's own registers, and
the synthesis has 32,775 cells. The plan and the protocol models record
why the late mark is safe: the cancel of a close comes a cycle after the
close and that of a link reset a cycle after ``link_down`` rises, so a mark
and a cancel of the same write meet in one cycle, where the entry counts
as written.

The patch
---------

No tool computes a functional patch, so ``scripts/eco_patch.py`` does. It
reads the connectivity of release 1.1's final database and of the patched
synthesis (``flow/scripts/eco_dump.tcl``), and simulates both on 65,536
random patterns with flip-flop, macro, pad and clock gate outputs as shared
inputs named after their cells (the Q net's name where synthesis merged
or left a register unnamed, the original for a clock gate clone). An input
of a register, macro, pad or clock gate whose values differ is a changed
endpoint; its new fan-in is copied from the synthesis down to the first
nets whose values the database already has (an inverter where only the
complement exists), and each use of such a net takes the nearest net of
its buffer tree with room under the fanout limit of 8. Nets that are rarely
0 or rarely 1 (under 64 of the patterns) are never matched. The script
then applies the patch to its copy of the database netlist and requires
every endpoint to agree with the synthesis on all patterns; sign-off's
equivalence check is the proof.

A first version matched nets by structure. ABC's mapping differs across
the whole core between the two syntheses, so it found 4,970 changed
endpoints and 15,684 gates to copy. Matching by values gives, against
release 1.1's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Changed endpoints
     - 946: the 64 entries' state, quality, owner and pass registers (704)
       and clock gates (64, with their clones), 16 contexts' ``kept`` and
       ``slot``, the window's registers, three ``snapshot_q`` bits (``ID``)
   * - New gates
     - 3,905, and one register (``write_mark``)
   * - Gates that drive nothing after the patch
     - 3,936
   * - Nets whose pins change
     - 10,336
   * - Endpoints that differ after the patch
     - 0 of 946, on 65,536 patterns

Scratch runs on release 1.0's databases
---------------------------------------

Before release 1.1's database existed, the patch and the first session
were tried up to placement on release 1.0's clock tree database and then
with routing on its final database (both scratch, 4 threads). With the
copied gates connected to the root of each buffer tree, setup on placement
parasitics was -16.4 ns (an ``sg13g2_a21oi_1`` with 8.6 ns of delay on a
net that took every entry's new load). With the nearest-net rule and the
nets that the patch loads opened to ``repair_design`` it was -4.3 ns, the
copied logic being unsized and placed at the middle of its endpoints, and
``repair_timing`` to a margin of 0.1 ns brought it to +0.047 ns. A repair
held to the changed nets by ``dont_touch`` stopped with ODB-0372, so setup
repair is free, with a margin under release 1.1's worst slack so that only
paths through the patch violate. The first sweep also removed the clock
tree's dummy loads (``clkload*``, whose outputs are open); it now keeps a
cell with an open output, and its count equals the patch's prediction.

The goals
---------

The goals in ``signoff/dsa_chip_eco2.toml`` were set from the patch against
release 1.1's database before the ECO stage ran:

.. list-table::
   :header-rows: 1

   * - Goal
     - Max
     - Derivation
   * - Cells added
     - 5,330
     - 3,905 gates and 1 register, repair buffers up to a fifth of the
       gates (781; 513 before routing in the scratch run), the 590 spare
       cells, up to 50 antenna diodes
   * - Cells removed
     - 3,975
     - 3,936 gates that drive nothing, and 1% more
   * - Cells resized
     - 400
     - 170 in the scratch run's first session
   * - Cells moved
     - 0
     - every start cell is locked
   * - Nets rerouted
     - 12,300
     - the 10,336 nets whose pins change, the repair buffers' nets, the
       trunk nets beside new pins and the held nets that markers release,
       a tenth more

The first session
-----------------

On release 1.1's database (10 threads):

::

    worst slack max 0.302
    gates added: 3905
    endpoints moved: 946
      u_core.u_front.write_mark$_DFF_PN0_: clock clknet_6_47__leaf_core_clk_regs at 141.0 um,
        chained ahead of u_core.u_back.u_queue5.head\[0\]$_DFFE_PN0P_
    gates swept: 3936
    spare groups: 59, spare cells: 590
    nets open to repair: 4732
    [INFO RSZ-0038] Inserted 434 buffers in 259 nets.
    [INFO RSZ-0051] Resized 150 instances: 150 up, 0 up match, 0 down, 0 VT
    worst slack max 0.084
    nets held as drawn: 38359
    nets touched 7045, wires destroyed 2621

The slack of +0.084 ns is on placement parasitics, at
``u_host_if.read_ptr``, a path that the patch does not touch. The first
routing round (5 passes, every untouched net held) ended as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 9,549
     - 6,860
     - 6,537
     - 5,903
     - 5,735
     - 5,594

Of the 5,594 markers, 4,296 are shorts and 1,290 spacing, 5,368 on Metal2,
and 4,809 name a held net's obstruction. 3,470 of them lie in the 600 x
400 um from (1,200, 1,600) to (1,800, 2,000) um, the inner corner where the
front logic sits and where the new gates went into the free sites between release
1.1's cells. The round released 1,278 held nets, 183 of them clock nets,
and the second round (12 passes, from 19:02) routed with them free:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 9,957
     - 7,183
     - 7,594
     - 434
     - 13
     - 8
     - 8
     - 0

Its antenna round put 25 diodes and routed them in four passes (306, 23, 9,
0 violations); one antenna violation was left for the repair session. The
session ended at 19:15 with 37,081 nets held.

The extraction of that output for the repair session (``signoff run
--only parasitics``) failed::

    fail fast_1p32V_m40C: 4 of 45404 loaded nets have no or partial parasitics
    (unrouted or open?): clknet_4_9_0_core_clk, clknet_4_13_0_core_clk,
    clknet_1_0_0_core_clk_regs, clknet_6_14__leaf_core_clk_regs

All four are among the 183 clock nets that the first round released. A
released net keeps its wires and the router may move them where it clears
markers; these four came out partly routed without a marker. The trunk nets
beside new pins, whose wires are destroyed and which are routed anew, came
out whole. Commit 9357fd2 therefore routes every released clock net anew in
the same way, and ``make eco2-gds`` started again at 19:31 with that
change; its first session takes about 1 hour 40 minutes at 10 threads
(about 12 minutes to placement and repair, 73 minutes for the first round,
13 for the second and its antenna round).

Function sign-off of the ECO configuration
------------------------------------------

``signoff run signoff/dsa_chip_eco2.toml --only
lock,design,bench,coverage,mutants,faults`` (4 jobs) passed every item:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass; link rate 100%, pairs lost 1, drain 4.001 cycles a word
   * - coverage
     - 98.86% of lines, 97.69% of branches
   * - mutants
     - 28 of 30, 18 of 20 in control logic
   * - faults
     - 6 of 6: release 1.1's logic for each of the three changes, and each
       of ECO 1's three gates removed, each fails the bench

The workload loses one pair, against the goal of 0. After ``rst_n`` window
rule 2 drops the first hunted header (track 12, pair 1 of 0x0100) as
unconfirmed, and that pair's only other copy is one of the workload's
failing-CRC fifth. It stands in ``signoff/pending``.

A test of ECO 1's gates that forces ``bist_en`` and the BIST memory enable
inside the chip, as a chain load would, was refused by the sign-off design
check (``bench/inside``), and as an extra bench it did not build for the
mutant runs, which simulate a flattened netlist. The ``spi_bist`` run
instead raises ``scan_en`` and then ``test_mode`` while a started BIST
drives ``u_bank0``, so that only the gates keep the BIST port off; the
wrappers' macro-pin assertions fail with each gate removed.

Models
------

``make model`` (two threads each, four runs) found no error: the message
model 614,116 states in 23 to 26 s, the pipeline model 2,841,786 states in
105 to 115 s, and each of the 14 settings gave its counterexample.

Electromigration
----------------

The worst row of release 1.1 (94.8% of the budget) was read again on run
025's rebuilt database (``signoff run --only power,ir`` of the ECO 1
configuration, 60.744 mW). The Metal1 segment from the rail at (734.63,
1685.88) um to (734.66, 1686.39) um, a stub of the clock gate
``u_core.u_front.g_track[14].u_ctx.u_gate.u_cell``, carries 86.3 uA into
that node, and the node passes on 0.016 uA, so the solver sinks 86.3 uA
there. The clock gate and each of its five clones draw 2.35 uW (1.96 uA at
1.2 V), so the node carries the current of about 40 such cells. The
current arrives from the TopMetal1 strap's via stack at x = 733.96 um, 0.67
um away. Which instances the solver attaches to that node was not traced.

Failed or not run
-----------------

- The ECO stage has not finished: its first session's output failed the
  extraction with four open clock nets, and the repair session, the GDS,
  the ECO's sign-off run, ``make eco2-checks``, the release 1.2 chain list
  and ``make handoff`` for release 1.2 have not run. The rebuild with the
  fix above had not reached its first session's end when this record was
  written. No layout picture of release 1.2 exists.
- Releases 1.0 and 1.1 were rebuilt but their sign-off runs were not run
  here (only power and IR of release 1.1).
- The workload's pair lost after reset (above) fails the goal of 0.
- The exact cycle in which a payload write's mark meets a cancel is not
  tested by the bench, which leaves that timing open.
