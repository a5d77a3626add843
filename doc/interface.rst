Interface
=========

krems-DSA takes C1-decoded codeword pairs from the 16 tracks of a linear tape
drive over a source-synchronous link, keeps the best copy of each pair, maps
the payload into C2 order in the set buffer, marks every symbol that the C2
decoder must treat as an erasure, and streams each completed sub data set to
the host. This document gives everything that is seen at the ports and
registers. Internal structure is in the plan.

Ports
-----

All signal ports are 3.3 V pad cells. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA`` (``hst_*`` and ``hst_clk``) or ``sg13g2_IOPadOut4mA``
(``spi_miso``, ``irq``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 117.6 MHz (8.503 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Chip reset, active low, asserted asynchronously
   * - ``lnk_clk``
     - in
     - 1
     - 
     - Link clock, 100 MHz, forwarded with the link data
   * - ``lnk_valid``
     - in
     - 1
     - ``lnk_clk``
     - A link word is present in this cycle
   * - ``lnk_track``
     - in
     - 4
     - ``lnk_clk``
     - Track of the word
   * - ``lnk_data``
     - in
     - 16
     - ``lnk_clk``
     - Link word; bits 7 to 0 are the scan inputs in test mode
   * - ``hst_clk``
     - out
     - 1
     - 
     - Host clock, ``clk`` divided by two (58.8 MHz)
   * - ``hst_valid``
     - out
     - 1
     - ``hst_clk``
     - A beat is offered
   * - ``hst_ready``
     - in
     - 1
     - ``hst_clk``
     - The host takes the beat
   * - ``hst_last``
     - out
     - 1
     - ``hst_clk``
     - Last beat of a sub data set
   * - ``hst_data``
     - out
     - 32
     - ``hst_clk``
     - Four byte lanes; bits 7 to 0 are the scan outputs in test mode
   * - ``hst_erase``
     - out
     - 4
     - ``hst_clk``
     - Erasure flag of each byte lane of the beat
   * - ``spi_sclk``
     - in
     - 1
     - 
     - SPI clock, mode 0, 20 MHz at most
   * - ``spi_cs_n``
     - in
     - 1
     - async
     - SPI select, active low; high resets the SPI shift logic
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``
     - SPI data out, changes on the rising edge
   * - ``irq``
     - out
     - 1
     - ``clk``
     - Interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use; 1 selects scan test
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, used only with ``test_mode`` at 1

Besides the 71 signal pads the ring holds five core VDD, five core VSS, four
IOVDD and four IOVSS pads, at least one core VDD and one core VSS on every edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 8.503 ns
     - Everything after the link FIFO, registers, BIST
   * - ``link_clk``
     - ``lnk_clk``
     - 10.0 ns
     - Link capture and the FIFO write side
   * - ``spi_clk``
     - ``spi_sclk``
     - 50 ns or more
     - SPI shift register and command decode
   * - ``host_clk``
     - ``clk`` divided by two
     - 17.006 ns
     - Host boundary registers, forwarded on ``hst_clk``

``link_clk`` and ``spi_clk`` are asynchronous to ``core_clk``. ``host_clk``
has a fixed phase to ``core_clk``: its rising edge falls on every second
rising edge of ``clk``.

Reset behaviour of each domain:

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Effect at the ports
   * - ``rst_n`` low
     - Every domain but the SPI shift logic; registers to their reset values
     - Link words are dropped, ``hst_valid`` is low, SPI writes are lost and
       SPI reads return ``0xFFFFFFFF``, ``irq`` is low
   * - ``CTRL.CORE_RESET`` = 1
     - Core datapath: link FIFO (both sides), track contexts, pair directory,
       window, mapper, bank queues, erasure mapper, drain and host interface
     - Link words are dropped and ``hst_valid`` is low. ``STATUS`` reads 0 in
       bit 4 and in bits 31 to 16. The registers and counters keep working
   * - ``CTRL.LINK_RESET`` = 1
     - Link receiver and both FIFO pointers; every track context hunts and
       every pair being received is cancelled
     - Link words are dropped; sub data sets already closed still drain
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - A transfer cut short by ``spi_cs_n`` has no effect

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each clock domain, so each domain leaves reset at its second
rising clock edge after ``rst_n`` rises. The link capture registers are held in
reset with the link side, so the first link word taken is the one at the third
rising ``lnk_clk`` edge after the link side is released. ``rst_n`` releases it
as it rises. A write that clears ``LINK_RESET`` releases it at the first rising
``clk`` edge after the edge at which the core writes the bit. ``CORE_RESET``
also holds the link side until the datapath reset has been released, in the
phase of ``hst_clk``, so a write that clears ``CORE_RESET`` releases it at the
fourth or fifth rising ``clk`` edge after the edge at which the core writes the
bit, whichever ``hst_clk`` falls at. The core side reads the link FIFO as
empty until the link side is out of reset. After any reset of either side of
the FIFO, every track context hunts for a header.

Link
----

Each ``lnk_clk`` cycle with ``lnk_valid`` high carries one 16-bit word of the
track named by ``lnk_track``. Words of different tracks interleave freely.
A pair is 245 words of one track:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Content
   * - 0
     - Prefix
     - Marker ``4'b1010`` in [15:12], track number in [11:8], quality in [7:6],
       zero in [5:0]
   * - 1
     - Header 0
     - Sub data set number [15:0]
   * - 2
     - Header 1
     - Pair number [15:11], write pass [10:8], format identifier [7:0]
   * - 3
     - Header 2
     - CRC of header 0 and header 1
   * - 4 to 243
     - Payload
     - 480 bytes, two a word, the earlier byte in [15:8]
   * - 244
     - C1 status
     - Codeword 0 uncorrectable [15], codeword 1 uncorrectable [14], zero in
       [13:8], corrected symbols [7:0]

The CRC is CRC-16-CCITT: polynomial x^16 + x^12 + x^5 + 1, initial value
``0xFFFF``, no reflection and no final inversion, over the 32 bits of header 0
then header 1, most significant bit first (the CRC-16/CCITT-FALSE variant,
whose check value for the ASCII string ``123456789`` is ``0x29B1``). The CRC of
header words ``0x1234`` and ``0x5678`` is ``0x30EC``, and that of two zero words
``0x84C0``.

The prefix quality is the read channel's summary of C1 decoding. A status
word is consistent with it when bits [13:8] are zero and

.. list-table::
   :header-rows: 1

   * - Quality
     - Meaning
     - Status bits [15:14]
     - Status bits [7:0]
   * - 3
     - no correction
     - ``00``
     - zero
   * - 2
     - corrected
     - ``00``
     - not zero
   * - 1
     - one codeword uncorrectable
     - ``10`` or ``01``
     - any
   * - 0
     - both uncorrectable
     - ``11``
     - any

Framing
~~~~~~~

Each track has a context that counts the words of its pair. A context is
either in frame or hunting. In frame, word 3 of a pair is checked as a header.
While hunting, every word of the track is checked as a possible word 3. The
check looks at the last four words of the track (t-3 to t) and passes when
word t-3 holds the marker and a track field equal to ``lnk_track``, and word t
equals the CRC of words t-2 and t-1. A context that passes while hunting is in
frame from word t on, at position 3.

A context starts hunting after any reset of either side of the link FIFO,
after a failed header check in frame, and after a status word that is not
consistent with its prefix quality. The pair in progress is cancelled. The
status word of every pair in frame is checked, whether its copy was kept or
dropped, and counted in ``CNT_STATUS`` when it is not consistent. After a
status word the context expects word 0 of the next pair. A reset of either
side of the link FIFO also clears the words that each context holds, so a
header is found only in words received after the reset.

Header checks
~~~~~~~~~~~~~

A header that has passed the marker, track and CRC check is then checked in
this order. Only marker, track and CRC failures of headers found in frame are
counted, since a hunting context tests every word.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Counter
   * - Marker ``1010`` and track field equal to ``lnk_track``
     - Dropped, context hunts
     - ``CNT_FRAMING``
   * - CRC
     - Dropped, context hunts
     - ``CNT_CRC``
   * - Format identifier equal to ``FORMAT``
     - Dropped, context stays in frame
     - ``CNT_FORMAT``
   * - Sub data set window (below)
     - Dropped as late, overrun or unconfirmed
     - ``CNT_LATE``, ``CNT_OVERRUN``, ``CNT_UNCONFIRMED``
   * - Pair directory (below)
     - Dropped as a duplicate
     - ``CNT_DUPLICATE``

A dropped pair's payload and status are discarded, and its context stays in
frame unless the table says otherwise.

Sub data set window
~~~~~~~~~~~~~~~~~~~

Two slots each hold one sub data set. A slot is free, open, closed (waiting
for its writes to finish, then draining) or draining. Sub data set numbers are
compared modulo 2^16: N is newer than M when (N - M) mod 2^16 lies between 1
and 32767.

The window keeps the number last opened since reset or since ``CTRL.RESTART``
(``LAST_OPENED``). A header that passed its checks, with number N, is handled
in this order:

1. A slot is open with number N: the header goes to the pair directory of
   that slot.
2. No number has been opened since reset or restart. A header found by a
   hunting context is handled by rule 4, unless N equals the remembered
   number and that number was remembered from another track. Any other
   header opens a free slot with N.
3. N is not newer than ``LAST_OPENED``: the copy is late and is dropped
   (``CNT_LATE``). A sub data set that has closed never opens again.
4. The header was found by a hunting context, either no number has been
   opened since reset or restart or N is two or more ahead of
   ``LAST_OPENED``, and N is not a remembered number of another track: N is
   remembered with the track, and the copy is dropped (``CNT_UNCONFIRMED``).
   A header of another track with the remembered N confirms it, and that
   header is handled by rule 2 or rule 5. Only the last such N is
   remembered, and opening a slot or ``CTRL.RESTART`` forgets it.
5. N is two or more ahead of ``LAST_OPENED``: every open slot closes. If N
   then finds a free slot, it opens there, the skipped numbers
   (N - ``LAST_OPENED`` - 1) are added to ``CNT_SKIPPED`` and
   ``IRQ_STATUS.SKIP`` is set. Otherwise the copy is dropped as an overrun and
   no skip is counted, so a gap is counted once.
6. N is ``LAST_OPENED`` + 1: N opens a free slot.

After a reset every context hunts, so the first number opened is one that two
tracks have named or that a context has found in frame, at its second header.
This costs one or two pairs after each reset. It keeps a header that a hunting
context finds by chance in payload data from opening a wrong number, after
which every genuine header would be late until software restarts the window.
Releases 1.0 and 1.1 open the first number from any header, hunted or not.

``CTRL.RESTART`` forgets ``LAST_OPENED`` and the remembered number, so that
the next header is handled by rule 2, but it leaves open slots open.
``STATUS`` then reads 0 in bit 4 and keeps the number last opened in bits 31
to 16. To restart after a wrong number or a long stall, software writes
``FLUSH`` and ``RESTART`` in one write to ``CTRL``. The open slots then close
in the same cycle, and the next header opens by rule 2 once a slot is free.

Opening takes slot 0 when it is free and slot 1 otherwise, sets
``LAST_OPENED`` to N and marks all 32 pairs of the slot missing.
If rule 2, 5 or 6 finds no free slot, the copy is dropped as an overrun
(``CNT_OVERRUN``, ``IRQ_STATUS.OVERRUN``). A later header of N opens it when a
slot has become free.

Pair directory
~~~~~~~~~~~~~~

Each open slot has 32 directory entries. An entry is missing, receiving or
complete, and records the kept copy's quality, owning track and write pass.
The check reads and writes the entry in the cycle after the header word, so
the next header, even for the same pair, sees the result.

.. list-table::
   :header-rows: 1

   * - Entry
     - Arriving copy of quality q
     - Result
   * - missing
     - any
     - Kept: receiving, owner is the arriving track
   * - receiving or complete, quality k
     - q > k
     - Kept: the old copy is replaced (``CNT_REPLACED``); its owner's later
       words are discarded
   * - receiving or complete, quality k
     - q <= k
     - Dropped (``CNT_DUPLICATE``)

The owner writes each payload word to the set buffer and, with a consistent
status word, makes the entry complete and sets the erasure flags of the pair
from that status word. A word of a track that does not own the entry, or of a
slot that is no longer open, is discarded.

A kept copy that is cancelled before its status word, because the link side
is reset or the slot closes, returns the entry to the last complete copy that
the entry held, with that copy's quality and erasure flags, but only while no
copy since that complete one has written a payload word to the set buffer.
This holds even where a second rewrite replaced the first while it was still
being received, as long as neither wrote. A copy writes its first 64-bit word
at the fourth payload link word (word 7 of the pair). From then on the entry
keeps no saved copy, and a cancel leaves it missing, so that the close gives
the pair all-ones flags. Where no complete copy was replaced, a cancel also
leaves the entry missing. A cancel acts only on an entry that the cancelled
copy still owns.

A copy that lost link words shows it only at its status word, so a copy cut
short before that word may have written misaligned words over the saved copy.
No flag that marks a symbol good therefore ever covers a word that a cut copy
wrote. Releases 1.0 and 1.1 restore the saved copy after any cancel by a close
or a link reset, and its flags then cover whatever the cut copy wrote.

A copy whose status word is not consistent with its prefix quality is
cancelled too, but leaves the entry missing even where it replaced a complete
copy. Such a status word shows that the context lost or gained words, so the
payload that it wrote may be misaligned, and the pair must be flagged.

Close
~~~~~

An open slot closes at the first of these events:

1. All 32 entries are complete at quality 3.
2. Every track set in ``TRACK_MASK`` has delivered, since the slot opened, a
   header that passed its marker, track and CRC check for a newer sub data
   set, whether or not that copy is kept. An all-zero mask disables this rule.
3. The close timer expires. It starts in the core cycle that judges the first
   header kept for a newer sub data set, and the slot closes in the cycle
   ``CLOSE_TIMER`` cycles later, or in the next cycle when ``CLOSE_TIMER`` is
   0.
4. A header two or more sub data sets ahead (window rule 5).
5. ``CTRL.FLUSH`` is written with 1: every open slot closes.

The core takes a link word in the cycle that starts at the fourth or fifth
rising ``clk`` edge after the rising ``lnk_clk`` edge that samples it,
depending on the phase of the two clocks. A header is judged in the next
cycle, which starts at the fifth or sixth edge. A stall of the datapath delays
the words behind it. A payload or status word taken, or a header judged, in
the cycle in which the close timer or a flush closes the slot still finds the
slot open, unless a header judged in that cycle closes the slot as well
(window rule 5, close rule 2). A flush reaches the core within eight ``clk``
cycles of its 48th bit (SPI), and its order against the link words taken in
that time is not defined.

At close, pairs still being received are cancelled as above, and every pair
that is then missing gets all-ones erasure flags. A slot drains once every
payload and erasure write for it has reached the memories. Closed slots drain
in the order in which they closed. A slot is free again once its last beat has
left the chip.

Set buffer and erasure mapping
------------------------------

Payload word w (0 to 59, eight bytes, four link words) of pair p goes to C2
word c = 32w + ((p + 5w) mod 32). Link byte j (0 to 7) of the word goes to
byte lane (j + w) mod 8 of C2 word c. Byte lane L is bits [8L+7:8L] of a set
buffer word.

Erasure flags are kept for each byte of the C2 word. For pair p, payload word
w and lane L, the flag is set when the pair is missing, or when the codeword
that holds the byte was uncorrectable. Codeword 0 holds the lanes where
(L + w) is even, codeword 1 the others.

Host
----

The drain sends each sub data set as C2 words c = 0 to 1919, two beats a word:
beat 0 carries lanes 0 to 3 and beat 1 lanes 4 to 7. Lane k of a beat is on
``hst_data[8k+7:8k]`` and its erasure flag on ``hst_erase[k]``. ``hst_last``
is high on beat 1 of word 1919.

A beat is taken at a rising ``hst_clk`` edge at which ``hst_valid`` and
``hst_ready`` are both high. ``hst_valid``, ``hst_data``, ``hst_erase`` and
``hst_last`` change only after a rising ``hst_clk`` edge, and hold while
``hst_valid`` is high and the beat has not been taken. ``hst_ready`` has no
latency: the beat after a taken one is offered from the same edge, and a beat
that is not taken stays. With ``hst_ready`` high the drain sends one word
every four ``clk`` cycles.

SPI
---

The SPI slave runs in mode 0. A transfer is 48 bits with ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1

   * - Bits
     - MOSI
     - MISO
   * - 1 to 8
     - Command: bit 7 is 1 for a write, 0 for a read; bits 6 to 0 are the
       register address
     - 0
   * - 9 to 16
     - Ignored
     - 0
   * - 17 to 48
     - Write data, bit 31 first
     - Read data, bit 31 first

MOSI is sampled on rising ``spi_sclk`` edges. MISO changes on rising edges,
one edge after the master has sampled the previous bit, so the master samples
bit k of the transfer on rising edge k and the slave drives it from edge k-1.
A write takes effect when its 48th bit has been sampled, and reaches the core
within eight ``clk`` cycles. A read samples the register within eight ``clk``
cycles after bit 8 and returns that value whole. If the core could not answer
(``rst_n`` low), the read returns ``0xFFFFFFFF``; no register reads as that
value. A transfer shorter than 48 bits has no effect. Writes to read-only
registers other than the counters and to unused addresses are ignored, and
unused addresses read 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - see below
     - Identifier of the release
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``CORE_RESET``, [1] ``LINK_RESET``, [2] ``FLUSH`` (reads 0),
       [3] ``RESTART`` (reads 0)
   * - 0x02
     - ``TRACK_MASK``
     - RW
     - ``0xFFFF``
     - [15:0] tracks that the close rule 2 waits for
   * - 0x03
     - ``FORMAT``
     - RW
     - 0
     - [7:0] format identifier that headers must carry
   * - 0x04
     - ``CLOSE_TIMER``
     - RW
     - 1100
     - [15:0] close timer in core cycles. A running timer keeps the value
       with which it started.
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - [1:0] slot 0 state, [3:2] slot 1 state (0 free, 1 open, 2 closed,
       3 draining), [4] a number has been opened, [31:16] ``LAST_OPENED``.
       A closed slot reads 3 from the cycle after its drain starts, which is
       once no write for the slot is pending and every slot that closed
       before it is free, and before its first beat is offered.
   * - 0x06
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``SKIP``, [1] ``OVERRUN``, [2] ``FIFO_OVERFLOW``, [3] ``BIST_DONE``,
       [4] ``SDS_DONE`` (a sub data set has drained)
   * - 0x07
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits; ``irq`` is high while any enabled status bit is set
   * - 0x08
     - ``SLOT0_NUMBER``
     - RO
     - 0
     - [15:0] sub data set number of slot 0, kept after the slot drains,
       until it opens again
   * - 0x09
     - ``SLOT1_NUMBER``
     - RO
     - 0
     - [15:0] sub data set number of slot 1, kept after the slot drains,
       until it opens again
   * - 0x0A
     - ``DIR_INDEX``
     - RW
     - 0
     - [5:0] directory entry to read: slot in [5], pair in [4:0]
   * - 0x0B
     - ``DIR_ENTRY``
     - RO
     - 0
     - [1:0] state (0 missing, 1 receiving, 2 complete), [3:2] quality,
       [7:4] owner track, [10:8] write pass. An entry keeps its last value
       until its slot opens again. A missing entry reads 0 in every field.
   * - 0x10 to 0x1D
     - Counters
     - RO
     - 0
     - [15:0], saturating at ``0xFFFF``; a write of any value clears; a read
       does not
   * - 0x20
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] ``START`` (reads 0)
   * - 0x21
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``DONE``, [2] ``REJECTED``, [17:8] pass flag of
       ``u_bank0`` to ``u_bank7``, ``u_emap0``, ``u_emap1``

Bits outside the fields read 0, and writes to them are ignored.

``ID`` tells the releases apart. Releases 1.0 and 1.1 read the same value.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
   * - 1.0
     - ``0x4B445301``
   * - 1.1
     - ``0x4B445301``
   * - 1.2
     - ``0x4B445312``

Counters:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x10
     - ``CNT_FRAMING``
     - In-frame headers with a wrong marker or track field
   * - 0x11
     - ``CNT_CRC``
     - In-frame headers with a wrong CRC
   * - 0x12
     - ``CNT_FORMAT``
     - Headers with another format identifier
   * - 0x13
     - ``CNT_LATE``
     - Copies of sub data sets that are not newer than ``LAST_OPENED`` and not
       open
   * - 0x14
     - ``CNT_OVERRUN``
     - Copies dropped for want of a free slot
   * - 0x15
     - ``CNT_UNCONFIRMED``
     - Hunted headers dropped by window rule 4
   * - 0x16
     - ``CNT_DUPLICATE``
     - Copies not better than the kept one
   * - 0x17
     - ``CNT_REPLACED``
     - Kept copies replaced by a better one
   * - 0x18
     - ``CNT_STATUS``
     - Status words not consistent with their prefix quality
   * - 0x19
     - ``CNT_SKIPPED``
     - Sub data set numbers skipped by window rule 5
   * - 0x1A
     - ``CNT_FIFO_OVERFLOW``
     - Link words lost because the link FIFO was full
   * - 0x1B
     - ``CNT_CANCELLED``
     - Kept copies cancelled by a close, a link reset or a status word that
       is not consistent with the prefix quality
   * - 0x1C
     - ``CNT_SDS``
     - Sub data sets drained
   * - 0x1D
     - ``CNT_HUNT``
     - Times a context started hunting, resets aside

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two copies of one pair in flight on two tracks
     - The first header kept; the second replaces it only with strictly
       better quality, and the first owner's later words are discarded
   * - A header in the cycle after another for the same pair
     - The second sees the first's result
   * - A drain read and a queue write on one bank in one cycle
     - The read goes first; the write waits in its queue
   * - A close while pairs arrive
     - Pairs being received are cancelled; their later words are discarded
   * - A header that closes a slot and needs a new one in the same cycle
     - The close happens first; the header takes a slot only if one was
       already free
   * - A header in the cycle in which ``CTRL.RESTART`` takes effect
     - The header is judged by the window as it was before the restart. A
       slot that it opens, or a number that it leaves remembered, stands
       after the restart, and ``STATUS`` shows an opening that the header
       makes (bit 4 set, ``LAST_OPENED`` its number)
   * - A payload write and a cancel of its copy by a close or a link reset
     - The cancel sees the copy as written and leaves the pair missing. The
       write of a slot that closes in the same cycle lands before the drain
   * - A BIST start during traffic
     - Refused unless ``CORE_RESET`` and ``LINK_RESET`` are both 1;
       ``REJECTED`` is set and nothing else changes
   * - A write to ``CTRL`` that clears ``CORE_RESET`` while BIST runs
     - The bit changes, but the datapath stays in reset until BIST ends
   * - A counter cleared in the cycle it counts
     - The clear wins, and that event is lost
   * - ``IRQ_STATUS`` bit cleared in the cycle it is set
     - The bit stays set
   * - Two SPI writes to ``CTRL`` within one transfer time
     - Each transfer is 48 bits, so writes are at least 2.4 us apart and are
       applied in order
   * - An SPI access in the first cycle after ``rst_n`` rises
     - A write is applied and a read answered, provided ``spi_cs_n`` fell after
       ``rst_n`` rose; a transfer that began during reset is lost

Memory BIST
-----------

Writing ``BIST_CTRL.START`` with ``CORE_RESET`` and ``LINK_RESET`` both set
runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
through the BIST ports of one macro at a time, ``u_bank0`` to ``u_bank7``
(512 rows) then ``u_emap0`` and ``u_emap1`` (256 rows), 46,080 core cycles in
all. ``BUSY`` is set meanwhile, and at the end ``DONE``, the ten pass flags
and ``IRQ_STATUS.BIST_DONE`` are set. The core datapath stays in reset until
software clears ``CORE_RESET``, because March C- overwrites every row. A start
while ``BUSY`` is set is ignored and does not set ``REJECTED``. A start at any
other time sets ``REJECTED``.

Test mode
---------

With ``test_mode`` at 1, ``lnk_clk`` and ``spi_sclk`` are replaced by
``clk``, and so is the host clock while ``scan_en`` is 1. In capture the host
flip-flops keep ``clk`` divided by two, so the host ports are tested at their
own period. Every reset synchronizer passes ``rst_n`` straight
through, ``lnk_data[7:0]`` feed the eight scan chains, and ``hst_data[7:0]``
carry the chain outputs. ``scan_en`` at 1 shifts the chains and opens every
clock gate. ``test_mode`` and ``scan_en`` must be 0 in functional use.

No SRAM is accessed while ``scan_en`` is 1, so the contents of the macros are
kept through the load and unload of the chains. While ``test_mode`` is 1 the
BIST ports of the macros are disabled, and a capture cycle can read or write a
macro only through its functional port, from the enables, address and data
loaded into the chains. The SRAM contents are therefore undefined after a scan
test that captured with a memory enable high. Memory BIST must be run in
functional mode, with ``test_mode`` and ``scan_en`` at 0. Parts of release 1.0
lack this gating (Production test, section SRAMs in scan).
