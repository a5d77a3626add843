003 First clean placement
=========================

With the fixes of runs 001 and 002 the flow ran through detailed placement and
every placement check passed, on the RTL of the full chip before it was
committed. Stage times with six threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis (Yosys and ABC)
     - 48 s
   * - Floorplan, macros, rows, power grid
     - 10 s
   * - Global placement
     - 198 s
   * - ``repair_design``
     - 15 s
   * - Detailed placement
     - 28 s
   * - Placement checks
     - 30 s
   * - ``signoff --early``
     - 83 s

The early sign-off run passed all that it judges (lock, sdc, constrained,
exceptions) in the four modes. ``scripts/check_floorplan.py`` passed at 49.2%
over the L, before scan, the clock tree and hold repair.

Both checks were then seen to fail. A copy of the placed database with one
NAND moved to (2200, 800) um and ``u_bank5`` turned to R180 gave::

    FAIL _19513_ lies in the notch
    FAIL u_core.u_back.u_bank5.u_macro is R180, not R0
    FAIL u_core.u_back.u_bank5.u_macro is not above the notch
    3 floorplan checks failed

and a copy of the constraints with a misspelt clock mux name and no output
delay on ``hst_last`` stopped ``flow/scripts/check_place.tcl``::

    FAIL unconstrained endpoint hst_last
    FAIL constraint matches nothing: flow/sdc/func.sdc: get_cells u_core.u_clock_reset.u_spi_clk_mux.u_cell
    [ERROR FLW-0020] 4 placement checks failed

The first version of that check missed the misspelt name, because
``get_cells`` on a list returns the objects it found. The check now queries
each name alone.

Slow-corner timing from the placed database, with placement parasitics and
ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
   * - func, bist, flow
     - +0.702 ns
     - 0
   * - shift
     - +1.776 ns
     - 0
   * - capture
     - -6.327 ns
     - -297.9 ns

The worst func paths run from ``u_front.u_window.distance_prev[15]`` to the
pair directory entries (``u_front.u_dir.g_entry[*].entry_owner`` and
``entry_pass``), 26 to 30 cells deep (18 to 22 of them logic), and from
``u_link_fifo.out_word[16]`` to ``u_front.u_window.distance_prev`` (28 to 31
cells). The capture failures are the host ports and the host boundary paths.
In test mode the host clock is ``clk``, so capture times them at 8.503 ns,
against port budgets (``hst_ready`` at 8 ns, outputs at 7.5 ns) that were set
for 17.006 ns. The output figures are also read before the tree, without the
forwarded clock's pad delay.

A global route of this placement (scratch session, layer adjustment 0.3) ended
with 748 overflows in 20 minutes, nearly all around stack S's upper pair and
in the 150 um corridor:

::

    Metal2          774747        124827           16.11%             1 /  2 / 150
    Metal3          897573        163801           18.25%             4 /  1 / 445
    Total          3343492        372297           11.13%            10 /  5 / 748

Run 004 widens the corridor.
