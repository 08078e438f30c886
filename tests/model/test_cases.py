"""Committed case files"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bvh
from make_cases import CASES, HEADER

sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))
from make_tile_cases import SCENES as TILE_SCENES
from traverse import DONE_WORD, Ray, traverse

CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
WIDTHS = {
    "nodes.hex": 128, "nodes2.hex": 128, "rays.hex": 256, "expect.hex": 64, "index.hex": 32,
    "info.hex": 32, "expect2.hex": 64, "index2.hex": 32, "tmax.hex": 32, "bound.hex": 64,
    "bound_index.hex": 32, "unbounded.hex": 64, "unbounded_index.hex": 32,
}
REQUIRED = {"nodes.hex", "rays.hex", "expect.hex", "index.hex", "info.hex"}
PAIRS = [("nodes2.hex", "expect2.hex", "index2.hex"), ("tmax.hex", "bound.hex", "bound_index.hex"),
         ("unbounded.hex", "unbounded_index.hex")]
SAMPLE = {"workload": 9}


def read(path, width):
    """Words of a $readmemh file as {index: word}, checking the format."""
    words = {}
    address = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == HEADER, path
    for line in lines[1:]:
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        assert len(line) == width // 4 and int(line, 16) >= 0, (path, line)
        words[address] = int(line, 16)
        address += 1
    return words


def listed(words):
    assert sorted(words) == list(range(len(words)))
    return [words[i] for i in range(len(words))]


def load(name):
    folder = os.path.join(CASE_FOLDER, name)
    files = set(os.listdir(folder))
    assert REQUIRED <= files, (name, files)
    assert files <= set(WIDTHS), (name, files)
    for group in PAIRS:
        assert not (set(group) & files) or set(group) <= files, (name, group)
    return {file: read(os.path.join(folder, file), WIDTHS[file]) for file in files}


def rays_of(words):
    rays = []
    for line, record in enumerate(listed(words)):
        assert record & 0xFFFF == line
        origin = [(record >> (32 + 32 * a)) & 0xFFFFFFFF for a in range(3)]
        inverse = [(record >> (128 + 32 * a)) & 0xFFFFFFFF for a in range(3)]
        rays.append(Ray(record & 0xFFFFFFFF, origin, inverse, record >> 224))
    return rays


def check_runs(expect, index, count):
    expect = listed(expect)
    index = listed(index)
    assert len(index) == count
    for ray in range(count):
        start = index[ray]
        end = index[ray + 1] if ray + 1 < count else len(expect)
        assert expect[end - 1] == DONE_WORD and DONE_WORD not in expect[start:end - 1]
        for word in expect[start:end - 1]:
            assert word & 0xFF == 0 and word >> 45 == 0 and 1 <= (word >> 34) & 7 <= 4
    return expect, index


def test_every_case_is_listed_and_small():
    names = sorted(os.listdir(CASE_FOLDER))
    tile_names = ["tile_" + scene[0] for scene in TILE_SCENES]
    assert names == sorted(list(CASES) + tile_names), names
    total = sum(os.path.getsize(os.path.join(CASE_FOLDER, name, file))
                for name in names for file in os.listdir(os.path.join(CASE_FOLDER, name)))
    assert total < 5 * 1024 * 1024


def test_files_agree_with_the_model():
    for name in sorted(CASES):
        print("  checking %s" % name, flush=True)
        files = load(name)
        info = listed(files["info.hex"])
        rays = rays_of(files["rays.hex"])
        expect, index = check_runs(files["expect.hex"], files["index.hex"], len(rays))
        assert len(info) == 8 and info[1] == len(rays) and info[2] == len(expect)
        assert info[4] == len(expect) - len(rays)
        memory = bvh.Memory(files["nodes.hex"])
        assert max(files["nodes.hex"]) < bvh.ADDRESS_LIMIT // 16
        runs = [(memory, expect, index, {})]
        if "nodes2.hex" in files:
            second = bvh.Memory(files["nodes2.hex"])
            runs.append((second,) + check_runs(files["expect2.hex"], files["index2.hex"], len(rays)) + ({},))
        if "tmax.hex" in files:
            updates = listed(files["tmax.hex"])
            bound = check_runs(files["bound.hex"], files["bound_index.hex"], len(rays))
            runs.append((memory,) + bound + ({"tmax_update": updates},))
        if "unbounded.hex" in files:
            unbounded = check_runs(files["unbounded.hex"], files["unbounded_index.hex"], len(rays))
            runs.append((memory,) + unbounded + ({"ring_entries": None},))
        step = SAMPLE.get(name, 1)
        tests = 0
        for number in range(0, len(rays), step):
            for source, words, starts, options in runs:
                options = dict(options)
                if "tmax_update" in options:
                    options["tmax_update"] = options["tmax_update"][number] or None
                result = traverse(source, info[0], rays[number], **options)
                assert result.words() == words[starts[number]:starts[number] + len(result.words())]
                if source is memory and not options:
                    tests += result.node_tests
        if step == 1:
            assert tests == info[3]


def test_generator_is_deterministic():
    with tempfile.TemporaryDirectory() as scratch:
        names = ["basic", "order", "overflow"]
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--out",
                        scratch] + names, check=True, stdout=subprocess.DEVNULL)
        for name in names:
            for file in sorted(os.listdir(os.path.join(scratch, name))):
                with open(os.path.join(scratch, name, file)) as fresh, \
                        open(os.path.join(CASE_FOLDER, name, file)) as committed:
                    assert fresh.read() == committed.read(), (name, file)


if __name__ == "__main__":
    import runner
    runner.main(["test_cases"])
