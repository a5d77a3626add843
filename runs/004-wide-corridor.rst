004 A wider corridor beside stack S
===================================

Run 003's overflow sat at both ends of stack S and in the 150 um corridor
between the stack and the notch, while the 460 um strip west of the stack
held little logic. This run moved stack S west, leaving a 230 um strip for the
link receiver and a 381 um corridor. The RTL had changed between the runs (the
full chip as committed), so the figures compare floorplans only roughly.

The overflow doubled instead of falling:

::

    Metal2          774852        127242           16.42%             1 /  2 / 352
    Metal3          897573        173481           19.33%             3 /  1 / 732
    Metal4          780236         35529            4.55%             1 /  1 / 402
    Total          3342617        392065           11.73%            8 /  4 / 1586

Of the 1,487 congested gcells, 1,353 have a capacity of zero, and they lie
over ``u_bank2`` and ``u_bank3`` rather than in the channel mouths. The nets
behind them join cells in the upper pin channel of stack S to cells in the
north arm straight above it, for example a buffer for ``u_bank0``'s
``A_ADDR[2]`` that the placer put in the upper channel. Global placement
counts only the half perimeter, so it does not see that these nets have to
leave the channel through its mouths. A macro blocks Metal2 to Metal4, and
Metal5 over it runs one way between the supply straps, so a net can cross the
stack horizontally but never vertically.

With stack S in the middle of the arm there was logic on both sides of it and
above it, so more nets crossed it. Run 005 puts the stack against the west
edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - 003
     - 004
   * - West strip, corridor
     - 460 um, 150 um
     - 230 um, 381 um
   * - Setup WNS, func, slow
     - +0.702 ns
     - +0.645 ns
   * - Hold WNS
     - -0.556 ns
     - -0.540 ns
   * - Global route overflow
     - 748
     - 1586
   * - Utilization over the L
     - 49.2%
     - 49.5%
