010 Clock tree, routing and the first whole sign-off
======================================================

This run takes run 009's design through the clock tree, global and detailed
routing, the timing ECO, fill and the GDS. The RTL changed in one place: the
SPI write and read toggles had no reset, and ``scripts/xprop_sim.py`` (a
four-state Icarus run of the placed netlist) found ``irq`` unknown from 14
cycles after reset. The toggles reached the core through synchronizers, and
the XOR of an unknown toggle with its own synchronized copy is unknown in
four-state logic although it is 0 in silicon, so a register write went
unknown and with it an interrupt enable. The toggles now leave reset through
their own reset synchronizer on ``spi_clk``, and the check passes::

    irq unknown in 0 of 300 samples, last 0
    XPROP PASS: hst_clk, hst_valid, hst_last, spi_miso, irq known at every falling clk edge of the 300 cycles after a 32 cycle reset

The bench, coverage and mutants give the same results as before (survivors
3, 18, 103 and 106).

Clock tree
----------

The first tree, with a buffer every 100 um, left the core clock 13 buffer
levels deep. The trial run's own timing after the tree read the host port
paths as hopeless::

    Startpoint: hst_ready (input port clocked by hst_clk)
    Endpoint: u_core.u_back.u_host_if.hst_data[4]$_DFFE_PN0P_
                            10.168   10.168   clock network delay (propagated)
                                    -3.639   slack (VIOLATED)
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1344 endpoints with hold violations.
    final |  0 |  150 |  0 |  +0.4% |  -5.820 | -569.540 | hst_data[8]

The same database timed with one corner loaded gave +1.10 ns on that path
at the slow corner and -0.69 ns of hold at the fast one. With the slow and
fast libraries in one session, OpenSTA gives the divided host clock and the
clock forwarded on ``hst_clk`` the slow latency at the fast corner as well,
so the repair chased misses that neither corner has. The repair after the
tree now runs one corner a session (``flow/scripts/cts_repair.tcl``), and the
buffer distance is 200 um.

.. list-table::
   :header-rows: 1

   * - After the tree, placement parasitics
     - slow, setup
     - slow, hold
     - fast, hold
   * - Repair with both corners loaded (trial)
     - -1.056 ns (irq bound)
     - -1.444 ns
     - -0.689 ns
   * - One corner a session (run 010)
     - +0.142 ns
     - +0.065 ns
     - -0.180 ns (``hst_data`` outputs)

The irq bound of 12 ns was our own, and the 4 mA pad alone takes 9.7 ns into
the 10 pF board load, so the bound is now one host period (17 ns). The
insertion delay from the ``clk`` pad, read with placement parasitics at the
slow corner, is 3.14 ns on the rising edge. The trunk is 292 nets, each under
the double-width, double-spacing rule, and 3,456 diodes sit beside the SRAM
pins.

Global routing
--------------

Layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above did not
converge, and the router began to drop the trunk's rule::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_1_0_core_clk

A scratch route with 0.35 and 0.3 still overflowed (360, all on the east ends
of stack S's pin channels, between banks 2 and 3 at x 1000 to 1200 um, where
128 read-data bits, the queue data and the gated clocks of the queue entries
leave eastward). With 0.25 on Metal2, 0.1 on Metal3 and Metal4 and 0.05 on
Metal5 the route is clean, with no rule dropped::

    Metal2          917588        171140           18.65%             0 /  0 /  0
    Metal3         1298328        239800           18.47%             0 /  0 /  0
    Total          4686923        535047           11.42%             0 /  0 /  0
    [INFO GRT-0012] Found 0 antenna violations.

Timing read on the global routes, one corner a session: setup -0.421 ns at
the slow corner (a track context's pair counter), hold -0.33 ns at the slow
and -0.30 ns at the fast corner (an erasure bitmap's address, scan links into
host flops, ``hst_data`` outputs).

Detailed routing
----------------

The first detailed route (on the netlist before the SPI change, 12 threads)
converged slowly, with almost every marker on Metal2::

    [INFO DRT-0199]   Number of violations = 15284.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing     5010    113     34     26
    Short             8566   1114    108    313

after three iterations of about 8.6 minutes each. It was stopped. Metal4 and
Metal5 carried 5% of their capacity against 18% on Metal2 and Metal3. Two
scratch routes tried to move wires up: 0.45 on Metal2 with 0.2 on Metal3 (3
overflows left, one trunk rule dropped), and the same with every clock net
on Metal4 and Metal5 (no convergence after 51 extra iterations, five trunk
rules dropped). The route of the new netlist therefore keeps 0.25, 0.1, 0.1
and 0.05. It reached 0 markers after 22 iterations in about 25 minutes with
12 threads. The antenna repair that followed (91 nets) then stalled: one
worker ran alone for over 20 minutes at 40% of an iteration, its memory
growing, and the run was stopped. Antennas are now repaired once after global
routing, with a 30% margin on the ratio (``flow/scripts/route_antennas.tcl``),
which cleared every net there::

    [INFO GRT-0015] Inserted 407 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

The detailed route of that database again reached 0 markers, but
``check_antennas`` then found the same 91 nets, so the ratios that the
detailed route gives are higher than the global route's estimate.

Timing ECO
----------

``flow/scripts/eco.tcl`` works on the routed database one corner a session.
At the fast corner, with the wires extracted at nominal RC, it found 3,901
endpoints under the 0.1 ns hold margin (-0.319 ns, -170.6 ns in all), mostly
scan links. ``repair_timing`` brought them to -0.301 ns and -8.0 ns with 0.7%
more cell area, and left the host outputs, where the only net it could
buffer lies between the pad and the port. The script then put 37 delay cells
on the pads' input nets. The incremental global route first stopped on
congestion (GRT-0116) and, with congestion allowed, the incremental detailed
route stopped on non-orthogonal wires at the stack N macro pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2163.44, 1623.83) end=(2163.84, 1624.56), layer Metal3 on net net593

The final database of this run is therefore the routed one without the ECO,
and ``make`` no longer puts the ECO in the chain to the final database.

Whole sign-off
--------------

``signoff run signoff/dsa_chip.toml`` ran on the routed database and the
finished GDS, all four modes at the three corners, in about 25 minutes with
14 cores, of which DRC took 23::

    SIGNOFF FAIL dsa_chip (not signed off): 22 passed; failed: crossings, routing, antenna, drc, slack, clocks, electrical
    figures: ... cell_area_um2=8.9621e+05 wire_length_um=3.8136e+06 power_mw=57.768 period_ns=8.503 setup_slack_ns=-2.7176 hold_slack_ns=-2.2331

Function (bench, coverage, mutants and gatesim, which runs the BIST on the
final netlist), logic (size, structure, equiv, rtl), placement, macros,
grid, power, IR, LVS and the timing set-up checks (corners, parasitics, sdc,
constrained, exceptions) pass. Crossings failed only for want of
``[[crossing]]`` entries; the entries that its drafts suggested, each with its
reason, pass in a run of that check alone (``build/signoff/crossings``). Each
other miss is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure, run 010
     - slow
     - typical
     - fast
   * - Setup, func and bist
     - -1.092 ns
     - +2.015 ns
     - +2.504 ns
   * - Setup, capture
     - -2.718 ns (spi_miso bound)
     - +2.636 ns
     - +3.417 ns
   * - Setup, shift
     - +2.040 ns
     - +4.393 ns
     - +5.707 ns
   * - Hold, func and bist
     - -1.020 ns
     - -0.605 ns
     - -0.403 ns
   * - Hold, shift and capture
     - -2.233 ns
     - -1.508 ns
     - -1.073 ns

DRC in the whole run failed four rules. Metal2, Metal3 and Metal4 were under
the 25% minimum in 800 um windows over the routed logic (M2Fil.h to M4Fil.h),
since the fill kept the platform's 1.2 um fill spacing and 1.0 um to other
metal. With the kit's own 0.6 um fill spacing, 0.65 um to other metal (over
the 0.6 um next to wide metal) and 2 um squares in the gaps, a run of DRC
alone left one Metal2 window and took Metal5 over its 60% global maximum
(M5.k), so Metal5 went back to the platform's spacings. DRC alone on that
GDS (build/signoff/drc) then failed only M2Fil.h, in one window (1200 to
2000 um by 1600 to 2400 um), and NW.b1::

    FAIL  drc          3 of 5 items passed, 1185 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...' at (1200.00, 1600.00)
            fail rule/NW.b1: 1040 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...

The fourth rule,
NW.b1 (1,040 markers), sits on the macro edges where two banks stand back to
back 1.44 um apart, and along the bitmaps' top edge next to the top row: a
floorplan fault that the next placement must fix.

Power at the workload is 57.8 mW (pads 28.2 mW, clock 13.9 mW, macros
0.6 mW), the static drop 0.50% on VDD and 0.47% on VSS. The electromigration
script finds every supply wire and via within its budget, the worst at 96.1%.

The own clock check first reported 2.00 ns of insertion: it extracted the
wires but never passed them to the timer. It now reads a SPEF, and with the
sign-off run's slow-corner SPEF it reports 4.98 ns against 3.5 ns, at the bank
queue entries behind their clock gates.

What the next run takes up, in order: the spacing between back-to-back
macros (the NW.b1 markers), hold and setup repair after routing with an ECO
that reroutes cleanly, the scan input hold in the flow's own constraints,
the gated clocks' insertion and slew, antennas after detailed routing, and
the electrical limits.
