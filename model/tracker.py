"""Segment tracker of one peak slot."""

from dataclasses import dataclass, replace

RUN_MAX = 1023


@dataclass
class Interval:
    tmin: int
    tmax: int
    start: tuple
    end: tuple
    run: int

    @property
    def length(self):
        return self.tmax - self.tmin


def point_interval(t, x, y):
    return Interval(t, t, (x, y), (x, y), 1)


class SegmentTracker:
    def __init__(self):
        self.intervals = [None, None]
        self.best = None

    def within(self, interval, t, gap):
        return interval.tmin - gap <= t <= interval.tmax + gap

    def update(self, t, x, y, gap):
        # Extend the first open interval that reaches the point
        for index, interval in enumerate(self.intervals):
            if interval is not None and self.within(interval, t, gap):
                self.extend(index, t, x, y, gap)
                return

        # Open a free interval
        for index, interval in enumerate(self.intervals):
            if interval is None:
                self.intervals[index] = point_interval(t, x, y)
                return

        # Retire the shorter run, I1 on a tie
        retired = 0 if self.intervals[0].run < self.intervals[1].run else 1
        self.offer(self.intervals[retired])
        self.intervals[retired] = point_interval(t, x, y)

    def extend(self, index, t, x, y, gap):
        interval = self.intervals[index]
        if t < interval.tmin:
            interval.tmin = t
            interval.start = (x, y)
        if t > interval.tmax:
            interval.tmax = t
            interval.end = (x, y)
        interval.run = min(interval.run + 1, RUN_MAX)

        # Merge the other interval when the two now overlap within the gap
        other_index = 1 - index
        other = self.intervals[other_index]
        if other is None:
            return
        if other.tmin - gap <= interval.tmax and interval.tmin - gap <= other.tmax:
            if other.tmin < interval.tmin:
                interval.tmin = other.tmin
                interval.start = other.start
            if other.tmax > interval.tmax:
                interval.tmax = other.tmax
                interval.end = other.end
            interval.run = min(interval.run + other.run, RUN_MAX)
            self.intervals[other_index] = None

    def offer(self, interval):
        if self.best is None or interval.length > self.best.length:
            self.best = replace(interval)

    def finish(self):
        """Offer the open intervals at the end of the pass and return the best run."""
        for interval in self.intervals:
            if interval is not None:
                self.offer(interval)
        self.intervals = [None, None]
        return self.best
