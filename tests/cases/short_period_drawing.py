# Clean square symbols of short periods drawn one hit a pixel of length, and their families

import math
from dataclasses import dataclass

from model import geometry
from model.verifier import SQUARE_SIZES

CENTRE = (2048, 2048)

# Symbols that the largest-lag rule sized right and the centroid rule sized wrong: (size, module, angle,
# pos_shift), with the rows and columns, the period fields and the true period in sixteenths that the centroid
# rule gave (size_valid set)
TABLE = [
    ((18, 4.5, 90, 2), "24 x 24", (28, 28), 36),
    ((20, 4.5, 0, 2), "26 x 26, twice", (28, 28), 36),
    ((36, 4.5, 90, 2), "40 x 40", (32, 32), 36),
    ((40, 4.5, 0, 2), "48 x 48", (29, 29), 36),
    ((72, 4.5, 0, 2), "88 x 88", (29, 29), 36),
    ((104, 4.5, 0, 2), "120 x 120", (31, 31), 36),
    ((44, 2, 70, 0), "10 x 10", (256, 288), 64),
    ((48, 2, 20, 0), "48 x 48 once, 48 x 16 four times", (64, 256), 64),
    ((64, 2, 22, 0), "64 x 64 twice, 48 x 16 once", (64, 213), 64),
    ((104, 2, 68, 0), "16 x 48, and four with no size", (224, 64), 64),
    ((20, 2, 37, 0), "18 x 18", (70, 70), 64),
    ((22, 2, 67, 0), "24 x 24", (64, 58), 64),
]


def round_half_away(value):
    """Round to the nearest whole number, halves away from zero."""
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def direction_bin(angle):
    """Return the gradient bin of a piece that runs at angle degrees."""
    return round_half_away((angle + 90) * geometry.ANGLE_BINS / 180) % geometry.ANGLE_BINS


def pixel_piece(start, direction, first, last, gradient_bin):
    """Return the hits round(start + s direction) for s = first, first + 1, ... below last."""
    hits = []
    steps = math.ceil(last - first - 1e-9)
    for step in range(steps):
        along = first + step
        hits.append((round_half_away(start[0] + along * direction[0]),
                     round_half_away(start[1] + along * direction[1]), gradient_bin))
    return hits


@dataclass(frozen=True)
class ShortSymbol:
    """A square symbol of size x size modules of module px, middle on the reset centre.

    Arm A runs along u = (cos phi, sin phi) on the image (y down) and arm B along v = (-sin phi, cos phi), both
    from the corner C = centre - (L / 2) u - (L / 2) v. The dashed sides start at C + L v (parallel to A) and
    C + L u (parallel to B), with a dark module over [m w, (m + 1) w) for every even m. Each piece has one hit
    for each pixel of its length.
    """
    size: int
    module: float
    angle: float
    pos_shift: int

    @property
    def rows(self):
        return self.size

    @property
    def cols(self):
        return self.size

    @property
    def side(self):
        return self.size * self.module

    @property
    def true_period16(self):
        """The period along a dashed side, two modules, in sixteenths of a position bin."""
        return 32 * self.module / (1 << self.pos_shift)

    def arm_bins(self):
        """Return the gradient bins of arm A and of arm B."""
        return direction_bin(self.angle), direction_bin(self.angle + 90)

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
        return round_half_away(self.start[0]), round_half_away(self.start[1])

    def edges(self):
        """Return the edge records in raster order (y, then x) with duplicates kept."""
        u, v = self.directions()
        corner = self.start
        side = self.side
        bin_a, bin_b = self.arm_bins()
        hits = pixel_piece(corner, u, 0, side, bin_a) + pixel_piece(corner, v, 0, side, bin_b)
        along_a = (corner[0] + side * v[0], corner[1] + side * v[1])
        along_b = (corner[0] + side * u[0], corner[1] + side * u[1])
        for first in range(0, self.size, 2):
            span = (first * self.module, (first + 1) * self.module)
            hits += pixel_piece(along_a, u, *span, bin_a)
            hits += pixel_piece(along_b, v, *span, bin_b)
        return sorted(hits, key=lambda hit: (hit[1], hit[0]))


def table_symbols():
    return [ShortSymbol(*symbol) for symbol, _, _, _ in TABLE]


def untilted_family():
    """Modules of 4.0 to 5.0 px in steps of 0.1 at pos_shift 2, every square size, at 0, 90, 180 and 270 degrees."""
    return [ShortSymbol(size, round(4.0 + 0.1 * step, 1), angle, 2) for step in range(11) for size in SQUARE_SIZES
            for angle in (0, 90, 180, 270)]


def two_pixel_family():
    """Modules of 2 px at pos_shift 0, every square size, at 0 to 89 whole degrees."""
    return [ShortSymbol(size, 2, angle, 0) for size in SQUARE_SIZES for angle in range(90)]
