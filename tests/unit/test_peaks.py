# Peak rule, wrap, suppression window and peak list

from model import geometry
from model.config import FrameConfig
from model.frame import run_frame
from model.peaks import Peak, PeakList, is_peak, scan_tile


def empty_counts():
    return [[0] * geometry.DIST_BINS for _ in range(geometry.ANGLE_BINS)]


def peaks_of(counts, suppress=1, floor=16):
    return [scan_tile(counts, tile, floor, suppress) for tile in range(geometry.TILES)]


def test_plateau_keeps_the_first_count_in_scan_order():
    counts = empty_counts()
    for angle_bin in (40, 41):
        for d in (100, 101):
            counts[angle_bin][d] = 50
    assert peaks_of(counts)[1] == [Peak(40, 100, 50)]


def test_plateau_across_a_tile_boundary():
    counts = empty_counts()
    counts[63][80] = counts[64][80] = 90
    found = peaks_of(counts)
    assert found[1] == [Peak(63, 80, 90)] and found[2] == []


def test_wrap_neighbour_is_mirrored():
    counts = empty_counts()
    counts[127][100] = 60
    counts[0][155] = 60
    found = peaks_of(counts)
    assert found[0] == [Peak(0, 155, 60)] and found[3] == []

    # Check that an unmirrored neighbour would not suppress
    counts[0][155] = 0
    counts[0][100] = 70
    found = peaks_of(counts)
    assert Peak(127, 100, 60) in found[3]


def test_wrap_neighbour_order():
    counts = empty_counts()
    counts[127][100] = 60
    counts[0][154] = 60
    # (0, 154) mirrors (127, 101): bin 0 is before 127, so 127 loses and bin 0 wins on >= after
    assert is_peak(counts, 0, 154, 16, 1)
    assert not is_peak(counts, 127, 100, 16, 1)


def test_floor_is_exclusive():
    counts = empty_counts()
    counts[10][10] = 16
    counts[20][20] = 17
    assert peaks_of(counts)[0] == [Peak(20, 20, 17)]


def test_suppression_window_two_removes_doubled_peak():
    counts = empty_counts()
    counts[70][120] = 80
    counts[70][121] = 30
    counts[70][122] = 80
    assert peaks_of(counts, 1)[2] == [Peak(70, 120, 80), Peak(70, 122, 80)]
    assert peaks_of(counts, 2)[2] == [Peak(70, 120, 80)]


def test_suppression_window_reaches_the_side_columns():
    counts = empty_counts()
    counts[70][120] = 80
    counts[71][122] = 90
    assert Peak(70, 120, 80) in peaks_of(counts, 1)[2]
    assert Peak(70, 120, 80) not in peaks_of(counts, 2)[2]


def test_distance_edges_have_no_neighbours():
    counts = empty_counts()
    counts[5][0] = 40
    counts[5][255] = 40
    assert peaks_of(counts)[0] == [Peak(5, 0, 40), Peak(5, 255, 40)]


def test_peak_list_order_and_entry_rule():
    peak_list = PeakList()
    for index, count in enumerate([20, 30, 30, 25, 40, 20, 21, 22, 23]):
        peak_list.offer(Peak(index, 0, count))
    assert [peak.angle_bin for peak in peak_list.entries] == [4, 1, 2, 3, 8, 7, 6, 0]

    # Reject an equal count once the list is full
    peak_list.offer(Peak(50, 0, 20))
    assert peak_list.entries[-1] == Peak(0, 0, 20)
    peak_list.offer(Peak(51, 0, 26))
    assert [peak.angle_bin for peak in peak_list.entries] == [4, 1, 2, 51, 3, 8, 7, 6]


def test_votes_saturate_and_drop_out_of_range():
    config = FrameConfig(cx=0, cy=0, dist_shift=0)
    result = run_frame(config, [(100, 0, 0)] * 300, [])
    peaks = [peak for tile_peaks in result.peaks for peak in tile_peaks]
    assert Peak(0, 228, 255) in peaks
    assert all(peak.count <= 255 for peak in peaks)

    # Drop every vote: bins 0..4 give d above 255 and bins 124..127 give d below 0
    result = run_frame(config, [(150, 0, 0)] * 40, [])
    assert all(tile_peaks == [] for tile_peaks in result.peaks)
