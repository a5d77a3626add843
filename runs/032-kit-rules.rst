032 Releases 1.0 and 1.1 again: the ring's TopMetal2 gap and diodes at the SRAM pins
======================================================================================

Two faults of releases 1.0 and 1.1 break the kit's rules where the sign-off
command does not look:

- ``dsa_chip:drc:rule/TM2.bR`` (and ``dsa_chip_eco1``): the core ring's two
  TopMetal2 sides, 10 um wide, were 3.0 um apart over their whole length,
  where the kit's recommended rule asks 5.0 um beside a line wider than
  5 um over a run of more than 50 um. The markers lie at (1607.28, 364.28)
  and (1607.28, 2606.80), the middle of the south and north sides.
- antenna on ``u_core.u_back.u_bank2.u_macro/A_ADDR[4]`` (net ``net16864``):
  245 on Metal4 against 200, in a strict reading of the kit's antenna deck
  that counts the metal and gates inside the SRAMs and lets a diode or a
  driver protect a gate only on the layers whose metal joins it to that
  gate. ``check_antennas``, and so sign-off's antenna check, reads neither.

Run 032 changes the layout for both, adds a check of the project's own for
both kinds, and rebuilds releases 1.0 and 1.1 on a replaced machine whose
cache was empty.

Changes
-------

- ``flow/scripts/pdn.tcl``: ``add_pdn_ring -spacings {3.0 5.0}``. The
  TopMetal2 sides are 5.0 um apart and move 2 um outward; the TopMetal1
  sides keep 3.0 um (TopMetal1 has no such rule). A DEF of the floorplan
  with the old and the new ring differs only in TopMetal1 and TopMetal2
  shapes and TopVia2 vias, so nothing on Metal1 to Metal5 moved.
- ``flow/macro_antenna.mk``, ``flow/scripts/macro_antenna.tcl``: a stage
  between the antenna stage and the final database. It estimates, for every
  SRAM input and every cell input that an SRAM output drives, the strict
  cumulative ratio on the routed wires, level by level, with the SRAM's own
  share from its LEF (``ANTENNAMAXAREACAR``, up to 70) added
  (``flow/scripts/macro_antenna_lib.tcl``). A gate at 150 or more gets a new
  diode outside the macro edge that holds its pin, with every other cell
  locked, and its net is routed anew with every other routed net held
  (``eco1_route.tcl``). ``make macro-antenna-report`` prints the table for
  any database.
- ``scripts/check_kit_rules.py`` (``make kit-rules``, ``eco1-kit-rules``,
  ``eco2-kit-rules``; in ``make signoff`` after each release's own checks):

  - recommended rules: the kit's ``run_drc.py`` on the four tables that
    hold them (topmetal2, pad, npnsubstratetie, mim), and TM2.bR again from
    a deck of its own in transparent mode. With KLayout 0.30.8 the kit's
    TM2.bR finds nothing between two wide lines, since each shields the
    other's copy in its two-layer check: on the floorplan with the old ring
    it gave 0 markers, the own deck 4 edge pairs at the two places above.
  - antenna: the kit's ``antenna.drc`` with the three substitutions of the
    strict reading, written at run time; every gate at or over 200 is listed
    with its ratio, and one over 220 fails (up to 220 may stand, as the
    customer's copy of the check allows).

  ``tests/kit_rules_inputs.py`` draws six small layouts (TopMetal2 lines 3
  and 5 um apart; a gate under Metal1 for ratios of 2,500, 230, 210 and 10)
  and gave the six expected verdicts (FAIL, PASS, FAIL, FAIL, PASS, PASS).

The estimate
------------

On gcd (the flow's example, routed here) the estimate read at or above
``check_antennas``' cumulative ratio on every unprotected input, by at most
3.3. On this build's detailed-routed database (``5_3_fillcell.odb``) it read
245.4 on Metal4 for ``A_ADDR[4]`` of ``u_bank2``, with diffusion joined only
from Metal5: the figure of the strict deck. Its diode,
``sram_antenna_1020``, sits 18 um from the pin, and the net reaches the pin
from ``place16865`` 400 um away.

The stage (``5_9_macro_antenna_r1.log``, 17:03 to 17:05)::

    gates behind sram pins: 3456, at or over 150: 2
      245.4 on Metal4, diffusion from M5: net16864 u_core.u_back.u_bank2.u_macro/A_ADDR[4]
      189.6 on Metal3, diffusion from M4: net21304 u_core.u_back.u_bank3.u_macro/A_REN
    diode macro_antenna_0 on net16864 at (784.80, 1118.88)
    diode macro_antenna_1 on net21304 at (771.36, 1224.72)
    nets routed anew: 2: net16864 net21304
    nets held while routing: 44880, wide wire obstructions widened: 4860
    changed nets (12 passes): 0 markers
    routing violations 0, antenna violations 0
    gates at or over 150 after the new diodes: 0

After it the two gates read 65.7 and 23.5; the highest is 129.6
(``A_ADDR[5]`` of ``u_bank2``).

Release 1.0
-----------

``make antenna`` and ``make gds`` from an empty build folder at the
commits of this run (10 threads for routing and the ecos): synthesis
15:00, placement 15:09, clock tree 15:12, global routing and its repairs
15:38, detailed routing 16:18, the timing eco 16:43, the antenna stage's two
sessions 17:03, the macro pin stage 17:05, final database 17:09, GDS with
seal ring and fill 17:20. Picture: ``runs/032-routed.png``.

``signoff run signoff/dsa_chip.toml -j 3`` (17:26 to 18:27): SIGNOFF OPEN,
29 passed, open: routing (the top-layer tool row, unchanged), not
applicable: frozen, rebuilt, levels, faults. The record check passed. Its
figures round to run 020's as the README gives them: setup +0.298 ns
(BIST compare, ``u_bank5.valid_q`` to ``u_bist.all_ones_q``), hold +0.070,
+0.066 and +0.069 ns at the slow, typical and fast corners, shift setup
+2.551 ns and hold +0.085 ns (fast), clock-pin slew 91.151 ps, IR 0.569%
(6.82 mV), power 60.74 mW (pads 28.16, clock 16.60, macros 0.61), 32,515
cells, coverage 98.6% and 97.4%, mutants 28 of 30 and 18 of 20. Wire
3,866,862 um, 373,454 vias.

``make final-checks`` and ``make em-check`` passed: scan flush of 8
chains, four-state run, clock insertion 2.569 ns, 299 trunk nets,
utilization 53.3%, EM worst 94.8% of the budget (the VDD Metal1 segment at
(734.630, 1685.880)).

``make kit-rules`` (check of 5def6e4, 18:33 to 18:53)::

    kit deck, recommended rules on (topmetal2, pad, npnsubstratetie, mim): 1054 markers
      Pad.fR_M2: 582
      Pad.fR_M3: 89
      Pad.fR_M4: 89
      Pad.fR_M5: 89
      Pad.fR_TM1: 89
      Pad.fR_TM2: 116
    TM2.bR, transparent: 0 markers
    strict antenna deck: 30 markers
      gate at (1362.81, 1686.92): 201.3 on Metal3, against 200: stands (at most 220.0)
      gate at (1364.16, 1688.81): 201.3 on Metal3, against 200: stands (at most 220.0)
      gate at (758.09, 1796.55): 200.9 on Metal4, against 200: stands (at most 220.0)
      gate at (758.09, 1798.26): 200.9 on Metal4, against 200: stands (at most 220.0)
      gate at (1421.40, 1652.89): 200.2 on Metal2, against 200: stands (at most 220.0)
      gate at (1421.40, 1654.62): 200.2 on Metal2, against 200: stands (at most 220.0)
    strict antenna deck: 6 gates at or over 200, 0 over 220.0
    KIT RULES FAIL

No gate inside an SRAM is marked. The six gates are the two transistors of
three cell inputs: ``_38379_`` (``sg13g2_a22oi_1``), the clock gate
``u_core.u_front.g_track[13].u_ctx.u_gate.u_cell_clone1``
(``sg13g2_slgcp_1``) and ``fanout22276`` (``sg13g2_buf_1``, net
``net22358``), read from release 1.1's final database at those points;
``check_antennas`` passes them. The verdict fails on Pad.fR alone: the
kit's recommended exit length of 7 um for metal leaving a pad opening is
missed on Metal2 to TopMetal2 at the edge of every bond pad that faces
its pad cell (y 143 to 147 um on the south edge, 2824 to 2828 um on the
north one). Those shapes are the kit's pad cells and bond pads as the
flow places them (``place_bondpad``); nothing of this run's changes lies
there, and they were not changed.

Release 1.1
-----------

``make eco1-gds`` on the new final database (17:26 to 18:10): the insert
session released 19 held nets in its first round and routed clean in its
second, the repair session released 2.

``signoff run signoff/dsa_chip_eco1.toml -j 3`` (18:10 to 18:53): SIGNOFF
OPEN, 31 passed, open: routing (the top-layer tool row), not applicable:
rebuilt, levels. Goals, frozen, faults and record passed: 34 cells added,
1 resized, 0 moved, 0 removed, 99 nets routed again (goal 100; run 023:
98). Setup +0.311 ns (run 023: +0.305), hold +0.042, +0.050 and
+0.060 ns at the slow, typical and fast corners, clock-pin slew 91.6 ps, IR
0.569%, power 60.74 mW, wire 3,875,583 um and 373,900 vias, coverage 98.8%
and 97.7%, mutants 28 of 30 and 18 of 20. ``make eco1-checks`` passed:
scan flush with every macro's enables at 0 in shift, four-state run, clock
insertion 2.570 ns, utilization 53.3%, EM.

``make eco1-kit-rules`` (check of 5def6e4, 18:53 to 19:14): the same
1,054 Pad.fR markers, no TM2.bR marker, and in the strict antenna deck the
same six gates (three cell inputs) at 200.2 to 201.3, ``6 gates at or over
200, 0 over 220.0``; KIT RULES FAIL on Pad.fR alone. An earlier run with
the check before 5def6e4 gave the same markers.

Release 1.2
-----------

ECO 2 starts from release 1.1's final database, so this run's changes
reach it. ``make eco2-gds`` on the new release 1.1 ran from 18:10 to
20:16: the insert session released 1,298 held nets in its first round and
routed clean in its second, and the close session ended at worst slack
+0.031 ns (setup) and +0.033 ns (hold) in its own timing, with 0 routing
and 0 antenna violations. Its sign-off run (11 jobs, from 20:16) did not
end before the run stopped.

``make macro-antenna-report`` on its final database: 3,456 gates, the
highest 129.6 (``u_bank2`` ``A_ADDR[5]``), as after release 1.0's stage.
``make eco2-kit-rules`` (two jobs, 20:16 to 20:39): the same 1,054 Pad.fR
markers, no TM2.bR marker, and in the strict antenna deck two of the
three cell inputs above (201.3 and 200.9; the ``sg13g2_buf_1`` input is no
longer marked), ``4 gates at or over 200, 0 over 220.0``; KIT RULES FAIL
on Pad.fR alone.

Not run
-------

- One ``make signoff`` from a fresh clone through all three releases.
  Releases 1.0 and 1.1 were built here by ``make antenna``, ``make gds``
  and ``make eco1-gds`` from an empty build folder, and their sign-off runs
  and own checks were started by hand in the order that ``make signoff``
  uses, with fewer jobs.
- The strict antenna deck on the layouts of runs 020 and 023: the markers
  above for ``net16864`` are the customer's figures; this run's estimate on
  its own detailed-routed database read the same 245.
- ``make handoff`` for any release.
- ECO 2's sign-off run and ``make eco2-checks``.
