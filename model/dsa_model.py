"""Transaction-level reference model of krems-DSA, from link words to host beats."""

import collections
import math

CORE_CYCLES_PER_LINK_CYCLE = 10.0 / 8.503
DRAIN_CORE_CYCLES = 1920 * 4

TRACKS = 16
PAIRS = 32
PAIR_WORDS = 245
PAYLOAD_WORDS = 60
C2_WORDS = 1920
SLOT_ROWS = 240
BANKS = 8
BANK_ROWS = 512
MARKER = 0xA
RELEASES = ("1.0", "1.1", "1.2")
RELEASE_ID = {"1.0": 0x4B445301, "1.1": 0x4B445301, "1.2": 0x4B445312}

MISSING, RECEIVING, COMPLETE = 0, 1, 2
FREE, OPEN, CLOSED, DRAINING = 0, 1, 2, 3

# erasure patterns, as on ev_pattern
NO_FLAGS, CODEWORD0, CODEWORD1, ALL_ONES = 0, 1, 2, 3

IRQ_SKIP = 1 << 0
IRQ_OVERRUN = 1 << 1
IRQ_FIFO_OVERFLOW = 1 << 2
IRQ_BIST_DONE = 1 << 3
IRQ_SDS_DONE = 1 << 4

COUNTERS = (
    "framing",
    "crc",
    "format",
    "late",
    "overrun",
    "unconfirmed",
    "duplicate",
    "replaced",
    "status",
    "skipped",
    "fifo_overflow",
    "cancelled",
    "sds",
    "hunt",
)
COUNTER_ADDRESS = {name: 0x10 + index for index, name in enumerate(COUNTERS)}

Beat = collections.namedtuple("Beat", "data erase last dont_care known")
Beat.__doc__ = """One host beat.

data holds lanes 0 to 3 of the beat as on hst_data, erase and last are
hst_erase and hst_last. dont_care marks the lanes of a missing pair, whose
data is undefined at the ports. known marks the lanes whose set-buffer
content the model can predict; a lane written by no earlier pair of that
slot since reset is unknown and reads as zero in data.
"""


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def header_crc(header0, header1):
    return crc16(bytes([header0 >> 8, header0 & 0xFF, header1 >> 8, header1 & 0xFF]))


def is_newer(number, reference):
    return 1 <= (number - reference) % 65536 <= 32767


def c2_word(pair, word):
    return 32 * word + (pair + 5 * word) % 32


def pair_of(c):
    word = c // 32
    return (c % 32 - 5 * word) % 32, word


def location(slot, c):
    return c % BANKS, SLOT_ROWS * slot + c // BANKS


def byte_lane(byte, word):
    return (byte + word) % 8


def erased_lanes(pattern, word):
    codeword0 = 0
    for lane in range(8):
        if (lane + word) % 2 == 0:
            codeword0 |= 1 << lane
    return (0, codeword0, 0xFF ^ codeword0, 0xFF)[pattern]


def status_consistent(quality, status):
    if status & 0x3F00:
        return False
    failed = status >> 14
    corrected = status & 0xFF
    if quality == 3:
        return failed == 0 and corrected == 0
    if quality == 2:
        return failed == 0 and corrected != 0
    if quality == 1:
        return failed in (1, 2)
    return failed == 3


def status_pattern(status):
    return ((status >> 15) & 1) | (((status >> 14) & 1) << 1)


def default_status(quality):
    return (0xC000, 0x8000, 0x0001, 0x0000)[quality]


def pair_words(track, number, pair, payload, quality=3, status=None, write_pass=0, format_id=0):
    """Return the 245 link words of one pair with a correct header CRC."""
    if len(payload) != 2 * (PAIR_WORDS - 5):
        raise ValueError("a pair carries 480 payload bytes")
    prefix = (MARKER << 12) | (track << 8) | (quality << 6)
    header1 = (pair << 11) | (write_pass << 8) | format_id
    words = [prefix, number, header1, header_crc(number, header1)]
    for index in range(0, len(payload), 2):
        words.append((payload[index] << 8) | payload[index + 1])
    if status is None:
        status = default_status(quality)
    words.append(status)
    return words


class Entry:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = MISSING
        self.quality = 0
        self.owner = 0
        self.write_pass = 0
        self.pattern = ALL_ONES
        self.copy = None
        self.restore = None

    def encode(self):
        return self.state | (self.quality << 2) | (self.owner << 4) | (self.write_pass << 8)


class Slot:
    def __init__(self, index):
        self.index = index
        self.state = FREE
        self.number = 0
        self.entries = [Entry() for _ in range(PAIRS)]
        self.delivered = 0
        self.timer_end = None
        self.drain_start = None
        self.drain_end = None
        self.beats = None


class Context:
    def __init__(self):
        self.in_frame = False
        self.position = 0
        self.history = [0, 0, 0, 0]
        self.quality = 0
        self.copy = None
        self.slot = None
        self.pair = 0
        self.partial = []


class DsaModel:
    """Reference model of the chip in its functional mode.

    Link words are taken in arrival order with their lnk_clk cycle, which is
    turned into core cycles for the close timer and the drain. The model does
    not cover SPI, BIST, CTRL.CORE_RESET, CTRL.RESTART, test mode or FIFO
    overflow (CNT_FIFO_OVERFLOW stays 0). A slot starts to drain when it
    closes, or once the slot that closed before it has drained, and the drain
    takes 1920 x 4 core cycles with hst_ready high.

    The model takes these choices where the rules leave one open:

    - A slot is opened in the lowest-numbered free slot.
    - The prefix bits [5:0] are not checked.
    - A hunting context counts no marker, track or CRC miss. A header that a
      hunting context has found is counted like one found in frame at the
      format, window and directory checks.
    - Every status word of a context in frame is checked against the prefix
      quality, whether or not its copy was kept.
    - Ownership of a payload word is checked at its fourth link word, which
      completes the 64-bit write.
    - An entry keeps the last complete copy as its restore point. A copy that
      replaces a receiving copy leaves that point as it is, so a cancel after
      two rewrites still returns to the complete copy. A copy cancelled by an
      inconsistent status word leaves the entry missing instead.
    - Window rule 5 closes the open slots, and counts the skipped numbers only
      when N then opens, so a gap is never counted twice.
    - The number remembered by window rule 4 is cleared whenever a slot
      opens.
    - Close rule 2 counts hunted headers and headers with another format
      identifier. Its close comes before the window decision of the header
      that completes it.
    - A missing entry reads quality, owner and write pass as zero.
    - Timer expiries and drain ends that fall at or before the time of a
      link word are applied before that word. Outcomes that depend on the
      exact cycle are not modelled.

    The release argument selects the rules of one release, 1.1 by default.
    Releases 1.0 and 1.1 behave alike. Release 1.2 drops the restore point of
    an entry at the first payload write of a kept copy, so a copy cut short by
    a close or a link reset after that write leaves the pair missing. It also
    handles a hunted header by window rule 4 while no number has been opened,
    and its ID register reads 0x4B445312.
    """

    def __init__(self, track_mask=0xFFFF, format_id=0, close_timer=1100, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.release = release
        self.written_drops_restore = release == "1.2"
        self.confirm_first_number = release == "1.2"
        self.track_mask = track_mask
        self.format_id = format_id
        self.close_timer = close_timer
        self.now = 0.0
        self.link_cycle = -1
        self.contexts = [Context() for _ in range(TRACKS)]
        self.slots = [Slot(0), Slot(1)]
        self.opened = False
        self.last_opened = 0
        self.unconfirmed = None
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.irq = 0
        self.buffer = [[None] * 8 for _ in range(BANKS * BANK_ROWS)]
        self.drain_free = 0.0
        self.beats = []
        self.closes = []
        self.copies = 0

    # public interface

    def feed(self, link_cycle, valid, track, data):
        if link_cycle < self.link_cycle:
            raise ValueError("link cycles must not go back")
        self.link_cycle = link_cycle
        self._advance(link_cycle * CORE_CYCLES_PER_LINK_CYCLE)
        if not valid:
            return
        self._word(track & 0xF, data & 0xFFFF)

    def flush(self, link_cycle):
        """A write of CTRL.FLUSH, which closes every open slot."""
        self._advance(link_cycle * CORE_CYCLES_PER_LINK_CYCLE)
        for slot in self.slots:
            if slot.state == OPEN:
                self._close(slot, 5, self.now)

    def link_reset(self, link_cycle):
        """A write of CTRL.LINK_RESET. Every context hunts and every copy in progress is cancelled."""
        self._advance(link_cycle * CORE_CYCLES_PER_LINK_CYCLE)
        for context in self.contexts:
            entry = self._owned(context)
            if entry is not None:
                self._cancel(entry)
            context.__init__()

    def finish(self, link_cycle=None):
        """Let time run to link_cycle, or until every timer and drain is done."""
        if link_cycle is None:
            self._advance(math.inf)
        else:
            self._advance(link_cycle * CORE_CYCLES_PER_LINK_CYCLE)

    def host_beats(self):
        return list(self.beats)

    def busy_until(self):
        """Core cycle at which the last closed slot will have drained."""
        ends = [slot.drain_end for slot in self.slots if slot.state == CLOSED]
        return max(ends, default=self.now)

    def registers(self):
        status = (int(self.opened) << 4) | (self.last_opened << 16)
        for slot in self.slots:
            state = slot.state
            if state == CLOSED and self.now >= slot.drain_start:
                state = DRAINING
            status |= state << (2 * slot.index)
        registers = {
            0x00: RELEASE_ID[self.release],
            0x01: 0,
            0x02: self.track_mask,
            0x03: self.format_id,
            0x04: self.close_timer,
            0x05: status,
            0x06: self.irq,
            0x07: 0,
            0x08: self.slots[0].number,
            0x09: self.slots[1].number,
        }
        for name, address in COUNTER_ADDRESS.items():
            registers[address] = self.counters[name]
        return registers

    def directory(self, slot, pair):
        return self.slots[slot].entries[pair].encode()

    # time

    def _advance(self, time):
        while True:
            events = []
            for slot in self.slots:
                if slot.state == OPEN and slot.timer_end is not None and slot.timer_end <= time:
                    events.append((slot.timer_end, slot))
                if slot.state == CLOSED and slot.drain_end <= time:
                    events.append((slot.drain_end, slot))
            if not events:
                break
            when, slot = min(events, key=lambda event: event[0])
            self.now = when
            if slot.state == OPEN:
                self._close(slot, 3, when)
            else:
                self._drained(slot)
        self.now = time

    # link words

    def _word(self, track, data):
        context = self.contexts[track]
        context.history = context.history[1:] + [data]

        if not context.in_frame:
            prefix, header0, header1, crc = context.history
            marker_ok = prefix >> 12 == MARKER and (prefix >> 8) & 0xF == track
            if marker_ok and crc == header_crc(header0, header1):
                context.in_frame = True
                context.position = 4
                self._header(context, track, hunted=True)
            return

        position = context.position
        if position < 3:
            context.position += 1
            return

        if position == 3:
            prefix, header0, header1, crc = context.history
            if prefix >> 12 != MARKER or (prefix >> 8) & 0xF != track:
                self._count("framing")
                self._hunt(context)
                return
            if crc != header_crc(header0, header1):
                self._count("crc")
                self._hunt(context)
                return
            context.position = 4
            self._header(context, track, hunted=False)
            return

        if position < PAIR_WORDS - 1:
            context.partial.append(data)
            if len(context.partial) == 4:
                self._write(context, (position - 7) // 4)
                context.partial = []
            context.position += 1
            return

        self._status(context, data)

    def _header(self, context, track, hunted):
        prefix, number, header1 = context.history[:3]
        quality = (prefix >> 6) & 3
        pair = header1 >> 11
        write_pass = (header1 >> 8) & 7
        format_id = header1 & 0xFF
        context.quality = quality
        context.copy = None
        context.partial = []

        # close rule 2
        for slot in self.slots:
            if slot.state == OPEN and is_newer(number, slot.number):
                slot.delivered |= 1 << track
                if self.track_mask and self.track_mask & ~slot.delivered == 0:
                    self._close(slot, 2, self.now)

        if format_id != self.format_id:
            self._count("format")
            return

        slot = self._window(number, track, hunted)
        if slot is None:
            return

        # pair directory
        entry = slot.entries[pair]
        if entry.state != MISSING:
            if quality <= entry.quality:
                self._count("duplicate")
                return
            self._count("replaced")
            if entry.state == COMPLETE:
                entry.restore = (entry.quality, entry.owner, entry.write_pass, entry.pattern)
        else:
            entry.restore = None
        self.copies += 1
        entry.state = RECEIVING
        entry.quality = quality
        entry.owner = track
        entry.write_pass = write_pass
        entry.copy = self.copies
        context.copy = self.copies
        context.slot = slot
        context.pair = pair

        # close rule 3
        for other in self.slots:
            if other.state == OPEN and other.timer_end is None and is_newer(number, other.number):
                other.timer_end = self.now + self.close_timer

    def _window(self, number, track, hunted):
        for slot in self.slots:
            if slot.state == OPEN and slot.number == number:
                return slot

        if not self.opened:
            if hunted and self.confirm_first_number and not self._confirm(number, track):
                return None
            return self._open(number)

        if not is_newer(number, self.last_opened):
            self._count("late")
            return None

        ahead = (number - self.last_opened) % 65536
        if ahead >= 2:
            if hunted and not self._confirm(number, track):
                return None
            for slot in self.slots:
                if slot.state == OPEN:
                    self._close(slot, 4, self.now)
            opened = self._open(number)
            if opened is not None:
                self._count("skipped", ahead - 1)
                self.irq |= IRQ_SKIP
            return opened

        return self._open(number)

    # window rule 4: a hunted number is remembered until another track names it
    def _confirm(self, number, track):
        remembered = self.unconfirmed
        if remembered is None or remembered[0] != number or remembered[1] == track:
            self.unconfirmed = (number, track)
            self._count("unconfirmed")
            return False
        return True

    def _open(self, number):
        for slot in self.slots:
            if slot.state == FREE:
                slot.state = OPEN
                slot.number = number
                for entry in slot.entries:
                    entry.clear()
                slot.delivered = 0
                slot.timer_end = None
                self.last_opened = number
                self.opened = True
                self.unconfirmed = None
                return slot
        self._count("overrun")
        self.irq |= IRQ_OVERRUN
        return None

    def _write(self, context, word):
        entry = self._owned(context)
        if entry is None:
            return
        if self.written_drops_restore:
            entry.restore = None
        c = c2_word(context.pair, word)
        bank, row = location(context.slot.index, c)
        lanes = self.buffer[bank * BANK_ROWS + row]
        for index, link_word in enumerate(context.partial):
            lanes[byte_lane(2 * index, word)] = link_word >> 8
            lanes[byte_lane(2 * index + 1, word)] = link_word & 0xFF

    def _status(self, context, data):
        if not status_consistent(context.quality, data):
            self._count("status")
            self._hunt(context, restore=False)
            return
        entry = self._owned(context)
        if entry is not None:
            entry.state = COMPLETE
            entry.pattern = status_pattern(data)
            entry.copy = None
            entry.restore = None
            slot = context.slot
            # close rule 1
            if all(other.state == COMPLETE and other.quality == 3 for other in slot.entries):
                self._close(slot, 1, self.now)
        context.copy = None
        context.position = 0

    def _owned(self, context):
        if context.copy is None:
            return None
        entry = context.slot.entries[context.pair]
        if context.slot.state != OPEN or entry.state != RECEIVING or entry.copy != context.copy:
            return None
        return entry

    def _hunt(self, context, restore=True):
        self._count("hunt")
        entry = self._owned(context)
        if entry is not None:
            self._cancel(entry, restore)
        context.in_frame = False
        context.copy = None
        context.partial = []

    def _cancel(self, entry, restore_complete=True):
        self._count("cancelled")
        restore = entry.restore
        if restore is None or not restore_complete:
            entry.clear()
            return
        entry.state = COMPLETE
        entry.quality, entry.owner, entry.write_pass, entry.pattern = restore
        entry.copy = None
        entry.restore = None

    # close and drain

    def _close(self, slot, rule, time):
        for entry in slot.entries:
            if entry.state == RECEIVING:
                self._cancel(entry)
        slot.state = CLOSED
        slot.timer_end = None
        slot.beats = self._read_slot(slot)
        slot.drain_start = max(time, self.drain_free)
        slot.drain_end = slot.drain_start + DRAIN_CORE_CYCLES
        self.drain_free = slot.drain_end
        self.closes.append((slot.number, rule, time))

    def _read_slot(self, slot):
        beats = []
        for c in range(C2_WORDS):
            pair, word = pair_of(c)
            entry = slot.entries[pair]
            bank, row = location(slot.index, c)
            lanes = self.buffer[bank * BANK_ROWS + row]
            if entry.state == MISSING:
                erase = 0xFF
                dont_care = 0xFF
            else:
                erase = erased_lanes(entry.pattern, word)
                dont_care = 0
            for half in (0, 1):
                data = 0
                known = 0
                for k in range(4):
                    value = lanes[4 * half + k]
                    if value is not None:
                        data |= value << (8 * k)
                        known |= 1 << k
                beats.append(
                    Beat(
                        data=data,
                        erase=(erase >> (4 * half)) & 0xF,
                        last=half == 1 and c == C2_WORDS - 1,
                        dont_care=(dont_care >> (4 * half)) & 0xF,
                        known=known,
                    )
                )
        return beats

    def _drained(self, slot):
        slot.state = FREE
        self.beats.extend(slot.beats)
        slot.beats = None
        self._count("sds")
        self.irq |= IRQ_SDS_DONE

    def _count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)
