# Segment tracker steps

from model.tracker import SegmentTracker


def feed(points, gap=4):
    tracker = SegmentTracker()
    for t in points:
        tracker.update(t, t + 1000, 7, gap)
    return tracker


def describe(interval):
    return None if interval is None else (interval.tmin, interval.tmax, interval.run)


def test_extend_within_gap():
    tracker = feed([10, 14, 6, 12])
    assert describe(tracker.intervals[0]) == (6, 14, 4)
    assert tracker.intervals[0].start == (1006, 7) and tracker.intervals[0].end == (1014, 7)


def test_second_interval_opens_and_merges():
    tracker = feed([10, 11, 19, 20, 15])
    assert describe(tracker.intervals[0]) == (10, 20, 5)
    assert tracker.intervals[1] is None
    assert tracker.best is None


def test_merge_takes_ends_from_both():
    tracker = feed([20, 21, 10, 11, 12, 16])
    assert describe(tracker.intervals[0]) == (10, 21, 6)
    assert tracker.intervals[0].start == (1010, 7) and tracker.intervals[0].end == (1021, 7)
    assert tracker.intervals[1] is None


def test_retire_smaller_run_and_i1_on_tie():
    tracker = feed([0, 1, 2, 50, 51, 100])
    # I0 run 3, I1 run 2: I1 retires
    assert describe(tracker.intervals[0]) == (0, 2, 3)
    assert describe(tracker.intervals[1]) == (100, 100, 1)
    assert describe(tracker.best) == (50, 51, 2)

    tracker = feed([0, 1, 50, 51, 100])
    assert describe(tracker.intervals[0]) == (0, 1, 2)
    assert describe(tracker.intervals[1]) == (100, 100, 1)


def test_best_needs_strictly_longer():
    tracker = feed([0, 3, 50, 53, 100, 103, 200])
    # I1 (50..53) retires first, then I1 (100..103) of equal length does not replace it
    assert describe(tracker.best) == (50, 53, 2)
    best = tracker.finish()
    assert describe(best) == (50, 53, 2)


def test_finish_offers_i0_then_i1():
    tracker = feed([0, 4, 50, 54])
    best = tracker.finish()
    assert describe(best) == (0, 4, 2)


def test_run_saturates():
    tracker = feed([5] * 1100)
    assert tracker.intervals[0].run == 1023


def test_slope_one_in_ten_in_raster_order():
    # Rows of ten pixels arrive far end first, each row in increasing t
    points = [row_start + step for row_start in range(90, -10, -10) for step in range(10)]
    best = feed(points).finish()
    assert describe(best) == (0, 99, 100)


def test_gap_is_inclusive():
    tracker = feed([0, 4, 8])
    assert describe(tracker.intervals[0]) == (0, 8, 3)
    tracker = feed([0, 5, 10, 20])
    assert describe(tracker.intervals[0]) == (0, 0, 1)
    assert describe(tracker.intervals[1]) == (20, 20, 1)
    assert describe(tracker.best) == (5, 5, 1)
