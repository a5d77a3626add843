014 Repair on the global routes with fitted layer capacitance
=============================================================

Run 014 starts from run 013's placement (bit for bit run 012's) and changes
the clock gate cloning and the stage between global and detailed routing.
It ran as ``make signoff`` in the project's build folder, which redid every
stage from the clock tree on. Its first detailed route, with two rounds of
antenna repair after it, was stopped (see Detailed routing); the route was
then run again from the same global-route database with the router capped
at 12 passes and no repair after it, which is what the committed flow does.

Estimates against the sign-off extraction
-----------------------------------------

Run 012 missed setup by 1.513 ns at sign-off on a BIST compare path whose
global-route estimate had read -0.797 ns, and the repair on the global
routes ran no timing repair at all. Comparing each net's capacitance in the
flow's global-route estimate with the sign-off extraction of the routed
database showed where the estimate fell short (capacitance summed over the
nets of each class, fF)::

    class by extraction   nets    estimate   extraction   ratio
    under 10 fF           27908   127046     95752        0.754
    10 to 30 fF            9919   174175     169342       0.972
    30 to 100 fF           3586   164666     179217       1.088
    over 100 fF            1540   243588     315508       1.295

The platform's layer figures give Metal5 0.086 fF/um, half of the other
layers, while over the SRAMs and in the crowded channels Metal5 couples as
much as Metal2 to Metal4. ``scripts/fit_layer_rc.py`` fits one capacitance
per routing layer to run 012's routed wires and their extracted totals
(20,903 nets of 2 fF or more, weighted by capacitance)::

    Metal2  0.1848 fF/um over 718465 um
    Metal3  0.1969 fF/um over 1121924 um
    Metal4  0.1988 fF/um over 419381 um
    Metal5  0.2012 fF/um over 378637 um
    nets 100 to 1e+09 fF: 1161, extracted/fitted 1.007

Its output, ``flow/scripts/layer_rc.tcl``, is committed with it. With those
figures the global-route estimate of run 012's routes read -1.388 ns for the
same path, against -1.513 ns at sign-off; with the platform's via
resistance raised to the LEF's 20 ohm as well, the estimate moved by only
0.016 ns, so the vias were left as the platform sets them.

Repair on the global routes
---------------------------

``flow/scripts/grt_repair.tcl`` replaces the global-route hook. After the
global route, three sessions, each with one corner loaded as after the
clock tree, route the design again, estimate it with the fitted figures,
repair, legalize and route every net anew:

.. list-table::
   :header-rows: 1

   * - Session
     - Before (ns)
     - Repair
     - After (ns)
   * - slow_setup: repair_design, setup to a 0.4 ns margin, hold
     - setup -1.442, TNS -367.5
     - 499 buffers in 468 nets, 135 resized, 37 buffers, 8 hold buffers
     - setup +0.097, hold +0.030
   * - fast_hold: delay cells on host outputs to 0.3 ns, then on endpoints
     - hold -0.196
     - 9 on outputs, 289 and 29 on endpoints
     - hold +0.044
   * - slow_final: repair_design, setup to 0.3 ns, antennas at a 50% margin
     - setup -0.020
     - 50 buffers in 122 nets, 279 + 25 + 1 diodes, 26 jumpers
     - setup -0.268

The hold session first ran ``repair_timing -hold`` on scratch copies: on
run 012's routes it took over ten seconds an iteration and stalled on one
scan input, adding buffers elsewhere on its path for over a hundred
iterations past its ``-max_iterations`` bound, so each endpoint left below
the margin now gets a delay cell of its own where the fast corner shows
more than 4 ns of setup slack. Inserting cells while walking the timer's
path list crashed the timer, so the endpoints are listed first. The
incremental route after the hold cells ended in overflow (GRT-0116), so
each session routes every net again after legalizing.

A fresh session on the final global routes reads +0.013 ns, again on the
BIST compare: the launching bank read register is clocked 0.85 ns after the
BIST result register (2.809 against 1.963 ns)::

      0.314    0.973    0.663    3.890 ^ _29006_/Y (sg13g2_inv_2)
      0.044    1.026    0.920    7.011 ^ _29009_/Y (sg13g2_a221oi_1)
                                 0.013   slack (MET)

Clock gate clones
-----------------

Each entry of bank queues 0 and 1 has registers in two channels 470 um
apart, and run 012's clones, each a stretch along the channel, kept both
channels in every tree, which broke the clock slew limit on 70 pins.
``flow/scripts/cts_gates.tcl`` now halves the widest group of a gate's
registers across its wider side, at the widest gap of over 50 um where a
macro lies between and at the middle otherwise, until each group spans
250 um or there are four: 173 clones (143 in run 012).

Tried and not kept
------------------

Moving the queue and read-register cells into their own pin channel after
global placement was tried in a scratch folder. A placement fence for
global placement diverged (GPL-0305, each fence reading a negative
utilization); pulling every queue cell into its channel raised the
legalized half-perimeter wire length from 2.82 to 3.16 m, and the global
route overflowed at the channels' mouths (2,341 congested cells after 25 extra
iterations); moving only the 148 cells of queues 0 and 1 that sat in the
channel of banks 2 and 3 still ran through 29 extra iterations and then
began to take the trunk rule off clock nets (GRT-0273), and was stopped
there. Neither went further, and the placement stays as in run 012.

Detailed routing
----------------

The first detailed route went from 36,850 markers to 36, 10 and 2 in its
first passes, and then held one marker from about its ninth pass on::

    violation type: Metal Spacing
            srcs: net:clknet_5_0_0_core_clk_regs net:net18996
            bbox = (1245.0200, 1214.3650) - (1245.0800, 1214.4400) on Layer Metal2

Each pass took about a minute, and the two antenna rounds after it would
each rerun the router from its first pass (a scratch round on run 012's
routes took over 20 minutes and started again from 6,926 markers). It was
stopped at the 41st of 64 passes. Editing the routing settings also made the
content stamp rerun the global-route stage, which was stopped as well and
its first result restored, since the edit touched only the detailed router's
settings. The route with 12 passes took 44 minutes at 10 threads and ended
on the same marker; check_antennas then counted 98 nets.

Whole sign-off
--------------

``make signoff`` ran the whole sign-off on the final database and the GDS,
and failed on the router's marker (routing and DRC, which were not yet
pending) and on the figures recorded from run 012. With those two items
listed, the run was repeated with ``--record`` on the same database (25
minutes, 14 cores), which wrote ``runs/signoff.csv``::

    OPEN  drc          3 of 4 items passed, 1422 s
    PASS  lvs          26 of 26 items passed, 1455 s
    SIGNOFF OPEN dsa_chip (not signed off): 23 passed; open: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=9.1949e+05 wire_length_um=3.7951e+06 power_mw=60.02 period_ns=8.503 setup_slack_ns=-0.15846 hold_slack_ns=-0.023738 ...

Power at the workload is 60.0 mW and the static drop 0.52% on VDD and 0.49%
on VSS. The own checks on the final database pass: the scan flush (8 chains
of 967 and 968 flops), the four-state run, clock insertion 2.739 ns from the
``clk`` pad (3.028 ns in run 012), the floorplan (55.4% over the L) and
electromigration (worst at 76.7% of its budget).

Against run 012:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 014
   * - Setup, slow corner
     - -1.513 ns, 685 endpoints
     - -0.158 ns, 1 endpoint
   * - Hold, fast corner
     - -0.033 ns, 5 endpoints
     - -0.018 ns, 2 endpoints
   * - Host output hold, fast corner
     - -0.157 ns, 4 outputs
     - -0.024 ns, 4 outputs
   * - Slew over the limit, slow corner
     - 147 pins, worst 3.42 ns at a clock gate's enable
     - 55 pins, worst 0.81 ns at a bank's A_DIN (limit 0.595)
   * - Capacitance over the limit, slow corner
     - 64 pins, worst 366 fF
     - 11 pins, worst 383 fF
   * - Clock-pin slew, typical corner
     - 309 ps on 70 pins
     - 178 ps on 2 pins
   * - Antenna nets
     - 105
     - 98
   * - Router markers
     - 0
     - 1 (Metal2 spacing beside a trunk net)

The setup miss is again a small gate on a long routed wire, now on a
compare path of the all-ones flag::

     1  334.9525    1.7201    1.2404    3.9792 v _28970_/Y (sg13g2_inv_1)
     1  246.2332    0.7832    0.7285    5.4873 ^ place17469/X (sg13g2_buf_2)

and the launching read register is clocked behind a bank's capture gate
clone at 2.38 ns, later than most of the core.

What the next run takes up: the router marker (a reroute of ``net18996``
on the routed database), the BIST compare registers clocked later (useful
skew by a buffer on their leaf net), the slews at the banks' write data
pins, the antenna round after detailed routing as a scripted ECO round with
the router's pass count bounded, and the remaining hold at the bitmaps' BIST
address pins.
