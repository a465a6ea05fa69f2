"""Synthetic Data Matrix finder-pattern edges."""

import math
import random
from dataclasses import dataclass

from . import geometry

IMAGE_MAX = 4095


@dataclass(frozen=True)
class FinderPattern:
    """An L of two solid arms with the two dashed sides opposite.

    The corner is the outer corner of the solid arms. The solid column runs up from it by rows
    modules and the solid row runs right by cols modules, both turned counter-clockwise (as seen
    on the image, y down) by angle degrees.
    """
    rows: int
    cols: int
    module: float
    angle: float
    corner: tuple
    thickness: int = 1

    def directions(self):
        phi = math.radians(self.angle)
        right = (math.cos(phi), -math.sin(phi))
        up = (-math.sin(phi), -math.cos(phi))
        return right, up

    def outline(self):
        """Return the outer boundary pieces as (start, direction, length, outward normal)."""
        right, up = self.directions()
        width = self.cols * self.module
        height = self.rows * self.module
        corner = self.corner
        top_left = (corner[0] + height * up[0], corner[1] + height * up[1])
        bottom_right = (corner[0] + width * right[0], corner[1] + width * right[1])
        left_normal = (-right[0], -right[1])
        bottom_normal = (-up[0], -up[1])

        pieces = [(corner, up, height, left_normal), (corner, right, width, bottom_normal)]

        # Add the dark modules of the dashed sides
        for column in range(0, self.cols, 2):
            offset = column * self.module
            start = (top_left[0] + offset * right[0], top_left[1] + offset * right[1])
            pieces.append((start, right, self.module, up))
        for row in range(0, self.rows, 2):
            offset = row * self.module
            start = (bottom_right[0] + offset * up[0], bottom_right[1] + offset * up[1])
            pieces.append((start, up, self.module, right))
        return pieces

    def arm_bins(self):
        """Return the gradient bins of the solid column and of the solid row."""
        right, up = self.directions()
        return gradient_bin((-right[0], -right[1])), gradient_bin((-up[0], -up[1]))

    def arm_length(self):
        """Return the lengths in pixels of the solid column and of the solid row."""
        return self.rows * self.module, self.cols * self.module

    def edges(self):
        points = {}
        for start, direction, length, normal in self.outline():
            bin_index = gradient_bin(normal)
            for layer in range(self.thickness):
                inset = layer + 0.5
                layer_start = (start[0] - inset * normal[0], start[1] - inset * normal[1])
                for pixel in raster_line(layer_start, direction, length):
                    points.setdefault(pixel, bin_index)
        return [(x, y, g) for (x, y), g in points.items()]


@dataclass(frozen=True)
class LatticePattern(FinderPattern):
    """The same L drawn on the pixel lattice through the start of each side.

    Each side takes one pixel per step of its major axis from its start, at the pixel nearest to the exact
    point, for the steps whose distance along the side lies inside an arm or a dark module, ends included.
    Both arms hold the corner pixel, so the corner comes twice, once with each arm's gradient bin. The
    thickness is one pixel, and the edges keep raster order with the corner's two records in it.
    """

    def sides(self):
        """Return each side as (start, direction, [(from, to) along it], outward normal)."""
        right, up = self.directions()
        width = self.cols * self.module
        height = self.rows * self.module
        corner = self.corner
        top_left = (corner[0] + height * up[0], corner[1] + height * up[1])
        bottom_right = (corner[0] + width * right[0], corner[1] + width * right[1])
        return [
            (corner, up, [(0.0, height)], (-right[0], -right[1])),
            (corner, right, [(0.0, width)], (-up[0], -up[1])),
            (top_left, right, [(column * self.module, (column + 1) * self.module)
                               for column in range(0, self.cols, 2)], up),
            (bottom_right, up, [(row * self.module, (row + 1) * self.module)
                                for row in range(0, self.rows, 2)], right),
        ]

    def edges(self):
        edges = []
        for start, direction, spans, normal in self.sides():
            bin_index = gradient_bin(normal)
            step = 1.0 / max(abs(direction[0]), abs(direction[1]))
            for first, last in spans:
                k = math.ceil(first / step - 1e-9)
                while k * step <= last + 1e-9:
                    along = k * step
                    edges.append((math.floor(start[0] + along * direction[0] + 0.5),
                                  math.floor(start[1] + along * direction[1] + 0.5), bin_index))
                    k += 1
        return sorted(edges, key=lambda edge: (edge[1], edge[0]))


def gradient_bin(normal):
    theta = math.atan2(normal[1], normal[0]) % math.pi
    return math.floor(theta * geometry.ANGLE_BINS / math.pi + 0.5) % geometry.ANGLE_BINS


def raster_line(start, direction, length):
    """Return one pixel per step of the major axis along a piece of edge, inside the image."""
    step = 1.0 / max(abs(direction[0]), abs(direction[1]))
    pixels = []
    along = step / 2
    while along < length:
        pixel = (math.floor(start[0] + along * direction[0]), math.floor(start[1] + along * direction[1]))
        if 0 <= pixel[0] <= IMAGE_MAX and 0 <= pixel[1] <= IMAGE_MAX:
            pixels.append(pixel)
        along += step
    return pixels


def line_edges(start, end, thickness=1):
    """Return the pixels of a straight edge from start to end with the gradient bin of its normal."""
    direction = (end[0] - start[0], end[1] - start[1])
    length = math.hypot(*direction)
    unit = (direction[0] / length, direction[1] / length)
    normal = (-unit[1], unit[0])
    bin_index = gradient_bin(normal)
    points = {}
    for layer in range(thickness):
        layer_start = (start[0] + layer * normal[0], start[1] + layer * normal[1])
        for pixel in raster_line(layer_start, unit, length):
            points.setdefault(pixel, bin_index)
    return [(x, y, g) for (x, y), g in points.items()]


def noise_edges(count, centre, spread, seed):
    generator = random.Random(seed)
    edges = []
    for _ in range(count):
        x = min(max(int(centre[0] + generator.uniform(-spread, spread)), 0), IMAGE_MAX)
        y = min(max(int(centre[1] + generator.uniform(-spread, spread)), 0), IMAGE_MAX)
        edges.append((x, y, generator.randrange(geometry.ANGLE_BINS)))
    return edges


def raster_order(*edge_lists):
    """Merge edge lists, keep the first edge of each pixel and sort by y, then x."""
    points = {}
    for edges in edge_lists:
        for x, y, g in edges:
            points.setdefault((x, y), g)
    return [(x, y, g) for (x, y), g in sorted(points.items(), key=lambda item: (item[0][1], item[0][0]))]
