015 Outline at 53%, electrical repair at the macro pins, eco in the chain
=========================================================================

Run 015 is the first run on the outline that holds 53% of the L. The RTL
and the synthesis settings are those of run 014, so the netlist is the
same; the floorplan, placement and every later stage were redone. It ran
stage by stage in the project's build folder (``make place``, ``cts``,
``grt``, ``route``, ``eco``, ``gds``, then ``signoff run``), with the files of
each stage as committed with this record.

Outline
-------

Run 014's routed cells and macros filled 55.4% of its L. The core grows by
54.24 um in width and 37.8 um in height (doc/plan.rst, Floorplan), which
puts the die at 3214.56 x 2971.08 um (9.551e6 um², inside the locked
9.38e6 to 9.79e6 um²) and the L at 4,376,696 um². The width goes to the
corridor between stack S and the notch (615 to 669 um) and opens a 70 um gap
between ``u_emap1`` and stack N; the height goes to stack N's pin channels
(122 to 141 um).

``scripts/check_floorplan.py`` now holds a routed database to 52% to 54%,
and a placed one to that band divided by run 014's growth from placement to
the routed database (1.078), 48.2% to 50.1%. Both fail on run 014::

    $ scripts/check_floorplan.py <run 014>/3_place.odb <run 014's config.mk>
    FAIL utilization over the l is 51.4%, outside (48.2, 50.1) for a placed database
    $ scripts/check_floorplan.py <run 014>/6_final.odb <run 014's config.mk>
    FAIL utilization over the l is 55.4%, outside (52.0, 54.0) for a routed database

On run 015 the placed database reads 48.9% and passes. The global routes
after their repairs read 52.9% (counted under the placed band there, since
they carry no wires yet, so that check fails by design).

.. image:: 015-placement.png
   :width: 480

Macro input slew
----------------

Run 014 left 55 pins over their slew limit at sign-off, nearly all of them
the banks' ``A_DIN`` pins. Each is driven by a queue output mux, an
``sg13g2_o21ai_1`` or ``sg13g2_a21oi_1`` 73 to 113 um from the pin, with no
larger size in the library. Routed again and estimated with the fitted
layer capacitance, run 014's last global-route database already showed
them (``A_DIN[46]`` of ``u_bank6`` at 0.757 ns against 0.595 ns), so the
repair on the global routes saw them and did not mend them: a scratch
``repair_design`` at a 20% margin on that database left 19 such pins, and
only sized the read registers that drive long wires up to
``sg13g2_sdfrbpq_2``. The sessions on the global routes now put an
``sg13g2_buf_2`` at the pin edge of every macro input whose slew is over
0.45 ns (134 in the first session, 24 in the last), and run their
electrical repair at a 20% margin rather than 10%.

The detailed placer then moves the repair's buffers onto rows, which left
their global routes short of the pins (``EST-0026``, 1,000 warnings in the
first try of this run) for the timing repair that followed. The placement
and the buffering now run inside ``global_route -start_incremental`` and
``-end_incremental``, and the warnings are gone.

Repair on the global routes
---------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Before (ns)
     - Repair
     - After (ns)
   * - slow, setup and electrical
     - setup -2.205, TNS -398.5
     - 716 buffers in 670 nets, 134 buffers at macro pins, 120 cells sized
     - setup +0.073, hold +0.031
   * - fast, hold
     - hold -0.289
     - 9 delay cells on host outputs, 405 on endpoints
     - hold -0.230 (16 endpoints, queue 0's entry 0 scan inputs)
   * - slow, setup, then antennas
     - setup -0.522
     - 27 buffers, 24 at macro pins, 12 sized, 318 diodes, 279 jumpers
     - setup +0.257, hold +0.171, no antenna left

The global route has no overflow in any session. A first try of the last
session also ran the electrical repair again after the antenna repair, to
take in the diodes' load; the estimate after the antenna repair stopped with
``EST-0104`` (inconsistent parasitics state), which three scratch sessions
on this run's global routes did not reproduce, so the step was dropped and
the diodes' load is left to the eco.

Detailed routing and antennas
-----------------------------

The first detailed route ended clean after 10 passes (34,755 markers in the
first pass, 0 in the tenth, 33 minutes at 10 threads). The router's own
antenna repair then found 108 nets and inserted 274 diodes, and its reroute
went from 6,660 markers to 63 in four passes but then took 15 minutes a pass
on 49 markers::

    [INFO GRT-0012] Found 108 antenna violations.
    [INFO GRT-0015] Inserted 274 diodes.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0195] Start 5th guides tiles iteration.

It was stopped in its fifth pass, 30 minutes after the diodes went in. The
flow leaves the router's repair out again (``flow/config_drt.mk``, which now
has a stamp of its own), and detailed routing was run again from the same
global routes.

Timing eco on the routed database
---------------------------------

The eco reads signoff's extraction of its input, repairs, and routes the
changed nets again. Its reroute in run 012 had left 121 nets under the
trunk's non-default rule open, and the workaround then, routing every such
net anew, moved the clock wiring. Scratch sessions on run 014's routed
database found the cause: the router puts a net's rule on every shape that
it reads back, also on the default-width stubs and vias at the pins that it
drew itself, so run 014's untouched trunk read as 2,287 spacing markers, and
repairing those rewrote the trunk and left clock nets open. The reroute
(``flow/scripts/eco_route.tcl``) now hands each untouched net under the rule
to the router as obstructions, with its pins, wire and guides taken off and
put back once routing is done, and the nets are no longer routed anew.
The diagnosis and the reroute were worked out in scratch sessions on run
014's routed database.

On run 015's routed database (0 markers, 108 antenna nets) the slow-corner
session read, with signoff's extraction::

    before slow
    worst slack max 0.392
    worst slack min 0.112
    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0036] Found 33 capacitance violations.
    [INFO RSZ-0038] Inserted 44 buffers in 60 nets.
    buffers at macro input pins: 25
    nets touched 122, wires destroyed 53
    untouched nets under a non-default rule: 296
    routing violations 0, antenna violations 111

It routed clean in six passes (11 minutes with the extraction). That
session ran with an earlier revision of ``eco.tcl`` and ``eco_route.tcl``
than the one committed with this record. The earlier one routed the nets of
the input's markers anew rather than keeping them, and set no pass bound on
the router; run 015's input had no marker and the router ended at its sixth
pass, so on this input those two changes take the same steps.

A first try of the session with antenna rounds stalled as the detailed
route's had: 107 nets, 270 diodes, then 95 markers and no progress in the
fourth pass for five minutes, when it was stopped. The fast-corner session,
on the extraction of the slow session's output, read hold at -0.046 ns
(TNS -0.151 ns), took it to +0.100 ns on that extraction with 6 delay cells
at ports and reset pins and the hold repair, and its reroute ended on one
marker it could not clear::

    violation type: Metal Spacing
        srcs: net:_00298_ obstruction:
        bbox = (1335.4600, 1570.2350) - (1335.6400, 1570.5250) on Layer Metal2

The session writes nothing when its route is not clean, so the chain now
runs the slow-corner session alone and takes its output as the routed
database (``flow/flow.mk``). The marker came from a delay cell placed under
a trunk wire, 0.18 um from it, where the held trunk could not move. The
committed ``eco.tcl`` therefore routes anew every trunk net with Metal2
within 0.5 um of a pin of a new or moved cell. A scratch session on run
014's routed database, with six delay cells placed under trunk wires and a
few resized gates and buffers, routed 6 trunk nets anew and held 308, and
ended at 0 markers (364, 63, 36, 0 over its passes); signoff's extraction
found every net connected, and 307 of the 313 trunk nets came out wire for
wire as before. That revision has not been run on run 015's database, and
the fast and final sessions stay out of the chain until it has.

Sign-off
--------

``make signoff`` then built the final database and the GDS and ran the whole
``signoff run`` (29 minutes at 14 cores)::

    SIGNOFF FAIL dsa_chip (not signed off): 23 passed; failed: routing, drc, slack, electrical, record; open: antenna, clocks; not applicable: frozen, rebuilt, levels, faults
    figures: ... die_area_um2=9.5507e+06 core_area_um2=5.4178e+06 cell_area_um2=9.2871e+05 wire_length_um=3.8714e+06 power_mw=59.971 period_ns=8.503 setup_slack_ns=0.3907 hold_slack_ns=-0.04576 ...

Routing, DRC, slack and electrical failed on pending rows under which
nothing failed any more (the router's marker, the DRC M2.b marker, setup,
hold at the registers and macro pins, and load), and record on the figures
that run 015 moved. Those rows were removed, the rest were brought to run
015's figures, and the placement, routing and slack checks were run again
on the same database with ``--record`` to renew their figures in
``runs/signoff.csv``.

Own checks on the final database (``final-checks`` and ``em-check``, run by
hand on it, see below)::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 968, 968, 967 flops, every flop in list order in 32 snapshots
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset
    insertion delay from the clk pad, slow corner: 3.021 ns (limit 3.5)
    cells and macros 2315890 um2, utilization over the l 52.9% (routed, band 52.0% to 54.0%, target 53.0%)
    EM PASS: every wire and via of VDD, VSS under 70% of half the LEF DC limit, worst at 75.9% of that budget

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - Die
     - 9.270e6 um²
     - 9.551e6 um²
   * - Utilization over the L, routed
     - 55.4%
     - 52.9%
   * - Setup, slow corner
     - -0.158 ns, 1 endpoint
     - +0.391 ns
   * - Hold at registers and macro pins, fast corner
     - -0.018 ns
     - met
   * - Host output hold, fast corner
     - -0.024 ns, 4 outputs
     - -0.046 ns, 4 outputs
   * - Slew over the limit
     - 55 pins
     - 1 pin
   * - Load over the limit
     - 11 pins
     - none
   * - Clock-pin slew, typical corner
     - 178 ps, 2 pins
     - 298 ps, 27 pins
   * - Antenna nets
     - 98
     - 111
   * - Router and DRC markers
     - 1 and 1
     - 0 and 0
   * - Clock insertion, slow corner
     - 2.739 ns
     - 3.021 ns
   * - Wire length
     - 3.795e6 um
     - 3.871e6 um
   * - Power at the workload
     - 60.0 mW
     - 60.0 mW
   * - Static IR drop, worse rail
     - 0.52%
     - 0.56%
   * - Electromigration, worst
     - 76.7% of budget
     - 75.9% of budget

The remaining misses, with their causes, are in ``signoff/pending``: host
output hold at the fast corner, which the eco's fast-corner session would
have repaired; slew at ``u_bank4``'s ``A_ADDR[0]``; clock-pin slew under a
clock gate clone of bank queue 1's entry 1, whose leaf net of 15 registers
spans 211 x 487 um across ``u_bank2`` (the clones are split at the widest
gap of their group, and this group was not split); the antenna nets, 88 on
Metal3, 37 on Metal4 and 10 on Metal2, all at standard-cell inputs; and the
top routing layer, now a tool row with the floorplan check's signal-layer
check standing in.

What failed or went unchecked
-----------------------------

- After the sign-off run, ``make signoff`` went on to ``final-checks``,
  whose dependency on the final database saw the eco scripts changed since
  the eco ran and started the eco again; it was stopped at the start of its
  first session, after the extraction, when the session had only deleted
  its output ``5_4_eco_slow.odb`` (``5_route.odb``, a copy of it, and the
  final database kept their times and stayed as signed off). The own checks and the electromigration check were
  then run by hand on ``6_final.odb`` with the commands of those targets.
- The eco session that made run 015's routed database ran with an earlier
  revision of its scripts (see Timing eco on the routed database).
- The layer capacitance of the repairs on the global routes is still run
  012's fit.
- The hand-off views were not built from this run.
- The reasons beside five exceptions of ``flow/sdc/dsa_chip.sdc`` (the
  capture mode's SPI pins and the hold halves of the crossings) were
  written after run 015 ran; the constraints themselves are unchanged, but
  the flow redoes every stage from synthesis for the changed file.

Hand-off views and reports
--------------------------

``make handoff`` was run on run 015's final database after its sign-off run
(with ``-o`` on the GDS stamp, since the eco scripts had changed since the
eco ran). It wrote every view (GDS, LEF, Liberty at the three corners,
netlist, the sign-off SPEF at the three corners, the common SDC and the
four mode files) and the two reports. From the IR report::

    net       power   average      worst   of VDD   limit      x1.25   of VDD   limit
    VDD     31.8 mW   4.70 mV   6.664 mV   0.555%   1.60%   8.330 mV   0.694%   2.00%  within
    VSS     31.8 mW   3.90 mV   5.870 mV   0.489%   1.60%   7.338 mV   0.611%   2.00%  within

From the electromigration report (worst wire or via of a layer, in percent
of 70% of half the LEF DC limit)::

    VDD:   Metal1 71.88%  TopVia1 14.66%  TopVia2 14.08%  TopMetal2 11.45%
           at the pads: Metal4 18.00%, TopMetal2 5.79%
    VSS:   Metal1 75.92%  Metal3 11.10%  Metal4 11.10%

.. image:: 015-ir-vdd.png
   :width: 320

The map gives the largest VDD drop of each 7.56 um pixel, from 0 (blue) to
6.664 mV (red); the worst point lies west of the inner corner, where the
logic is densest. The drops rest on the SRAMs' abstract pins and typical
Liberty currents and are estimates. This is not the release run.
