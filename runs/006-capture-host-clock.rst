006 Host clock in capture
=========================

Until run 005 the test clock mux also moved the host flops onto ``clk`` in
capture, so capture timed the host ports at 8.503 ns against budgets set for
17.006 ns. Run 003 read, at the slow corner before the tree::

    host_clk       setup   -4.064  hst_ready -> u_core.u_back.u_host_if.hst_data[9]$_DFFE_PN0P_/D
    hst_clk        setup   -6.327  u_core.u_back.u_host_if.hst_data[31]$_DFFE_PN0P_/Q -> hst_data[31]

and the boundary paths from the drain into ``u_host_if`` missed by up to
3.9 ns. The RTL now selects ``clk`` on the host mux only in scan shift
(``test_mode & scan_en``). The constraints follow it: ``host_clk`` is clk
divided by two in every mode but shift, and the arc from ``clk`` through the
host mux is cut by name in those modes, as the link and spi muxes' arcs are
outside test mode.

Read on the database of run 005 with the new constraints, capture matches
func except for the crossings it does not have:

.. list-table::
   :header-rows: 1

   * - Group, capture, slow
     - Before
     - After
   * - core_clk
     - -0.044 ns
     - -0.044 ns
   * - host_clk
     - -4.06 ns (run 003)
     - +4.632 ns
   * - hst_clk (outputs, ideal clocks)
     - -6.33 ns (run 003)
     - +2.206 ns

The early sign-off run (``make early``) passed lock, sdc, constrained and
exceptions in all four modes with these constraints.
