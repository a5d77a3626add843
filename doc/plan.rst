Plan
====

krems-DSA is the read data-set assembler and erasure mapper of a 16-track
linear tape drive. It is one flat chip in IHP SG13G2 with a pad ring, clocked
at 117.6 MHz, with eight 512x64 set-buffer banks and two 256x64 erasure
bitmaps. The ports, registers and the rules that verification needs are in
the interface document. This plan gives the structure behind them and derives
the sizes and margins that the structure must meet.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``dsa_chip``
     - top
     - Pad ring and ``dsa_core``
   * - ``dsa_core``
     - ``u_core``
     - Clocking, resets and the units below
   * - ``dsa_clock_reset``
     - ``u_clock_reset``
     - Test-mode clock multiplexers, host clock divider, reset synchronizers
   * - ``dsa_link_rx``
     - ``u_link_rx``
     - Link capture on ``link_clk``, FIFO write side
   * - ``dsa_link_fifo``
     - ``u_link_fifo``
     - 16-entry asynchronous FIFO with Gray pointers, output register
   * - ``dsa_front``
     - ``u_front``
     - Track contexts (``dsa_track_ctx``), pair directory (``dsa_pair_dir``),
       window and close (``dsa_window``)
   * - ``dsa_back``
     - ``u_back``
     - Address mapper (``dsa_addr_map``), bank queues (``dsa_bank_queue``),
       set-buffer banks (``dsa_sram_bank`` as ``u_bank0`` to ``u_bank7``),
       erasure mapper (``dsa_emap``), bitmaps (``dsa_sram_emap`` as
       ``u_emap0`` and ``u_emap1``), drain (``dsa_drain``) and host interface
       (``dsa_host_if``)
   * - ``dsa_spi``
     - ``u_spi``
     - SPI shift logic on ``spi_clk``
   * - ``dsa_regs``
     - ``u_regs``
     - Register file, counters and interrupt on ``core_clk``
   * - ``dsa_bist``
     - ``u_bist``
     - March C- controller

Wrappers hold every cell that the tools must not restructure:
``dsa_clock_gate`` (``sg13g2_slgcp_1``), ``dsa_clock_mux`` (``sg13g2_mux2_2``),
``dsa_sync`` (two ``sg13g2_dfrbp_1``), ``dsa_reset_sync``, ``dsa_sram_bank``
and ``dsa_sram_emap``. The macro inside a memory wrapper is ``u_macro``.

Core pipeline
-------------

Everything after the link FIFO runs on ``core_clk`` and handles at most one
link word a cycle. Edge E0 is the ``core_clk`` edge that loads a word into the
FIFO output register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - F
     - E0
     - FIFO output register: track and word
   * - P1
     - E1
     - Context lookup and update, header check on the last four words,
       ownership check of payload and status words, erasure pattern choice.
       Registers the payload write, the status event and the header candidate
   * - P2
     - E2
     - Window decision and directory read-modify-write for headers
   * - M
     - E2
     - Address mapper register, beside P2
   * - Q
     - E3 on
     - Bank queue, then the bank
   * - V
     - E2 to E9
     - Erasure row writes, with the event queue bypassed when empty

P1 reads the directory for ownership. In the cycle where P2 writes an entry,
P1 sees the written value (a bypass on the entry index), so a status word that
follows a replacing header, from the old owner, fails its ownership check.
Where both stages would write one entry in one cycle, only the P2 write
happens, and P2 writes an entry only for a kept header, so a dropped duplicate
never overwrites a completion made by P1 in the same cycle. Ownership is
checked when the fourth link word of a payload group completes the 64-bit
write, at least four words after the header, so the accept decision is
already held in the context and needs no bypass. The slot state has a bypass
of the same kind: a header in P2 that closes a slot (window rule 5 or the
track rule) also fails the ownership check of the word in P1 in that cycle,
because the window's slot state changes only at the edge. The refused copy
keeps its context's kept bit, so it is cancelled and counted at that edge
with the slot's other copies. The closes of decision 11 (flush, timer and a
full slot) have no bypass. No other bypass exists, and no stage is skipped.

A payload write that passes its ownership check also marks its directory
entry as written. The mark is registered beside the payload write and reaches
the entry in the next cycle, from registers, because the ownership result
comes late in P1 and a decode of it into the 64 entries' clock gate enables
would lie on the directory's longest path. An entry that holds a saved
complete copy drops it at the mark, so that a later cancel by a close or a
link reset leaves the pair missing. A header that replaces the copy, or a
cancel, in the cycle of the mark sees the copy as written, and so does the
close mask that the window takes in that cycle. A close or a link
reset can cancel the copy no earlier than that cycle. The slot is open at
the write, and a slot that closes in that cycle cancels its copies a cycle
later. P1 takes no word while ``link_down`` is high, and the link reset's
cancel (``link_down_late``) comes a cycle after ``link_down`` rises, so a
write in the last cycle before a link reset is marked before the cancel.

Two rules meet the requirement that no good flag covers a word that a
cut-short copy wrote: leaving the pair missing, or restoring the
saved copy and marking as erasures only the bitmap bytes of the words that
the cut copy wrote. The second keeps up to 59 of the saved copy's 60 words,
but it needs a count of written words in every entry (64 x 6 flip-flops) and
byte-masked bitmap writes at close, against the close rows' one constant
pattern. The first was chosen. It costs the C2 decoder nothing in the C2
codewords that the cut copy's written words reach, where both rules give the
pair's symbol as an erasure, and one erasure in each of the others, where a
pair's symbol was good. A cut-short rewrite needs a close by the timer, a
flush, window rule 5 or a link reset inside the 237 link words between its
first write (word 7 of the pair) and its status word. The track rule never
gives one on a track in ``TRACK_MASK``, since a track's next header follows
its own status word, but it cuts a copy of a track outside the mask. A copy
cancelled before its first write still restores the saved copy, because
nothing of the saved copy has been overwritten.

The drain of a slot starts only when no write for that slot remains anywhere
after P1: the payload write and status event registers, the mapper register
and skid stage, the bank queues, the event queue, the erasure rows in progress
and the close rows.

Without contention the eighth bitmap row of a status word's pair is written at
E9, and the last payload word of a pair reaches its bank by E9. The register
at P1 holds the event at E1, and the erasure mapper drives the bitmap from it
at once. An assertion in ``dsa_front`` checks that every status word leaves
P1 one cycle after F, and one in ``dsa_emap`` that an event taken from an
empty queue has its eighth write seven cycles after the first.

The pipeline stalls as a whole when the mapper cannot take a write or the
erasure mapper an event. Both ready signals come from registers, with a skid
stage in the mapper, so no combinational path runs from a queue back to the
FIFO.

Unit interfaces
---------------

All on ``core_clk``, reset by the core datapath reset ``dp_rst_n``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - FIFO
     - front
     - ``in_valid``, ``in_track[3:0]``, ``in_data[15:0]``, with ``in_ready``
       back
   * - front
     - back
     - Payload write ``wr_valid``, ``wr_slot``, ``wr_pair[4:0]``,
       ``wr_word[5:0]``, ``wr_data[63:0]`` (link byte j in bits
       [63-8j:56-8j]), with ``wr_ready`` back
   * - front
     - back
     - Status event ``ev_valid``, ``ev_slot``, ``ev_pair[4:0]``,
       ``ev_pattern[1:0]`` (0 none, 1 codeword 0, 2 codeword 1, 3 all ones),
       with ``ev_ready`` back
   * - front
     - back
     - Close ``close_valid``, ``close_slot``, ``close_mask[31:0]`` (pairs
       that get all-ones rows), with ``close_ready`` back
   * - front
     - back
     - ``drain_valid`` and ``drain_slot`` name the oldest closed slot
   * - back
     - front
     - ``drain_active`` is high while that slot is drained, and
       ``drain_done`` pulses for one cycle when its last beat has left the
       chip
   * - core
     - front
     - ``link_down`` is high while the link side is in reset. Every context
       hunts and every receiving entry is cancelled while it is high
   * - regs
     - front
     - ``cfg_track_mask[15:0]``, ``cfg_format[7:0]``,
       ``cfg_close_timer[15:0]``, ``cmd_flush``, ``cmd_restart`` (pulses),
       ``dir_index[5:0]``
   * - front
     - regs
     - ``dir_entry[10:0]``, ``slot_state[3:0]``, ``slot_number0[15:0]``,
       ``slot_number1[15:0]``, ``opened_valid``, ``last_opened[15:0]``, and
       one-cycle count strobes ``cnt_framing``, ``cnt_crc``, ``cnt_format``,
       ``cnt_late``, ``cnt_overrun``, ``cnt_unconfirmed``, ``cnt_duplicate``,
       ``cnt_replaced``, ``cnt_status``, ``cnt_cancelled``, ``cnt_hunt``,
       and ``cnt_skipped`` with ``skipped_amount[15:0]``
   * - back
     - regs
     - ``cnt_sds``, a one-cycle strobe when a sub data set has drained
   * - bist
     - back
     - ``bist_en``, ``bist_sel[3:0]`` (0 to 7 banks, 8 and 9 bitmaps),
       ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
       ``bist_background`` (0 or 1, copied to all 64 bits)
   * - back
     - bist
     - ``bist_rdata[63:0]``, the registered read data of the macro under
       test, one cycle after its read
   * - core
     - front, back
     - ``scan_en`` to the clock gates' test enables
   * - core
     - back
     - ``test_mode`` to the memory wrappers (release 1.1)

The set-buffer wrapper registers the macro's read data in the cycle after a
read and holds zero otherwise, so the drain and the BIST OR the eight banks'
outputs. ``A_DLY`` is tied high, ``A_BM`` to all ones, and ``A_CLK`` and
``A_BIST_CLK`` share one clock net in the wrapper.
Since release 1.1 both memory wrappers hold ``A_MEN`` and ``A_BIST_MEN`` low
while ``scan_en`` is 1, and ``A_BIST_EN`` low while ``test_mode`` is 1, so that
scan shift never accesses a macro and ``A_BIST_EN`` cannot change under a
memory enable in test mode (section Test). The gates were added by an ECO on
the layout of release 1.0.

Budgets
-------

Figures marked as estimates come from the kit's slow-corner Liberty files and
rough wire lengths. The runs named with them replace them.

Link and set buffer
~~~~~~~~~~~~~~~~~~~

The link carries one word every 10 ns, so 100 M words/s are shared by the 16
tracks. A pair is 245 words, and its 480 payload bytes make 60 set-buffer words
of 64 bits. The core clock gives 117.6 cycles for each 100 link words, and
the 17.6% of spare cycles clear any stall.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Pair on one track at the full link rate
     - 39.2 us
     - 16 x 245 x 10 ns
   * - Sub data set at the full link rate
     - 78.4 us
     - 32 x 245 x 10 ns
   * - Sub data set with every pair rewritten
     - 156.8 us
     - 64 x 245 x 10 ns
   * - Set-buffer writes during payload
     - one per 4.7 core cycles
     - one write per four link words, 40 ns / 8.503 ns
   * - Write burst when all tracks align
     - 16 writes in 19 core cycles
     - all tracks complete a word in the same 16 link cycles (160 ns)
   * - Drain
     - one word per 4 core cycles
     - two beats on ``host_clk`` (2 x 17.006 ns)
   * - Drain of a sub data set
     - 65.3 us
     - 1920 x 4 x 8.503 ns

Drain and close timer
~~~~~~~~~~~~~~~~~~~~~

Sub data sets take the two slots in turn. The slot of sub data set n must be
free again before the first header of n + 2, which at the full link rate
without rewrites arrives 78.4 us after the first header of n + 1. In that time
n must close, finish its erasure writes and drain. The drain takes 65.3 us, so
the close and the erasure writes must end within 13.1 us of the start of
n + 1. This is the skew between tracks that the drain tolerates. With every
pair rewritten a sub data set lasts 156.8 us and the margin is far larger, so
the case without rewrites sizes the timer.

With aligned tracks the track rule closes n within about 1 us of the start of
n + 1. Where the tracks are skewed, or a track in the mask is dead or loses its
first header, the close timer closes n instead:

.. list-table::
   :header-rows: 1

   * - Step after the first kept header of n + 1
     - Time
   * - Close timer at its default of 1,100 cycles
     - 9.35 us
   * - Erasure writes still due, at most 128 event rows and 256 close rows
     - 3.27 us
   * - Drain
     - 65.30 us
   * - Total
     - 77.92 us
   * - First header of n + 2
     - 78.40 us
   * - Margin
     - 0.48 us (56 core cycles)

The timer thus bounds the skew that the full link rate tolerates at 9.4 us,
about a quarter of a pair time. A track that lags further loses the end of its
last pair of n, which reaches the host flagged as erasures, rather than the
next sub data set losing its first headers as overruns. A ``CLOSE_TIMER``
above about 1,150 cycles gives up the margin at the full link rate. The margin
also assumes that ``hst_ready`` stays high. A drain at 4.04 cycles a word, the
limit of the ``drain_cycles_per_word`` goal, would take 0.66 us longer and
overrun in this case.

Link FIFO
~~~~~~~~~

The FIFO passes Gray-coded pointers through two-flop synchronizers, so part of
its depth is taken up by the synchronization itself (estimates):

.. list-table::
   :header-rows: 1

   * - Share of the 16 entries
     - Entries
   * - Words in flight in steady flow (write pointer synchronized to
       ``core_clk``, then the output register)
     - about 3
   * - Entries that the write side still sees as used (read pointer
       synchronized to ``link_clk``)
     - about 3
   * - Left for a stall
     - about 10

A stall fills the FIFO by 0.85 words per core cycle, so about 11 stalled
cycles can pass without loss. The longest stall in the plan comes from a full
bank queue whose bank is being read by the drain. The read goes first, so the
write waits one cycle, and the registered ready adds at most one more. Two
stalled cycles add fewer than two words, and the spare rate clears them within
about 13 cycles, well before the drain reads that bank again 32 cycles later.
The event queue does not stall at the full link rate, because its 16 entries
hold the largest burst of status words (one from each track) and a track
sends one status word per 245 of its words. A depth of 8 would leave about two
words for a stall, and the Gray pointers need a power of two, so 16 is
planned. ``CNT_FIFO_OVERFLOW`` counts any loss in the bench runs.

Bank queues
~~~~~~~~~~~

The mapper sends at most one write a cycle, and a bank takes one write a cycle
except in the cycle in 32 when the drain reads it. A queue therefore grows by
at most one entry in 32 cycles, and it empties in any cycle in which its bank
gets no new write. When all tracks write into one bank, the writes come at
most 16 in 19 cycles, which leaves three free cycles in each burst for the
drain read and the queue. One entry is enough for the rate. The second takes
the write that is in flight while the registered ready falls, so that a drain
read does not stall the pipeline. A depth of 2 is planned, and 1 to 4 are
accepted. Each entry costs about 600 flip-flops over the eight queues, so the
first synthesis sets the depth from the area, and ``+test=onebank`` measures
the rate with all tracks in one bank.

Latency from the FIFO to the set buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair must be in the set buffer within nine core cycles of its status word
leaving the FIFO. The erasure rows are the long path:

.. list-table::
   :header-rows: 1

   * - Edge
     - Status word
   * - E0
     - Loaded into the FIFO output register
   * - E1
     - P1 has checked the owner and the status and registers the event
   * - E2
     - First bitmap row (8p) written, with the empty event queue bypassed
   * - E3 to E9
     - Rows 8p + 1 to 8p + 7, the eighth at E9

No cycle is spare. Any further register, including one for the macro's input
hold of up to about 1 ns at the slow corner, would make it ten, so the hold is
met with delay cells. The last payload word of the pair leaves the FIFO at
least one cycle before the status word. It is in its bank queue by E2 and has
until E9 for the queue and a drain read.

Host port
~~~~~~~~~

The boundary registers are clocked by ``host_clk``, and ``hst_ready`` goes from
its pad straight into their enables. The host returns ``hst_ready`` up to 8 ns
after the forwarded ``hst_clk`` edge at the pins, and the registers must see it
before the next ``host_clk`` edge. Taken from the divider's output edge, with
the common clock path removed, the path is (estimates, slow corner):

.. list-table::
   :header-rows: 1

   * - Term
     - Time
   * - Divider output to the ``hst_clk`` pad
     - 0.5 ns
   * - ``hst_clk`` pad (16 mA) into 10 pF
     - 4.3 ns
   * - Host response
     - 8.0 ns
   * - ``hst_ready`` input pad
     - 0.9 ns
   * - Ready net along the bus to 38 enables
     - 2.5 ns
   * - 5% derate on the on-chip part
     - 0.4 ns
   * - Arrival
     - 16.6 ns
   * - Next edge at the boundary registers (17.006 ns and about 1 ns of
       tree), less setup and 0.25 ns uncertainty
     - 17.5 ns
   * - Slack
     - about 0.9 ns

The 2.5 ns term assumes that the registers sit beside their own pads, with
``hst_ready`` beside ``hst_clk`` in the middle of the bus. The outputs have
several nanoseconds to spare, so the registers may be grouped nearer
``hst_ready`` if placement shows less slack. A 30 mA pad changes the clock pad
term by less than 0.2 ns. A registered copy of ``hst_ready`` is not an option,
because it either loses a beat or halves the drain rate. The port budget check
in each mode gives the real figure.

SPI output
~~~~~~~~~~

``spi_miso`` changes on the rising ``spi_sclk`` edge after the one at which
the master sampled the previous bit, so it has a whole 50 ns cycle. A launch on
the falling edge would leave half a cycle. Estimates at the slow corner:

.. list-table::
   :header-rows: 1

   * - Term
     - Rising-edge launch
     - Falling-edge launch
   * - Launch to the master's sampling edge
     - 50.0 ns
     - 25.0 ns
   * - Output budget and uncertainty
     - 20.25 ns
     - 20.25 ns
   * - Left for the chip
     - 29.75 ns
     - 4.75 ns
   * - Clock pad, clock multiplexer and tree
     - 2.0 ns
     - 2.0 ns
   * - Clock to output and wire to the pad
     - 0.9 ns
     - 0.9 ns
   * - ``spi_miso`` pad (4 mA) into 10 pF
     - 8.6 ns
     - 8.6 ns
   * - Slack
     - 18.3 ns
     - -6.8 ns

The 4 mA pads of ``spi_miso`` and ``irq`` are loaded far above their Liberty
limit of 0.66 pF, as the host output pads are above theirs, so their pad pins
are listed as macro pins with the board load in the same way.

Cell estimate
~~~~~~~~~~~~~

Before synthesis, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
   * - Link receiver and FIFO
     - 420
     - 900
   * - Track contexts
     - 1,100
     - 2,600
   * - Pair directory
     - 1,000
     - 3,400
   * - Window and close
     - 150
     - 800
   * - Address mapper and skid stage
     - 160
     - 500
   * - Bank queues, depth 2
     - 1,170
     - 2,500
   * - Memory wrappers and read data OR
     - 660
     - 1,700
   * - Erasure mapper
     - 220
     - 600
   * - Drain, output FIFO and host interface
     - 380
     - 900
   * - SPI and registers
     - 430
     - 2,100
   * - BIST
     - 60
     - 400
   * - Clocking and resets
     - 20
     - 50
   * - Hold delay cells at the macro inputs
     - 
     - 1,200
   * - Total
     - about 5,800
     - about 17,700

This is well under the 31,000 cells of the requirements, before clock tree
buffers and timing repair. The BIST is small because one macro is tested at a
time and one comparator serves all ten. The first synthesis gives the real
count and sets the queue depth.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation to ``core_clk``
     - In test mode
   * - ``core_clk``
     - ``clk`` pad
     - 8.503 ns, 40 ns in scan shift
     - 
     - ``clk``
   * - ``link_clk``
     - ``lnk_clk`` pad, through a clock multiplexer
     - 10.0 ns
     - Asynchronous
     - ``clk``
   * - ``spi_clk``
     - ``spi_sclk`` pad, through a clock multiplexer
     - 50 ns or more
     - Asynchronous
     - ``clk``
   * - ``host_clk``
     - Divider flip-flop on ``core_clk``, through a clock multiplexer, and
       forwarded on ``hst_clk``
     - 17.006 ns
     - Synchronous, rising on every second rising edge
     - ``clk`` in shift, ``clk`` divided by two in capture

The three multiplexers are ``dsa_clock_mux`` instances in ``dsa_clock_reset``.
The link and SPI multiplexers are selected by ``test_mode``, the host
multiplexer by ``test_mode`` and ``scan_en`` together. In shift every
flip-flop runs on ``clk``, so the chains shift at one rate. In capture the
host flip-flops keep the divided clock, which has a fixed phase to ``clk``, so
capture has no asynchronous crossing and the host ports are tested at their
own 17.006 ns period.

Paths between ``core_clk`` and ``host_clk`` are timed as ordinary synchronous
paths and have no synchronizer. The crossings to and from ``link_clk`` and
``spi_clk`` are the link FIFO (Gray pointers through ``dsa_sync``), the FIFO
overflow event (a toggle through ``dsa_sync``) and the SPI write and read
handshakes (toggles through ``dsa_sync``, with the data held stable until the
other side has taken it). The constraints bound each crossing with a maximum
delay instead of cutting it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enable register = 0
     - All four
   * - ``bist``
     - As ``func``, BIST enable register = 1
     - All four
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` at 40 ns on all flip-flops
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``clk`` at 8.503 ns on all flip-flops

The resets are asserted asynchronously. All but the SPI reset are released
through a ``dsa_reset_sync`` on the clock of the logic that they reset. In
test mode the synchronizers pass ``rst_n`` straight through, so the tester
controls the resets from the pad. The request for ``dp_rst_n`` from
``CTRL.CORE_RESET`` or a running BIST is registered only at the core edges
where ``host_clk`` rises, because ``dp_rst_n`` clears the host boundary
registers at once and the host outputs may change only after a rising
``hst_clk`` edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
     - Resets
   * - Core register reset
     - ``rst_n``
     - ``core_clk``
     - ``dsa_regs``, ``dsa_bist`` and the host clock divider
   * - ``dp_rst_n``
     - ``rst_n``, ``CTRL.CORE_RESET`` or a running BIST
     - ``core_clk``
     - Front, back (with the host boundary registers) and the FIFO read side
   * - Link reset
     - ``rst_n``, ``CTRL.LINK_RESET`` or the datapath reset
     - ``link_clk``
     - Link receiver and the FIFO write side
   * - SPI reset
     - ``spi_cs_n`` high, or ``rst_n`` in test mode
     - ``spi_cs_n`` falling, before the first rising ``spi_sclk`` edge
     - SPI bit counter and shift register

The link reset also holds ``link_down`` high and the FIFO read side empty
through a synchronized copy, so a reset of either side clears both pointers.
The effect of each reset at the ports is given in the interface (section
Clocks and resets).

Test
----

The chip has full scan with eight balanced chains. ``lnk_data[7:0]`` are the
scan inputs, and ``hst_data[7:0]`` carry the scan outputs through
``dsa_scan_mux`` cells selected by ``test_mode``. The kit's scan flip-flops
with asynchronous reset (``sg13g2_sdfrbp``) replace the flip-flops. With about
5,800 flip-flops (estimate) a chain holds about 725, and a load at 25 MHz
takes about 29 us. ``scan_en`` opens the clock gates through their test
enables.

Capture runs at the functional clock, 117.6 MHz on all flip-flops, as the
production test program requires. A path that the ``func`` or ``bist``
constraints bound loosely, such as a crossing, is then an ordinary path at
8.503 ns. Between registers the ``capture`` constraints hold no exception.
Their exceptions are at pins that the tester holds or does not strobe in
capture (``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq`` and ``rst_n``), and
the Production test manual lists each with its mask. Every exception in the
other modes must end on a scan flip-flop so that the test program can mask
that endpoint where the path does not meet the capture clock. An exception
that ends on a macro pin or a non-scan cell cannot be masked, and it would
fail good parts at the tester or hide a fault. Masking at the endpoints of
exception paths, and its cost in lost observability, is described in
"Improved handling of timing-exception paths in at-speed test" (Electronic
Test, 2011, no. 11, sections 2 and 3).

The macros are outside the chains. Since release 1.1, an ECO on the layout of
release 1.0, the memory wrappers gate the macro enables with ``scan_en`` and
``A_BIST_EN`` with ``test_mode``. No macro is then accessed in shift,
``A_BIST_EN`` stays at 0 through the scan test so that the datasheet rule on
its changes (below) holds in every mode, save a reset that falls during a BIST
access, and a capture pulse reaches a macro only through its functional
port. The registers beside each macro capture
unknown data in capture, so the test program masks them.

Memory BIST runs March C- through the BIST ports of one macro at a time,
``u_bank0`` to ``u_bank7`` and then ``u_emap0`` and ``u_emap1``, at 117.6 MHz.
It takes 10 operations a row, so 46,080 cycles (392 us) of March C- in all,
plus a few cycles around each change of ``A_BIST_EN``, which needs the memory
enables low in the cycle before and after. The controller reports the exact
count.

One macro at a time keeps the chip's SRAM activity within a few times that
of the workload, but not the activity of the macro under test. The bench's
workload run (run 014) accesses a set-buffer macro in 2.4% of cycles and a
bitmap in 5.1%, 0.29 accesses a cycle over all ten, while BIST makes one
access a cycle on one macro: 3.4 times the workload's total, and 42 times a
set-buffer macro's own. At the typical Liberty's access energies that is
about 7.3 mA in the macro under test (estimate). The workload's IR and
electromigration sign-off therefore does not bound the straps and vias of
that macro during BIST, and no static IR run in the ``bist`` mode has been
made (Integration notes, section Power grid).

Floorplan
---------

The die is 3214.56 x 2971.08 um with the pad ring, bond pads and seal ring
offset. The core is an L with a bounding box of 2454.24 x 2207.52 um (584
rows). The southeast notch, 990.72 x 1050.84 um, holds no cell, signal wire
or core strap, and is reserved for the next revision's temperature sensor
and bandgap.

The outline is derived from the routed cell area at RTL freeze. Run 014
routed 919,492 um² of standard cells beside 1,387,180 um² of macros, which
is 55.4% of the earlier L of 4,166,240 um² (2400 x 2169.72 um less the same
notch). At 53% those 2,306,673 um² need an L of 4,352,200 um². The core
grows by 54.24 um (113 sites) in width and 37.8 um (10 rows) in height,
which gives an L of 4,376,696 um² and 52.7% at run 014's cell area, with
room for the cells that the closure repairs add.

.. list-table::
   :header-rows: 1

   * - Area
     - Value
   * - L, without the notch
     - 4.38 mm²
   * - Notch
     - 1.04 mm², 19.2% of the bounding box
   * - Macros (eight 784.48 x 191.34 um, two 784.48 x 118.78 um)
     - 1.39 mm², 31.7% of the L
   * - Standard cells routed in run 014, without fill
     - 0.92 mm², 52.7% with the macros
   * - Die
     - 9.55 mm²

Utilization counts standard cells and macros over the L's own area. The
width was first set by the 31 north pads, and the notch was made 75 um
taller than the first sketch so that stack S gets 140 um pin channels
(runs/007). The added room goes where run 014's layout picture and
congestion map showed the bank buses and the drain crowding the inner
corner. The notch and stack N keep their size and move east with the
core's east edge, so that the corridor between stack S and the notch
widens from 615 to 669 um, and a 70 um gap opens between ``u_emap1`` and
stack N for the wires from the north arm to the corner. The added height
goes to stack N, whose two pin channels grow from 122 to 141 um, and to the
north arm above the corridor.

Spare cells
~~~~~~~~~~~

Release 1.2 adds spare cells for metal-only fixes of later releases. A group
of ten cells stands on each point of a 200 um grid over the core, where the
point lies at least 40 um from a macro and from the notch: two
``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_mux2_1``, one ``sg13g2_a21o_1``, one ``sg13g2_sdfrbpq_1`` and the
``sg13g2_tielo`` that holds their inputs. The flip-flop's clock, reset, scan
input and scan enable are tied low as well, so it carries no clock net and is
in no scan chain. Every spare is ``dont_touch``, has no load, and is named
``spare_cCC_rRR_KIND_N`` after its grid column and row, so that
``get_cells spare_*`` finds them all and ``get_cells spare_c03_r07_*`` one
group.

The grid follows from the two ECOs so far. ECO 1 put one gate beside each of
30 macro pins, three pins on each macro. Done as a metal-only fix, it would
have needed a NOR2 and an inverter for each pin, taken from the groups along
each 784 um macro, about four groups at 200 um, so two NOR2 and two inverters
a group are enough for it. ECO 2 replaces the next-state logic of the 64
directory entries (about 3,900 gates), which no spare set covers, but a fix of
one entry or of the window needs a few gates and one register where the logic
sits. At a 200 um pitch no standard cell lies more than 141 um from a group's
point, so a spare input adds at most about 280 um of wire (about 56 fF and
0.15 ns at the slow corner from a spare NAND2), which paths with 0.3 ns of
slack take. The grid gives 59 groups and 590 cells, 8,350 um² or 0.9% of the
standard-cell area of run 014. The groups are placed into free sites with
every cell of the release locked, after the ECO's own cells.

Macros
~~~~~~

- Stack S holds ``u_bank0`` to ``u_bank3`` in the west arm, against the west
  edge of the core, in R0 and MX in turn so that each pair of macros faces a
  shared 140 um pin channel. The 669 um between the stack and the notch form
  one corridor from the channel mouths to the inner corner. The first sketch
  left a 150 um corridor with logic on both sides of the stack, and global
  routing overflowed where nets from the upper channel crossed the macros
  (runs/003 to runs/005).
- Stack N holds ``u_bank4`` to ``u_bank7`` in the north arm above the notch,
  with 141 um channels opening west toward the inner corner.
- ``u_emap0`` and ``u_emap1`` lie side by side along the north edge with their
  pins down, toward the drain.

The track contexts, the directory, the mapper and the link receiver lie in
the corridor and the north arm around the inner corner, where the eight bank
buses meet, as the placer put them (runs/005, runs/009).

Pads
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Supply pads
     - Slots
   * - West
     - 22, ``lnk_*`` with ``lnk_clk`` in the middle
     - VDD, VSS, IOVDD, IOVSS
     - 26 of 27
   * - North
     - 27 of the host bus, with ``hst_clk`` and ``hst_ready`` in its middle
     - VDD, VSS, IOVDD, IOVSS
     - 31 of 31
   * - East
     - 13 of the host bus, above the notch
     - VDD, VSS, IOVDD, IOVSS
     - 17 of 27
   * - South
     - 9, SPI, ``irq``, ``rst_n``, ``test_mode``, ``scan_en`` and ``clk``
       nearest the notch
     - Two VDD, two VSS, IOVDD, IOVSS
     - 15 of 31

The south edge takes the fifth pair of core supply pads. The core supply pads
of the south and east edges sit beside the notch's corners, nearest the inner
corner, where current from both edges converges.
The IO supply pads of the east edge may sit beside the notch, since they feed
only the pad ring.

Power grid
~~~~~~~~~~

A core ring follows the L. TopMetal1 carries vertical and TopMetal2 horizontal
straps over the core outside the notch, Metal1 carries the rails in the
rows, and Metal5 straps cross each macro's Metal4 supply pins (``VDD``,
``VDDARRAY`` and ``VSS``). Signals use Metal1 to Metal5, and Metal5 crosses
the macros only where the straps leave tracks.

The ring has a VDD and a VSS side of 10 um on each layer, 6 um outside the
core. Its TopMetal1 sides are 3.0 um apart. Its TopMetal2 sides are 5.0 um
apart, since the kit's recommended rule TM2.bR asks 5.0 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um.

Antennas
~~~~~~~~

The kit's antenna limit is a cumulative ratio of 200 (technology LEF). An
SRAM's own wire from a pin to its gates takes up to 70 of it
(``ANTENNAMAXAREACAR`` in the macro LEFs), which ``check_antennas`` does not
count, and the kit's rule read strictly protects a gate on a layer only
with a diode or driver that the metal up to that layer joins to it. So
every SRAM input, and every cell input that an SRAM output drives, gets a
diode beside it at the clock tree stage (``flow/scripts/sram_antenna.tcl``),
and after the routed antenna stage ``flow/scripts/macro_antenna.tcl``
estimates each such gate on the routed wires with the macro's share added
and gives any gate at 150 or more a second diode at its pin and a new
route. ``scripts/check_kit_rules.py`` runs the strict reading of the kit's
antenna deck on the streamed layout of each release.

Clock
~~~~~

The ``clk`` pad sits on the south edge next to the notch. The tree builder
takes the core clock from the pad, with a buffer every 200 um (100 um gave
thirteen buffer levels and 3.9 ns of insertion in the first trial). Every net
of the tree from the pad that drives a clock buffer is trunk, which covers the
route to the inner corner and down to the buffers above the clock gates. After
the tree is built, ``flow/scripts/cts_trunk.tcl`` gives those nets a rule of
twice the width and twice the spacing on every routing layer. The builder
itself applies no rule, so that the trunk has exactly one.

Insertion must be at most 3.5 ns from the pad at the slow corner with the
5% derate. ``scripts/check_clock.py`` reads it from the routed database and
checks that every trunk net carries the rule and is routed at its width.

The divided host clock and the clock forwarded on ``hst_clk`` are generated
clocks of ``core_clk``. With the slow and fast libraries loaded in one
session, OpenSTA gives them the slow latency at the fast corner as well, so
timing repair after the tree runs one corner a session
(``flow/scripts/cts_repair.tcl``): setup and hold at the slow corner, hold at
the fast corner, and setup again at the slow corner without removing buffers.

This sketch is a starting point. An arrangement found better from placement
and congestion maps replaces it, with the reason in a run record.

Power
-----

The peak workload is ``+test=workload``, at the full link rate with every pair
rewritten once, a fifth of the copies failing their header CRC and the drain
running. Its simulation on the final netlist gives the activity, and the power
and IR drop runs give the figures. In run 010 the static drop at the workload
was 0.50% on VDD and 0.47% on VSS, fed at the five pads of each rail.

The static IR drop must stay within 2% of the supply on each rail at 1.25
times the peak workload power. A static drop scales with the current, so the
limit is 1.6% at the workload itself (19.2 mV at 1.2 V), which is the figure
that the sign-off limits hold. The chip is one flat level, so no share of the
drop goes to another level. The analysis feeds each supply at its pads.

Each supply wire and via, the pad connections included, must carry less than
70% of a limit set at half the technology LEF's DC current density, that is
35% of the LEF value, at the peak workload power. The derating covers the
125 °C junction and the fifteen years of service that the chip is rated for.
Sign-off writes the current of each grid segment without judging it, and
``scripts/check_em.py`` compares those currents with the limit. It finds each
segment's width and each via's cut count in the routed database, so that a
segment it cannot place fails. In run 010 the worst segment carried 96.1% of
the budget, on a macro's TopMetal1 supply pin shape.

The power, IR and electromigration runs of release 1.2 average the
workload's sustained window alone, which the workload run prints: from the
first beat that leaves the chip (169.8 us) to the last link word (630.1 us).
In that window the link runs at full rate, every pair is rewritten and the
drain runs. Start-up, the final flush and drain, and idle time are left out.

The power run does not price the SRAMs' accesses (it gave the ten macros
0.6 mW in run 020). ``scripts/macro_power.py`` counts each macro's writes and
reads at its pins in an RTL run of the workload and prices them at the
typical Liberty's access energies, 80.0 pJ a write and 68.9 pJ a read for
512x64 and 63.4 pJ and 49.6 pJ for 256x64. In the window (run 026):

.. list-table::
   :header-rows: 1

   * - Macros
     - Writes, each
     - Reads, each
     - Access power, each
   * - ``u_bank0`` to ``u_bank7``
     - 827 to 836
     - 719 to 720
     - 0.252 to 0.253 mW
   * - ``u_emap0``
     - 296
     - 3,838
     - 0.455 mW
   * - ``u_emap1``
     - 580
     - 1,920
     - 0.287 mW

The bitmaps differ because the window holds the drain of three sets, two of
them from slot 0. The sign-off configuration adds the highest figure of each
macro kind to every instance of it, 2.93 mW in all against the 2.76 mW
counted. The rest of the power comes from the power run.
