#!/usr/bin/env python3
"""Cases for the solver engine bench, with results from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ifs_model as ifs  # noqa: E402
from fp32 import from_float  # noqa: E402

HEADER_WORDS = 4 + 64 + 4 + 1024
STEP_WORDS = 4 + 128 + 1024 + 32
SOLVED, NO_SOLUTION = 0, 1
NO_ROW = 0xFFFFFFFF


def spread_ends(rng, n, tiles, ports_per_tile):
    """Two ends per link on distinct ports of the given tiles, at random."""
    ports = [(t, p) for t in tiles for p in range(ports_per_tile)]
    rng.shuffle(ports)
    incidence = [0] * 128
    for link in range(n):
        for end in range(2):
            if not ports:
                break
            tile, port = ports.pop()
            incidence[8 * tile + port] = ifs.incidence_entry(link, negative=rng.random() < 0.5)
    return incidence


def link_ends(incidence, n):
    ends = [[] for _ in range(32)]
    for index, entry in enumerate(incidence):
        valid, link, _ = ifs.entry_fields(entry)
        if valid:
            ends[link].append(index)
    return [sorted(e) for e in ends]


def base_matrix(rng, scale=1.0):
    base = [[from_float(0.0)] * 32 for _ in range(32)]
    for i in range(32):
        base[i][i] = from_float(rng.uniform(0.5, 3.0) * scale)
        for j in range(i):
            if rng.random() < 0.15:
                value = from_float(rng.uniform(-0.1, 0.1))
                base[i][j] = value
                base[j][i] = value
    return base


def tile_blocks(rng, incidence, n):
    """A symmetric positive semidefinite block per tile over its mapped ports, random elsewhere."""
    blocks = [[[from_float(rng.uniform(-5, 5)) for _ in range(8)] for _ in range(8)] for _ in range(16)]
    for tile in range(16):
        ports = [p for p in range(8) if ifs.mapped_link(incidence, n, tile, p) is not None]
        size = len(ports)
        if not size:
            continue
        mixing = [[rng.uniform(-1.0, 1.0) for _ in range(size)] for _ in range(size)]
        for a, p in enumerate(ports):
            for b, q in enumerate(ports):
                value = sum(mixing[a][k] * mixing[b][k] for k in range(size)) * 10.0 / size
                if a == b:
                    value += 10.0 * rng.uniform(0.2, 1.0)
                blocks[tile][p][q] = from_float(value)
    return blocks


def voltages(rng):
    return [[from_float(rng.uniform(-100.0, 100.0)) for _ in range(8)] for _ in range(16)]


class Case:
    def __init__(self, name, n, incidence, base):
        self.name = name
        self.n = n
        self.incidence = incidence
        self.base = base
        self.steps = []
        self.in_use = None
        self.current = False

    def step(self, volts, blocks=None):
        """A step; new blocks, or a factor that is not current, make it a switching step."""
        n = self.n
        e = ifs.right_hand_side(volts, self.incidence, n)
        row = NO_ROW
        if blocks is not None:
            self.blocks = blocks
            self.current = False
        if not self.current:
            matrix = ifs.assemble(self.base, self.blocks, self.incidence, n)
            lu, aborted = ifs.factor(matrix, n)
            if aborted is None:
                self.in_use = lu
                self.current = True
            else:
                row = aborted
        if self.in_use is None:
            outcome, x = NO_SOLUTION, [0] * 32
        else:
            outcome, x = SOLVED, ifs.solve(self.in_use, e, n) + [0] * (32 - n)
        self.steps.append((blocks is not None, outcome, row, volts, self.blocks, x))

    def words(self):
        out = [self.n, len(self.steps), 0, 0]
        ends = link_ends(self.incidence, self.n)
        for link in range(32):
            for end in range(2):
                out.append((0x80 | ends[link][end]) if end < len(ends[link]) else 0)
        negative = 0
        for index, entry in enumerate(self.incidence):
            if ifs.entry_fields(entry)[2]:
                negative |= 1 << index
        out += [(negative >> (32 * w)) & 0xFFFFFFFF for w in range(4)]
        out += [self.base[i][j] for i in range(32) for j in range(32)]
        for switching, outcome, row, volts, blocks, x in self.steps:
            out += [int(switching), outcome, row, 0]
            out += [volts[t][p] for t in range(16) for p in range(8)]
            out += [blocks[t][p][q] for t in range(16) for p in range(8) for q in range(8)]
            out += x
        return out


def build(seed):
    rng = random.Random(seed)
    cases = []

    # thirty-two links in eight tiles of eight ports: 512 contributions
    case = Case("full8", 32, spread_ends(rng, 32, range(0, 16, 2), 8), base_matrix(rng))
    case.step(voltages(rng), tile_blocks(rng, case.incidence, 32))
    case.step(voltages(rng))
    cases.append(case)

    # thirty-two links in sixteen tiles of four ports, as the workload
    case = Case("full16", 32, spread_ends(rng, 32, range(16), 4), base_matrix(rng))
    case.step(voltages(rng), tile_blocks(rng, case.incidence, 32))
    case.step(voltages(rng))
    cases.append(case)

    # a partial block and a single link
    case = Case("odd13", 13, spread_ends(rng, 13, range(16), 3), base_matrix(rng))
    case.step(voltages(rng), tile_blocks(rng, case.incidence, 13))
    case.step(voltages(rng))
    cases.append(case)

    case = Case("single", 1, spread_ends(rng, 1, (3, 4), 1), base_matrix(rng))
    case.step(voltages(rng), tile_blocks(rng, case.incidence, 1))
    case.step(voltages(rng))
    cases.append(case)

    # a pivot that is not positive: first with no factor in use, then with one
    case = Case("abort", 20, spread_ends(rng, 20, range(16), 3), base_matrix(rng))
    good = tile_blocks(rng, case.incidence, 20)
    bad = [[list(row) for row in block] for block in good]
    ends = link_ends(case.incidence, 20)
    tile, port = divmod(ends[9][0], 8)
    bad[tile][port][port] = from_float(-4000.0)
    case.step(voltages(rng), bad)
    case.step(voltages(rng), good)
    case.step(voltages(rng), bad)
    case.step(voltages(rng))
    cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    for case in build(args.seed):
        with open(os.path.join(args.out_dir, case.name + ".hex"), "w") as out:
            for word in case.words():
                out.write("%08x\n" % (word & 0xFFFFFFFF))
        print(case.name, case.n, "links", len(case.steps), "steps")


if __name__ == "__main__":
    main()
