016 Eco sessions in the chain, antenna session stalled
=====================================================

Run 016 ran ``make signoff`` in a clean clone at commit d32980f (clock gate
clones in up to eight groups; the eco as slow, fast and slow-final sessions
on the sign-off extraction, then two sessions of antenna diodes). It did
not finish: its first antenna session stalled in the router, and the
machine it ran on was replaced before the run was stopped or its record
written. Its build folder, logs and databases went with that machine. The
figures below were read from its log while it ran; there is no layout
picture and no sign-off run of it.

Figures read from the log
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree
     - 252 clock gate clones (run 015: 143); slow-corner setup after the
       tree's repairs -0.346 ns (worst ``u_host_if`` ``hst_last`` and
       ``read_ptr``)
   * - global routes, slow session
     - setup after -0.069 ns
   * - global routes, fast session
     - hold after +0.004 ns
   * - global routes, slow-final session
     - setup -0.128 ns, hold -0.232 ns at the slow corner on the
       core-to-host crossing into ``u_host_if.hst_data[26]`` (host clock
       latency about 5.0 ns; the same path in run 015: +0.528 ns)
   * - detailed routing
     - 35,222 markers in the first pass, 0 at the end, about 50 minutes
   * - eco, slow session
     - input setup +0.236 ns, hold +0.018 ns on the sign-off extraction;
       69 buffers, 25 at macro pins (1 by distance); 0 markers
   * - eco, fast session
     - hold -0.059 to +0.100 ns on the sign-off extraction; 50 hold
       buffers and 7 delay cells at ports; 0 markers
   * - eco, slow-final session
     - input setup -0.770 ns on ``scan_en`` to the clone gates' ``SCE``
       pins through a fanout chain of ``sg13g2_buf_1`` from the electrical
       repair (timed only in the flow's constraints; ``scan_en`` is held by
       case analysis in the sign-off ``func`` and ``capture`` modes); fixed
       to +0.071 ns; 0 markers, 126 antenna nets
   * - eco, first antenna session
     - 126 nets, 293 diodes, 8 trunk nets routed anew with their diodes
       (``clknet_1_1_0_core_clk`` among them); router markers 3,743, 314,
       198, 21, 25 in passes 0 to 4, the fourth pass 17 min 40 s on one
       thread with 11 Metal5 shorts, then no progress

What it decided
---------------

The antenna stall is the one that run 015's router antenna round after
detailed routing had: the reroute of a few long nets stops at a few dozen
markers and takes a quarter of an hour a pass. Both times trunk nets under
the clock's non-default rule were among the nets routed anew. Scratch
sessions on run 015's routed database with the same script had cleared 111
antenna nets to 5 with 0 markers in 14 minutes at six threads, on an input
where fewer trunk nets were touched.

The chain was changed at commit e6763cb so that it ends in bounded time
with a clean routed database in every case:

- an antenna session adds no diode on a net under the trunk rule (those nets
  stay for the sign-off antenna check);
- its router runs at most eight passes;
- if markers remain, its output is discarded and its clean input goes on
  unchanged, with a ``.passed_on`` note beside the output, and the second
  session is not run, since it would repeat the first.

The good databases of run 016 up to the slow-final session (clean routing,
126 antenna nets) were lost with the machine, so the next run starts from a
clean checkout again (run 017).
