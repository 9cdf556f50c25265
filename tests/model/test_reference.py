# Reference model helpers

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import (  # noqa: E402
    FLIT_CREDIT_CONFIG, FLIT_ENTRY, KIND_MAP, KIND_RECORD, KIND_WATERMARK, MAP_ENTRIES, Flit,
    BucketWriter, Rules, apply_map_entry, compact, credit_config_counts, entry_kind, entry_tag,
    entry_tiles, make_credit_config, make_map_entry, make_marker, make_record, make_watermark,
    map_columns, map_rows, merge_pick, owner_mask, record_is_marker, record_may_leave,
    record_tag, tag_at_or_after, tag_later, tile_range,
)


def test_tag_order_wraps():
    assert tag_later(1, 0)
    assert not tag_later(0, 0)
    assert tag_at_or_after(0, 0)
    assert tag_later(5, 65530)
    assert not tag_later(65530, 5)
    assert tag_later(32767, 0)
    assert not tag_later(32768, 0)
    assert not tag_at_or_after(32768, 0)
    assert tag_at_or_after(0, 40000)


def test_map_shape():
    assert (map_columns(256), map_rows(256)) == (16, 16)
    assert (map_columns(512), map_rows(512)) == (32, 16)
    assert (map_columns(128), map_rows(128)) == (16, 8)


def test_tile_range_clamps_to_last_tile():
    record = make_record(7, [(70, 5000), (2000, 130), (64, 63)])
    assert tile_range(record, 256) == (1, 15, 0, 15)
    assert tile_range(record, 512) == (1, 31, 0, 15)


def test_owner_mask_covers_every_tile_in_range():
    owners = [0] * MAP_ENTRIES
    owners[3 * 16 + 5] = 2
    owners[4 * 16 + 6] = 3
    assert owner_mask(owners, (5, 5, 3, 3)) == 0b0100
    assert owner_mask(owners, (5, 6, 3, 4)) == 0b1101
    assert owner_mask(owners, (0, 0, 0, 0)) == 0b0001


def test_compaction_bit_positions():
    vertices = [(0x1111, 0x2222), (0x3333, 0x4444), (0x5555, 0x6666)]
    attributes = (1 << 58) - 3
    record = make_record(0xBEEF, vertices, attributes) | (0x7FFF << 17) | (0x15 << 186)
    entry = compact(record, (1, 2, 3, 4))
    assert entry_tag(entry) == 0xBEEF
    assert entry_kind(entry) == KIND_RECORD
    assert entry_tiles(entry) == (1, 2, 3, 4)
    assert (entry >> 38) & ((1 << 96) - 1) == (record >> 32) & ((1 << 96) - 1)
    assert entry >> 134 == attributes
    assert entry < 1 << 192


def test_marker_and_watermark_formats():
    marker = make_marker(70000)
    assert record_is_marker(marker) and record_tag(marker) == 70000 & 0xFFFF
    assert make_watermark(0x1234) == 0x1234 | KIND_WATERMARK << 16


def test_map_entry_base_rule():
    owners = [0] * MAP_ENTRIES
    fields = [index % 4 for index in range(64)]
    entry = make_map_entry(128, fields)
    assert entry_kind(entry) == KIND_MAP
    assert apply_map_entry(owners, entry)
    assert owners[128:192] == fields and owners[:128] == [0] * 128
    assert not apply_map_entry(owners, make_map_entry(96, [3] * 64))
    assert not apply_map_entry(owners, make_map_entry(256, [3] * 64))
    assert owners[96:128] == [0] * 32


def test_flit_bits_round_trip():
    flit = Flit(FLIT_ENTRY, 2, 1, (1 << 191) | 0x1234)
    flit.credit_valid = True
    flit.credit_to = 3
    flit.credit_from = 2
    flit.credit_count = 127
    flit.hungry_valid = True
    flit.hungry_die = 1
    bits = flit.to_bits()
    assert bits >> 32 == flit.entry
    assert bits & 0x3F == 1 | 2 << 2 | 1 << 4
    assert (bits >> 6) & 1 and (bits >> 7) & 3 == 3 and (bits >> 9) & 3 == 2
    assert (bits >> 11) & 0x7F == 127 and (bits >> 18) & 7 == 0b011
    again = Flit.from_bits(bits)
    assert again.to_bits() == bits
    assert Flit().to_bits() == 0


def test_credit_config_clamps_and_ignores_own_count():
    flit = make_credit_config(1, [100, 5, 64, 127])
    assert flit.kind == FLIT_CREDIT_CONFIG
    assert (flit.entry >> 8) & 0x7F == 5
    assert credit_config_counts(flit.entry, 1) == [64, 0, 64, 64]


def test_merge_rule():
    # Record heads on sources 0 and 2, stored watermarks on 1 and 3
    heads = [10, None, 12, None]
    assert merge_pick(heads, [None, 10, None, 11]) == 0
    assert merge_pick(heads, [None, 9, None, 11]) is None
    assert merge_pick(heads, [None, 10, None, None]) is None
    assert not record_may_leave(12, 2, heads, [None, 20, None, 20])
    assert merge_pick([65530, None, 3, None], [None, 65531, None, 65535]) == 0


def test_bucket_writer_watermark_step():
    writer = BucketWriter(Rules())
    empty = [True] * 4
    writer.marker(100)
    entry = compact(make_record(120, [(0, 0)] * 3), (0, 0, 0, 0))
    writes = writer.record(entry, {0}, empty)
    assert writes == [(0, entry)]
    entry = compact(make_record(132, [(0, 0)] * 3), (0, 0, 0, 0))
    writes = writer.record(entry, {0}, [True, True, False, True])
    assert writes == [(0, entry), (1, make_watermark(132)), (3, make_watermark(132))]
    assert writer.last_written == [132, 132, 100, 132]


def test_idle_refresh_waits_for_a_tag_after_reset():
    writer = BucketWriter(Rules())
    empty = [True, False, True, True]
    assert all(writer.idle(False, empty) == [] for _ in range(600))
    writer.marker(40000)
    assert writer.idle(True, empty) == []
    for _ in range(255):
        assert writer.idle(False, empty) == []
    assert writer.idle(False, empty) == [(bucket, make_watermark(40000)) for bucket in (0, 2, 3)]
    assert writer.idle(True, empty) == []
    assert writer.idle_count == 0
