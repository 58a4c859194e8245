import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import polecat_model as model  # noqa: E402
from polecat_model import Segment, TileConfig, TopConfig  # noqa: E402


def tile_word(code, position_code, momentum_code=100, charge=0, quality=0, flags=0):
    return (
        model.VALID_BIT
        | flags
        | (code << 20)
        | (momentum_code << 12)
        | (charge << 11)
        | ((position_code & 0xFF) << 3)
        | quality
    )


def result(chain, chi2, passed=True):
    return model.ChainResult(chain=chain, valid=True, chi2=chi2, passed=passed)


def chains(winners):
    return [None if winner is None else winner.chain for winner in winners]


def two_or_more_shared(chain_a, chain_b):
    return sum(a == b for a, b in zip(model.chain_slots(chain_a), model.chain_slots(chain_b))) >= 2


# chord and sagitta

def test_sagitta_zero_on_straight_line():
    assert model.chord(100, 300, 0x8000) == 200
    assert model.sagitta(100, 200, 300, 0x8000) == 0
    assert model.momentum(0, 0x4000) == 4095
    assert model.charge(0) == 0
    assert model.momentum_bin(4095) == 15


def test_chord_shift_floors_negative_products():
    # d = -1 and F = 0.5 give -0.5, which floors to -1
    assert model.chord(0, -1, 0x8000) == -1
    assert model.sagitta(0, 0, -1, 0x8000) == 1


def test_sagitta_limits():
    assert model.sagitta(-32768, 32767, -32768, 0x8000) == 32767
    assert model.sagitta(32767, -32768, 32767, 0x8000) == -32767
    assert model.chord(-32768, 32767, 0xFFFF) == 32766
    assert model.sagitta(-32768, 0, 32767, 0xFFFF) == -32766


def test_chord_slope():
    assert model.chord_slope(0, 200, 0x2000) == 25
    assert model.chord_slope(0, -200, 0x2000) == -25
    assert model.chord_slope(0, -201, 0x2000) == -26
    assert model.chord_slope(-32768, 32767, 0xFFFF) == 32767
    assert model.chord_slope(32767, -32768, 0xFFFF) == -32768


# momentum

def test_reciprocal_table_ends():
    assert model.reciprocal(0) == 64527
    assert model.reciprocal(30) == 33554
    assert model.reciprocal(31) == 33026


def test_leading_zeros_and_index():
    assert model.leading_zeros15(1) == 14
    assert model.leading_zeros15(1000) == 5
    assert model.leading_zeros15(32767) == 0
    assert model.reciprocal_index(1) == 0
    assert model.reciprocal_index(1000) == 30
    assert model.reciprocal_index(63) == 31
    assert model.reciprocal_index(64) == 0


def test_momentum_mid_range():
    # a = 1000: n = 5, index 30, R = 33554, 16384 * 33554 >> 21 = 262
    assert model.momentum(1000, 0x4000) == 262
    assert model.momentum(-1000, 0x4000) == 262
    assert model.momentum_bin(262) == 1


def test_momentum_saturation():
    # a = 1: 16384 * 64527 >> 12 = 258108
    assert model.momentum(1, 0x4000) == 4095
    # a = 63: 16384 * 33026 >> 17 = 4128
    assert model.momentum(63, 0x4000) == 4095
    # a = 64: 16384 * 64527 >> 18 = 4032
    assert model.momentum(64, 0x4000) == 4032
    assert model.momentum_bin(4032) == 15


def test_momentum_full_scale_sagitta():
    assert model.momentum(32767, 0x4000) == 8
    assert model.momentum(-32767, 0xFFFF) == 32
    assert model.momentum_bin(8) == 0


def test_charge_follows_sign():
    assert model.charge(-1) == 1
    assert model.charge(1) == 0


# chi-square arithmetic

def test_predicted_angle():
    assert model.predicted_angle(25, 0x1000, 100) == 125
    # -3 * 1000 = -3000, shifted by 12 floors to -1
    assert model.predicted_angle(25, -3, 1000) == 24
    assert model.predicted_angle(32767, 0x7FFF, 32767) == 32767
    assert model.predicted_angle(-32768, 0x7FFF, -32767) == -32768


def test_residual_clamps():
    assert model.residual(-32768, 32767) == -32768
    assert model.residual(32767, -32768) == 32767
    assert model.residual(100, 40) == 60


def test_square():
    assert model.square(127) == 0
    assert model.square(128) == 1
    assert model.square(1024) == 64
    assert model.square(-1024) == 64
    assert model.square(32767) == 65532
    assert model.square(-32768) == 65535


def test_term():
    assert model.term(64, 0x0100) == 4
    assert model.term(65535, 0xFFFF) == 1048544
    assert model.term(65535, 0xFFFF) < 1 << 20


def fit(config, inner, middle, outer):
    return model.fit_chain(config, 0, inner, middle, outer)


def test_chain_by_hand():
    config = TileConfig(curvature=[0x1000, 0, -0x1000])
    # d = 4000, chord 3000, s = -1000, slope 500, momentum 262 (bin 1)
    # predicted angles -500, 500 and 1500, residuals 2048, -1024 and 0
    inner = Segment(position=1000, angle=1548, quality=0)
    middle = Segment(position=2000, angle=-524, quality=0xE5)
    outer = Segment(position=5000, angle=1500, quality=0)
    chain = fit(config, inner, middle, outer)
    assert chain.sagitta == -1000
    assert chain.slope == 500
    assert chain.momentum == 262
    assert chain.charge == 1
    assert chain.bin == 1
    assert chain.terms == (16, 4, 0)
    assert chain.chi2 == 20
    assert chain.passed
    assert model.candidate_word(chain, middle) == 0x80D1083F


def test_table_entry_follows_station_and_bin():
    config = TileConfig(curvature=[0x1000, 0, -0x1000])
    config.table[16 * 0 + 1] = 0x0200
    config.table[16 * 1 + 1] = 0x0400
    inner = Segment(position=1000, angle=1548, quality=0)
    middle = Segment(position=2000, angle=-524, quality=0)
    outer = Segment(position=5000, angle=1500, quality=0)
    assert fit(config, inner, middle, outer).terms == (32, 16, 0)


def test_cut_is_inclusive():
    config = TileConfig(curvature=[0x1000, 0, -0x1000], cut=20)
    inner = Segment(position=1000, angle=1548, quality=0)
    middle = Segment(position=2000, angle=-524, quality=0)
    outer = Segment(position=5000, angle=1500, quality=0)
    assert fit(config, inner, middle, outer).passed
    config.cut = 19
    assert not fit(config, inner, middle, outer).passed


def test_chain_sum_saturates_and_never_passes():
    config = TileConfig(cut=model.CHI2_MAX, table=[0xFFFF] * model.TABLE_ENTRIES)
    inner = Segment(position=0, angle=-32768, quality=0)
    middle = Segment(position=0, angle=-32768, quality=0)
    outer = Segment(position=0, angle=-32768, quality=0)
    chain = fit(config, inner, middle, outer)
    assert chain.terms == (1048544, 1048544, 1048544)
    assert chain.chi2 == model.CHI2_MAX
    assert not chain.passed


# chi-square code

@pytest.mark.parametrize(
    "value, code",
    [
        (0, 0),
        (3, 3),
        (4, 4),
        (7, 7),
        (8, 8),
        (12, 10),
        (16, 12),
        (1000, 35),
        ((1 << 16) - 1, 59),
        (1 << 16, 60),
        (0x18000, 62),
        ((1 << 17) - 1, 63),
        (1 << 17, 63),
        ((1 << 20) - 1, 63),
    ],
)
def test_chi2_code(value, code):
    assert model.chi2_code(value) == code


def test_chi2_code_preserves_order():
    codes = [model.chi2_code(value) for value in range(1 << 18)]
    assert all(a <= b for a, b in zip(codes, codes[1:]))
    assert sorted(set(codes)) == list(range(64))


# ranking

def test_ranking_tie_goes_to_lower_chain():
    winners = model.rank([result(5, 40), result(3, 40), result(26, 41)])
    assert chains(winners) == [3, 26, None, None]


def test_ranking_ignores_failed_and_invalid_chains():
    results = [result(0, 1, passed=False), model.ChainResult(chain=1, valid=False, chi2=0), result(13, 9)]
    assert chains(model.rank(results)) == [13, None, None, None]


def test_ranking_removes_every_chain_sharing_a_slot():
    # A = (I0, M0, O0), B = (I1, M1, O1), ghosts G1 = (I1, M1, O0), G2 = (I0, M1, O1), G3 = (I1, M0, O1)
    results = [result(0, 20), result(12, 21), result(4, 25), result(10, 28), result(13, 30)]
    assert chains(model.rank(results)) == [0, 13, None, None]
    assert chains(model.rank(results, two_or_more_shared)) == [0, 12, 4, 10]


def test_fourth_round_is_empty_at_full_occupancy():
    results = [result(chain, 100 + chain) for chain in range(model.CHAINS)]
    assert chains(model.rank(results)) == [0, 13, 26, None]


def test_record_carries_flags_in_every_word():
    record = model.tile_record(TileConfig(), [[], [], []], model.FLAG_NO_LAST)
    assert record == [model.FLAG_NO_LAST] * 4


# segment store

def word(station, position=0, angle=0, quality=0, last=False):
    segment = Segment(position=position, angle=angle, quality=quality)
    return model.encode_word(station, segment, last)


def test_segment_word_round_trip():
    data = word(2, position=-2, angle=-32768, quality=0xA5, last=True)
    assert data == 0x0000_06A5_8000_FFFE
    station, segment, last = model.decode_word(data)
    assert (station, segment, last) == (2, Segment(position=-2, angle=-32768, quality=0xA5), True)


def test_fourth_segment_is_dropped_flagged_and_counted():
    stream = [(cycle, 0x010, word(0, position=cycle)) for cycle in range(4)]
    stream.append((4, 0x010, word(3, last=True)))
    tile = model.run_tile(TileConfig(), stream)
    crossing = tile.crossings[0]
    assert [segment.position for segment in crossing.slots[0]] == [0, 1, 2]
    assert crossing.flags == model.FLAG_EXTRA_SEGMENT
    assert tile.extra_segments == 1
    assert tile.no_last == 0


def test_idle_cycle_closes_without_last():
    stream = [(0, 0x010, word(0)), (1, 0x010, word(1)), (5, 0x011, word(3, last=True))]
    tile = model.run_tile(TileConfig(), stream)
    assert [crossing.closed for crossing in tile.crossings] == [2, 5]
    assert tile.crossings[0].flags == model.FLAG_NO_LAST
    assert tile.crossings[1].flags == 0
    assert tile.no_last == 1


def test_new_crossing_number_closes_and_starts():
    stream = [(0, 0x010, word(0)), (1, 0x011, word(1)), (2, 0x011, word(2, last=True))]
    tile = model.run_tile(TileConfig(), stream)
    first, second = tile.crossings
    assert (first.number, first.closed, first.flags) == (0x010, 1, model.FLAG_NO_LAST)
    assert (second.number, second.opened, second.flags) == (0x011, 1, 0)
    assert len(second.slots[1]) == 1


def test_same_number_after_idle_cycle_starts_a_crossing():
    stream = [(0, 0x010, word(0, last=True)), (2, 0x010, word(0, last=True))]
    tile = model.run_tile(TileConfig(), stream)
    assert len(tile.crossings) == 2
    assert tile.no_last == 0


def test_empty_crossing_gives_four_empty_words():
    tile = model.run_tile(TileConfig(), [(0, 0x020, word(3, last=True))])
    assert tile.crossings[0].record == [0, 0, 0, 0]
    assert tile.events == 1


def test_crossing_starting_with_both_banks_occupied_is_dropped():
    stream = [
        (0, 0x030, word(1, last=True)),
        (2, 0x031, word(1, last=True)),
        (4, 0x032, word(0, position=7)),
        (5, 0x032, word(0, position=8)),
        (6, 0x032, word(0, position=9)),
        (7, 0x032, word(0, position=10, last=True)),
    ]
    tile = model.run_tile(TileConfig(), stream)
    dropped = tile.crossings[2]
    assert dropped.dropped
    assert dropped.record == [model.FLAG_DROPPED] * 4
    assert tile.dropped == 1
    assert tile.extra_segments == 0
    assert tile.events == 3
    assert [crossing.record_time for crossing in tile.crossings] == sorted(
        crossing.record_time for crossing in tile.crossings
    )


def test_bank_is_free_again_in_its_release_cycle():
    release = model.TIMING.start_delay + model.TIMING.bank_hold
    for start, dropped in ((release - 1, True), (release, False)):
        stream = [(0, 0x040, word(3, last=True)), (1, 0x041, word(3, last=True)), (start, 0x042, word(3, last=True))]
        tile = model.run_tile(TileConfig(), stream)
        assert tile.crossings[2].dropped == dropped


def test_dropped_record_follows_the_record_before_it():
    stream = [(0, 0x050, word(3, last=True)), (1, 0x051, word(3, last=True)), (3, 0x052, word(3, last=True))]
    tile = model.run_tile(TileConfig(), stream)
    before, dropped = tile.crossings[1:]
    assert dropped.dropped
    assert dropped.record_time == before.record_time + model.TIMING.dropped_spacing


# duplicates and merge

def records(*lists):
    padded = [list(words) + [0] * (4 - len(words)) for words in lists]
    return padded + [None] * (model.NUM_TILES - len(padded))


def test_equal_codes_drop_the_higher_tile():
    merged = model.merge(records([tile_word(20, 125)], [tile_word(20, -126)]), TopConfig())
    assert merged.removed == {(1, 0)}


def test_larger_code_is_dropped_on_either_side():
    merged = model.merge(records([tile_word(21, 125)], [tile_word(20, -126)]), TopConfig())
    assert merged.removed == {(0, 0)}
    merged = model.merge(records([tile_word(19, 125)], [tile_word(20, -126)]), TopConfig())
    assert merged.removed == {(1, 0)}


@pytest.mark.parametrize(
    "a_position, b_position, a_momentum, b_momentum, duplicate",
    [
        (123, -124, 100, 108, True),
        (122, -124, 100, 108, False),
        (123, -123, 100, 108, False),
        (127, -128, 100, 109, False),
        (127, -128, 108, 100, True),
        (-128, -128, 100, 100, False),
    ],
)
def test_duplicate_windows(a_position, b_position, a_momentum, b_momentum, duplicate):
    a = model.unpack_candidate(tile_word(20, a_position, a_momentum))
    b = model.unpack_candidate(tile_word(20, b_position, b_momentum))
    assert model.is_duplicate(a, b, 4, 8) == duplicate


def test_window_thresholds_are_signed():
    a = model.unpack_candidate(tile_word(20, -1))
    b = model.unpack_candidate(tile_word(20, 0))
    assert model.is_duplicate(a, b, 128, 0)
    a = model.unpack_candidate(tile_word(20, -2))
    assert not model.is_duplicate(a, b, 128, 0)


def test_pairs_are_judged_together_on_received_lists():
    # y1 beats x and x beats y2, so x and y2 are both dropped
    tile0 = [tile_word(25, 126)]
    tile1 = [tile_word(22, -127), tile_word(30, -125)]
    merged = model.merge(records(tile0, tile1), TopConfig())
    assert merged.removed == {(0, 0), (1, 1)}


def test_candidate_losing_two_pairs_counts_once():
    tile0 = [tile_word(30, 126)]
    tile1 = [tile_word(20, -127), tile_word(25, -126)]
    merged = model.merge(records(tile0, tile1), TopConfig())
    assert merged.removed == {(0, 0)}


def test_compaction_leaves_no_hole():
    tile0 = [tile_word(20, 126), tile_word(21, 0), tile_word(22, 0)]
    tile1 = [tile_word(23, 0), tile_word(24, -127), tile_word(25, 0)]
    tile2 = [tile_word(26, 0), tile_word(27, 0), tile_word(28, 0)]
    tile3 = [tile_word(29, 0), tile_word(30, 0), tile_word(31, 0)]
    merged = model.merge(records(tile0, tile1, tile2, tile3), TopConfig())
    assert merged.removed == {(1, 1)}
    assert [code for code, _, _, _ in merged.selected] == [20, 21, 22, 23, 25, 26, 27, 28]


def test_best_eight_ties_go_to_lower_tile_then_earlier_place():
    tile0 = [tile_word(10, 0), tile_word(12, 0)]
    tile1 = [tile_word(10, 0), tile_word(12, 0)]
    tile2 = [tile_word(12, 0), tile_word(12, 0)]
    merged = model.merge(records(tile0, tile1, tile2), TopConfig())
    order = [(tile, place) for _, tile, place, _ in merged.selected]
    assert order == [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (2, 1)]


def test_output_words():
    # sector = 8 * 2 + tile, flags replaced, better candidate in the low half, zero words after the last
    tile0 = [tile_word(30, 5, flags=model.FLAG_NO_LAST)]
    tile3 = [tile_word(12, 7, momentum_code=0x44, charge=1, quality=5)]
    merged = model.merge(records(tile0, [], [], tile3), TopConfig(chip_number=2))
    low = 0x80000000 | (19 << 26) | (12 << 20) | (0x44 << 12) | (1 << 11) | (7 << 3) | 5
    high = 0x80000000 | (16 << 26) | (30 << 20) | (100 << 12) | (5 << 3)
    assert merged.words == [low | (high << 32), 0, 0, 0]


# block top

def test_late_record_is_counted_and_crossing_sent_without_it():
    words = []
    for sector in range(model.NUM_TILES):
        words.append((0, sector, 0x100, word(3, last=True)))
    words.append((40, 5, 0x100, word(3, last=True)))
    words.sort(key=lambda item: (item[0], item[1]))
    block = model.run_block([], words)
    assert block.outputs() == [(0x100, [0, 0, 0, 0])]
    assert block.counters[model.TOP_LATE_RECORDS] == 1
    assert block.counters[model.TOP_ABSENT_RECORDS] == 0
    assert block.counters[model.tile_address(5, model.TILE_EVENTS)] == 2


def test_silent_tile_is_absent_and_flagged_records_counted():
    words = [(0, sector, 0x200, word(3, last=True)) for sector in range(3, model.NUM_TILES)]
    words.append((0, 0, 0x200, word(1)))
    words.append((0, 1, 0x200, word(3, last=True)))
    words.sort(key=lambda item: (item[0], item[1]))
    block = model.run_block([], words)
    assert block.counters[model.TOP_ABSENT_RECORDS] == 1
    assert block.counters[model.TOP_FLAGGED_RECORDS] == 1
    assert block.counters[model.tile_address(0, model.TILE_NO_LAST)] == 1
    assert block.counters[model.tile_address(2, model.TILE_EVENTS)] == 0


def test_register_writes():
    configuration = model.Configuration.from_writes(
        [
            (model.broadcast_address(model.TILE_CUT), 0xFFF12345),
            (model.tile_address(3, model.TILE_CURVATURE + 2), 0x0001FFFE),
            (model.tile_address(7, model.TILE_TABLE + 47), 0x1234),
            (model.TOP_DUPLICATE_WINDOW, 0x0305),
            (0x9000, 0xFFFF),
        ]
    )
    assert all(tile.cut == 0x12345 for tile in configuration.tiles)
    assert configuration.tiles[3].curvature == [0, 0, -2]
    assert configuration.tiles[2].curvature == [0, 0, 0]
    assert configuration.tiles[7].weight(2, 15) == 0x1234
    assert (configuration.top.position_window, configuration.top.momentum_window) == (5, 3)


# saturation flag

def overflowing_stream(number, cycle=0):
    return [
        (cycle, number, word(0, angle=-32768)),
        (cycle + 1, number, word(1, angle=-32768)),
        (cycle + 2, number, word(2, angle=-32768, last=True)),
    ]


def test_overflowing_chain_sets_the_saturation_flag():
    config = TileConfig(cut=model.CHI2_MAX, table=[0xFFFF] * model.TABLE_ENTRIES)
    tile = model.run_tile(config, overflowing_stream(0x040))
    assert tile.saturated
    assert tile.counters()[model.TILE_STATUS] == model.STATUS_SATURATED


def test_large_sum_within_range_leaves_the_flag_clear():
    config = TileConfig(cut=model.CHI2_MAX, table=[0x0100] * model.TABLE_ENTRIES)
    chain = model.fit_event(config, [[Segment(0, -32768, 0)]] * 3)[0]
    assert 0 < sum(chain.terms) <= model.CHI2_MAX
    tile = model.run_tile(config, overflowing_stream(0x041))
    assert not tile.saturated
    assert tile.counters()[model.TILE_STATUS] == 0


def test_flag_holds_over_later_crossings():
    config = TileConfig(cut=model.CHI2_MAX, table=[0xFFFF] * model.TABLE_ENTRIES)
    stream = overflowing_stream(0x050) + [(100, 0x051, word(3, last=True)), (200, 0x052, word(0, last=True))]
    assert model.run_tile(config, stream).saturated


def test_invalid_chains_never_set_the_flag():
    config = TileConfig(cut=model.CHI2_MAX, table=[0xFFFF] * model.TABLE_ENTRIES)
    stream = [(0, 0x060, word(0, angle=-32768)), (1, 0x060, word(1, angle=-32768, last=True))]
    assert not model.run_tile(config, stream).saturated


def test_flag_is_per_tile_in_the_block():
    writes = [(model.tile_address(tile, model.TILE_TABLE + entry), 0xFFFF) for tile in (2,) for entry in range(48)]
    words = []
    for sector in range(model.NUM_TILES):
        words += [(cycle, sector, number, data) for cycle, number, data in overflowing_stream(0x070)]
    words.sort(key=lambda item: (item[0], item[1]))
    block = model.run_block(writes, words)
    flagged = [tile for tile in range(model.NUM_TILES) if block.counters[model.tile_address(tile, model.TILE_STATUS)]]
    assert flagged == [2]
