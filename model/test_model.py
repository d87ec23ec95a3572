#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block
import decoder
import gen_cases
from engine import (Engine, Symbol, BytePacker, RangeCoder, make_word, split_range, adapt,
                    derive_cdf, propagate_carries, read_lane, write_lane, clear_counters,
                    DERIVE_HORZ, DERIVE_VERT)


def random_tile(rng, rows, count):
    source = gen_cases.WordSource(rng, rows)
    return gen_cases.end_tile(source.mixed(count))


def decode_matches(data, words, rows_before):
    rows = list(rows_before)
    descriptions = [decoder.describe(word & ~(0xF << 15)) for word in words]
    symbols = decoder.decode_tile(data, descriptions, rows)
    return symbols, rows


def test_range_coder_step():
    u, v = split_range(32768, [16384], 0)
    assert (u, v) == (32768, 16388), (u, v)
    assert u - v == 16380
    coder = RangeCoder()
    coder.encode([16384], 0)
    assert coder.low == 0
    assert coder.rng == 16380 << 2


def test_adaptation_rate():
    assert adapt([16384], 0, 2, 0) == ([17408], 1)
    assert adapt([16384], 0, 2, 1) == ([15360], 1)
    assert adapt([1000, 2000, 3000], 16, 4, 1) == ([1000 - (1000 >> 6), 2000 + (30768 >> 6), 3000 + (29768 >> 6)], 17)
    assert adapt([100] * 15, 32, 16, 0)[1] == 32
    assert adapt([4096] * 15, 32, 16, 15)[0][0] == 4096 - (4096 >> 7)


def test_packer_worked_case():
    packer = BytePacker()
    for entry in (0x12, 0xFF, 0x40, 0x105):
        packer.push(entry)
    assert packer.finish() == bytes([0x12, 0xFF, 0x41, 0x05])
    assert propagate_carries([0x12, 0xFF, 0x40, 0x105]) == bytes([0x12, 0xFF, 0x41, 0x05])


def test_packer_full_byte_carry():
    # 0x1FF: the carry goes into the held byte and through the 0xFF run,
    # and the byte 0xFF itself starts a new run with no held byte
    for entries, expected in (([0x12, 0xFF, 0x1FF, 0x40], [0x13, 0x00, 0xFF, 0x40]),
                              ([0x12, 0x1FF, 0x40], [0x13, 0xFF, 0x40]),
                              ([0x30, 0xFE, 0xFF, 0xFF, 0x105], [0x30, 0xFF, 0x00, 0x00, 0x05])):
        packer = BytePacker()
        for entry in entries:
            packer.push(entry)
        assert packer.finish() == bytes(expected), entries
        assert propagate_carries(entries) == bytes(expected), entries


def test_packer_against_carry_propagation():
    rng = random.Random(11)
    rows = gen_cases.random_context(rng, counters=True)
    engine = Engine(rows)
    carried = 0
    for _ in range(40):
        result = engine.run_tile(random_tile(rng, rows, rng.randrange(1, 400)))
        packer = BytePacker()
        for entry in result.precarry:
            packer.push(entry)
        assert packer.finish() == propagate_carries(result.precarry)
        carried += result.carries
    words = gen_cases.end_tile(gen_cases.carry_run_words(rng, engine.rows, [10, 25]))
    result = engine.run_tile(words)
    assert result.longest_carried_run >= 25, result.longest_carried_run
    print("    %d carries on random tiles, carried 0xFF run of %d" % (carried, result.longest_carried_run))


def test_encoder_against_decoder():
    rng = random.Random(12)
    rows = gen_cases.random_context(rng, counters=True)
    engine = Engine(rows)
    symbols_total = 0
    for _ in range(60):
        words = random_tile(rng, rows, rng.randrange(1, 500))
        engine.rows = list(rows)
        result = engine.run_tile(words)
        symbols, decoded_rows = decode_matches(result.data, words, rows)
        assert symbols == result.symbols
        assert decoded_rows == engine.rows
        symbols_total += len(words)
    print("    %d symbols in 60 tiles" % symbols_total)


def test_decoder_rejects_corruption():
    rng = random.Random(13)
    rows = gen_cases.random_context(rng)
    words = random_tile(rng, rows, 200)
    engine = Engine(rows)
    result = engine.run_tile(words)
    corrupted = bytearray(result.data)
    corrupted[len(corrupted) // 2] ^= 0x04
    try:
        symbols, _ = decode_matches(bytes(corrupted), words, rows)
    except decoder.DecodeError as error:
        print("    corrupted tile rejected: %s" % error)
        return
    assert symbols != result.symbols, "corruption not seen"
    print("    corrupted tile decodes to other symbols")


def test_case_check_fails_on_bad_bytes():
    rng = random.Random(14)
    rows = gen_cases.random_context(rng)
    words = random_tile(rng, rows, 100)
    engine = Engine(rows)
    result = engine.run_tile(words)
    bad = bytes([result.data[0] ^ 0x80]) + result.data[1:]
    try:
        gen_cases.check_tile("self-test", bad, words, rows, engine.rows, result.symbols)
    except SystemExit as error:
        print("    %s" % error)
        return
    raise AssertionError("check_tile passed a bad tile")


def test_out_of_range_fields():
    symbol = Symbol(make_word(5, 3, 2, 9) & ~(0xF << 11))
    assert (symbol.size, symbol.lane, symbol.value) == (2, 3, 1)
    symbol = Symbol(make_word(5, 3, 7, 2))
    assert (symbol.size, symbol.lane) == (7, 1)
    symbol = Symbol(make_word(5, 2, 12, 15))
    assert (symbol.size, symbol.lane, symbol.value) == (12, 0, 11)
    symbol = Symbol(make_word(5, 1, 4, 6, raw=1))
    assert symbol.raw and symbol.bit == 0
    symbol = Symbol(make_word(5, 1, 10, 3, derive=3) | 0xFF200000)
    assert symbol.kind == "normal" and symbol.value == 3


def test_lane_layout():
    row = (1 << 256) - 1
    values, counter = read_lane(row, 16, 0)
    assert values == [0x7FFF] * 15 and counter == 0x3F
    row = write_lane(0, 8, 1, [1, 2, 3, 4, 5, 6, 7], 9)
    assert row & ((1 << 128) - 1) == 0
    assert (row >> (128 + 58)) & 0x3F == 9
    assert (row >> (192 + 58)) & 0x3F == 0
    assert read_lane(row, 8, 1) == ([1, 2, 3, 4, 5, 6, 7], 9)
    spare = gen_cases.random_row(random.Random(3), 300, True)
    counters = sum(0x3F << (64 * quarter + 58) for quarter in range(4))
    assert clear_counters(spare) & counters == 0
    assert clear_counters(spare) == spare & ~counters


def test_split_terms():
    # one distinct power of two per partition type, so psum names its terms
    probabilities = [1 << index for index in range(10)]
    probabilities[0] = 32768 - sum(probabilities[1:])
    cumulative = []
    total = 0
    for probability in probabilities[:-1]:
        total += probability
        cumulative.append(total)
    horz = 32768 - derive_cdf(cumulative, 10, DERIVE_HORZ)[0]
    vert = 32768 - derive_cdf(cumulative, 10, DERIVE_VERT)[0]
    assert horz == sum(1 << k for k in (2, 3, 4, 6, 7, 9))
    assert vert == sum(1 << k for k in (1, 3, 4, 5, 6, 8))

    # 128x128 alphabet, no VERT_4 or HORZ_4
    probabilities = [1 << index for index in range(8)]
    probabilities[0] = 32768 - sum(probabilities[1:])
    cumulative = [sum(probabilities[:index + 1]) for index in range(7)]
    assert 32768 - derive_cdf(cumulative, 8, DERIVE_HORZ)[0] == sum(1 << k for k in (2, 3, 4, 6, 7))
    assert 32768 - derive_cdf(cumulative, 8, DERIVE_VERT)[0] == sum(1 << k for k in (1, 3, 4, 5, 6))

    # decoder's own derivation agrees
    for size in (4, 8, 10):
        rng = random.Random(size)
        for _ in range(50):
            cdf = gen_cases.random_cdf(rng, size)
            full = cdf + [32768, 0]
            for mode in (DERIVE_HORZ, DERIVE_VERT):
                split = decoder.split_cdf(full, size, mode == DERIVE_VERT)
                assert split[0] == derive_cdf(cdf, size, mode)[0]


def build_frame(rng, tile_count):
    store = gen_cases.random_context(rng) + gen_cases.random_context(rng)
    model = block.Block(store)
    initial = list(model.store[0])
    source = gen_cases.WordSource(rng, initial)
    tile_words = [gen_cases.end_tile(source.mixed(rng.randrange(1, 120))) for _ in range(tile_count)]
    model.run_frame(block.FrameConfig(tile_count, 2, 0), tile_words)
    return model, tile_words, initial


def test_tile_group():
    rng = random.Random(15)
    model, tile_words, initial = build_frame(rng, 7)
    tiles = block.collect_tiles(model.beats)
    group = block.assemble_tile_group(tiles, 0, 7)
    symbols = block.decode_tile_group(group, 7, tile_words, initial)
    for number, tile in enumerate(model.tiles):
        assert symbols[number] == tile.symbols
    assert len(group) == sum(len(tile.data) for tile in model.tiles) + 4 * 6
    assert model.saves and model.store[1] == model.saves[0]
    print("    7 tiles, %d bytes in the group" % len(group))


def test_tile_group_fails_with_size_in_record():
    rng = random.Random(15)
    model, tile_words, initial = build_frame(rng, 7)
    for beats in model.beats:
        for beat in beats:
            if beat.user:
                beat.data += 1
    tiles = block.collect_tiles(model.beats)
    group = block.assemble_tile_group(tiles, 0, 7)
    try:
        symbols = block.decode_tile_group(group, 7, tile_words, initial)
    except decoder.DecodeError as error:
        print("    size instead of size minus one: %s" % error)
        return
    wrong = [number for number, tile in enumerate(model.tiles) if symbols[number] != tile.symbols]
    assert wrong, "tile group with sizes in the records decoded correctly"
    print("    size instead of size minus one: tiles %s decode wrongly" % wrong)


def test_beats():
    beats = block.data_beats(bytes(range(33)))
    assert [beat.keep for beat in beats] == [0xFFFF, 0xFFFF, 0x0001]
    assert [beat.last for beat in beats] == [0, 0, 1]
    assert beats[0].data & 0xFF == 0 and beats[1].data & 0xFF == 16
    record = block.patch_record(5, 32)
    assert record.packed == (1 << 148) | (1 << 144) | (0x00FF << 128) | (5 << 32) | 32


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        print("running %s" % name)
        try:
            function()
        except Exception:
            traceback.print_exc()
            print("FAIL %s" % name)
            failed += 1
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
