005 Stack S against the west edge
=================================

This run replaces the sketch's corridor of about 150 um. Stack S now stands
10 um from the west edge of the core, so nothing is placed west of it, and the
611 um between the stack and the notch form one corridor from its channel
mouths to the inner corner. The link receiver, which the sketch put in a strip
beside the west pads, now sits in the corridor and the north arm. Its 22
inputs reach it around the stack or through the west channel mouths.

The placer moved the logic that had sat above the stack into the corridor and
to the inner corner (``runs/005-stack-s-west.png``), and the overflow that
runs 003 and 004 showed over ``u_bank2`` and ``u_bank3`` went away. A global
route of the placed database (scratch session, layer adjustment 0.3) left
three overflows, all at the west end of the upper pin channel::

    comment: capacity:14 usage:15 overflow:1
    bbox = (468.0000, 1058.4000) - (475.2000, 1065.6000) on Layer -

It also finished in a few minutes, against 19 to 20 minutes for runs 003 and
004, whose rip-up and reroute iterations removed nothing. A second route of
run 004 with five iterations in place of fifty ended with the same 1,586
overflows.

The RTL changed before this run: the bank queues are four deep, which adds
1,200 flops (7,741 in all) and raises the standard cell area to 635,000 um2
after placement. Slack and utilization therefore moved for reasons other than
the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - 004
     - 005
   * - Stack S left edge
     - 230 um from the core edge
     - 10 um
   * - Global route overflow
     - 1586
     - 3
   * - Setup WNS, func, slow
     - +0.645 ns
     - -0.044 ns
   * - Hold WNS
     - -0.540 ns
     - -0.495 ns
   * - Cells (standard, placed)
     - 33,223
     - 37,441
   * - Utilization over the L
     - 49.5%
     - 51.6%

The utilization after placement shows that the outline of run 001 is too
small for the four-deep queues. Run 007 derives it again.
