# Generated case sets are current

import subprocess
import sys
from pathlib import Path

import pytest

CASES = Path(__file__).resolve().parents[1] / "cases"
SETS = ("frames", "workload", "small", "periods")
FILES = ("config.hex", "frames.hex", "frames_s2.hex", "edges.hex", "cands.hex", "cands_s2.hex",
         "lines.hex", "lines_s2.hex")


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    output = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--output", str(output)],
                   check=True, capture_output=True, text=True)
    return output


@pytest.mark.parametrize("case_set", SETS)
def test_case_set_matches_generator(regenerated, case_set):
    for name in FILES:
        committed = CASES / case_set / name
        assert committed.exists(), f"{committed} is missing"
        assert committed.read_text() == (regenerated / case_set / name).read_text(), f"{committed} is stale"


def test_truth_matches_generator(regenerated):
    committed = CASES / "periods" / "truth.hex"
    assert committed.read_text() == (regenerated / "periods" / "truth.hex").read_text(), f"{committed} is stale"
    assert len(committed.read_text().split()) == len((CASES / "periods" / "frames.hex").read_text().split())


@pytest.mark.parametrize("case_set", SETS)
def test_case_set_is_consistent(case_set):
    folder = CASES / case_set
    frames = [int(line, 16) for line in (folder / "frames.hex").read_text().split()]
    edges = (folder / "edges.hex").read_text().split()
    cands = (folder / "cands.hex").read_text().split()
    assert len((folder / "config.hex").read_text().split()) == 5 * len(frames)
    assert len((folder / "lines.hex").read_text().split()) == 128 * len(frames)
    assert sum(frame & 0xFFFF for frame in frames) == len(edges)
    assert sum((frame >> 16) & 0xFFFF for frame in frames) == len(cands)
    frames_s2 = [int(line, 16) for line in (folder / "frames_s2.hex").read_text().split()]
    cands_s2 = (folder / "cands_s2.hex").read_text().split()
    assert [frame & 0xFFFF for frame in frames_s2] == [frame & 0xFFFF for frame in frames]
    assert sum((frame >> 16) & 0xFFFF for frame in frames_s2) == len(cands_s2)
    assert len((folder / "lines_s2.hex").read_text().split()) == 128 * len(frames)
    assert all(len(line) == 11 for line in edges) and all(len(line) == 32 for line in cands)

    # Check that every frame ends with a last candidate and starts with first of pass one
    lasts = [int(line, 16) >> 127 for line in cands]
    assert sum(lasts) == len(frames) and lasts[-1] == 1
    position = 0
    for frame in frames:
        record = int(edges[position], 16)
        assert (record >> 40) & 1 == 0 and (record >> 41) & 1 == 1
        position += frame & 0xFFFF
