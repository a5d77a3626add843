001 Outline and first placement
===============================

The first full synthesis set the outline. After ABC's buffers are removed
the netlist holds 496,723 um2 of standard cells in 26,714 cells, with 6,508
flip-flops and 1,328 tie cells (flops without a reset get a tie on their reset
pin). The ten macros take 1,387,180 um2.

The outline is sized for the area expected at sign-off rather than at
placement. Scan replaces every ``sg13g2_dfrbpq_1`` (49.0 um2) with
``sg13g2_sdfrbpq_1`` (63.5 um2), which adds 94,500 um2, and the clock tree and
repairs were taken as another 17%. That gives 692,000 um2 of standard cells,
so the L needs (1,387,180 + 692,000) / 0.53 = 3,923,000 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Set by
   * - Core width
     - 2400.00 um (5000 sites)
     - 31 pads on the north edge, at least 81 um each
   * - Core height
     - 2041.20 um (540 rows)
     - L area / 0.8 over the width; 26 west pads need 2106 um of row
   * - Notch
     - 1004.64 x 975.24 um, 20.0% of the core
     - stack S (4 x 191.34 um and two 100 um channels) sets the height
   * - L area
     - 3,919,115 um2
     -
   * - Die
     - 3160.32 x 2804.76 um
     - 320 um of seal ring, bond pad and pad, and 60 um to the core

The west arm is then 1395.36 um wide, which leaves a 460 um strip west of
stack S besides the 150 um corridor to the notch. The north arm is 1065.96 um
tall, enough for stack N and a 100 um strip above it.

The first placement stopped in the placement checks. ORFS does not run
``global_connect`` after placement, so the 9,770 supply pins of the buffers
that timing-driven placement and ``repair_design`` had inserted were on no
net::

    FAIL supply pin place14729/VDD is not on a POWER net
    [WARNING PSM-0038] Unconnected shape on net VSS at (1981.440um, 2301.800um) - (1992.480um, 2302.240um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The second message is a row sliver, 13 um long, between ``u_emap1`` and
stack N. No TopMetal1 strap crosses it, so its rails floated. The placement
hooks now end with ``global_connect``, and ``flow/scripts/rows.tcl`` cuts
rows shorter than 80 um (the strap pitch is 75.6 um).

Timing was read at the slow corner from the placed database, with placement
parasitics, ideal clocks, 5% derates and the full uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func
     - +0.561 ns
   * - Setup TNS, func
     - 0
   * - Hold WNS (before the tree and hold repair)
     - -0.547 ns

The flow then used the func SDC, whose case analysis on the mode pins and on
the BIST enable register hid several nets from ``repair_design``; run 002
covers that. Global routing was not run.
