012 Clock gate clones, repair on the global routes, whole sign-off
=================================================================

This run starts from run 011's placement (the same floorplan, scan chains and
netlist) and changes the clock tree, the global-route stage and the metal
fill. It ran as one ``make signoff`` from the global route on, through the
final database, the GDS, the whole ``signoff run`` and the project's own
checks.

Clock tree
----------

``flow/scripts/cts_gates.tcl`` clones each clock gate whose registers span
more than 250 um, up to four times, each clone taking the registers of its
stretch along the wider side, and then moves every gate onto the register
nearest the middle of its registers::

    clock gate clones: 143
    clock gates moved to their registers: 271, farthest 1294.4 um
    gated tree roots moved to their gates: 271
    clock fanout split buffers: 4
    clock trunk nets: 312

The repairs after the tree, one corner and mode a session, with placement
parasitics (worst slack in ns, before and after each session):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup before
     - Hold before
     - Setup after
     - Hold after
     - Cells
   * - slow_setup (repair_design, setup, hold)
     - -2.575
     - -1.834
     - +0.013
     - +0.101
     - 712 hold buffers
   * - fast_hold
     - +3.368
     - -0.152
     - +3.368
     - +0.096
     - 604 hold buffers, 21 delay cells on host output pads
   * - shift_slow_hold (shift mode)
     - +2.418
     - -0.994
     - +2.418
     - +0.009
     - 46 hold buffers
   * - shift_fast_hold (shift mode)
     - +5.419
     - -0.173
     - +5.419
     - +0.069
     - 55 hold buffers
   * - slow_final
     - -0.566
     - +0.161
     - +0.138
     - +0.166
     -

The -2.575 ns before the first session were the clones' test-enable pins,
which added loads to the ``scan_en`` net after its last buffering;
``repair_design`` in that session buffered them. The latest core clock
register read 2.88 ns with placement parasitics.

First detailed route
--------------------

The first route of this tree used run 011's global-route stage. Global routing
met no overflow (Metal2 18.02%, Metal3 17.60%) and put 307 diodes; detailed
routing reached 0 markers in 8 iterations (36,039, 15,995, 14,552, 612, 31,
5, 5, 0) in 36 minutes with 10 threads. With the sign-off extraction of that
database the clock insertion from the ``clk`` pad is 3.02 ns (3.81 ns in run
011), and the latest register is behind a clone::

      1.507         network latency u_core.u_back.u_emap.queue_pair[19]$_DFFE_PN0P_/CLK
              3.020 network latency u_core.u_back.u_queue1.g_entry[0].data_q[27]$_DFF_PN0_/CLK

Setup still missed by 1.93 ns on the BIST compare paths, again a small gate
on a long routed wire, and hold at the fast corner by 0.15 ns at
``hst_erase[3]`` and 0.03 ns at two bitmap BIST address pins.

Timing ECO
----------

The ECO (``make eco``: three sessions, each reading the sign-off extraction
of its input) repaired the slow corner in its first session (341 buffers in
514 nets, 3 hold buffers, setup -1.926 to -0.093 ns before routing) and
routed to 0 markers; one round of antenna repair then took the antenna nets
from 107 to 16, and its reroute also ended at 0 markers. The sign-off
extraction of that database, the input of the second session, failed::

    FAIL  parasitics   0 of 3 items passed, 103 s
            fail slow_1p08V_125C: 121 of 42938 loaded nets have no or partial parasitics (unrouted or open?): core_clk_regs, clknet_leaf_6_core_clk, ...

These are nets under the trunk's non-default rule, which the ECO had not
touched: their wires came out of the reroute in pieces, for example
``core_clk_regs``, whose driver and load no longer meet in the extracted
network. A scratch session that also destroys and reroutes every net under a
non-default rule (``flow/scripts/eco.tcl`` now does) gave a database with full
parasitics, but its rerouted nets came out longer than the repair had
assumed, since the new nets carry no parasitics during the repair: setup
-2.77 ns and a 4.7 ns slew at ``u_core.u_back.u_bank3.u_macro/A_REN``. The ECO
is therefore out of the chain to the final database.

Repair on the global routes
---------------------------

The global-route hook (``flow/scripts/route_antennas.tcl``) now runs
``repair_design`` on global-route parasitics before the antenna repair, so
that the detailed route starts from buffered long nets::

    [INFO RSZ-0034] Found 215 slew violations.
    [INFO RSZ-0035] Found 113 fanout violations.
    [INFO RSZ-0036] Found 26 capacitance violations.
    [INFO RSZ-0038] Inserted 359 buffers in 332 nets.
    [INFO GRT-0015] Inserted 292 diodes.
    [INFO GRT-0015] Inserted 41 diodes.

The detailed route of that database reached 0 markers in 8 iterations
(36,572, 16,296, 14,821, 737, 36, 6, 6, 0), about 43 minutes with 10 threads
while scratch sessions shared the machine.

Whole sign-off
--------------

``make signoff`` then built the final database and the GDS and ran the whole
``signoff run`` (26 minutes, 14 cores)::

    SIGNOFF FAIL dsa_chip (not signed off): 23 passed; failed: drc, slack, clocks, electrical, record; open: routing, antenna; not applicable: frozen, rebuilt, levels, faults

DRC found neither of run 010's faults (NW.b1 and the Metal2 window, whose
pending rows it asked to remove) but one new one::

    fail rule/M4.k: 1 of '5.17. M4.k: Max. global Metal4 density [%]: 60.00.' at (1580.16, 1466.64) in dsa_chip

The fill kept 0.45 um to other metal on Metal1 to Metal4; Metal4 now keeps
0.65 um as in run 010, whose Metal4 passed, and the GDS was remade from the
same final database.

The removal, fanout and capture port-skew rows were asked to be removed as
well. The own checks on the final database: scan flush and four-state run
pass, clock insertion 3.028 ns (``CLOCK PASS``), and the floorplan check
failed with ``0 scan chains start on lnk_data``: it looked for a head's scan
input on the pad's own net, and the hold repair had put delay cells between
them. It now follows buffers and delay cells from the pad; it passes on the
final database (8 chains) and fails on a copy with one head's scan input
disconnected (``FAIL 7 scan chains start on lnk_data, not 8``). The
electromigration check failed: at 59.7 mW, three supply wires and vias are
over its budget, the worst at 101.7% on a 1 um VDD TopMetal1 segment west of
the core.

Timing figures of the whole run (worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - Setup, func, bist and capture
     - -1.513
     - met
     - met
   * - Hold, every mode
     - met
     - -0.024
     - -0.033
   * - Host output hold
     - met
     - -0.048
     - -0.157

The setup miss is the same kind as run 011's, at a different gate::

     1  148.0078    2.9463    2.6792    8.0806 ^ _29166_/Y (sg13g2_a221oi_1)

so the repair on the global routes read that wire shorter, or its slew
within the limit, where the sign-off extraction's maximum RC does not.

Sign-off with the remade GDS
----------------------------

The pending rows were brought to run 012's figures, the rows that nothing
failed under were removed, and the whole run was repeated on the remade GDS
with ``--record`` (27 minutes, 14 cores), which wrote ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1600 s
    PASS  lvs          26 of 26 items passed, 1628 s
    SIGNOFF OPEN dsa_chip (not signed off): 24 passed; open: routing, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=9.0074e+05 wire_length_um=3.7965e+06 power_mw=59.709 period_ns=8.503 setup_slack_ns=-1.5127 hold_slack_ns=-0.1574 ...

Power at the workload is 59.7 mW (pads 28.2 mW, clock 15.7 mW, macros
0.6 mW), the static drop 0.52% on VDD and 0.49% on VSS. Against run 010 the
whole run now passes DRC and crossings, and the removal, fanout, port-skew and
clock insertion misses are gone; the hold misses fell from -1.02 ns slow and
-2.23 ns in shift to -0.033 ns at the fast corner, and clock-pin slew from
360 ps on 123 pins to 309 ps on 70.

What the next run takes up: a wire-length bound or a larger slew margin in
the repair on the global routes, so that the BIST compare wires are buffered
before the detailed route; the ECO's repair with parasitics on its new nets
(an estimate, or a second round after extraction); the host output delay
cells sized with routed parasitics; the enable nets of cloned clock gates;
antennas after detailed routing; and a wider supply connection at the
electromigration hot spot.
