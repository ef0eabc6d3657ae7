# Mollendo-STQ reference model cases

import pytest

from stq_model import (
    BURST_ERRORS, BUSY, CONTROL, DECERR, DECODE_ERRORS, DISABLED_DROPS, DONE_BIT,
    DUP_DROPS, ERROR_BIT, FIXED, FLAG_ERRORS, FULL_DROPS, HEADER_BIT, HOP_LSB, IDLE,
    LATE_DROPS, LOST0, LOST_DROPS, NotAccepted, OKAY, PARK_ENTRIES, PARK_OCCUPANCY, Ring,
    SLVERR, STRB_ERRORS, StqModel, TRACK_ENTRIES, UNEXPECTED_EVENTS, WRAP, WRITE_BIT,
)

COMPLETION = 1 << 127


def setup_word(expected, first, last, length, enable=1):
    return expected | first << 24 | last << 33 | (length - 1) << 42 | enable << 50


def lane_beat(lane, word):
    return word << (64 * lane), 0xFF << (8 * lane)


def ring_doorbell(model, stream, sequence):
    return model.write(8 * stream, [lane_beat(stream & 3, sequence)])[1]


def setup_stream(model, stream, expected=0, first=0, last=511, length=1, enable=1):
    word = setup_word(expected, first, last, length, enable)
    return model.write(0x2000 + 8 * stream, [lane_beat(stream & 3, word)])[1]


def post(model, slice_, index, descriptor):
    half = index & 1
    beat = (descriptor << (128 * half), 0xFFFF << (16 * half))
    return model.write(0x8000 + 0x2000 * slice_ + 16 * index, [beat])[1]


def drain(model, lane):
    sent = []
    while (descriptor := model.send(lane)) is not None:
        sent.append(descriptor)
    return sent


def register(model, hop, address, data=None):
    write = data is not None
    return model.register_access(hop, write, address, data or 0)


# normal operation

def test_in_sequence_doorbells_release_their_descriptors():
    model = StqModel()
    for index in range(4):
        post(model, 1, index, 0x100 + index)
    assert setup_stream(model, 5, expected=7, first=0, last=3) == OKAY

    assert ring_doorbell(model, 5, 7) == OKAY
    assert ring_doorbell(model, 5, 8) == OKAY

    sent = drain(model, 1)
    assert [item.data for item in sent] == [0x100, 0x101]
    assert [(item.stream, item.sequence) for item in sent] == [(5, 7), (5, 8)]


def test_chain_wraps_inside_its_ring():
    model = StqModel()
    for index in range(16, 24):
        post(model, 0, index, index)
    setup_stream(model, 0, expected=0, first=16, last=21, length=4)

    for sequence in range(3):
        ring_doorbell(model, 0, sequence)

    sent = [item.data for item in drain(model, 0)]
    assert sent == [16, 17, 18, 19, 20, 21, 16, 17, 18, 19, 20, 21]


def test_chain_longer_than_its_ring_is_capped():
    model = StqModel()
    for index in range(16, 24):
        post(model, 0, index, index)
    setup_stream(model, 0, expected=0, first=16, last=18, length=5)

    for sequence in range(2):
        ring_doorbell(model, 0, sequence)

    sent = [item.data for item in drain(model, 0)]
    assert sent == [16, 17, 18, 16, 17, 18]


def test_out_of_order_pair_leaves_in_sequence():
    model = StqModel()
    setup_stream(model, 2, expected=1, first=0, last=7)

    ring_doorbell(model, 2, 2)
    assert register(model, 3, PARK_OCCUPANCY) == (False, 1)
    ring_doorbell(model, 2, 1)

    assert [item.sequence for item in drain(model, 2)] == [1, 2]
    assert register(model, 3, PARK_OCCUPANCY) == (False, 0)


def test_post_before_doorbell_is_sent():
    model = StqModel()
    setup_stream(model, 3, expected=0, first=9, last=9)
    post(model, 3, 9, 0xAAAA)
    post(model, 3, 9, 0xBBBB)

    ring_doorbell(model, 3, 0)

    assert [item.data for item in drain(model, 3)] == [0xBBBB]


def test_completion_becomes_flag_write():
    model = StqModel()
    base = 0x0000_1234_5678_9AB0
    for word in range(4):
        register(model, 0, word, (base >> (16 * word)) & 0xFFFF)
    setup_stream(model, 6, expected=0, first=4, last=4)
    post(model, 2, 4, COMPLETION | 0x55)

    ring_doorbell(model, 6, 0)
    assert drain(model, 2)[0].data == COMPLETION | 0x55
    model.event(2 | 0x2ABCDEF << 2)

    address, data = model.flag_writes.popleft()
    assert address == base + 16 * 6
    assert data & ((1 << 64) - 1) == 0
    assert data >> 64 == 0x2ABCDEF << 34 | 6 << 24 | 0

    model.flag_response(SLVERR)
    assert register(model, 0, FLAG_ERRORS) == (False, 1)


# matching outcomes

def drop_counts(model, hop):
    return [register(model, hop, address)[1]
            for address in (LATE_DROPS, FULL_DROPS, DUP_DROPS, LOST_DROPS, DISABLED_DROPS)]


def test_setup_against_reinjection():
    model = StqModel()
    for index in range(16):
        post(model, 0, index, index)
    setup_stream(model, 0, expected=1, first=0, last=7)
    ring_doorbell(model, 0, 2)

    ring_doorbell(model, 0, 1)
    setup_stream(model, 0, expected=1, first=8, last=15)
    ring_doorbell(model, 0, 1)
    ring_doorbell(model, 0, 2)

    sent = [(item.data, item.sequence) for item in drain(model, 0)]
    assert sent == [(0, 1), (1, 2), (8, 1), (9, 2)]
    assert drop_counts(model, 1) == [0, 0, 0, 0, 0]
    assert register(model, 1, PARK_OCCUPANCY) == (False, 0)


def test_reinjected_chain_follows_its_release():
    model = StqModel()
    setup_stream(model, 0, expected=0, first=0, last=3)
    setup_stream(model, 4, expected=0, first=4, last=7)
    ring_doorbell(model, 0, 1)

    beats = [lane_beat(0, 0), lane_beat(0, 0)]
    assert model.write(0x0000, beats) == (0, OKAY)

    sent = [(item.stream, item.sequence) for item in drain(model, 0)]
    assert sent == [(0, 0), (0, 1), (4, 0)]


def test_setup_purge_is_not_counted():
    model = StqModel()
    setup_stream(model, 0, expected=0, first=0, last=7)
    ring_doorbell(model, 0, 2)
    ring_doorbell(model, 0, 3)
    assert register(model, 1, PARK_OCCUPANCY) == (False, 2)

    setup_stream(model, 0, expected=0, first=0, last=7)
    assert register(model, 1, PARK_OCCUPANCY) == (False, 0)
    assert drop_counts(model, 1) == [0, 0, 0, 0, 0]

    ring_doorbell(model, 0, 0)
    ring_doorbell(model, 0, 1)
    assert [item.sequence for item in drain(model, 0)] == [0, 1]


def test_parking_overflow_and_several_lost_streams():
    model = StqModel()
    fillers = range(4, 4 + PARK_ENTRIES - 2)
    late_fillers = [fillers[-1] + 1, fillers[-1] + 2]
    for local in range(late_fillers[-1] + 1):
        setup_stream(model, 4 * local, expected=0, first=local, last=local)

    ring_doorbell(model, 4, 2)
    ring_doorbell(model, 4, 3)
    for local in fillers:
        ring_doorbell(model, 4 * local, 1)
    assert register(model, 1, PARK_OCCUPANCY) == (False, PARK_ENTRIES)

    # Only the arriving doorbell is counted, and the two purged entries of stream 4 are not.
    ring_doorbell(model, 4, 5)
    assert drop_counts(model, 1) == [0, 1, 0, 0, 0]
    assert register(model, 1, PARK_OCCUPANCY) == (False, PARK_ENTRIES - 2)

    for local in late_fillers:
        ring_doorbell(model, 4 * local, 1)
    ring_doorbell(model, 8, 5)
    ring_doorbell(model, 12, 5)
    assert register(model, 1, FULL_DROPS) == (False, 3)
    assert register(model, 1, LOST0) == (False, 0b1110)
    assert register(model, 1, PARK_OCCUPANCY) == (False, PARK_ENTRIES)

    ring_doorbell(model, 8, 0)
    assert register(model, 1, LOST_DROPS) == (False, 1)
    assert drain(model, 0) == []

    setup_stream(model, 8, expected=0, first=2, last=2)
    assert register(model, 1, LOST0) == (False, 0b1010)
    ring_doorbell(model, 8, 0)
    ring_doorbell(model, 16, 0)

    sent = [(item.stream, item.sequence) for item in drain(model, 0)]
    assert sent == [(8, 0), (16, 0), (16, 1)]
    assert register(model, 1, PARK_OCCUPANCY) == (False, PARK_ENTRIES - 1)


def test_parking_depth_is_24():
    model = StqModel()
    setup_stream(model, 0, expected=0, first=0, last=7)
    for sequence in range(1, 25):
        ring_doorbell(model, 0, sequence)
    assert register(model, 1, PARK_OCCUPANCY) == (False, 24)
    assert register(model, 1, FULL_DROPS) == (False, 0)

    ring_doorbell(model, 0, 25)
    assert register(model, 1, FULL_DROPS) == (False, 1)
    assert register(model, 1, PARK_OCCUPANCY) == (False, 0)


def test_duplicate_early_doorbell_is_dropped():
    model = StqModel()
    setup_stream(model, 1, expected=1, first=0, last=7)

    ring_doorbell(model, 1, 3)
    ring_doorbell(model, 1, 3)
    assert register(model, 2, DUP_DROPS) == (False, 1)
    assert register(model, 2, PARK_OCCUPANCY) == (False, 1)

    ring_doorbell(model, 1, 1)
    ring_doorbell(model, 1, 2)
    assert [item.sequence for item in drain(model, 1)] == [1, 2, 3]


def test_late_doorbells_and_the_early_window():
    model = StqModel()
    setup_stream(model, 0, expected=10, first=0, last=7)

    ring_doorbell(model, 0, 10)
    ring_doorbell(model, 0, 10)
    ring_doorbell(model, 0, 5)
    ring_doorbell(model, 0, 11 + (1 << 23))
    assert register(model, 1, LATE_DROPS) == (False, 3)

    ring_doorbell(model, 0, 11 + (1 << 23) - 1)
    assert register(model, 1, PARK_OCCUPANCY) == (False, 1)
    assert [item.sequence for item in drain(model, 0)] == [10]


def test_disabled_streams_and_slice_enable():
    model = StqModel()
    ring_doorbell(model, 1, 0)
    assert register(model, 2, DISABLED_DROPS) == (False, 1)

    register(model, 2, CONTROL, 0)
    setup_stream(model, 1, expected=0, first=0, last=0)
    ring_doorbell(model, 1, 0)
    assert register(model, 2, DISABLED_DROPS) == (False, 2)

    register(model, 2, CONTROL, 1)
    ring_doorbell(model, 1, 0)
    assert [item.sequence for item in drain(model, 1)] == [0]


def test_slice_enable_does_not_purge():
    model = StqModel()
    setup_stream(model, 1, expected=0, first=0, last=7)
    ring_doorbell(model, 1, 1)

    register(model, 2, CONTROL, 0)
    ring_doorbell(model, 1, 0)
    register(model, 2, CONTROL, 1)
    assert register(model, 2, DISABLED_DROPS) == (False, 1)
    assert register(model, 2, PARK_OCCUPANCY) == (False, 1)
    assert drain(model, 1) == []

    ring_doorbell(model, 1, 0)
    assert [item.sequence for item in drain(model, 1)] == [0, 1]
    assert register(model, 2, PARK_OCCUPANCY) == (False, 0)


def test_register_map():
    model = StqModel()
    assert register(model, 0, 0x008) == (True, 0)
    assert register(model, 0, 0x1FF, 5) == (True, 5)
    assert register(model, 1, 0x008) == (True, 0)
    assert register(model, 1, 0x020) == (True, 0)
    assert register(model, 1, PARK_OCCUPANCY, 0) == (True, 0)
    assert register(model, 1, LOST0, 0) == (True, 0)

    assert register(model, 1, CONTROL, 0xFFFE) == (False, 0xFFFE)
    assert register(model, 1, CONTROL) == (False, 0)


# host write errors

def test_partial_lane_strobes_give_slverr():
    model = StqModel()
    for stream in range(4):
        setup_stream(model, stream, expected=0, first=0, last=0)

    data = sum(lane_beat(lane, 0)[0] for lane in range(4))
    strobes = 0xFF | 0x0F << 8 | 0xFF << 24
    assert model.write(0x0000, [(data, strobes)]) == (0, SLVERR)

    assert register(model, 0, STRB_ERRORS) == (False, 1)
    assert [len(drain(model, lane)) for lane in range(4)] == [1, 0, 0, 1]


def test_narrow_doorbell_burst():
    model = StqModel()
    for stream in range(4, 8):
        setup_stream(model, stream, expected=3, first=0, last=0)

    beats = [lane_beat(lane, 3) for lane in range(4)]
    assert model.write(0x0020, beats, size=3, awid=5) == (5, OKAY)

    assert [len(drain(model, lane)) for lane in range(4)] == [1, 1, 1, 1]


def test_post_strobes():
    model = StqModel()
    post(model, 0, 6, 0x1111)

    assert model.write(0x8060, [(0x2222, 0x00FF)]) == (0, SLVERR)
    assert model.write(0x8060, [(0x3333, 0x00FF)], size=3) == (0, SLVERR)
    assert model.write(0x8068, [(0x4444 << 64, 0xFF00)], size=3) == (0, SLVERR)
    assert model.slices[0].pool[6] == 0x1111
    assert register(model, 0, STRB_ERRORS) == (False, 3)

    assert model.write(0x8060, [(0x5555 | 0x6666 << 128, 0x0000FFFF)]) == (0, OKAY)
    assert model.slices[0].pool[6:8] == [0x5555, 0]


def test_unmapped_beats_give_decerr():
    model = StqModel()
    beats = [(1, 0xFFFFFFFF), (2, 0), (3, 0xFFFFFFFF)]
    assert model.write(0x5000, beats) == (0, DECERR)
    assert register(model, 0, DECODE_ERRORS) == (False, 3)


@pytest.mark.parametrize("burst", [FIXED, WRAP, 0b11])
def test_non_incr_bursts_write_nothing(burst):
    model = StqModel()
    setup_stream(model, 0, expected=0, first=0, last=0)

    beats = [lane_beat(0, 0), lane_beat(0, 0)]
    assert model.write(0x0000, beats, burst=burst) == (0, SLVERR)
    assert model.write(0x8000, [(7, 0xFFFF)], burst=burst) == (0, SLVERR)

    assert model.write(0x4000, [(7, 0xFFFF)] * 2, burst=burst) == (0, DECERR)

    assert drain(model, 0) == []
    assert model.slices[0].pool[0] == 0
    assert register(model, 0, BURST_ERRORS) == (False, 3)
    assert register(model, 0, DECODE_ERRORS) == (False, 2)
    assert register(model, 0, STRB_ERRORS) == (False, 0)


def test_size_above_the_bus_is_refused():
    model = StqModel()
    setup_stream(model, 0, expected=0, first=0, last=0)
    assert model.write(0x0000, [lane_beat(0, 0)], size=6) == (0, SLVERR)
    assert drain(model, 0) == []
    assert register(model, 0, BURST_ERRORS) == (False, 1)


# completions

def test_unexpected_event_is_counted():
    model = StqModel()
    model.event(3 | 9 << 2)
    assert register(model, 4, UNEXPECTED_EVENTS) == (False, 1)
    assert not model.flag_writes


def test_full_tracking_fifo_holds_the_lane():
    model = StqModel()
    post(model, 0, 0, COMPLETION)
    setup_stream(model, 0, expected=0, first=0, last=0)
    for sequence in range(TRACK_ENTRIES + 1):
        ring_doorbell(model, 0, sequence)

    assert len(drain(model, 0)) == TRACK_ENTRIES
    model.event(0)
    assert [item.sequence for item in drain(model, 0)] == [TRACK_ENTRIES]
    assert len(model.flag_writes) == 1


# resets and the ring

def test_core_reset_alone():
    model = StqModel()
    register(model, 0, 3, 0x1)
    post(model, 0, 0, 0xD0)
    setup_stream(model, 0, expected=0, first=0, last=0)
    register(model, 1, CONTROL, 0)

    model.assert_core_reset()
    with pytest.raises(NotAccepted):
        ring_doorbell(model, 0, 0)
    assert register(model, 1, CONTROL) == (True, 0)
    assert register(model, 1, CONTROL, 0) == (True, 0)
    assert register(model, 0, 0, 0x10) == (False, 0x10)

    model.release_core_reset()
    assert register(model, 0, 3) == (False, 0)
    assert register(model, 1, CONTROL) == (False, 1)
    ring_doorbell(model, 0, 0)
    assert register(model, 1, DISABLED_DROPS) == (False, 1)
    setup_stream(model, 0, expected=0, first=0, last=0)
    ring_doorbell(model, 0, 0)
    assert [item.data for item in drain(model, 0)] == [0xD0]


def ring_header(write, hop, address):
    return HEADER_BIT | (WRITE_BIT if write else 0) | hop << HOP_LSB | address


def run_ring(ring, words, cycles):
    words = list(words)
    return [ring.clock(words.pop(0) if words else IDLE) for _ in range(cycles)]


def test_ring_after_reset_and_ring_reset_alone():
    model = StqModel()
    register(model, 0, 0, 0x00B0)
    register(model, 0, 3, 0)
    ring = Ring(model)

    for _ in range(4):
        assert ring.clock(IDLE, reset_pin_low=True) == BUSY
    early = run_ring(ring, [ring_header(True, 1, CONTROL), 0x8000] * 4, 16)
    assert early[:3] == [BUSY] * 3
    assert not any(word & DONE_BIT for word in early if word & HEADER_BIT)
    assert register(model, 1, CONTROL) == (False, 1)
    assert early[-1] == IDLE

    replies = run_ring(ring, [ring_header(True, 1, CONTROL), 0], 12)
    done = replies.index(ring_header(True, 0, CONTROL) | DONE_BIT)
    assert replies[done + 1] == 0
    assert register(model, 1, CONTROL) == (False, 0)

    model.staging[0] = 0x1230
    for _ in range(4):
        ring.clock(IDLE, reset_pin_low=True)
    assert model.staging == [0, 0, 0]
    assert model.flag_base == 0x00B0

    run_ring(ring, [], 8)
    replies = run_ring(ring, [ring_header(False, 7, 0), 0], 12)
    assert ring_header(False, 2, 0) in replies

    replies = run_ring(ring, [ring_header(True, 3, PARK_OCCUPANCY), 5], 12)
    assert ring_header(True, 0, PARK_OCCUPANCY) | DONE_BIT | ERROR_BIT in replies


def ring_answer(ring, words, cycles=20):
    replies = run_ring(ring, words, cycles)
    return next(cycle for cycle, word in enumerate(replies) if word & DONE_BIT)


@pytest.mark.parametrize("core_latency", [6, 7])
def test_ring_answer_latency(core_latency):
    model = StqModel()
    ring = Ring(model, core_latency)
    for _ in range(6):
        ring.clock(IDLE, reset_pin_low=True)
    run_ring(ring, [], 8)

    # Each node adds one cycle, and the answering node adds its own latency less one.
    assert ring_answer(ring, [ring_header(True, 0, 0), 0x1234]) == 5
    for hop in range(5):
        assert ring_answer(ring, [ring_header(False, hop, 0), 0]) == core_latency + 3

    model.assert_core_reset()
    assert ring_answer(ring, [ring_header(False, 2, 0), 0]) == 5


def test_words_behind_an_access_are_dropped():
    model = StqModel()
    ring = Ring(model)
    for _ in range(6):
        ring.clock(IDLE, reset_pin_low=True)
    run_ring(ring, [], 8)

    words = [ring_header(True, 1, CONTROL), 0, ring_header(True, 2, CONTROL), 0]
    replies = run_ring(ring, words, 20)
    assert [word for word in replies if word & HEADER_BIT] == [ring_header(True, 0, CONTROL) | DONE_BIT]
    assert register(model, 1, CONTROL) == (False, 0)
    assert register(model, 2, CONTROL) == (False, 1)


def test_ring_busy_until_every_node_leaves_reset():
    ring = Ring(StqModel())
    for _ in range(6):
        assert ring.clock(IDLE, reset_pin_low=True) == BUSY

    # The slices leave reset two cycles after the top node, and the IDLE then
    # passes four nodes.
    words = run_ring(ring, [], 10)
    assert words == [BUSY] * 7 + [IDLE] * 3
