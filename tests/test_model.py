import filecmp
import pathlib
import random
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "model"))

import dsa_model as dsa  # noqa: E402


def payload(seed):
    generator = random.Random(seed)
    return bytes(generator.getrandbits(8) for _ in range(480))


class Link:
    def __init__(self, model=None):
        self.model = model or dsa.DsaModel()
        self.cycle = 0

    def send(self, pairs):
        """Feed the word lists of several tracks, one word of each in turn."""
        length = max(len(words) for _, words in pairs)
        for index in range(length):
            for track, words in pairs:
                if index < len(words):
                    self.model.feed(self.cycle, 1, track, words[index])
                    self.cycle += 1

    def idle(self, cycles):
        self.cycle += cycles
        self.model.feed(self.cycle, 0, 0, 0)

    def counters(self):
        return {name: value for name, value in self.model.counters.items() if value}


def clean_round(number, first_pair, seed=0):
    pairs = []
    data = {}
    for track in range(16):
        pair = first_pair + track
        data[pair] = payload(seed * 100 + pair)
        pairs.append((track, dsa.pair_words(track, number, pair, data[pair])))
    return pairs, data


def send_clean_set(link, number, seed=0):
    data = {}
    for first in (0, 16):
        pairs, more = clean_round(number, first, seed)
        link.send(pairs)
        data.update(more)
    return data


def expected_lanes(data):
    lanes = [[None] * 8 for _ in range(1920)]
    for pair, payload_bytes in data.items():
        for word in range(60):
            c = 32 * word + (pair + 5 * word) % 32
            for byte in range(8):
                lanes[c][(byte + word) % 8] = payload_bytes[8 * word + byte]
    return lanes


def beat_lanes(beats, c):
    first = beats[2 * c]
    second = beats[2 * c + 1]
    value = first.data | (second.data << 32)
    return [(value >> (8 * lane)) & 0xFF for lane in range(8)]


def beat_erase(beats, c):
    return beats[2 * c].erase | (beats[2 * c + 1].erase << 4)


def entry_state(model, slot, pair):
    return model.directory(slot, pair) & 3


# checks of the formulas


def test_crc_vectors():
    assert dsa.crc16(b"123456789") == 0x29B1
    assert dsa.header_crc(0x1234, 0x5678) == 0x30EC
    assert dsa.header_crc(0x0000, 0x0000) == 0x84C0


def test_newer_is_modulo_2_16():
    assert dsa.is_newer(0x0000, 0xFFFF)
    assert not dsa.is_newer(0xFFFF, 0x0000)
    assert dsa.is_newer(0x7FFF, 0x0000)
    assert not dsa.is_newer(0x8000, 0x0000)
    assert not dsa.is_newer(0x0005, 0x0005)


@pytest.mark.parametrize("slot", [0, 1])
def test_mapping_is_a_bijection(slot):
    words = set()
    places = set()
    for pair in range(32):
        for word in range(60):
            c = dsa.c2_word(pair, word)
            assert dsa.pair_of(c) == (pair, word)
            words.add(c)
            bank, row = dsa.location(slot, c)
            assert 240 * slot <= row < 240 * slot + 240
            places.add((bank, row))
    assert words == set(range(1920))
    assert len(places) == 1920
    assert {bank for bank, _ in places} == set(range(8))


def test_rotation_of_link_bytes():
    assert [dsa.byte_lane(byte, 0) for byte in range(8)] == list(range(8))
    assert [dsa.byte_lane(byte, 3) for byte in range(8)] == [3, 4, 5, 6, 7, 0, 1, 2]

    link = Link()
    data = send_clean_set(link, 0x0040)
    link.model.finish()
    beats = link.model.host_beats()
    pair = 9
    word = 3
    c = dsa.c2_word(pair, word)
    lanes = beat_lanes(beats, c)
    for byte in range(8):
        assert lanes[(byte + word) % 8] == data[pair][8 * word + byte]


@pytest.mark.parametrize(
    "quality, status, consistent",
    [
        (3, 0x0000, True),
        (3, 0x0001, False),
        (2, 0x0003, True),
        (2, 0x0000, False),
        (1, 0x8000, True),
        (1, 0x4007, True),
        (1, 0xC000, False),
        (0, 0xC000, True),
        (0, 0x8000, False),
        (3, 0x0100, False),
    ],
)
def test_status_consistency(quality, status, consistent):
    assert dsa.status_consistent(quality, status) == consistent


def test_erasure_lanes_of_each_codeword():
    assert dsa.erased_lanes(dsa.CODEWORD0, 0) == 0x55
    assert dsa.erased_lanes(dsa.CODEWORD0, 1) == 0xAA
    assert dsa.erased_lanes(dsa.CODEWORD1, 0) == 0xAA
    assert dsa.erased_lanes(dsa.ALL_ONES, 7) == 0xFF
    assert dsa.erased_lanes(dsa.NO_FLAGS, 7) == 0x00


# clean traffic


def test_clean_sub_data_set_gives_data_and_no_flags():
    link = Link()
    data = send_clean_set(link, 0x2000)
    assert link.model.closes[0][:2] == (0x2000, 1)
    link.model.finish()
    beats = link.model.host_beats()
    assert len(beats) == 3840
    lanes = expected_lanes(data)
    for c in range(1920):
        assert beat_lanes(beats, c) == lanes[c]
        assert beat_erase(beats, c) == 0
    assert [index for index, beat in enumerate(beats) if beat.last] == [3839]
    assert all(beat.dont_care == 0 and beat.known == 0xF for beat in beats)
    assert link.counters() == {"sds": 1}
    registers = link.model.registers()
    assert registers[0x05] == (0x2000 << 16) | 0x10
    assert registers[0x06] == dsa.IRQ_SDS_DONE


def test_drain_takes_four_core_cycles_a_word():
    link = Link()
    send_clean_set(link, 0x0001)
    close_time = link.model.closes[0][2]
    assert link.model.busy_until() == pytest.approx(close_time + 7680)
    assert link.model.registers()[0x05] & 3 == dsa.DRAINING


# erasure flags


def test_status_flags_and_missing_pair():
    link = Link()
    pairs, data = clean_round(0x0300, 0)
    pairs[1] = (1, dsa.pair_words(1, 0x0300, 1, data[1], quality=1, status=0x8000))
    pairs[2] = (2, dsa.pair_words(2, 0x0300, 2, data[2], quality=1, status=0x4000))
    pairs[3] = (3, dsa.pair_words(3, 0x0300, 3, data[3], quality=0, status=0xC000))
    del pairs[5]
    link.send(pairs)
    link.model.flush(link.cycle)
    assert link.model.closes[0][:2] == (0x0300, 5)
    link.model.finish()
    beats = link.model.host_beats()
    for word in range(60):
        assert beat_erase(beats, dsa.c2_word(1, word)) == (0x55 if word % 2 == 0 else 0xAA)
        assert beat_erase(beats, dsa.c2_word(2, word)) == (0xAA if word % 2 == 0 else 0x55)
        assert beat_erase(beats, dsa.c2_word(3, word)) == 0xFF
        assert beat_erase(beats, dsa.c2_word(4, word)) == 0x00
        assert beat_erase(beats, dsa.c2_word(20, word)) == 0xFF
        missing = beats[2 * dsa.c2_word(5, word)]
        assert missing.dont_care == 0xF and missing.known == 0
        kept = beats[2 * dsa.c2_word(3, word)]
        assert kept.dont_care == 0 and kept.known == 0xF


def test_missing_pair_shows_earlier_content_of_its_slot():
    link = Link()
    first = send_clean_set(link, 0x0010, seed=1)
    link.idle(20000)
    pairs, _ = clean_round(0x0011, 0, seed=2)
    del pairs[7]
    link.send(pairs)
    link.model.flush(link.cycle)
    link.model.finish()
    assert link.model.slots[0].number == 0x0011
    beats = link.model.host_beats()[3840:]
    lanes = expected_lanes(first)
    for pair in (7, 16, 31):
        for word in range(60):
            c = dsa.c2_word(pair, word)
            assert beat_erase(beats, c) == 0xFF
            assert beats[2 * c].dont_care == 0xF
            assert beats[2 * c].known == 0xF
            assert beat_lanes(beats, c) == lanes[c]


# pair directory


def test_better_copy_replaces_and_equal_or_worse_are_duplicates():
    link = Link()
    number = 0x0500
    link.send([(0, dsa.pair_words(0, number, 4, payload(1), quality=1, status=0x8000))])
    link.send([(1, dsa.pair_words(1, number, 4, payload(2), quality=1, status=0x4000))])
    link.send([(2, dsa.pair_words(2, number, 4, payload(3), quality=0, status=0xC000))])
    assert link.counters() == {"duplicate": 2}
    assert link.model.directory(0, 4) == dsa.COMPLETE | (1 << 2) | (0 << 4)

    link.send([(3, dsa.pair_words(3, number, 4, payload(4), quality=2, status=0x0001, write_pass=1))])
    assert link.counters() == {"duplicate": 2, "replaced": 1}
    assert link.model.directory(0, 4) == dsa.COMPLETE | (2 << 2) | (3 << 4) | (1 << 8)

    link.send([(7, dsa.pair_words(7, number, 4, payload(5), quality=2, status=0x0009))])
    assert link.counters() == {"duplicate": 3, "replaced": 1}

    link.model.flush(link.cycle)
    link.model.finish()
    beats = link.model.host_beats()
    lanes = expected_lanes({4: payload(4)})
    for word in range(60):
        c = dsa.c2_word(4, word)
        assert beat_lanes(beats, c) == lanes[c]
        assert beat_erase(beats, c) == 0


def test_later_words_of_a_replaced_owner_are_discarded():
    link = Link()
    number = 0x0600
    worse = dsa.pair_words(5, number, 9, payload(5), quality=1, status=0x8000)
    better = dsa.pair_words(6, number, 9, payload(6), quality=3)
    # the worse copy finishes while the better one is still receiving
    link.send([(5, worse[:40])])
    link.send([(6, better[:200])])
    link.send([(5, worse[40:])])
    assert entry_state(link.model, 0, 9) == dsa.RECEIVING
    link.send([(6, better[200:])])
    assert link.counters() == {"replaced": 1}
    assert link.model.directory(0, 9) == dsa.COMPLETE | (3 << 2) | (6 << 4)

    link.model.flush(link.cycle)
    link.model.finish()
    beats = link.model.host_beats()
    lanes = expected_lanes({9: payload(6)})
    for word in range(60):
        c = dsa.c2_word(9, word)
        assert beat_lanes(beats, c) == lanes[c]
        assert beat_erase(beats, c) == 0


def test_cancelled_rewrite_restores_the_complete_copy():
    link = Link()
    number = 0x0700
    link.send([(0, dsa.pair_words(0, number, 2, payload(7), quality=1, status=0x8000))])
    rewrite = dsa.pair_words(1, number, 2, payload(7), quality=2, status=0x0004, write_pass=1)
    link.send([(1, rewrite[:100])])
    link.model.link_reset(link.cycle)
    assert link.counters() == {"replaced": 1, "cancelled": 1}
    assert link.model.directory(0, 2) == dsa.COMPLETE | (1 << 2) | (0 << 4)

    link.model.flush(link.cycle)
    link.model.finish()
    beats = link.model.host_beats()
    for word in range(60):
        assert beat_erase(beats, dsa.c2_word(2, word)) == (0x55 if word % 2 == 0 else 0xAA)


def test_cancel_keeps_the_complete_copy_across_two_rewrites():
    link = Link()
    number = 0x0710
    link.send([(0, dsa.pair_words(0, number, 2, payload(1), quality=0, status=0xC000))])
    first = dsa.pair_words(1, number, 2, payload(1), quality=1, status=0x8000)
    second = dsa.pair_words(2, number, 2, payload(1), quality=2, status=0x0004)
    link.send([(1, first[:10])])
    link.send([(1, first[10:20]), (2, second[:20])])
    link.model.flush(link.cycle)
    assert link.counters() == {"replaced": 2, "cancelled": 1}
    assert link.model.directory(0, 2) == dsa.COMPLETE | (0 << 2) | (0 << 4)


def test_inconsistent_status_of_a_rewrite_leaves_the_pair_missing():
    link = Link()
    number = 0x0720
    link.send([(0, dsa.pair_words(0, number, 2, payload(7), quality=1, status=0x8000))])
    rewrite = dsa.pair_words(1, number, 2, payload(7), quality=2, status=0x0000, write_pass=1)
    link.send([(1, rewrite)])
    assert link.counters() == {"replaced": 1, "status": 1, "hunt": 1, "cancelled": 1}
    assert entry_state(link.model, 0, 2) == dsa.MISSING


def test_cancelled_first_copy_leaves_the_pair_missing():
    link = Link()
    link.send([(4, dsa.pair_words(4, 0x0800, 6, payload(8), quality=3, status=0x8000))])
    assert link.counters() == {"status": 1, "hunt": 1, "cancelled": 1}
    assert entry_state(link.model, 0, 6) == dsa.MISSING


def test_close_cancels_copies_in_progress():
    link = Link()
    words = dsa.pair_words(0, 0x0900, 1, payload(9))
    link.send([(0, words[:100])])
    assert entry_state(link.model, 0, 1) == dsa.RECEIVING
    link.model.flush(link.cycle)
    link.send([(0, words[100:])])
    assert link.counters() == {"cancelled": 1}
    link.model.finish()
    beats = link.model.host_beats()
    assert beat_erase(beats, dsa.c2_word(1, 0)) == 0xFF


# header checks and framing


def test_header_faults_in_frame_are_counted():
    link = Link()
    link.send([(0, dsa.pair_words(0, 0x0A00, 0, payload(1)))])
    bad_crc = dsa.pair_words(0, 0x0A00, 1, payload(2))
    bad_crc[3] ^= 1
    link.send([(0, bad_crc)])
    link.send([(0, dsa.pair_words(0, 0x0A00, 2, payload(3)))])
    bad_track = dsa.pair_words(0, 0x0A00, 3, payload(4))
    bad_track[0] ^= 0x0100
    link.send([(0, bad_track)])
    link.send([(0, dsa.pair_words(0, 0x0A00, 4, payload(5), format_id=7))])
    link.send([(0, dsa.pair_words(0, 0x0A00, 5, payload(6)))])
    assert link.counters() == {"crc": 1, "framing": 1, "format": 1, "hunt": 2}
    assert [entry_state(link.model, 0, pair) for pair in range(6)] == [
        dsa.COMPLETE, dsa.MISSING, dsa.COMPLETE, dsa.MISSING, dsa.MISSING, dsa.COMPLETE]


def test_hunting_counts_no_header_faults():
    link = Link()
    bad_crc = dsa.pair_words(2, 0x0B00, 0, payload(1))
    bad_crc[3] ^= 1
    link.send([(2, bad_crc)])
    link.send([(2, dsa.pair_words(2, 0x0B00, 1, payload(2)))])
    assert link.counters() == {}
    assert entry_state(link.model, 0, 0) == dsa.MISSING
    assert entry_state(link.model, 0, 1) == dsa.COMPLETE


def test_hunt_finds_a_header_after_a_bad_status_word():
    link = Link()
    link.send([(3, dsa.pair_words(3, 0x0C00, 0, payload(1), status=0x0001))])
    link.send([(3, [0x1111, 0x2222])])
    link.send([(3, dsa.pair_words(3, 0x0C00, 1, payload(2)))])
    assert link.counters() == {"status": 1, "hunt": 1, "cancelled": 1}
    assert entry_state(link.model, 0, 1) == dsa.COMPLETE


def test_link_reset_makes_every_context_hunt():
    link = Link()
    words = dsa.pair_words(0, 0x0D00, 0, payload(1))
    link.send([(0, words[:50])])
    link.model.link_reset(link.cycle)
    link.send([(0, words[50:])])
    assert link.counters() == {"cancelled": 1}
    assert entry_state(link.model, 0, 0) == dsa.MISSING
    assert not link.model.contexts[0].in_frame


# window


def test_window_wraps_from_ffff_to_0():
    link = Link()
    send_clean_set(link, 0xFFFF)
    send_clean_set(link, 0x0000)
    assert [close[:2] for close in link.model.closes] == [(0xFFFF, 1), (0x0000, 1)]
    assert link.model.registers()[0x05] >> 16 == 0x0000
    assert "skipped" not in link.counters()


def test_late_copy_of_a_closed_set_is_dropped():
    link = Link()
    send_clean_set(link, 0x0100)
    link.send([(0, dsa.pair_words(0, 0x0100, 3, payload(1), write_pass=1))])
    link.send([(1, dsa.pair_words(1, 0x00F0, 3, payload(1)))])
    assert link.counters() == {"late": 2}


def test_skip_closes_open_slots_and_counts_skipped_numbers():
    link = Link()
    pairs, _ = clean_round(0x0200, 0)
    link.send(pairs)
    link.send([(0, dsa.pair_words(0, 0x0205, 0, payload(1)))])
    assert link.model.closes[0][:2] == (0x0200, 4)
    assert link.counters() == {"skipped": 4}
    registers = link.model.registers()
    assert registers[0x06] & dsa.IRQ_SKIP
    assert registers[0x05] >> 16 == 0x0205


def test_hunted_header_far_ahead_needs_a_second_track():
    link = Link()
    pairs, _ = clean_round(0x0300, 0)
    link.send(pairs)

    def hunt(track):
        bad = dsa.pair_words(track, 0x0300, 16 + track, payload(track))
        bad[3] ^= 1
        link.send([(track, bad)])

    hunt(0)
    link.send([(0, dsa.pair_words(0, 0x0310, 0, payload(5)))])
    assert link.counters()["unconfirmed"] == 1

    # the same track again, then another track with another number
    hunt(0)
    link.send([(0, dsa.pair_words(0, 0x0310, 0, payload(5)))])
    assert link.counters()["unconfirmed"] == 2
    hunt(1)
    link.send([(1, dsa.pair_words(1, 0x0311, 1, payload(6)))])
    assert link.counters()["unconfirmed"] == 3
    assert link.model.closes == []

    hunt(2)
    link.send([(2, dsa.pair_words(2, 0x0311, 2, payload(7)))])
    assert link.counters() == {"crc": 4, "hunt": 4, "unconfirmed": 3, "skipped": 16}
    assert link.model.closes[0][:2] == (0x0300, 4)
    assert link.model.registers()[0x05] >> 16 == 0x0311
    assert entry_state(link.model, 1, 2) == dsa.COMPLETE


def test_overrun_without_a_free_slot():
    link = Link()
    pairs, _ = clean_round(0x0400, 0)
    link.send(pairs)
    pairs, _ = clean_round(0x0401, 0)
    link.send(pairs)
    link.send([(0, dsa.pair_words(0, 0x0402, 16, payload(1)))])
    assert link.model.closes[0][:2] == (0x0400, 2)
    assert link.counters() == {"overrun": 1}
    assert link.model.registers()[0x06] & dsa.IRQ_OVERRUN
    assert link.model.registers()[0x05] >> 16 == 0x0401


# close


def test_track_rule_waits_for_every_masked_track():
    link = Link(dsa.DsaModel(track_mask=0x0003))
    pairs, _ = clean_round(0x0500, 0)
    link.send(pairs)
    link.send([(0, dsa.pair_words(0, 0x0501, 0, payload(1)))])
    assert link.model.closes == []
    link.send([(1, dsa.pair_words(1, 0x0501, 1, payload(2), format_id=9))])
    assert link.model.closes[0][:2] == (0x0500, 2)


def test_close_timer_runs_from_the_first_kept_newer_header():
    link = Link(dsa.DsaModel(close_timer=1100))
    pairs, _ = clean_round(0x0600, 0)
    link.send(pairs)
    link.send([(0, dsa.pair_words(0, 0x0601, 0, payload(1))[:4])])
    start = link.model.now
    link.idle(900)
    assert link.model.closes == []
    link.idle(100)
    assert link.model.closes[0][:2] == (0x0600, 3)
    assert link.model.closes[0][2] == pytest.approx(start + 1100)


# release 1.2


def test_id_of_each_release():
    assert dsa.DsaModel().registers()[0x00] == 0x4B445301
    assert dsa.DsaModel(release="1.0").registers()[0x00] == 0x4B445301
    assert dsa.DsaModel(release="1.2").registers()[0x00] == 0x4B445312
    with pytest.raises(ValueError):
        dsa.DsaModel(release="1.3")


# release 1.2 drops T0's first header, which is hunted, and opens the number
# at the next one
def open_in_frame(link, number):
    link.send([(0, dsa.pair_words(0, number, 0, payload(0)))])


# pair 2 complete at quality 1 from T0, then T1's rewrite at quality 2, of
# which the first words_sent link words arrive after lost words are taken out
def cut_short_rewrite(release, cancel, words_sent, lost=0):
    link = Link(dsa.DsaModel(release=release))
    number = 0x0740
    open_in_frame(link, number)
    link.send([(0, dsa.pair_words(0, number, 2, payload(7), quality=1, status=0x8000))])
    rewrite = dsa.pair_words(1, number, 2, payload(7), quality=2, status=0x0004, write_pass=1)
    del rewrite[20:20 + lost]
    link.send([(1, rewrite[:words_sent])])
    if cancel == "link reset":
        link.model.link_reset(link.cycle)
    link.model.flush(link.cycle)
    link.model.finish()
    return link


def check_pair_missing(link, pair):
    assert entry_state(link.model, 0, pair) == dsa.MISSING
    beats = link.model.host_beats()
    for word in range(60):
        assert beat_erase(beats, dsa.c2_word(pair, word)) == 0xFF


def check_quality1_copy_restored(link, pair):
    assert link.model.directory(0, pair) == dsa.COMPLETE | (1 << 2) | (0 << 4)
    beats = link.model.host_beats()
    for word in range(60):
        assert beat_erase(beats, dsa.c2_word(pair, word)) == (0x55 if word % 2 == 0 else 0xAA)


@pytest.mark.parametrize("cancel", ["close", "link reset"])
def test_cut_short_copy_after_lost_words_leaves_the_pair_missing(cancel):
    link = cut_short_rewrite("1.2", cancel, 100, lost=8)
    assert link.counters() == {"unconfirmed": 1, "replaced": 1, "cancelled": 1, "sds": 1}
    check_pair_missing(link, 2)

    # release 1.1 puts the quality 1 flags over the misaligned words
    old = cut_short_rewrite("1.1", cancel, 100, lost=8)
    check_quality1_copy_restored(old, 2)
    with pytest.raises(AssertionError):
        check_pair_missing(old, 2)


# the first 64-bit write is at link word 7 of the pair
@pytest.mark.parametrize("cancel", ["close", "link reset"])
def test_cut_short_copy_restores_only_before_its_first_write(cancel):
    check_quality1_copy_restored(cut_short_rewrite("1.2", cancel, 7), 2)
    check_pair_missing(cut_short_rewrite("1.2", cancel, 8), 2)


def test_second_rewrite_keeps_the_saved_copy_only_while_neither_wrote():
    def rewrites(first_words):
        link = Link(dsa.DsaModel(release="1.2"))
        number = 0x0750
        open_in_frame(link, number)
        link.send([(0, dsa.pair_words(0, number, 2, payload(1), quality=1, status=0x8000))])
        first = dsa.pair_words(1, number, 2, payload(1), quality=2, status=0x0004)
        second = dsa.pair_words(2, number, 2, payload(1), quality=3)
        link.send([(1, first[:first_words])])
        link.send([(2, second[:6])])
        link.model.flush(link.cycle)
        link.model.finish()
        assert link.counters() == {"unconfirmed": 1, "replaced": 2, "cancelled": 1, "sds": 1}
        return link

    check_quality1_copy_restored(rewrites(6), 2)
    check_pair_missing(rewrites(10), 2)


def test_inconsistent_status_leaves_the_pair_missing_in_release_1_2():
    link = Link(dsa.DsaModel(release="1.2"))
    number = 0x0760
    open_in_frame(link, number)
    link.send([(0, dsa.pair_words(0, number, 2, payload(7), quality=1, status=0x8000))])
    link.send([(1, dsa.pair_words(1, number, 2, payload(7), quality=2, status=0x0000))])
    link.model.flush(link.cycle)
    link.model.finish()
    check_pair_missing(link, 2)


# a false header of 0x4000 from T3 after rst_n, then pairs of 0x0100 from
# T0, T1 and T2
def false_header_after_reset(release):
    link = Link(dsa.DsaModel(release=release))
    false_header = dsa.pair_words(3, 0x4000, 9, payload(3))[:4]
    link.send([(3, [0x1357, 0x2468] + false_header)])
    link.send([(track, dsa.pair_words(track, 0x0100, track, payload(track))) for track in range(3)])
    return link


def check_first_number_confirmed(link):
    model = link.model
    assert link.counters() == {"unconfirmed": 2}
    assert model.registers()[0x05] >> 16 == 0x0100
    assert [slot.number for slot in model.slots if slot.state == dsa.OPEN] == [0x0100]
    assert model.closes == []
    assert [entry_state(model, 0, pair) for pair in range(3)] == [dsa.MISSING, dsa.COMPLETE, dsa.COMPLETE]


def test_false_header_after_reset_never_opens():
    check_first_number_confirmed(false_header_after_reset("1.2"))

    # release 1.1 opens 0x4000, and every genuine header is late
    old = false_header_after_reset("1.1")
    assert old.model.registers()[0x05] >> 16 == 0x4000
    assert old.counters() == {"late": 3}
    with pytest.raises(AssertionError):
        check_first_number_confirmed(old)


def test_first_number_opens_at_a_header_in_frame():
    link = Link(dsa.DsaModel(release="1.2"))
    link.send([(5, dsa.pair_words(5, 0x0200, 0, payload(1)))])
    assert link.counters() == {"unconfirmed": 1}
    assert not link.model.opened
    link.send([(5, dsa.pair_words(5, 0x0200, 1, payload(2)))])
    assert link.counters() == {"unconfirmed": 1}
    assert link.model.registers()[0x05] >> 16 == 0x0200
    assert [entry_state(link.model, 0, pair) for pair in range(2)] == [dsa.MISSING, dsa.COMPLETE]


# case files


def test_case_files_match_the_generator(tmp_path):
    cases = REPO / "tests" / "cases"
    subprocess.run([sys.executable, str(cases / "gen_cases.py"), str(tmp_path)], check=True)
    for folder in (".", "release12"):
        names = sorted(path.name for path in (tmp_path / folder).iterdir() if path.is_file())
        assert len(names) == 9
        match, mismatch, errors = filecmp.cmpfiles(cases / folder, tmp_path / folder, names, shallow=False)
        assert mismatch == [] and errors == []
