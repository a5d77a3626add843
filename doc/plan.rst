Plan
====

krems-DSA is the read data-set assembler and erasure mapper of a 16-track
linear tape drive. It is one flat chip in IHP SG13G2 with a pad ring, clocked
at 117.6 MHz, with eight 512x64 set-buffer banks and two 256x64 erasure
bitmaps. The ports, registers and the rules that verification needs are in
the interface document; this plan gives the structure behind them.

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
       ownership check of payload and status words, erasure pattern choice;
       registers the payload write, the status event and the header candidate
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
happens. No other bypass exists, and no stage is skipped.

Without contention the eighth bitmap row of a status word's pair is written at
E9, and the last payload word of a pair reaches its bank by E9: the register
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
     - ``in_valid``, ``in_track[3:0]``, ``in_data[15:0]``; ``in_ready`` back
   * - front
     - back
     - Payload write: ``wr_valid``, ``wr_slot``, ``wr_pair[4:0]``,
       ``wr_word[5:0]``, ``wr_data[63:0]`` (link byte j in bits
       [63-8j:56-8j]); ``wr_ready`` back
   * - front
     - back
     - Status event: ``ev_valid``, ``ev_slot``, ``ev_pair[4:0]``,
       ``ev_pattern[1:0]`` (0 none, 1 codeword 0, 2 codeword 1, 3 all ones);
       ``ev_ready`` back
   * - front
     - back
     - Close: ``close_valid``, ``close_slot``, ``close_mask[31:0]`` (pairs
       that get all-ones rows); ``close_ready`` back
   * - front
     - back
     - ``drain_valid``, ``drain_slot``: the oldest closed slot
   * - back
     - front
     - ``drain_active``: that slot is being drained; ``drain_done``: its last
       beat has left the chip (one-cycle pulse)
   * - core
     - front
     - ``link_down``: the link side is in reset; every context hunts and every
       receiving entry is cancelled while it is high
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
     - ``cnt_sds`` (one-cycle strobe when a sub data set has drained)
   * - bist
     - back
     - ``bist_en``, ``bist_sel[3:0]`` (0 to 7 banks, 8 and 9 bitmaps),
       ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
       ``bist_background`` (0 or 1, copied to all 64 bits)
   * - back
     - bist
     - ``bist_rdata[63:0]``: registered read data of the macro under test,
       one cycle after its read
   * - core
     - front, back
     - ``scan_en`` to the clock gates' test enables

The set-buffer wrapper registers the macro's read data in the cycle after a
read and holds zero otherwise, so the drain and the BIST OR the eight banks'
outputs. ``A_DLY`` is tied high, ``A_BM`` to all ones, and ``A_CLK`` and
``A_BIST_CLK`` share one clock net in the wrapper.
