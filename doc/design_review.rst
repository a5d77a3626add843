Design review
=============

The plan was reviewed against the requirements before design work, and each
fault below was shown with a case that fails. Rows R1 to R10 come from that
review, and rows S1 to S4 from a second review of the window, directory and
BIST after the plan had changed. Rows E1 to E5 come from a review of ECO 1
(release 1.1, the SRAMs in test mode) against the requirements and the plan,
and rows F1 to F6 from a review of ECO 2 (release 1.2: cut-short copies, the
first number after a reset and the release ID) against the requirements and
the changed plan.
The plan and the interface hold each fix.

The last column names the bench runs (``+test=NAME``), models and flow runs
(``runs/NNN``) that cover each case. Every bench run named here passes on the
RTL under ``signoff run --only bench``. A check marked not run exists in the
plan but has no result yet, because it needs the routed chip.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The close on 32 pairs at quality 3 fired at the 32nd kept header,
       because keeping is decided at the header. With clean aligned tracks
       the 16 pairs of the second round were cancelled with about 39 us of
       payload still to come, and half of each clean sub data set reached the
       host as erasures.
     - serious
     - Directory entries have a complete state, set when the owner's status
       word passes its ownership check. The close needs 32 pairs complete at
       quality 3.
     - ``+test=aligned``
   * - R2
     - The drain waited only for the bank queues. With aligned tracks the last
       16 status events (128 row writes) and the close's all-ones rows were
       still pending when the track rule closed the slot, and the drain read
       row 8p before its write. A missing pair's first word went out with the
       flags left by the slot's previous sub data set.
     - serious
     - The erasure mapper reports pending work for each slot, and the drain
       starts only when there is none.
     - ``+test=aligned``, with pairs 0 and 3 missing, a close by the track
       rule and other flags left in the slot
   * - R3
     - A failed CRC on a track's first header of the next sub data set delayed
       the track rule by a pair time (39.2 us), and a dead track in the mask
       stopped it. The drain then overlapped the sub data set after next,
       whose first 16 headers were dropped as overruns. This happens in most
       sub data sets of the peak workload.
     - serious
     - A close timer starts at the first kept header of a newer sub data set
       (``CLOSE_TIMER``, 1,100 cycles by default). Any header that passes its
       CRC counts for the track rule, kept or not.
     - ``+test=aligned`` with a failed first header and a dead track, and
       ``+test=workload`` with ``pairs_lost`` at 0
   * - R4
     - With ``hst_ready`` captured in a register, the chip loaded the next
       beat at the edge where the host dropped ready, and a beat was lost.
       Waiting for the captured ready instead halved the drain rate, and the
       slots overran.
     - serious
     - ``hst_ready`` drives the enables of the ``host_clk`` boundary
       registers straight from its pad, with about 1 ns of slack.
     - ``+test=host`` with ready dropped on single beats and on the
       ``hst_last`` beat; host port budgets in every mode in the placed
       timing of runs/006 to runs/009 (routed timing not run)
   * - R5
     - Framing by word count never recovered. One wrong ``lnk_track`` word
       shifted two tracks for good, and a reset of one domain in mid-traffic
       restarted the contexts on words in the middle of a pair. A FIFO reset
       on one side replayed stale entries.
     - serious
     - Contexts hunt for marker, track and header CRC after a reset, a failed
       header or an inconsistent status word, and cancel the pair in
       progress. Either reset clears both FIFO pointers, and the core side
       reads empty until the link side is out of reset.
     - ``+test=resets``, each reset alone in mid-traffic with an access in
       the first cycle after, and a corrupted ``lnk_track`` word
   * - R6
     - A drained slot waited for one sub data set number. A host that held
       ready low for more than about 52 us, or a tape skip, left both slots
       waiting for numbers that would not come, and the chip hung.
     - serious
     - The window compares numbers modulo 2^16 and opens a free slot for a
       newer number. A header two or more ahead closes the open slots, and
       the skipped numbers are counted.
     - The Murphi message model (progress from every state), ``+test=host``
       with 1 ms of ready low, ``+test=window`` with a jump and a wrap from
       0xFFFF to 0
   * - R7
     - ``spi_miso`` launched on the falling ``spi_sclk`` edge had half a
       cycle (25 ns) against a 20 ns output budget, which left 5 ns for the
       clock pad, clock to output and the output pad into 10 pF. This missed
       at the slow corner.
     - serious
     - ``spi_miso`` changes on the rising edge, one edge after the master
       samples it, which gives a whole 50 ns cycle.
     - ``+test=spi_bist``; the routed timing of ``spi_miso`` in the ``func``
       and ``bist`` modes is not run
   * - R8
     - A BIST start over SPI landed while the drain and queues used the
       macros, broke the datasheet's rule around ``A_BIST_EN``, and left
       zeros that the host would accept as a sub data set. One 9-bit counter
       also read the 256-row bitmaps twice per element and failed good
       macros.
     - moderate
     - BIST starts only with the datapath and the link receiver in reset, and
       the datapath stays in reset until software releases it. ``A_BIST_EN``
       switches with the memory enables low around it. Each macro size has
       its own address range, and both clock pins share one net.
     - ``+test=spi_bist`` on the RTL, with a start during traffic; the run on
       the final netlist is not run
   * - R9
     - Stack S with ``u_emap0`` and two pin channels was about 1,015 um tall
       against a 970 um notch side. Its channels opened only west, so its 685
       bus wires ran up to 2.4 mm round the west strip to the inner corner.
     - moderate
     - Both bitmaps sit near the drain, a corridor of about 150 um separates
       stack S from the notch, and the outline is derived from the stack
       heights and west pads as well as from the utilization.
     - runs/003 to runs/005 (congestion and layout picture, which moved
       stack S against the west edge), runs/007, and the floorplan check in
       CI
   * - R10
     - Nine cycles from the status word to the eighth bitmap write left one
       register stage for the context lookup, ownership check and pattern
       choice. Any further register, including one for the macro's input
       hold of about 1 ns, made it ten.
     - moderate
     - One stage from the FIFO to the event queue, a bypass when the queue is
       empty, and the SRAM hold met with delay cells.
     - Assertions in ``dsa_front`` and ``dsa_emap``, checked in every bench
       run
   * - S1
     - A late rewritten copy of a sub data set that had already closed opened
       it again, and the slot it took blocked the next sub data set.
     - serious
     - A slot opens only for a number newer than the last opened since reset
       or ``CTRL.RESTART``. Later copies of closed sets are dropped as late.
     - ``+test=window`` (a late copy must not reopen its set),
       ``+test=case_window`` (in release 1.2 a part of ``+test=cases``),
       and the Murphi message model
   * - S2
     - Hunting through payload accepts a false header about every 7 minutes
       at the peak workload. About 20 M words/s are hunted, a random word
       passes marker, track, CRC and format with a probability of 2^-32, and
       half of the false numbers lie ahead. Such a header could move the
       window far ahead and lose seconds of data.
     - serious
     - Window rule 4. A hunted header two or more ahead needs a header of a
       second track with the same number.
     - ``+test=window`` with a false header in payload after a failed
       header, first unconfirmed and then confirmed by a second track
   * - S3
     - A rewrite that had not finished when its slot closed destroyed a
       complete, good copy of the pair, which reached the host as erasures.
     - serious
     - A cancelled copy restores the state and flags of the complete copy
       that it replaced.
     - ``+test=dupes`` and ``+test=revert`` (a cut rewrite and two rewrites
       in a row on all 64 entries), and the Murphi message model
   * - S4
     - BIST of the ten macros in parallel made about 13 times the workload's
       SRAM activity, outside what the power grid is signed off for.
     - moderate
     - BIST tests one macro at a time, in 46,080 cycles of March C-.
     - ``+test=spi_bist`` (BUSY for about 46,400 cycles, which only a serial
       test gives); a static IR run in the ``bist`` mode is not run
   * - E1
     - Sign-off's equivalence holds ``scan_en`` and ``test_mode`` at 0, where
       each new gate passes its old signal, so an ECO that missed a macro pin
       or gated ``A_BIST_EN`` with the wrong test pin would pass it.
     - serious
     - Assertions at the macro pins in the patched wrappers, a scan test with
       the macros busy in the ``spi_bist`` run, and a check of every macro's
       three pins at each edge of the scan flush of the final netlist.
     - ``+test=spi_bist`` (fails with release 1.0's logic at the pins, a
       fault of the ECO configuration); ``scripts/scan_shift_sim.py
       --macro-pins`` (passes on run 022's ECO database, fails on release
       1.0's with 15,152 edges)
   * - E2
     - ``rst_n`` falling during a BIST access clears ``bist_en`` and the BIST
       memory enable together, so ``A_BIST_EN`` falls with an enable high, in
       any mode, as in release 1.0.
     - minor
     - None: the macro under test loses its contents, which BIST writes again
       before it reads them. The Production test manual states the case.
     - Not tested; the wrapper assertion is off while the reset is low
   * - E3
     - No sign-off mode times the path to ``A_BIST_EN``, which has no setup
       arc in the macros' views.
     - minor
     - The ECO's repair session reports its arrival at every macro.
     - ``runs/022`` (3.52 to 5.83 ns from the ``clk`` pad at the slow corner)
   * - E4
     - The ``scan_en`` gate on ``A_BIST_MEN`` has no effect on the macro, which
       ignores that pin while ``A_BIST_EN`` is 0.
     - minor
     - Kept, because the release's requirement names both enables, and it
       keeps the BIST port's enable quiet in shift.
     - ``scripts/scan_shift_sim.py --macro-pins``
   * - E5
     - "No SRAM current in shift" overstated it: the write and read enables
       still toggle with the chains, at up to 1.94 pJ a clock edge.
     - minor
     - The Production test manual gives the figure.
     - None
   * - F1
     - A rewrite that lost words makes its first write in the cycle in which
       ``CTRL.LINK_RESET`` takes effect, and nothing said whether the link
       reset's cancel sees the write's mark. Restoring the saved copy there
       would put good flags over the misaligned word.
     - moderate
     - The plan states that P1 takes no word while ``link_down`` is high and
       that the cancel comes a cycle after ``link_down`` rises, so a write
       made before the link reset is marked before its cancel. The interface
       gives the outcome of a write meeting a cancel.
     - ``+test=dupes`` (a cut-short copy by a link reset after lost words),
       ``+test=first_write`` (a link reset, a flush, the close timer and the
       track rule swept over the core cycles of a rewrite's first write)
   * - F2
     - The models' record and counterexample 1 still described release 1.1:
       two chained rewrites that have both written would restore the first
       complete copy, and the message model excluded a lost-word copy cut
       short by a close or a link reset.
     - moderate
     - The models gain the cut-short rule under its own setting, and the
       record splits case 1 into rewrites cut before and after their first
       write.
     - ``make model`` (Protocol models); ``+test=revert`` (chained rewrites
       with and without a first write, cut points at 0, 3, 4 and 100
       payload words)
   * - F3
     - ``CTRL.RESTART`` leaves open slots open, so after a wrong number a
       restart alone leaves the wrong slot open and the next sub data sets
       find no free slot.
     - moderate
     - No logic change. The interface states that ``RESTART`` keeps open
       slots open and that software writes ``FLUSH`` and ``RESTART`` in one
       write to recover the window.
     - ``+test=window`` restarts and opens across the wrap; the slot left
       open by a restart alone is not tested
   * - F4
     - The plan said the track rule never cuts a copy short, which is false
       for a track outside ``TRACK_MASK``.
     - minor
     - The plan's sentence is corrected.
     - None
   * - F5
     - "Named N since" in window rules 2 and 4 had no reference point, and
       two readings differ in ``CNT_UNCONFIRMED`` and in the pairs kept.
     - minor
     - Rules 2 and 4 name the remembered number and its track.
     - ``+test=window`` (model case 5, a header in frame), ``+test=resets``
       (the first number after each reset)
   * - F6
     - A header in the cycle in which ``CTRL.RESTART`` takes effect had no
       stated outcome, nor did ``STATUS`` after a restart.
     - minor
     - The interface gives both.
     - Not tested
