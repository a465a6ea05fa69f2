# Bin arithmetic and record layouts

import pytest

from model import geometry
from model.accumulator import bank_address
from model.config import FrameConfig
from model.records import Candidate, SegmentRecord, line_registers, pass_records


def test_coefficients_match_the_rounding_rule():
    assert geometry.COS[0] == 1024 and geometry.SIN[0] == 0
    assert geometry.COS[64] == 0 and geometry.SIN[64] == 1024
    assert geometry.COS[32] == 724 and geometry.SIN[32] == 724
    assert geometry.COS[127] == -1024 and geometry.SIN[127] == 25


def test_shifts_floor_negative_values():
    # rho = -1 * 1024 >> 10 = -1, then -1 >> 3 = -1 gives d = 127
    assert geometry.distance_bin(2047, 2048, 0, 2048, 2048, 3) == 127
    assert geometry.distance_bin(2048, 2048, 0, 2048, 2048, 3) == 128
    assert geometry.position_bin(-1, 4) == 255


def test_offsets_reach_thirteen_bits():
    assert geometry.offsets(4095, 0, 0, 4095) == (4095, -4095)
    assert geometry.distance_bin(4095, 0, 0, 0, 4095, 5) == 128 + (4095 >> 5)


def test_vote_bins_wrap_and_targets():
    assert geometry.vote_bins(1) == [125, 126, 127, 0, 1, 2, 3, 4, 5]
    assert geometry.target_tiles(1) == [0, 3]
    assert geometry.target_tiles(45) == [1]
    assert geometry.target_tiles(30) == [0, 1]


def test_config_registers():
    config = FrameConfig(cx=0x123, cy=0x456, dist_shift=5, pos_shift=4, floor=20, gap=7,
                         solid_frac=11, angle_tol=3, corner_radius=9, fall_frac=10)
    assert config.registers() == [0x04560123, 0x45, 20, 7, 0xA009030B]
    assert FrameConfig().registers() == [0x08000800, 0x03, 16, 4, 0x8006020C]


def test_edge_stream_markers():
    records = pass_records([(1, 2, 3), (4, 5, 6)], 1)
    assert records == [(1 << 40) | (1 << 41) | 1 | (2 << 12) | (3 << 24),
                       (1 << 40) | (1 << 42) | 4 | (5 << 12) | (6 << 24)]
    assert pass_records([], 0) == [(1 << 39) | (1 << 41) | (1 << 42)]


def test_segment_record_layout():
    record = SegmentRecord(5, True, True, 100, 200, 150, (0xABC, 0x123), (0x456, 0x789), 1000, 777)
    word = record.pack()
    assert word & 0x7 == 5
    assert (word >> 3) & 3 == 3
    assert (word >> 5) & 0x7F == 100
    assert (word >> 12) & 0xFF == 200
    assert (word >> 20) & 0xFF == 150
    assert (word >> 28) & 0xFFF == 0xABC
    assert (word >> 40) & 0xFFF == 0x123
    assert (word >> 52) & 0xFFF == 0x456
    assert (word >> 64) & 0xFFF == 0x789
    assert (word >> 76) & 0x3FF == 1000
    assert word >> 86 == 777


def test_candidate_layout():
    candidate = Candidate((1, 2), (3, 4), (5, 6), 7, 31, 24, 48, 136, 1024, True, 5, False, True)
    word = candidate.pack()
    assert [(word >> low) & ((1 << width) - 1) for low, width in
            ((0, 12), (12, 12), (24, 12), (36, 12), (48, 12), (60, 12), (72, 5), (77, 5), (82, 8), (90, 8),
             (98, 11), (109, 11), (120, 1), (121, 3), (124, 2), (126, 1), (127, 1))] == \
        [1, 2, 3, 4, 5, 6, 7, 31, 24, 48, 136, 1024, 1, 5, 0, 0, 1]
    assert Candidate(empty=True, last=True).pack() == 3 << 126


def test_field_overflow_is_refused():
    with pytest.raises(ValueError):
        Candidate(rows=256).pack()


def test_line_registers():
    segment = SegmentRecord(2, True, True, 65, 130, 40, (10, 20), (30, 40), 99, 0x2A5)
    words = line_registers([segment] + [SegmentRecord(0)] * 31, [True] + [False] * 31)
    assert len(words) == 128
    assert words[0] == 130 | (65 << 8) | (40 << 16) | (1 << 31)
    assert words[32] == 10 | (20 << 12) | (0xA5 << 24)
    assert words[64] == 30 | (40 << 12) | (2 << 24) | (1 << 31)
    assert words[96] == 99
    assert words[1] == words[33] == words[65] == words[97] == 0


def test_bank_mapping():
    assert bank_address(9, 77) == (1, 32 + 9, 5)
    assert bank_address(31, 255) == (7, 3 * 32 + 31, 7)
