"""Vote tile: voting, peak list, pass-two matching and segment records."""

from . import geometry
from .accumulator import Accumulator
from .peaks import LIST_SIZE
from .records import LENGTH_MAX, SegmentRecord
from .tracker import SegmentTracker


class VoteTile:
    def __init__(self, tile, config, tracker_class=SegmentTracker):
        self.tile = tile
        self.config = config
        self.tracker_class = tracker_class
        self.accumulator = Accumulator(tile)
        self.peaks = []
        self.trackers = []

    def receives(self, edge):
        return self.tile in geometry.target_tiles(edge[2])

    def vote(self, edge):
        self.accumulator.vote(edge, self.config)

    def set_peaks(self, peaks):
        self.peaks = list(peaks)
        self.trackers = [self.tracker_class() for _ in self.peaks]

    def match(self, edge):
        """Return the (slot, t, position bin) matches of one pass-two edge in vote-bin order."""
        x, y, gradient_bin = edge
        config = self.config
        matches = []
        for angle_bin in geometry.vote_bins(gradient_bin):
            if geometry.tile_of(angle_bin) != self.tile:
                continue
            d = geometry.distance_bin(x, y, angle_bin, config.cx, config.cy, config.dist_shift)
            if not geometry.distance_valid(d):
                continue
            for slot, peak in enumerate(self.peaks):
                if peak.angle_bin == angle_bin and abs(d - peak.d) <= 1:
                    t = geometry.position(x, y, angle_bin, config.cx, config.cy)
                    matches.append((slot, t, geometry.position_bin(t, config.pos_shift)))
        return matches

    def track(self, edge):
        """Update the trackers with one pass-two edge and return its (slot, position bin) matches."""
        x, y, _ = edge
        matches = []
        for slot, t, position_bin in self.match(edge):
            self.trackers[slot].update(t, x, y, self.config.gap)
            matches.append((slot, position_bin))
        return matches

    def segment_records(self):
        records = []
        for slot in range(LIST_SIZE):
            if slot >= len(self.peaks):
                records.append(SegmentRecord(slot))
                continue
            peak = self.peaks[slot]
            best = self.trackers[slot].finish()
            if best is None:
                records.append(SegmentRecord(slot, True, False, peak.angle_bin, peak.d, peak.count))
                continue
            length = min(best.length >> self.config.pos_shift, LENGTH_MAX)
            records.append(SegmentRecord(slot, True, True, peak.angle_bin, peak.d, peak.count,
                                         best.start, best.end, length, best.run))
        return records
