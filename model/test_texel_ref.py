import pytest

from texel_ref import (NUM_WAYS, CacheState, Invalidate, Request, expected_l2_requests, expected_quad,
                       expected_stream, line_id)


def words_of(addr):
    return [(addr * 0x100 + word) & 0xFFFFFFFF for word in range(16)]


def quad(addrs, slots, words, sideband=0):
    valid = [addr is not None for addr in addrs]
    return Request(valid, [addr or 0 for addr in addrs], slots, words, sideband)


# TEXEL SELECTION

def test_texel_reads_word_of_its_slot():
    request = quad([0x40, 0x81, 0xC2, 0x103], [t % 4 for t in range(16)], [15 - t for t in range(16)])
    texels, _ = expected_quad(request, words_of)
    assert texels[0] == 0x40 * 0x100 + 15
    assert texels[5] == 0x81 * 0x100 + 10
    assert texels[15] == 0x103 * 0x100 + 0


def test_slot_order_does_not_matter():
    request = quad([0x103, 0xC2, 0x81, 0x40], [3] * 16, list(range(16)))
    texels, _ = expected_quad(request, words_of)
    assert texels == words_of(0x40)


def test_invalid_slot_gives_zero():
    request = quad([0x40, None, None, None], [0, 1] * 8, [7] * 16)
    texels, _ = expected_quad(request, words_of)
    assert texels[0::2] == [0x4007] * 8
    assert texels[1::2] == [0] * 8


def test_quad_without_lines_gives_zeros():
    request = quad([None] * 4, [0] * 16, [0] * 16, sideband=0x1234)
    assert expected_quad(request, words_of) == ([0] * 16, 0x1234)


def test_two_slots_in_one_bank_lowest_serves():
    # 0x44 and 0x80 both sit in bank 0
    request = quad([None, 0x80, 0x44, None], [1, 2] * 8, [3] * 16)
    texels, _ = expected_quad(request, words_of)
    assert texels == [0x8003] * 16


def test_stream_keeps_order_and_sideband():
    first = quad([0x40, None, None, None], [0] * 16, [1] * 16, sideband=1)
    second = quad([0x80, None, None, None], [0] * 16, [2] * 16, sideband=2)
    stream = expected_stream([first, Invalidate(), second], words_of)
    assert [sideband for _, sideband in stream] == [1, 2]
    assert stream[1][0][0] == 0x8002


def test_words_are_32_bits():
    request = quad([0x3FFFFFFFFC, None, None, None], [0] * 16, [0] * 16)
    texels, _ = expected_quad(request, lambda addr: [addr * 0x100] * 16)
    assert texels[0] == (0x3FFFFFFFFC * 0x100) & 0xFFFFFFFF


# CACHE STATE AND L2 REQUESTS

def test_line_id_is_bank_set_way():
    assert line_id(0b1011_01, 2) == (1 << 6) | (0b1011 << 2) | 2


def test_one_request_per_allocation():
    same = quad([0x40, None, None, None], [0] * 16, [0] * 16)
    assert expected_l2_requests([same, same, same]) == [(0x40, line_id(0x40, 0))]


def test_lowest_zero_count_way_is_taken():
    # one tag a way in bank 0, set 0
    addrs = [0x040 * way for way in range(NUM_WAYS)]
    stream = [quad([addr, None, None, None], [0] * 16, [0] * 16) for addr in addrs]
    ids = [entry[1] for entry in expected_l2_requests(stream)]
    assert ids == [line_id(0, way) for way in range(NUM_WAYS)]


def test_released_way_is_reused():
    state = CacheState()
    for addr in (0x000, 0x040):
        state.lookup(addr)
    state.read(line_id(0x000, 0))
    stream = [quad([0x080, None, None, None], [0] * 16, [0] * 16)]
    assert expected_l2_requests(stream, state) == [(0x080, line_id(0x080, 0))]


def test_full_set_stalls():
    addrs = [0x040 * way for way in range(NUM_WAYS + 1)]
    stream = [quad([addr, None, None, None], [0] * 16, [0] * 16) for addr in addrs]
    with pytest.raises(RuntimeError):
        expected_l2_requests(stream)


def test_invalidate_makes_new_requests():
    line = quad([0x41, None, None, None], [0] * 16, [0] * 16)
    requests = expected_l2_requests([line, Invalidate(), line])
    assert requests == [(0x41, line_id(0x41, 0)), "invalidate", (0x41, line_id(0x41, 1))]


def test_every_line_valid_before_invalidate_misses_after_it():
    # one line in each bank, and the bank 3 line still pending at the marker
    lines = [0x040, 0x081, 0x0C2, 0x103]
    draw = quad(lines, [t % 4 for t in range(16)], [0] * 16)
    state = CacheState()
    assert len(expected_l2_requests([draw, draw], state)) == 4
    for addr in lines[:3]:
        assert state.fill(line_id(addr, 0))
    requests = expected_l2_requests([Invalidate(), draw], state)
    assert requests[0] == "invalidate"
    assert sorted(requests[1:]) == sorted((addr, line_id(addr, 1)) for addr in lines)


def test_held_line_survives_invalidate():
    state = CacheState()
    way, _ = state.lookup(0x41)
    state.invalidate()
    held = state.line(line_id(0x41, way))
    assert (held.valid, held.pending, held.count) == (False, True, 1)
    assert state.fill(line_id(0x41, way))


def test_fill_for_idle_line_is_dropped():
    state = CacheState()
    assert not state.fill(line_id(0x41, NUM_WAYS - 1))


def test_second_slot_in_bank_is_not_looked_up():
    request = quad([None, 0x80, 0x44, None], [1, 2] * 8, [3] * 16)
    assert expected_l2_requests([request]) == [(0x80, line_id(0x80, 0))]
