#!/usr/bin/env python3
"""Cycle-level model of the solver engine's schedule."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

FMA_LATENCY = 6
RECIP_LATENCY = 7        # ifs_recip; the budget allows 8
RESULT = FMA_LATENCY + 2        # issue to a register-file read of the result
BROADCAST = FMA_LATENCY + 3     # issue to a read of a broadcast multiplier
CHAIN = FMA_LATENCY + 1         # substitution: issue to the dependent issue, over the bus
BYPASS = FMA_LATENCY + 1        # issue to a dependent issue in the same lane, from the FMA output
READ = 3                 # bank read request to the operand buffer
OPERAND_DEPTH = 3         # bank words held per context during the factor
SUBSTITUTION_DEPTH = 4    # bank words held per lane during substitution
MULT_DEPTH = 3           # multiplier buffers per context, by step
NEVER = 1 << 30

INPUT_PIPELINE = 5       # pins to solve start, counted by the budget
DRAIN = 70               # after x is written: 64 beats and the output registers
SOLVE_BUDGET = 600
SWITCH_BUDGET = 3800


# SCHEDULE
#
# The factor is left-looking by blocks of LANES rows. During the factor a lane
# owns the columns of its folded index, so one operand word read from the bank
# of pivot row k serves LANES updates, and the lanes need only the LANES
# multipliers of each step from each other. That keeps a lane's bank traffic at
# one access in four cycles and lets the lanes run apart, each taking its next
# ready operation from its two contexts: the older block's latency-bound pivots
# first, the younger block's elimination steps in the gaps. Rows stay in the
# bank of their lane, so the substitution reads only the lane's own bank.

# MAPS

def lane_of(x, lanes):
    block, position = divmod(x, lanes)
    return position if block % 2 == 0 else lanes - 1 - position


def factor_bank(i, j, lanes):
    """Element (i, j) of a factor: bank and word address (row i in its lane's bank)."""
    return lane_of(i, lanes), (i // lanes) * 32 + j


def slot(cycle, lane, banks, lanes):
    """Bank that a lane reaches in a cycle, or None."""
    bank = (cycle + lane) % max(banks, lanes)
    return bank if bank < banks else None


# CONFIGURATION

def ring_config(n, tiles, rng=None):
    """Ends of n links spread over the given tiles, two per link, sorted by port index."""
    per_tile = (2 * n + len(tiles) - 1) // len(tiles)
    ports = [(t, p) for t in tiles for p in range(per_tile)]
    order = list(range(2 * n))
    if rng:
        rng.shuffle(order)
    ends = [[] for _ in range(n)]
    for slot_index, end in enumerate(order):
        ends[end // 2].append(8 * ports[slot_index][0] + ports[slot_index][1])
    return [sorted(e) for e in ends]


def contributions(ends, n, block, lanes):
    """Assembly contributions of one block, in issue order: (row, column, tile bank)."""
    found = []
    for row in range(block * lanes, min(n, block * lanes + lanes)):
        for ei in range(len(ends[row])):
            tile = ends[row][ei] >> 3
            for ej in range(2):
                for column in range(n):
                    if ej < len(ends[column]) and ends[column][ej] >> 3 == tile:
                        q = ends[column][ej] & 7
                        found.append((row, column, 2 * (tile % 2) + q % 2))
    return found


# ENGINE

class Engine:
    def __init__(self, lanes, n, ends):
        self.lanes = lanes
        self.n = n
        self.ends = ends
        self.blocks = (n + lanes - 1) // lanes
        self.vector_banks = 4 if lanes == 4 else 2
        self.busy = [0] * lanes           # issued operations per lane
        self.factor_ops = [0] * lanes
        self.cycle = 0

    # A stream is an in-order list of operations of one lane on one context.
    # Each operation is a dict; 'ready' returns the cycle from which it may issue.

    def columns(self, lane):
        return [j for j in range(self.n) if lane_of(j, self.lanes) == lane]

    def rows(self, block):
        return list(range(block * self.lanes, min(self.n, block * self.lanes + self.lanes)))

    def block_stream(self, lane, block):
        lanes, ops = self.lanes, []
        own = self.columns(lane)
        rows = self.rows(block)
        if lane == lane_of(0, lanes):
            for i in rows:
                ops.append(dict(kind="MB", step=-1, row=i, col=0, mult=(block, 0, i),
                                diag=0 if i == 0 else None, fifo=False))
        for k in range(block * lanes):
            if lane_of(k, lanes) == lane:
                for n_use, i in enumerate(rows):
                    ops.append(dict(kind="CL", step=k, row=i, col=k, fifo=(k, k),
                                    pop=n_use == len(rows) - 1))
            for j in own:
                if j <= k:
                    continue
                for n_use, i in enumerate(rows):
                    ops.append(dict(kind="CU", step=k, row=i, col=j, fifo=(k, j),
                                    pop=n_use == len(rows) - 1, use_mult=(block, k, i),
                                    mult=(block, j, i) if j == k + 1 else None,
                                    diag=j if (j == k + 1 and i == j) else None))
        for k in rows:
            for j in own:
                if j > k:
                    ops.append(dict(kind="S", step=k, row=k, col=j, fifo=False, recip=k))
            if lane_of(k, lanes) == lane:
                ops.append(dict(kind="W", step=k, row=k, col=k, fifo=False, recip=k))
                for i in rows:
                    if i > k:
                        ops.append(dict(kind="TL", step=k, row=i, col=k, fifo=False, recip=k))
            for j in own:
                if j <= k:
                    continue
                for i in rows:
                    if i > k:
                        ops.append(dict(kind="TU", step=k, row=i, col=j, fifo=False,
                                        use_mult=(block, k, i), source=(k, j),
                                        mult=(block, j, i) if j == k + 1 else None,
                                        diag=j if (j == k + 1 and i == j) else None))
        reads = []
        for op in ops:
            if op["fifo"] and (not reads or reads[-1] != op["fifo"]):
                reads.append(op["fifo"])
        return ops, reads

    # FACTOR

    def factor(self, start):
        lanes, n = self.lanes, self.n
        ready = {}                     # (row, column) -> cycle the lane's register holds it
        stored = {}                    # (row, column) -> cycle a bank read may see it
        mult = {}                      # (block, step, row) -> cycle every lane may read it
        recip_ready = {}               # pivot -> cycle r(k) may be read
        diag_at = {}                   # pivot -> cycle d reaches the reciprocal unit
        block_done = [NEVER] * self.blocks
        streams = [[] for _ in range(lanes)]   # per lane, active contexts in block order
        next_block = [0] * lanes
        lane_done_block = [[NEVER] * self.blocks for _ in range(lanes)]
        step_of = [[{} for _ in range(lanes)] for _ in range(2)]
        asm = [contributions(self.ends, n, b, lanes) for b in range(self.blocks)]
        asm_block, asm_index = 0, 0
        asm_done = [NEVER] * self.blocks
        in_flight = []                 # (lane, cell, cycle it reaches the lane's adder)
        load_left = {}
        next_pivot = 0
        cycle = start

        def stream_step(lane, block):
            for s in streams[lane]:
                if s["block"] == block:
                    if s["pos"] >= len(s["ops"]):
                        return NEVER
                    return s["ops"][s["pos"]]["step"]
            return NEVER if lane_done_block[lane][block] <= cycle else -2

        def op_ready(lane, s, op):
            block = s["block"]
            if op["kind"] in ("MB", "CL", "CU", "S", "TL", "TU", "W") and s["phase"] != "run":
                return False
            cell = (op["row"], op["col"])
            if ready.get(cell, NEVER) > cycle:
                return False
            if op["fifo"]:
                if not s["fifo"] or s["fifo"][0][0] != op["fifo"] or s["fifo"][0][1] > cycle:
                    return False
            if op.get("use_mult") and mult.get(op["use_mult"], NEVER) > cycle:
                return False
            if op.get("recip") is not None and recip_ready.get(op["recip"], NEVER) > cycle:
                return False
            if op.get("source") and ready.get(op["source"], NEVER) > cycle:
                return False
            if op["kind"] == "TU" and ready.get((op["step"], op["col"]), NEVER) > cycle:
                return False
            if op.get("mult"):
                # the buffer DEPTH steps back must be free in every lane
                k = op["step"]
                if min(stream_step(other, block) for other in range(lanes)) < k - MULT_DEPTH + 2:
                    return False
                if op["kind"] == "MB" and block >= 2 and block_done[block - 2] > cycle:
                    return False
            return True

        while True:
            # contexts: a lane starts its next block when a context is free
            for lane in range(lanes):
                b = next_block[lane]
                if b < self.blocks and len(streams[lane]) < 2:
                    if b < 2 or lane_done_block[lane][b - 2] <= cycle:
                        ops, reads = self.block_stream(lane, b)
                        cells = [(i, j) for i in self.rows(b) for j in self.columns(lane)]
                        for cell in cells:
                            ready[cell] = NEVER
                        load_left[(lane, b)] = cells
                        streams[lane].append(dict(block=b, ops=ops, pos=0, reads=reads,
                                                  read_pos=0, fifo=[], phase="load",
                                                  store=list(cells)))
                        next_block[lane] += 1

            # load from the base banks, one word per lane per cycle
            for lane in range(lanes):
                for s in streams[lane]:
                    if s["phase"] != "load":
                        continue
                    bank = slot(cycle, lane, 4, lanes)
                    left = load_left[(lane, s["block"])]
                    for index, (i, j) in enumerate(left):
                        if bank is not None and i % 4 == bank:
                            ready[(i, j)] = cycle + READ
                            left.pop(index)
                            break
                    if not left:
                        s["phase"] = "asm"
                    break

            # assembly contributions, one tile-bank read per cycle, each to a word
            # that is free when it reaches the lane's adder, which leaves the FMA
            # to the factor
            if asm_block < self.blocks:
                todo = asm[asm_block]
                if asm_index < len(todo):
                    row, column, _ = todo[asm_index]
                    lane = lane_of(column, lanes)
                    cell = (row, column)
                    arrive = cycle + 2
                    has = any(s["block"] == asm_block and s["phase"] == "asm" for s in streams[lane])
                    free = ready.get(cell, NEVER) <= arrive and not any(f[1] == cell for f in in_flight)
                    if has and free:
                        in_flight.append((lane, cell, arrive))
                        asm_index += 1
                if asm_index >= len(todo) and not in_flight:
                    asm_done[asm_block] = cycle
                    asm_block += 1
                    asm_index = 0
            for entry in list(in_flight):
                if entry[2] <= cycle:
                    ready[entry[1]] = cycle + RESULT
                    in_flight.remove(entry)
            for lane in range(lanes):
                for s in streams[lane]:
                    if s["phase"] == "asm" and asm_done[s["block"]] <= cycle \
                            and not any(f[0] == lane for f in in_flight):
                        s["phase"] = "run"

            # bank slot: operand reads first, then stores of finished rows
            for lane in range(lanes):
                bank = slot(cycle, lane, lanes, lanes)
                used = False
                for s in streams[lane]:
                    if used or s["phase"] != "run" or s["read_pos"] >= len(s["reads"]):
                        continue
                    if len(s["fifo"]) >= OPERAND_DEPTH:
                        continue
                    k, j = s["reads"][s["read_pos"]]
                    if factor_bank(k, j, lanes)[0] == bank and stored.get((k, j), NEVER) <= cycle:
                        s["fifo"].append(((k, j), cycle + READ))
                        s["read_pos"] += 1
                        used = True
                for s in streams[lane]:
                    if used:
                        break
                    for index, (i, j) in enumerate(s["store"]):
                        if factor_bank(i, j, lanes)[0] != bank:
                            continue
                        if ready.get((i, j), NEVER) > cycle or stream_step(lane, s["block"]) <= i:
                            continue
                        stored[(i, j)] = cycle + 1
                        s["store"].pop(index)
                        used = True
                        break

            # issue: the older context first
            for lane in range(lanes):
                issued = None
                for s in streams[lane]:
                    if issued is not None:
                        break
                    if s["phase"] == "asm":
                        continue
                    if s["pos"] >= len(s["ops"]):
                        continue
                    op = s["ops"][s["pos"]]
                    if not op_ready(lane, s, op):
                        continue
                    cell = (op["row"], op["col"])
                    if op["kind"] != "MB":
                        ready[cell] = cycle + RESULT
                    if op.get("mult"):
                        mult[op["mult"]] = cycle + BROADCAST
                    if op.get("diag") is not None:
                        diag_at[op["diag"]] = cycle + RESULT
                    if op["fifo"] and op["pop"]:
                        s["fifo"].pop(0)
                    s["pos"] += 1
                    issued = s
                    break
                if issued is not None:
                    self.busy[lane] += 1
                    self.factor_ops[lane] += 1

            # reciprocal, one pivot at a time
            if next_pivot < n and diag_at.get(next_pivot, NEVER) <= cycle:
                recip_ready[next_pivot] = cycle + RECIP_LATENCY + 2
                next_pivot += 1

            # retire finished contexts
            for lane in range(lanes):
                for s in list(streams[lane]):
                    if s["pos"] >= len(s["ops"]) and not s["store"] and s["phase"] == "run":
                        lane_done_block[lane][s["block"]] = cycle + 1
                        streams[lane].remove(s)
            for b in range(self.blocks):
                if block_done[b] == NEVER and all(lane_done_block[l][b] <= cycle + 1 for l in range(lanes)):
                    block_done[b] = cycle + 1

            cycle += 1
            if block_done[self.blocks - 1] < NEVER:
                return block_done[self.blocks - 1], stored
            if cycle - start > 20000:
                raise RuntimeError("factor does not finish")

    # SUBSTITUTION

    def right_hand_side(self, start, finish_by=None):
        """e in the lanes' vector registers: cycle at which each e(i) is readable."""
        lanes, n = self.lanes, self.n
        ready = {}
        lane_rows = [[i for i in range(n) if lane_of(i, lanes) == l] for l in range(lanes)]
        pending = [[(i, e) for i in lane_rows[l] for e in range(len(self.ends[i]))] for l in range(lanes)]
        pending = [sorted(p, key=lambda x: (x[1], x[0])) for p in pending]
        for l in range(lanes):
            for i in lane_rows[l]:
                ready[i] = start if not self.ends[i] else NEVER
        data = [[] for _ in range(lanes)]
        last = {}
        cycle = start
        while any(pending) or any(data):
            for l in range(lanes):
                bank = slot(cycle, l, self.vector_banks, lanes)
                for index, (i, e) in enumerate(pending[l]):
                    t, p = divmod(self.ends[i][e], 8)
                    vbank = 2 * (t % 2) + p % 2 if self.vector_banks == 4 else p % 2
                    reachable = vbank == bank
                    if self.vector_banks == 4 and bank is not None:
                        # both banks of the port's parity hold the voltage
                        reachable = vbank % 2 == bank % 2
                    if reachable and (e == 0 or (i, 0) in last):
                        data[l].append(((i, e), cycle + READ))
                        pending[l].pop(index)
                        break
                for index, ((i, e), at) in enumerate(data[l]):
                    if at <= cycle and (e == 0 or last[(i, 0)] <= cycle):
                        last[(i, e)] = cycle + RESULT
                        ready[i] = cycle + RESULT
                        self.busy[l] += 1
                        data[l].pop(index)
                        break
            cycle += 1
        return ready

    def substitute(self, start, e_ready):
        """Forward, z and backward; returns the cycle at which the last x is written.

        Each lane reads only its own bank here. In a step a lane takes its rows
        nearest the diagonal first, since they are the next to be broadcast.
        """
        lanes, n = self.lanes, self.n
        lane_rows = [[i for i in range(n) if lane_of(i, lanes) == l] for l in range(lanes)]
        streams = []
        for l in range(lanes):
            ops = []
            if lane_of(0, lanes) == l:
                ops += [("Y", 0, 0), ("Z", 0, 0)]
            for k in range(n - 1):
                rows = [i for i in lane_rows[l] if i > k]
                ops += [("F", i, k) for i in rows]
                if lane_of(k + 1, lanes) == l:
                    ops.append(("Z", k + 1, k + 1))
            for k in range(n - 1, 0, -1):
                rows = [i for i in lane_rows[l] if i < k]
                ops += [("B", i, k) for i in reversed(rows)]
            streams.append(ops)
        value = dict(e_ready)
        bus = {}
        captured = {}
        pos = [0] * lanes
        read_pos = [0] * lanes
        fifo = [[] for _ in range(lanes)]
        cycle = start
        finish = start
        while any(pos[l] < len(streams[l]) for l in range(lanes)):
            for l in range(lanes):
                if read_pos[l] < len(streams[l]) and len(fifo[l]) < SUBSTITUTION_DEPTH:
                    fifo[l].append((streams[l][read_pos[l]], cycle + READ))
                    read_pos[l] += 1
                if not fifo[l]:
                    continue
                op, at = fifo[l][0]
                kind, i, k = op
                if kind == "Y":
                    at = cycle
                if at > cycle or value.get(i, NEVER) > cycle:
                    continue
                if kind in ("F", "B"):
                    # the bus register feeds an operation issued in its first cycle,
                    # the captured copy every later one
                    key = ("y" if kind == "F" else "x", k)
                    if bus.get(key, NEVER) > cycle:
                        continue
                    if bus[key] != cycle and captured.get(key, NEVER) > cycle:
                        continue
                fifo[l].pop(0)
                pos[l] += 1
                if kind == "Y":
                    bus[("y", 0)] = cycle + CHAIN
                    captured[("y", 0)] = cycle + CHAIN + 1
                    continue
                self.busy[l] += 1
                value[i] = cycle + BYPASS
                finish = max(finish, cycle + RESULT)
                produced = None
                if kind == "F" and i == k + 1:
                    produced = ("y", i)
                if kind == "Z" and i == n - 1:
                    produced = ("x", i)
                if kind == "B" and i == k - 1:
                    produced = ("x", i)
                if produced:
                    bus[produced] = cycle + CHAIN
                    captured[produced] = cycle + CHAIN + 1
            cycle += 1
            if cycle - start > 20000:
                raise RuntimeError("substitution does not finish")
        return finish


def run(lanes, n, ends, switching):
    engine = Engine(lanes, n, ends)
    if switching:
        done, _ = engine.factor(0)
        e_ready = engine.right_hand_side(0)
        start = done
    else:
        e_ready = engine.right_hand_side(0)
        start = 0
    finish = engine.substitute(start, e_ready)
    return finish, engine


def operations(n):
    updates = sum((n - 1 - k) ** 2 for k in range(n))
    scalings = n * (n - 1)
    return updates, scalings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 5])
    parser.add_argument("--n", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    updates, scalings = operations(args.n)
    print("n = %d: %d update FMAs, %d scaling muls, %d reciprocals" % (args.n, updates, scalings, args.n))
    print("budget: engine <= %d (no switching), <= %d (switching), after %d input and %d drain cycles"
          % (SOLVE_BUDGET - INPUT_PIPELINE - DRAIN, SWITCH_BUDGET - INPUT_PIPELINE - DRAIN, INPUT_PIPELINE, DRAIN))
    for lanes in args.lanes:
        for tiles in (list(range(0, 16, 2)), list(range(16))):
            ends = ring_config(args.n, tiles, rng)
            asm = sum(len(contributions(ends, args.n, b, lanes)) for b in range((args.n + lanes - 1) // lanes))
            solve, _ = run(lanes, args.n, ends, False)
            switch, engine = run(lanes, args.n, ends, True)
            print("L=%d, %2d tiles, %3d contributions: no switching %4d, switching %4d, busiest lane %d ops"
                  % (lanes, len(tiles), asm, solve, switch, max(engine.factor_ops)))
            print("      at the pins: %d of %d, %d of %d"
                  % (solve + INPUT_PIPELINE + DRAIN, SOLVE_BUDGET, switch + INPUT_PIPELINE + DRAIN, SWITCH_BUDGET))


if __name__ == "__main__":
    main()
