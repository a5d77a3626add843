011 Clock gates, scan heads and macro spacing
=============================================

This run takes up run 010's misses from the floorplan on. It was routed to 0
markers and then read with the sign-off extraction, and its figures decided
run 012; it has no final database, GDS or sign-off run of its own.

Floorplan
---------

``flow/scripts/macro_place.tcl`` now leaves two rows between the top edges of
back-to-back banks, which stand 9.0 um apart (banks 1 and 2 at 901.98 and
910.98 um, banks 5 and 6 at 1937.70 and 1946.70 um), and ``flow/scripts/rows.tcl``
cuts rows within 2.5 um of a macro's top and bottom edges. Run 010's NW.b1
markers were p-well slivers between the macros' edge n-wells, 1.44 um apart,
and between a bitmap's top edge and the n-well of the row above it.

Scan chain heads
----------------

With the flow's own mode given a core clock hold check on ``lnk_data[7:0]``,
the repair after the tree put delay cells on the eight chain heads, and setup
at the slow corner then read -1.876 ns: a core flop at the head takes its pad
across the link to core bound (8 ns less the 4.5 ns input delay), and in shift
the same pin needs more delay than that leaves, since the head's clock comes
3 ns after the pad. Each chain now starts on the link flop nearest its pad, so
that the head's pad path is a link clock path in func, as the link inputs'
own are. The repair after the tree runs two more sessions in the shift mode
(``flow/scripts/cts_repair.tcl``, ``shift_slow_hold`` and
``shift_fast_hold``). ``scan_en`` has no hold check in the flow's own mode: it
switches only with ``clk`` stopped, every sign-off mode holds it, and its hold
into the host flops asked for 2.3 ns of delay cells.

Clock tree
----------

Run 010's worst hold (-1.02 ns), removal and insertion came from four clock
gates that the placer left 200 to 400 um from their registers, so that the
gate's own output drove the wire to its tree (1.65 ns, 1.76 ns slew at the
slow corner)::

     1    0.278    1.755    1.651    3.412 ^ u_core.u_back.u_queue0.g_entry[1].u_gate.u_cell/GCLK (sg13g2_slgcp_1)

``flow/scripts/cts_gates.tcl`` (before the tree) now moves each gate onto the
register nearest the middle of its registers, and ``flow/scripts/cts_trunk.tcl``
(after it) moves each gated tree's root buffer next to its gate, and splits
the sinks of any tree buffer over the fanout limit of 8 into groups behind
buffers of its own cell. The latest core clock register, with placement
parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest register
   * - Gates moved, a buffer every 200 um
     - 3.64 ns
   * - Gates moved, a buffer every 350 um (500 um: 3.26 ns)
     - 3.32 ns
   * - 350 um, roots beside their gates, after the repairs
     - 3.28 ns

The repairs after the tree, one corner and mode a session, ended at +0.111 ns
of setup and +0.231 ns of hold at the slow corner, with placement parasitics.

Routing
-------

Global routing met no overflow (Metal2 17.95%, Metal3 17.73%), and its antenna
repair put 260 diodes in three rounds, leaving none. Detailed routing reached
0 markers in 9 iterations (36,132, 16,146, 14,997, 881, 41, 4, 2, 2, 0), 36
minutes with 10 threads.

Timing of the routed database
-----------------------------

Read with the sign-off run's extraction of the routed database
(``signoff run --only parasitics``) in an OpenSTA session a corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - -1.752 ns
     - -0.08 ns
     - -0.26 ns
   * - shift
     - met
     - -0.08 ns
     - -0.26 ns
   * - capture
     - -1.752 ns
     - -0.08 ns
     - -0.26 ns

The setup miss is electrical: a BIST compare gate drives 213 fF of routed
wire, placed for a shorter one::

     2    0.213    4.139    3.583    8.844 ^ _29243_/Y (sg13g2_a221oi_1)

Hold misses are scan links inside one queue entry's gated tree and, at the
fast corner, the host outputs (-0.16 ns at ``hst_erase[3]``). Both are for
the timing ECO on the routed database.

The clock insertion from the ``clk`` pad is 3.81 ns, at a register of bank
queue 1's entry 3. Its gate is 2.17 ns from the pad, and the tree under it
spans the 784 um channel in three levels that take 1.64 ns, with 631 fF on the
root's net and a 0.45 ns slew at the register::

     8    0.631    0.086    0.191    2.365 ^ clkbuf_0_u_core.u_back.u_queue1.g_entry[3].entry_clk/X (sg13g2_buf_16)
     2    0.296    0.166    0.860    3.225 ^ clkbuf_3_0_0_u_core.u_back.u_queue1.g_entry[3].entry_clk/X (sg13g2_buf_16)
     5    0.382    0.085    0.358    3.582 ^ clkbuf_4_1__f_u_core.u_back.u_queue1.g_entry[3].entry_clk/X (sg13g2_buf_16)
                   0.454    0.230    3.813 ^ u_core.u_back.u_queue1.g_entry[3].data_q[27]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

A gate whose registers span more than 250 um is therefore cloned before the
tree in run 012, up to four times, each clone taking the registers of its
stretch. In a scratch tree on this placement that took the latest register
from 3.28 to 2.88 ns with placement parasitics, and the tree builder left 4
buffers over the fanout limit instead of 74.
