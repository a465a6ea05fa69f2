"""Peak scan and sorted peak list."""

from dataclasses import dataclass

from . import geometry

LIST_SIZE = 8


@dataclass(frozen=True)
class Peak:
    angle_bin: int
    d: int
    count: int


def neighbours(angle_bin, d, suppress):
    """Yield (angle bin, d, before) for every neighbour of a count that exists."""
    last_bin = geometry.ANGLE_BINS - 1
    for angle_step in (-1, 0, 1):
        for distance_step in range(-suppress, suppress + 1):
            if angle_step == 0 and distance_step == 0:
                continue
            near_d = d + distance_step
            if not geometry.distance_valid(near_d):
                continue
            near_bin = angle_bin + angle_step
            mirrored_d = geometry.DIST_BINS - 1 - near_d

            # Mirror the distance across the 180-degree wrap
            if near_bin > last_bin:
                yield 0, mirrored_d, True
            elif near_bin < 0:
                yield last_bin, mirrored_d, False
            else:
                before = angle_step < 0 or (angle_step == 0 and distance_step < 0)
                yield near_bin, near_d, before


def is_peak(counts, angle_bin, d, floor, suppress):
    """counts[angle_bin][d] holds the whole accumulator (all four tiles)."""
    count = counts[angle_bin][d]
    if count <= floor:
        return False
    for near_bin, near_d, before in neighbours(angle_bin, d, suppress):
        other = counts[near_bin][near_d]
        if before and count <= other:
            return False
        if not before and count < other:
            return False
    return True


class PeakList:
    def __init__(self):
        self.entries = []

    def offer(self, peak):
        if len(self.entries) == LIST_SIZE and peak.count <= self.entries[-1].count:
            return

        # Insert behind every entry of equal or higher count
        position = len(self.entries)
        while position > 0 and self.entries[position - 1].count < peak.count:
            position -= 1
        self.entries.insert(position, peak)
        del self.entries[LIST_SIZE:]


def scan_tile(counts, tile, floor, suppress):
    """Return the tile's peak list, slot 0 first."""
    peak_list = PeakList()
    first_bin = tile * geometry.TILE_BINS
    for angle_bin in range(first_bin, first_bin + geometry.TILE_BINS):
        column = counts[angle_bin]
        for d in range(geometry.DIST_BINS):
            if column[d] > floor and is_peak(counts, angle_bin, d, floor, suppress):
                peak_list.offer(Peak(angle_bin, d, column[d]))
    return peak_list.entries
