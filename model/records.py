"""Bit layouts of edge, segment and candidate records."""

from dataclasses import dataclass

LENGTH_MAX = 1023
EMPTY_FLAG = 1 << 39


@dataclass(frozen=True)
class SegmentRecord:
    slot: int
    present: bool = False
    has_run: bool = False
    angle_bin: int = 0
    d: int = 0
    count: int = 0
    start: tuple = (0, 0)
    end: tuple = (0, 0)
    length: int = 0
    run: int = 0

    def pack(self):
        fields = [
            (0, 3, self.slot),
            (3, 1, int(self.present)),
            (4, 1, int(self.has_run)),
            (5, 7, self.angle_bin),
            (12, 8, self.d),
            (20, 8, self.count),
            (28, 12, self.start[0]),
            (40, 12, self.start[1]),
            (52, 12, self.end[0]),
            (64, 12, self.end[1]),
            (76, 10, self.length),
            (86, 10, self.run),
        ]
        return pack_fields(fields)


@dataclass(frozen=True)
class Candidate:
    corner: tuple = (0, 0)
    far_a: tuple = (0, 0)
    far_b: tuple = (0, 0)
    line_a: int = 0
    line_b: int = 0
    rows: int = 0
    cols: int = 0
    period_a: int = 0
    period_b: int = 0
    size_valid: bool = False
    index: int = 0
    empty: bool = False
    last: bool = False
    modules_a: int = 0
    modules_b: int = 0

    def pack(self):
        fields = [
            (0, 12, self.corner[0]),
            (12, 12, self.corner[1]),
            (24, 12, self.far_a[0]),
            (36, 12, self.far_a[1]),
            (48, 12, self.far_b[0]),
            (60, 12, self.far_b[1]),
            (72, 5, self.line_a),
            (77, 5, self.line_b),
            (82, 8, self.rows),
            (90, 8, self.cols),
            (98, 11, self.period_a),
            (109, 11, self.period_b),
            (120, 1, int(self.size_valid)),
            (121, 3, self.index),
            (126, 1, int(self.empty)),
            (127, 1, int(self.last)),
        ]
        return pack_fields(fields)


def pack_fields(fields):
    word = 0
    for low, width, value in fields:
        if value < 0 or value >= (1 << width):
            raise ValueError(f"field at bit {low} ({width} bits) cannot hold {value}")
        word |= value << low
    return word


def edge_data(x, y, gradient_bin):
    return pack_fields([(0, 12, x), (12, 12, y), (24, 7, gradient_bin)])


def stream_record(data, edge_pass, first, last):
    """Return one line of edges.hex as an integer: {last, first, pass, data[39:0]}."""
    return data | (edge_pass << 40) | (int(first) << 41) | (int(last) << 42)


def pass_records(edges, edge_pass):
    if not edges:
        return [stream_record(EMPTY_FLAG, edge_pass, True, True)]
    records = []
    for index, (x, y, gradient_bin) in enumerate(edges):
        records.append(stream_record(edge_data(x, y, gradient_bin), edge_pass,
                                     index == 0, index == len(edges) - 1))
    return records


def line_registers(segments, solid):
    """Return LINE_A[0..31], LINE_B[0..31], LINE_C[0..31] and LINE_D[0..31] as one list of 128 words."""
    line_a, line_b, line_c, line_d = [], [], [], []
    for segment, is_solid in zip(segments, solid):
        line_a.append(pack_fields([(0, 8, segment.d), (8, 7, segment.angle_bin),
                                   (16, 8, segment.count), (31, 1, int(segment.present))]))
        line_b.append(pack_fields([(0, 12, segment.start[0]), (12, 12, segment.start[1]),
                                   (24, 8, segment.run & 0xFF)]))
        line_c.append(pack_fields([(0, 12, segment.end[0]), (12, 12, segment.end[1]),
                                   (24, 2, segment.run >> 8), (31, 1, int(is_solid))]))
        line_d.append(pack_fields([(0, 10, segment.length)]))
    return line_a + line_b + line_c + line_d
