007 Outline for the four-deep queues, setup repair at placement
================================================================

With ``BANK_QUEUE_DEPTH`` at 4 the synthesized netlist holds 588,851 um2 of
standard cells in 31,364 cells, with 7,741 flip-flops, after ABC's buffers are
removed. The outline of run 001 would end near 56%, so it was derived again
in the same way:

.. list-table::
   :header-rows: 1

   * - Step
     - Area
   * - Standard cells after synthesis
     - 588,851 um2
   * - Scan flops, 7,741 x 14.5 um2
     - + 112,400 um2
   * - Clock tree and repairs, 17%
     - 820,400 um2 of standard cells
   * - With the macros (1,387,180 um2), at 53%
     - L of 4,165,000 um2

The width stays at 2400 um for the north pads. The core is 2169.72 um tall
(574 rows) and the notch 990.72 x 1050.84 um (20.0%), which leaves an L of
4,166,240 um2. The notch is 75 um taller than before, so that stack S gets
140 um pin channels in place of 100 um; stack N keeps 100 um above it for the
host wires and gets 127 um channels. The die is 3160.32 x 2933.28 um.

Placement slack had moved by 0.2 ns between runs 005 and 006 on the same
netlist, so the flow now repairs setup after detailed placement, with a margin
of 0.18 ns for the scan flops that are stitched later (a slower flop and the
chain's load on Q). ORFS's own step after placement was tried first (run 007)
and dropped: its ``repair_timing`` also repairs hold, and inserted 920 hold
buffers against ideal clocks. Hold now waits for the clock tree. The repair
runs in the hook after detailed placement and legalizes again (run 008).

A global route of run 008's placement (scratch session, layer adjustment 0.3)
found no overflow and took two minutes::

    Metal2          832390        133370           16.02%             0 /  0 /  0
    Metal3          962632        178777           18.57%             0 /  0 /  0
    Total          3593556        415113           11.55%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:02:07

.. list-table::
   :header-rows: 1

   * - Figure, func, slow corner
     - 006
     - 008
   * - Setup WNS
     - -0.264 ns
     - +0.190 ns
   * - Setup TNS
     - -47.333 ns
     - 0
   * - Hold WNS (before the tree)
     - -0.468 ns
     - -0.491 ns
   * - Global route overflow
     - not run
     - 0
   * - Standard cells
     - 37,416 (638,417 um2)
     - 37,304 (637,477 um2)
   * - Utilization over the L
     - 51.7%
     - 48.6%

With the modelled scan cost the placed slack is about +0.01 ns, against the
target of -0.43 ns. The worst paths run from
``u_front.u_window.distance_prev[15]`` to the pair directory's
``g_entry[*].entry_owner``, ``entry_pass`` and ``entry_quality``, 24 to 26
cells deep, 18 of them logic. They are the first that the clock tree and
routing will push below zero. The hold misses are the SRAM data inputs
(``u_queue*.g_entry[*].data_q`` to ``u_bank*.u_macro/A_DIN``), whose hold
time at the slow corner is about 1 ns.

Stage times of run 008 with six threads: synthesis 57 s, floorplan 10 s,
global placement 315 s, ``repair_design`` 22 s, detailed placement with the
setup repair 47 s, the placement checks 40 s, and ``make early`` 94 s. The
early run passed lock, sdc, constrained and exceptions in all four modes, and
``make check-floorplan`` passed. Not run here: the clock tree, routing, and
sign-off timing with extracted parasitics. The layout picture is
``runs/007-placement.png``.
