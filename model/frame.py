"""One frame through tiles and verifier."""

from dataclasses import dataclass

from . import geometry
from .peaks import scan_tile
from .records import line_registers, pass_records
from .tile import VoteTile
from .tracker import SegmentTracker
from .verifier import LINES, Verifier


@dataclass
class FrameResult:
    peaks: list
    segments: list
    histograms: list
    solid: list
    candidates: list
    lines: list
    matches_per_edge: list

    @property
    def candidate_words(self):
        return [candidate.pack() for candidate in self.candidates]


def frame_records(pass_one, pass_two):
    """Return the frame's edge stream: pass one, then pass two, with markers."""
    return pass_records(pass_one, 0) + pass_records(pass_two, 1)


def run_frame(config, pass_one, pass_two=None, suppress=1,
              tracker_class=SegmentTracker, verifier_class=Verifier):
    """Process one well-formed frame from cleared memories.

    Edges are (x, y, gradient bin) tuples in stream order. pass_two defaults to pass_one.
    """
    if pass_two is None:
        pass_two = pass_one
    tiles = [VoteTile(tile, config, tracker_class) for tile in range(geometry.TILES)]

    # Vote pass one
    for edge in pass_one:
        for tile in tiles:
            if tile.receives(edge):
                tile.vote(edge)

    # Scan all tiles over the joined accumulator
    counts = [tile.accumulator.counts[local] for tile in tiles for local in range(geometry.TILE_BINS)]
    for tile in tiles:
        tile.set_peaks(scan_tile(counts, tile.tile, config.floor, suppress))

    # Match pass two
    verifier = verifier_class(config)
    matches_per_edge = []
    for edge in pass_two:
        matches = 0
        for tile in tiles:
            if not tile.receives(edge):
                continue
            for slot, position_bin in tile.track(edge):
                matches += 1
                if geometry.position_valid(position_bin):
                    verifier.add_position(8 * tile.tile + slot, position_bin)
        matches_per_edge.append(matches)

    # Verify
    segments = [record for tile in tiles for record in tile.segment_records()]
    verifier.set_lines(segments)
    solid = [verifier.solid(line) for line in range(LINES)]
    candidates = verifier.candidates()
    return FrameResult(
        peaks=[tile.peaks for tile in tiles],
        segments=segments,
        histograms=verifier.histograms,
        solid=solid,
        candidates=candidates,
        lines=line_registers(segments, solid),
        matches_per_edge=matches_per_edge,
    )
