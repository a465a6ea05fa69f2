"""Bin geometry and fixed-point arithmetic."""

from .gen_coeff import coefficient_table

ANGLE_BINS = 128
DIST_BINS = 256
POS_BINS = 512
TILES = 4
TILE_BINS = 32
VOTE_SPAN = 4
COUNT_MAX = 255

COS, SIN = coefficient_table()


def offsets(x, y, cx, cy):
    return x - cx, y - cy


def rho(x, y, angle_bin, cx, cy):
    dx, dy = offsets(x, y, cx, cy)
    return (dx * COS[angle_bin] + dy * SIN[angle_bin]) >> 10


def distance_bin(x, y, angle_bin, cx, cy, dist_shift):
    return 128 + (rho(x, y, angle_bin, cx, cy) >> dist_shift)


def distance_valid(d):
    return 0 <= d < DIST_BINS


def position(x, y, angle_bin, cx, cy):
    dx, dy = offsets(x, y, cx, cy)
    return (dy * COS[angle_bin] - dx * SIN[angle_bin]) >> 10


def position_bin(t, pos_shift):
    return 256 + (t >> pos_shift)


def position_valid(pb):
    return 0 <= pb < POS_BINS


def vote_bins(gradient_bin):
    """Return the 9 vote bins of an edge in vote order (offset -4 first)."""
    return [(gradient_bin + offset) % ANGLE_BINS for offset in range(-VOTE_SPAN, VOTE_SPAN + 1)]


def tile_of(angle_bin):
    return angle_bin // TILE_BINS


def target_tiles(gradient_bin):
    """Return the tiles that receive an edge, in increasing order."""
    return sorted({tile_of(b) for b in vote_bins(gradient_bin)})
