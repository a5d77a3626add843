013 One make signoff from a clean checkout
==========================================

Run 012 reached its GDS and sign-off report in pieces: ``make signoff`` from
the global route on, then a remade GDS and a repeated sign-off run. This run
is one ``make signoff`` in a fresh clone of commit c40bf53 (run 012's flow
with the electromigration check corrected), in a build folder that started
empty, with ``SIGNOFF_CORES=10`` while scratch sessions shared the machine.
It started at 22:11 and ended at 23:57 with exit status 0, 1 hour 46 minutes
in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan, placement
     - 6
   * - clock tree and its five repair sessions
     - 3
   * - global routing with its electrical and antenna repair
     - 11
   * - detailed routing (10 threads)
     - 39
   * - final database, GDS merge, seal ring and fill
     - 13
   * - ``signoff run``, whole (10 cores)
     - 31
   * - the project's own checks and the electromigration check
     - 3

Every database up to the clock tree (``3_place.odb``, ``4_cts.odb``) and the
final database ``6_final.odb`` came out bit for bit equal to run 012's, so the
flow repeats exactly at its pinned thread counts. The sign-off verdict and
its figures are therefore run 012's::

    SIGNOFF OPEN dsa_chip (not signed off): 24 passed; open: routing, antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=9.0074e+05 wire_length_um=3.7965e+06 power_mw=59.709 period_ns=8.503 setup_slack_ns=-1.5127 hold_slack_ns=-0.1574 ...

The lock check, which compares the limits file with a locked original kept
outside the repository, found no original from the clone's folder and was
not applicable; the limits were read from the committed
``signoff/dsa_chip.limits.toml`` as in every run. The own checks::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 3.028 ns (limit 3.5)
    cells and macros 2287919 um2, utilization over the l 54.9% (target 53.0%)
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 76.5% of that budget, VSS Metal1 segment (491.095, 1591.675)-(491.230, 1591.380) width 0.260 um

Electromigration
----------------

Run 012's electromigration check failed on three supply segments, worst
101.7% of the budget on a "1 um" TopMetal1 segment at x = 289 um west of the
core. Reading the shapes there showed that all three lay in the pad ring's
core supply rails, which are 18 um wide on Metal3 to TopMetal1 and run along
the ring through every pad and filler. The I/O fillers between the west
supply pads (``sg13g2_Filler200`` and ``sg13g2_Filler400``) slice the rail
into pieces 1 and 2 um long, and the check took each piece's short side as
the width of a segment whose current runs along the rail. It now takes the
extent of the shape across the segment's direction, and the short side only
for a segment that is neither horizontal nor vertical. On run 012's database
the three segments read 17.9% (VDD) and 11.3% (VSS), and the worst of the
whole grid is a cell's Metal1 connection at 76.5% of the budget. The check
still fails on bad input: with the current files of run 012 scaled by 1.4 it
reports five wires and vias over the budget. The ``electromigration`` row is
removed from ``signoff/pending``.
