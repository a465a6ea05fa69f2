# Thin square symbols drawn one hit a major-axis step

import math
from dataclasses import dataclass

from model import geometry
from model.verifier import SQUARE_SIZES

CENTRE = (2048, 2048)
LARGEST_SIDE = 336
SET_MODULES = (5, 6, 7, 8, 9, 10)
SET_ANGLES = (20, 30, 45, 60)

# Symbols of the set whose comb-split peaks of R put the largest R a bin or more from the true lag
SPLIT_PEAK_SYMBOLS = [(22, 8, 45), (16, 8, 45), (22, 9, 45), (36, 9, 45), (20, 6, 45), (52, 6, 45), (20, 6, 30),
                      (22, 10, 30), (18, 10, 60), (22, 10, 60)]

# Symbols of the set with a dashed side whose first peak in both searches is a ripple peak of R at lag 2 or 3
# with no multiple, sized through a later peak of the wide search since R(1) reaches the wide swing
RIPPLE_SYMBOLS = [(10, 6, 45), (12, 10, 60)]

# A symbol of the set whose wide search's first peak, at twice p0 or beyond, stands without a multiple
WIDE_PEAK_SYMBOLS = [(10, 7, 60)]

# The model reads their periods at most 10 sixteenths of a bin from the drawing's 32 w (310 for 320), while the
# largest-lag reading put at least one side of each a bin or more off, so the tolerance is three quarters of a bin
PERIOD_TOLERANCE = 12


def round_half_up(value):
    return math.floor(value + 0.5)


def direction_bin(angle):
    """Return the gradient bin of a piece that runs at angle degrees."""
    return round_half_up((angle + 90) * geometry.ANGLE_BINS / 180) % geometry.ANGLE_BINS


def thin_piece(start, direction, first, last, gradient_bin):
    """Return the hits round(start + s direction) for s = k / max(|dx|, |dy|), k whole, first <= s < last."""
    step = 1.0 / max(abs(direction[0]), abs(direction[1]))
    hits = []

    # Allow for rounding in first / step and k * step at the ends of the span
    k = math.ceil(first / step - 1e-9)
    while k * step < last - 1e-9:
        along = k * step
        hits.append((round_half_up(start[0] + along * direction[0]),
                     round_half_up(start[1] + along * direction[1]), gradient_bin))
        k += 1
    return hits


@dataclass(frozen=True)
class ThinSymbol:
    """A square symbol of size x size modules, middle on the reset centre, its arms one hit a step.

    Arm A runs along u = (cos phi, sin phi) on the image (y down) and arm B along v = (-sin phi, cos phi),
    both from the exact corner C. The dashed sides start at C + L v (parallel to A) and C + L u (parallel to
    B), with a dark module over [m w, (m + 1) w) for every even m.
    """
    size: int
    module: int
    angle: float

    @property
    def rows(self):
        return self.size

    @property
    def cols(self):
        return self.size

    @property
    def side(self):
        return self.size * self.module

    def directions(self):
        phi = math.radians(self.angle)
        return (math.cos(phi), math.sin(phi)), (-math.sin(phi), math.cos(phi))

    @property
    def start(self):
        """The exact corner C."""
        u, v = self.directions()
        half = self.side / 2
        return (CENTRE[0] - half * u[0] - half * v[0], CENTRE[1] - half * u[1] - half * v[1])

    @property
    def corner(self):
        """The corner pixel, round(C)."""
        return round_half_up(self.start[0]), round_half_up(self.start[1])

    def arm_bins(self):
        """Return the gradient bins of arm A and of arm B."""
        return direction_bin(self.angle), direction_bin(self.angle + 90)

    def edges(self):
        """Return the edge records in raster order (y, then x) with duplicates kept."""
        u, v = self.directions()
        corner = self.start
        side = self.side
        bin_a, bin_b = self.arm_bins()
        hits = thin_piece(corner, u, 0, side, bin_a) + thin_piece(corner, v, 0, side, bin_b)

        # Add the dark modules of both dashed sides
        along_a = (corner[0] + side * v[0], corner[1] + side * v[1])
        along_b = (corner[0] + side * u[0], corner[1] + side * u[1])
        for first in range(0, self.size, 2):
            span = (first * self.module, (first + 1) * self.module)
            hits += thin_piece(along_a, u, *span, bin_a)
            hits += thin_piece(along_b, v, *span, bin_b)
        return sorted(hits, key=lambda hit: (hit[1], hit[0]))


def thin_set():
    """Return the set: every square size with a side under 336 px, 5 to 10 px modules, at 20 to 60 degrees."""
    return [ThinSymbol(size, module, angle) for module in SET_MODULES for size in SQUARE_SIZES
            if size * module < LARGEST_SIDE for angle in SET_ANGLES]
