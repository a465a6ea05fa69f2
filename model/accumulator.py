"""Vote accumulator of one tile."""

from . import geometry


class Accumulator:
    def __init__(self, tile):
        self.tile = tile
        self.counts = [[0] * geometry.DIST_BINS for _ in range(geometry.TILE_BINS)]

    def vote(self, edge, config):
        x, y, gradient_bin = edge
        for angle_bin in geometry.vote_bins(gradient_bin):
            if geometry.tile_of(angle_bin) != self.tile:
                continue
            d = geometry.distance_bin(x, y, angle_bin, config.cx, config.cy, config.dist_shift)
            if not geometry.distance_valid(d):
                continue
            column = self.counts[angle_bin % geometry.TILE_BINS]
            column[d] = min(column[d] + 1, geometry.COUNT_MAX)

    def count(self, angle_bin, d):
        return self.counts[angle_bin % geometry.TILE_BINS][d]


def bank_address(local_bin, d):
    """Return (bank, word, byte) of a count in the tile's memories."""
    return local_bin & 7, (local_bin >> 3) * 32 + (d >> 3), d & 7
