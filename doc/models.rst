Protocol models
===============

The ownership, replacement, close, window and slot reuse rules of the pair
directory are checked with two Murphi models, run by rumur. The message model
(``model/dir_messages.m``) applies one link word at a time to the contexts,
window and directory, so every word sees the result of the one before. The
pipeline model (``model/dir_pipeline.m``) steps the core pipeline cycle by
cycle, from the FIFO output register through P1 and P2 to the mapper, the
bank queues, the erasure mapper and the drain. ``make model`` builds both with
rumur and ``cc -O2 -mcx16``, runs each on two threads, and fails on an error
or on a run longer than five minutes.

Both models are written with the decisions listed below, which are those of
release 1.2. Each decision that a counterexample forced has a constant in its
model, and setting the constant back gives the rule as it was first written,
or as releases 1.0 and 1.1 have it. ``make model`` also runs each of those
settings and fails unless the counterexample appears again, so the checks
that they reach are seen to fail on a bad input. A setting may change more
than one constant, so that its run can fail only through one path. The
results list the checks that were made to fail by hand.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Tracks
     - 2
     - 2
   * - Pairs in a sub data set
     - 2
     - 2
   * - Slots
     - 2
     - 2
   * - Payload of a pair
     - one word
     - one 64-bit write
   * - Qualities
     - 1 to 3
     - 1 and 3
   * - Sub data set numbers
     - 8
     - 8
   * - Headers in one run
     - unbounded
     - 3

Two tracks and two pairs are the smallest size at which two copies meet on
one entry while another entry of the same slot is open, and two slots the
smallest at which a slot drains while the next one fills. Three quality
levels are needed for a rewrite of a complete pair to be replaced in turn
while it is still being received. A copy of quality 1 has codeword 0 uncorrectable, so its words
carry errors that its flags must cover.

Sub data set numbers
~~~~~~~~~~~~~~~~~~~~

The chip compares numbers modulo 2^16, where N is newer than M when
(N - M) mod 2^16 lies between 1 and 32767. The models use numbers modulo 8,
where N is newer than M when (N - M) mod 8 lies between 1 and 3. The three
outcomes of the comparison (the same number, newer, not newer) and the
distinction between one and two or more ahead (window rules 5 and 6) are kept,
and the numbers wrap from 7 to 0 every eight sub data sets. Numbers are held
relative to the sub data set that the tape is reading, which is always 0 in
the model, so that the eight rotations of a state count once.

The reduction is exact while no number that the window compares lies half
the space or more from the tape. The models hold the tape at most two sub
data sets ahead of ``LAST_OPENED`` and of every open slot. The chip needs the
tape to stay less than 32768 sub data sets ahead, which is about 2.6 s at the
full link rate (78.4 us each). A host that holds ``hst_ready`` low for longer
leaves every later header late until the numbers come round, so software
must flush and restart the window after such a stall. A stall of 1 ms lets
the tape run about 13 sub data sets ahead, well inside the bound, and the
window then opens the next header by rule 5.

Message model
-------------

Each track delivers copies of pairs: a header with its pair and quality, a
payload word and a status word that is consistent with the prefix quality or
not. The model also delivers headers with a bad CRC, lost words (the copy's
later words are misaligned and its status word is inconsistent), false
headers found by a hunting context on payload data (a number two or three
ahead, quality 3), link resets, tape steps of one or two sub data sets, close
timer expiry, flushes, drain starts and last beats. Every close rule is
present, with ``TRACK_MASK`` set to every track. A copy that has lost words
can be cut short by a close or a link reset before its status word.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - One owner for each entry, and only the owner's words land
     - Invariants ``an owned entry is receiving for its live copy`` and ``a
       receiving entry has a live owner``
   * - A complete entry holds the best completed copy, and a cancelled
       rewrite restores the replaced complete copy while no copy since has
       written
     - Invariant ``the kept copy is the best completed copy``: a missing
       entry had no completed copy, a complete one has the quality of the
       best, a receiving one is better than the best. A payload write over a
       saved copy ends that copy, so the invariant forgets it
   * - Restored flags never cover misaligned words
     - Assertion ``restored flags cover misaligned words``, after a status
       word, a close and a link reset
   * - No closed sub data set opens again
     - Assertion ``a closed sub data set opens again``
   * - A false header never moves the window
     - Invariant ``the window never runs ahead of the tape``
   * - ``CNT_SKIPPED`` counts a gap once
     - Assertion ``skipped numbers counted twice``
   * - Some progress is always possible
     - Rule ``the window can reach the tape``: from every state between
       pairs, a flush, the drains and one header from each track open the
       tape's number, and both slots are free on the way
   * - The best delivered copy is kept
     - Assertion ``a better delivered copy was not kept``, off in the main
       run (an accepted limit, below)

Pipeline model
--------------

Each cycle the link offers one word of one track, or none. P1 looks up the
context, registers a header candidate, and checks ownership of payload and
status words against the directory with the bypass from P2. P2 makes the
window decision and the directory read-modify-write. The payload write goes
from its P1 register to the mapper register, a bank queue of depth 1 (one
bank for each pair) and the bank. The status event goes from its P1 register
into the erasure mapper, which takes two cycles for an event and then writes
the all-ones rows of a close one pair a cycle. The pipeline stalls as a whole
when the mapper register or the erasure mapper cannot take the next write,
and both conditions come from registers. A payload write that passes its
ownership check in P1 marks its entry as written in the same cycle, which
drops a saved complete copy. The drain takes the oldest closed
slot once nothing is pending for it, reads every pair in the next cycle ahead
of the queue writes, and frees the slot in the cycle after. A flush reaches
the front through a register.

The pipeline model checks the invariants of the message model and the
following.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - The drain never starts with a write for its slot anywhere after P1
     - Assertion ``drain starts with a write for its slot in flight``
   * - No write lands in a slot that drains or is free
     - Assertion ``a write lands in a slot that is draining or free``
   * - The drain reads written flags that cover the words
     - Assertions ``drain reads stale flags`` and ``drain reads errors that
       its flags miss``
   * - The pipeline always empties
     - Rule ``idle cycles empty the pipeline``: from every state after the
       last pair, 24 idle cycles drain every write and every closed slot
   * - No restored copy covers words that a cut copy wrote
     - Assertion ``restored flags cover words of a cut copy``, on an entry
       bit that a write sets when it passes its ownership check over a saved
       copy

The pipeline model has no misaligned data. Its check of the cut copy is the
requirement itself: no flag that marks a symbol good covers a word that a
copy cut short has written, whether or not that copy lost words.

The cases named in the plan are all reached: a status word of an old owner in
P1 while the replacing header is in P2, two headers for one pair in
consecutive cycles, a close while a pair's payload write and status event
are between P1 and the memories, a close in the P1 cycle of a rewrite's
first write, and a drain start with writes in flight.

Results
-------

The main runs of both models were made four times, with two threads for
each model, and three of the four were part of complete runs of ``make
model``, which took 5 min 12 s to 6 min 57 s. The state counts were the same
in every run.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 614,116
     - 6,097,797
     - 23 to 26 s
     - No error found
   * - Pipeline model
     - 2,841,786
     - 18,467,475
     - 105 to 115 s
     - No error found

Release 1.1's models had 3,389,924 and 2,854,414 states. The message model
is smaller because a write now ends the saved copy, so a rewrite no longer
carries the saved copy's quality while it receives. The pipeline model uses
about two fifths of the five-minute limit. A run that reaches the limit fails
the target, and the model must then be cut down rather than the limit
raised.

The settings that give back the first rules end as follows. Each run stops
at its first error within 15 s, after at most about 700,000 states.
The counts and the length of the trace change from run to run, because the
two threads share the search.

.. list-table::
   :header-rows: 1

   * - Model and setting
     - Error
   * - Message, ``keep_saved_copy`` false
     - ``the kept copy is the best completed copy``
   * - Message, ``cancel_owner_only`` false
     - ``an owned entry is receiving for its live copy``
   * - Message, ``status_cancel_missing``, ``written_drops_saved``,
       ``check_close_restore`` and ``check_reset_restore`` false
     - ``restored flags cover misaligned words``, at a status word
   * - Message, ``count_skip_on_open`` false
     - ``skipped numbers counted twice``
   * - Message, ``confirm_first_number`` false
     - ``the window never runs ahead of the tape``
   * - Message, ``written_drops_saved`` false
     - ``restored flags cover misaligned words``
   * - Message, ``written_drops_saved`` and ``check_reset_restore`` false
     - ``restored flags cover misaligned words``, at a close
   * - Message, ``written_drops_saved`` and ``check_close_restore`` false
     - ``restored flags cover misaligned words``, at a link reset
   * - Message, ``check_best_delivered`` true
     - ``a better delivered copy was not kept``
   * - Pipeline, ``p2_bypass_full`` false
     - ``drain reads errors that its flags miss``
   * - Pipeline, ``p2_writes_kept_only`` false
     - ``a receiving entry has a live owner``
   * - Pipeline, ``drain_waits_for_pipeline`` false
     - ``drain starts with a write for its slot in flight``
   * - Pipeline, ``written_drops_saved`` false
     - ``restored flags cover words of a cut copy``
   * - Pipeline, ``mark_in_p1`` false
     - ``restored flags cover words of a cut copy``

The constants ``check_close_restore`` and ``check_reset_restore`` turn off the
check of a restore after a close or after a link reset. With the other
check on, a run of ``written_drops_saved`` false can only end at that other
cause, so the two runs show that each cause fails on its own. The plain run
of ``written_drops_saved`` false ends at either. Under decision 12 a copy that
reaches its status word has always written, so decision 3 can only be made to
fail with decision 12 set back and the other two causes unchecked. In the
run of ``mark_in_p1`` false, the close falls in the P1 cycle of the payload
write. The same failure was also seen outside ``make model`` with payload
words kept away from their own header's P1 and P2 cycles, as in the chip.

The two progress checks were each seen to fail once on a copy broken by hand,
outside ``make model``: a window that treats N = ``LAST_OPENED`` + 1 as late
ends with ``the window never opens the tape's number``, and a drain that
never starts with ``the pipeline does not empty``. With the drain start of
the plan and the assertion on it removed, the pipeline model ends with ``a
write lands in a slot that is draining or free``, and with that assertion
removed as well, with ``drain reads stale flags``. The assertion ``a closed
sub data set opens again`` failed in an early version of the message model,
whose tape could run more than half the number space ahead of an open slot.
An early version of the pipeline model with misaligned data in place of the
entry bit ended with ``drain reads errors that its flags miss`` for a payload
write that followed its own header at once, because P2's write of the entry
hid the write's mark. The model now puts the mark onto the entry that P2
writes (see Left out).
The invariant ``a receiving entry has a live owner`` of the message model and
the assertion ``a closed slot never comes free`` have not been seen to fail.

Counterexamples
---------------

Each counterexample below is written as a test case for the testbench. Tk is
track k, N the sub data set that is open, and every copy is of pair p unless
stated. H(q) is words 0 to 3 of a copy with prefix quality q, P its payload
words, S a status word consistent with q and X one that is not. A quality 1
copy has codeword 0 uncorrectable. The words are listed in link order, and
words of other tracks may lie between them unless the case says otherwise.
Cases 7 to 9 and 11 depend on two words reaching P1 in consecutive core
cycles or on a close falling in one core cycle, which follows from the link
words in most but not all clock phases, so the testbench repeats them over a
few phases of ``lnk_clk``.

1. Chained rewrites (``keep_saved_copy``). T0 H(1) P S, then T1 H(2) and the
   first three words of P, then T0 H(3) and the first three words of P, then
   ``CTRL.FLUSH``, so that neither rewrite reaches its first write (word 7 of
   the pair). The entry must end complete at quality 1 with the codeword 0
   flags of T0's first copy. If either rewrite sends its fourth payload word
   before the flush, the pair must end missing with all-ones flags, by
   decision 12. As first written, T0's second copy replaced a copy that was
   only receiving, so its cancel left the pair missing and all-ones, although
   an intact copy had been received. Decision 1.
2. Cancel of a replaced copy (``cancel_owner_only``). T0 H(1) and half of P,
   T1 H(2) and half of P, T0 X, then the rest of T1's P and S. The pair must
   end complete at quality 2 from T1, with no flags set. A cancel that acts on
   the entry without checking its owner removes T1's copy. Decision 2.
3. Lost words in a rewrite (``status_cancel_missing``). T0 H(1) P S, then T0
   H(2) with eight payload words left out, so that a later word arrives in
   the status position and is inconsistent. The pair must end missing with
   all-ones flags. As first written, the cancel restored the quality 1 copy
   and its flags over misaligned words. Decision 3, which in release 1.2
   gives the same outcome as decision 12.
4. Skipped numbers (``count_skip_on_open``). Slot 0 holds N and slot 1 the
   previous set, draining with ``hst_ready`` low. T0 and T1 each send a header
   of N + 2, both dropped as overruns (N closes at the first), then
   ``hst_ready`` goes high, slot 1 frees and T0's next header of N + 2 opens
   it. ``CNT_SKIPPED`` must be 1 and ``CNT_OVERRUN`` 2. As first written, every
   dropped header counted the gap again. Decision 4.
5. False header after reset (``confirm_first_number``). After ``rst_n`` every
   context hunts. T3 sends payload data that passes the marker, track and CRC
   check as a header of 0x4000, then T0, T1 and T2 send pairs of 0x0100. The
   window must open 0x0100 at T1's header and never 0x4000, with
   ``CNT_UNCONFIRMED`` at 2, and T0's pair stays missing. As first written,
   and in releases 1.0 and 1.1, window rule 2 opens 0x4000, and every genuine
   header is late until the tape reaches it. Decision 5.
6. Duplicate of a copy that is later cancelled (``check_best_delivered``). T0
   H(1) and half of P, T1 H(1) P S, then ``CTRL.FLUSH`` before T0's status. The
   pair ends missing with all-ones flags, although T1 delivered a complete
   copy, because T1's copy was dropped as a duplicate at its header. This is
   accepted. Keeping it would need a second candidate owner for each entry and
   a place for its payload, and the loss needs the kept copy to fail while an
   equal or worse copy is in flight. The testbench expects all-ones flags.
7. Duplicate header beside a status word (``p2_writes_kept_only``). T0 H(1) P,
   then T1 H(1) as the last link word before T0's S. The pair must end
   complete at quality 1 from T0. When P2 writes the unchanged entry back for
   a dropped header, that write wins over P1's and T0's status word is lost,
   which leaves the entry receiving with no owner. Decision 6.
8. Word right after its own header (``p2_bypass_full``). T0 H(1) and half of
   P, then T1 H(3) immediately followed by T1's first payload word, with no
   other track in between, then the rest of T1's P and S. The pair must end
   complete at quality 3 with every payload word from T1. Without a forward of
   P2's result, P1 checks T1's first payload word before the context holds the
   accept decision and discards it. The same holds for a header that opens
   its slot. Likewise, a word of a slot that a header has just closed
   (window rule 5) must be discarded when it follows the header at once.
   Decision 7.
9. Close with a status event in flight (``drain_waits_for_pipeline``). One
   track delivers pairs 1 and 0 of N at quality 1, the previous set in the
   same slot left pair 0 missing, and the close (``CTRL.FLUSH`` or the close
   timer) falls in the cycle after pair 0's status word leaves P1. The sweep
   must cover the few cycles around that point. Pair 0 must be drained with
   its codeword 0 flags. When the drain waits only for the bank queues and
   the erasure mapper, it starts while the event is still in P1's register
   and reads the all-ones row of the previous set. A payload write in the
   mapper register lands the same way in a slot that is already draining.
   Decision 8.
10. Cut-short rewrite after lost words (``written_drops_saved``). T0 H(1) P S,
    then T1 H(2) with eight payload words left out, cut short after word 7 of
    the pair (its first 64-bit write) and before its status word. Then ``CTRL.FLUSH`` is written (10a), or
    ``CTRL.LINK_RESET`` is set and cleared and ``CTRL.FLUSH`` written after
    it (10b). The pair must end missing with all-ones flags. Releases 1.0 and
    1.1 restore the quality 1 copy, whose codeword 0 flags then cover T1's
    misaligned words. The same copy cut off after seven link words, before
    its first write, must restore the quality 1 copy. Decision 12.
11. Close in the cycle of the first write (``mark_in_p1``). T0 H(1) P S, then
    T1 H(3) and its payload, with ``CTRL.FLUSH`` timed so that the close falls
    in the cycle in which T1's first payload write leaves P1. The pair must
    end missing with all-ones flags. When the entry is marked a cycle later
    but the close cancels in its own cycle, the close restores the quality 1
    copy, and T1's write still reaches the bank under the quality 1 copy's
    flags. Decision 13.

Decisions
---------

Decisions 1 to 8, 12 and 13 were forced by the counterexamples above.
Decisions 1, 3, 4, 5 and 12 are in the interface (Pair directory, Sub data
set window), and decisions 6 to 8 and 13 in the core pipeline of the plan.
Decisions 5 and 12 are new in release 1.2.

1. Every entry keeps the last complete copy (quality, owner and write pass)
   beside the kept copy. Replacing a complete copy saves it, replacing a
   receiving copy keeps the copy saved before, and opening a slot clears it.
   A cancelled copy restores the saved copy, or leaves the entry missing when
   there is none.
2. A cancel acts only on an entry that is receiving and owned by the track
   whose copy is cancelled. The cancel of a copy that has been replaced leaves
   the entry alone.
3. A copy cancelled by a status word that is not consistent with its prefix
   quality leaves the entry missing, even where it replaced a complete copy.
   An inconsistent status word is how a context learns that it lost words,
   so the copy's payload may be misaligned and must not carry another copy's
   flags. Cancels by a close or a link reset restore the saved copy as far
   as decision 12 allows.
4. Window rule 5 adds the skipped numbers to ``CNT_SKIPPED`` and sets
   ``IRQ_STATUS.SKIP`` only when N opens. A rule 5 header that finds no free
   slot closes the open slots and is dropped as an overrun without counting.
5. Window rule 4 also applies when no number has been opened since reset or
   restart. A hunted header is then remembered and dropped unless the
   remembered number is its own and came from another track, so the first
   number opened after a reset has been named by two tracks or found in
   frame. This costs a pair or two after each reset. Releases 1.0 and 1.1
   open the first number from any header. Until the first genuine header
   opens a slot, about 4,000 hunted words pass, so there a false header
   opens a wrong number in about one reset in a million, and software then
   recovers with ``CTRL.RESTART``.
6. P2 writes an entry only for a kept header. A header dropped as a duplicate
   writes nothing, so an owner's status word in P1 in the same cycle still
   completes or cancels the entry.
7. P1 sees every result of P2 in the same cycle: the entry that P2 writes
   (the bypass of the plan), the slot that P2 opens or closes, and for a word
   of the header's own track the accept decision and entry index. The word
   after a header in link order is then handled as the interface orders it.
   The context holds the accept decision from the end of the header's P2
   cycle, so an ownership check made when the 64-bit write is registered
   (the fourth payload link word) needs no forward of the accept decision,
   while a check on the first payload link word does. The models found a
   data error only without the accept decision and the opened slot. The
   closed slot keeps the outcome equal to the link order of the interface,
   which the testbench follows.
8. The drain of a slot starts only when no write for that slot remains
   anywhere after P1: the payload write and status event registers, the
   mapper register and skid stage, the bank queues, the event queue, the
   erasure row writes in progress and the close rows.

The following were chosen while writing the models. No counterexample forced
them, and the RTL may choose otherwise only with a matching change here.

9. When both slots close in one cycle (window rule 5 or a flush), the slot
   with the older number drains first.
10. Window rule 4 keeps one number with its track, and clears it when a slot
    opens.
11. A close by a flush, the close timer or close rule 1 takes the entries as
    the P1 and P2 writes of the same cycle leave them. A status word that
    completes its pair in the closing cycle therefore keeps the pair
    complete, and its event is written before the drain starts.

Release 1.2 adds two decisions, both forced by counterexamples.

12. From the first payload write of a kept copy, the entry keeps no saved
    copy. A cancel by a close or a link reset then leaves the entry missing,
    and the close gives the pair all-ones flags. A copy cancelled before its
    first write still restores the saved copy, as does a chain of rewrites of
    which none has written. A copy learns that it lost words only at its
    status word, so a copy cut short before that word may have written
    misaligned words. Releases 1.0 and 1.1 restore the saved copy after any
    cancel by a close or a link reset.
13. A close or a link reset must see the mark of a payload write that
    passed P1 in the same cycle (decision 11). The model marks the entry in
    that P1 cycle and cancels in the close's cycle. The chip registers the
    mark beside the payload write and applies it in the next cycle, and its
    cancel also comes a cycle after the close (the slot's state) or after
    ``link_down`` rises, so the mark and the cancel of a close in the
    write's cycle meet in one cycle, where the entry counts as written. The
    outcome is the model's. With the mark late but the cancel in the close's
    cycle (``mark_in_p1`` false) the close restores the saved copy, which is
    the failure that the chip's late cancel avoids. In the chip a header's
    P2 write never meets the first write of its own copy, because that write
    is the fourth payload link word, and a header in the cycle of the late
    mark drops the saved copy as the mark does.

Left out
--------

Both models leave out the link FIFO, the track field and marker check, the
format check, ``CORE_RESET``, ``RESTART``, ``TRACK_MASK`` values other than all
tracks, the write pass, and every counter but ``CNT_SKIPPED``. A pair has one
payload word, so the order of words within a pair and the assembly of four
link words into one write are not modelled. The closing order is held by one
bit in each model, as the front holds it, and is not checked separately.

The message model does not track the owner of a complete entry, so the owner
and write pass that ``DIR_ENTRY`` shows after a restore are not checked. A
context forgets its accept decision when its slot closes. This is exact there
because a word of a slot that is not open is discarded, but the pipeline
model keeps the decision and so also covers a context whose slot has been
reused. A false header names a number two or three ahead of the tape, and
never the number that window rule 4 holds. A false header that names
``LAST_OPENED`` + 1 opens a slot without confirmation, and two false headers
that agree confirm each other. Both need a random 16-bit number to match and
are not modelled. The close timer can expire at any time while it runs.

The pipeline model leaves out close rules 2 and 3, window rule 4, hunting,
link resets, lost words and false headers, which the message model covers.
In the chip a link reset cancels a copy through the same directory update as
a close, so the flush also stands for a link reset in the cycle of a first
write. A pair's one payload word can follow its own header at once, which
the chip's first write never does. A write in P1 then meets its own header's
entry write in P2, and the model puts the write's mark onto the entry that P2
writes.
The close timer reaches the front through a register as a flush does, so a
flush stands for both. The event queue has no entries (the bypass is always
taken and the erasure mapper stalls the pipeline instead), the bank queues
hold one entry, the mapper has no skid stage, and the eight rows of an event
are one write. The drain reads a pair in the first cycle after it starts,
which is the earliest read and so the worst case for a late write. A run
delivers three headers, which covers every case above but not a third copy
of a pair. Host back-pressure is in the message model only.

A copy whose lost words leave a word that happens to pass as a consistent
status is not caught, because the link format has no check over the payload.
Its misaligned words then stand as a complete copy with that status word's
flags.
