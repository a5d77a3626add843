009 Scan flops in, chains stitched by domain
============================================

Runs 001 to 008 costed scan with a 0.18 ns setup margin. This run puts the
scan flops in: ``flow/scripts/scan_replace.tcl`` swaps every flop for its scan
twin after the floorplan (``scan_replace`` stops once the power grid exists),
and ``flow/scripts/scan_stitch.tcl`` stitches eight chains after global
placement, from ``lnk_data[7:0]`` to the scan output muxes of
``hst_data[7:0]``. The setup margin of the repair after detailed placement
dropped to 0.1 ns, kept for the clock tree and the routed wires.

The first stitch ordered all 7,741 flops by location alone. Read in the func
mode at the slow corner, one scan link then ran from the chain head's pad to
a host flop, and others joined the SPI and host domains, which no constraint
relates::

    Startpoint: lnk_data[7] (input port clocked by link_clk)
    Endpoint: u_core.u_back.u_host_if.hst_data[6]$_DFFE_PN0P_
    u_core.u_back.u_host_if.hst_data[6]$_DFFE_PN0P_/SCD  169.27  175.97  -6.70 (VIOLATED)

and in capture a chain's last flop, a core flop, drove ``hst_data[2]``
through the scan output mux against the forwarded host clock (-7.29 ns).
The kit's scan flop times SCD whatever SCE holds, so case analysis on
``scan_en`` does not remove these paths. The stitch now traces each flop's
clock through clock gates to its test clock mux and orders the chains by
domain: each chain starts on a core flop, the 364 link, 78 SPI and 35 other
host flops sit in the middle of chains 1, 3 and 5, and each chain ends on a
host flop, so capture times the scan outputs against the host clock as it
times the functional outputs. Every scan link then joins ``core_clk`` to one
other clock, where the crossing bounds or the synchronous host relation
apply. The flow's own mode skips the setup of scan links, which carry data
only in shift, and repairs their hold.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics, ideal clocks
     - 008 (scan costed)
     - 009 (scan in)
   * - Setup WNS, func and bist
     - +0.190 ns (about +0.01 with scan)
     - +0.096 ns
   * - Setup WNS, capture
     - not read
     - +0.096 ns
   * - Setup WNS, shift (40 ns)
     - not read
     - +2.122 ns
   * - Setup TNS, every mode
     - 0
     - 0
   * - Hold WNS (before the tree)
     - -0.491 ns
     - -0.374 ns
   * - Chains
     - none
     - 8, of 968 or 967 flops
   * - Utilization over the L
     - 48.6%
     - 51.6%

The worst func path is now ``u_link_fifo.out_word[16]`` to
``u_front.u_dir.g_entry[30].entry_pass[1]``, 22 cells and 7.81 ns. The hold
misses are still the SRAM data inputs and wait for the tree. Stage times with
six threads: synthesis 46 s, floorplan and scan swap 10 s, global placement
and stitch 323 s, ``repair_design`` 36 s, detailed placement with setup repair
75 s. ``make early`` and ``make check-floorplan`` passed on this database.
The global route was not repeated for this run (run 008: no overflow).

``scripts/scan_shift_sim.py`` traced the eight chains in the database
(968, 968, 968, 968, 968, 967, 967 and 967 flops) and flushed a random
pattern through all of them in Icarus, at 40 ns with ``test_mode`` and
``scan_en`` high, in 2 minutes::

    SCAN PASS: 8 chains of 968, 968, 968, 968, 968, 967, 967, 967 flops

A copy of the database with one scan flop's ``SCE`` tied low failed it
(``SCAN FAIL``).

Not run: the clock tree, hold repair, routing and every sign-off check after
placement.
