#!/usr/bin/env python3
# ============================================================================
# perf_model.py : cycle-level throughput model of lanes and write buffer
# ============================================================================

import argparse
import collections
import random

# ----------------------------------------------------------------------------
# Design constants
# ----------------------------------------------------------------------------

LANES = 16
LINES = 8
REQUESTS = 4
BLOCK_ENTRIES = 256
BLOCK_ROWS = 32
COUNT_QUEUE = 64
DRAIN_LINES = 128
RESULT_LATENCY = 10
RETIRE_LATENCY = 8
GRANT_LATENCY = 2
FILL_LATENCY = 3
RELEASE_LATENCY = 2
PAIR_LANES = 8
FULL_MASK = (1 << LANES) - 1


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

def make_blocks(rng, low, high, count):
    """Pack each lane's rows greedily into blocks and pad every block to N."""
    lanes = []
    for _ in range(LANES):
        blocks = []
        line = 0
        pending = rng.randint(low, high)
        for _ in range(count):
            rows = []
            entries = 0
            while len(rows) < BLOCK_ROWS and entries + pending <= BLOCK_ENTRIES:
                rows.append((line, pending))
                entries += pending
                line += 1
                pending = rng.randint(low, high)
            blocks.append(rows)
        lanes.append(blocks)

    shape = []
    for b in range(count):
        rows = max(len(lanes[k][b]) for k in range(LANES))
        entries = max(sum(c for _, c in lanes[k][b]) for k in range(LANES))
        shape.append((rows, entries))
        for k in range(LANES):
            lanes[k][b] = lanes[k][b] + [(None, 0)] * (rows - len(lanes[k][b]))
    return lanes, shape


def make_packed_blocks(rng, low, high, count):
    """Fill every lane's block to exactly 256 entries and pad every block to N.

    A row that does not fit is cut, and its rest opens the lane's next block
    under the same line index; the last block's row is cut short instead. A
    row is lengthened where needed to keep the block within 32 counts.
    """
    lanes = []
    for _ in range(LANES):
        blocks = []
        line = 0
        carry = 0
        for b in range(count):
            rows = []
            entries = 0
            if carry:
                rows.append((line, carry))
                entries = carry
                line += 1
                carry = 0
            while entries < BLOCK_ENTRIES:
                room = BLOCK_ENTRIES - entries
                least = room - high * (BLOCK_ROWS - len(rows) - 1)
                length = max(rng.randint(low, high), least)
                rows.append((line, min(length, room)))
                entries += min(length, room)
                if length > room and b < count - 1:
                    carry = length - room
                else:
                    line += 1
            blocks.append(rows)
        lanes.append(blocks)

    shape = []
    for b in range(count):
        rows = max(len(lanes[k][b]) for k in range(LANES))
        shape.append((rows, BLOCK_ENTRIES))
        for k in range(LANES):
            lanes[k][b] = lanes[k][b] + [(None, 0)] * (rows - len(lanes[k][b]))
    return lanes, shape


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

class Lane:
    def __init__(self, blocks, depth):
        self.blocks = blocks
        self.depth = depth
        self.block = 0
        self.row = 0
        self.left = None
        self.reserved = 0
        self.queue = collections.deque()
        self.sent = 0
        self.arrivals = collections.deque()
        self.grants = collections.deque()
        self.counts_arrived = [0] * len(blocks)
        self.counts_used = 0
        self.entries = 0
        self.first_issue = None
        self.last_retire = None
        self.stall_cycles = 0

    def finished(self):
        return self.block == len(self.blocks)

    def issue(self, now, bank_ready, release):
        if self.finished():
            return
        if not bank_ready(self.block):
            return
        if self.counts_arrived[self.block] <= self.row:
            return
        line, count = self.blocks[self.block][self.row]
        if self.left is None:
            self.left = count
            self.counts_used += 1

        # Padding row
        if line is None:
            self.left = None
            self.advance(now, release)
            return

        if self.left == 1:
            if self.reserved + len(self.queue) >= self.depth:
                self.stall_cycles += 1
                return
            self.reserved += 1
            self.arrivals.append((now + RESULT_LATENCY, line))

        if self.first_issue is None:
            self.first_issue = now
        self.last_retire = now + RETIRE_LATENCY
        self.entries += 1
        self.left -= 1
        if self.left == 0:
            self.left = None
            self.advance(now, release)

    def advance(self, now, release):
        self.row += 1
        if self.row == len(self.blocks[self.block]):
            release(self.block, now + RELEASE_LATENCY)
            self.block += 1
            self.row = 0

    def results(self, now):
        while self.arrivals and self.arrivals[0][0] == now:
            self.queue.append(self.arrivals.popleft()[1])
            self.reserved -= 1

    def request(self):
        if self.sent < len(self.queue) and self.sent < REQUESTS:
            line = self.queue[self.sent]
            self.sent += 1
            return line
        return None

    def take_grants(self, now):
        while self.grants and self.grants[0] == now:
            self.grants.popleft()
            self.queue.popleft()
            self.sent -= 1


# ----------------------------------------------------------------------------
# Tag unit and drain
# ----------------------------------------------------------------------------

class TagUnit:
    def __init__(self):
        self.valid = [False] * LINES
        self.tag = [None] * LINES
        self.mask = [0] * LINES
        self.granted_at = [-10] * LINES
        self.order = []
        self.pending = [collections.deque() for _ in range(LANES)]
        self.compare = [None] * LANES
        self.priority = 0
        self.drain = 0
        self.lines = 0
        self.partial = 0

    def cycle(self, now, lanes):
        granted = [None] * LANES
        need = False

        # Cycle 2: hits
        for lane, entry in enumerate(self.compare):
            if entry is None:
                continue
            line, slot, conflict = entry
            if slot is not None and not conflict:
                granted[lane] = slot
            if conflict:
                need = True

        # Cycle 2: one allocation, same-tag lanes granted with the winner
        misses = [k for k in range(LANES)
                  if self.compare[k] is not None and self.compare[k][1] is None]
        if misses:
            winner = min(misses, key=lambda k: (k - self.priority) % LANES)
            free = next((s for s in range(LINES) if not self.valid[s]), None)
            if free is None:
                need = True
            else:
                line = self.compare[winner][0]
                self.valid[free] = True
                self.tag[free] = line
                self.mask[free] = 0
                self.order.append(free)
                for k in misses:
                    if self.compare[k][0] == line:
                        granted[k] = free
                self.priority = (winner + 1) % LANES

        for lane, slot in enumerate(granted):
            if slot is None:
                continue
            self.mask[slot] |= 1 << lane
            self.granted_at[slot] = now
            self.pending[lane].popleft()
            lanes[lane].grants.append(now + GRANT_LATENCY)

        # Cycle 2: eviction of the oldest line
        if self.order and self.drain < DRAIN_LINES:
            victim = self.order[0]
            wanted = self.mask[victim] == FULL_MASK or need
            if wanted and now - self.granted_at[victim] > 2:
                self.order.pop(0)
                self.valid[victim] = False
                self.drain += 1
                self.lines += 1
                if self.mask[victim] != FULL_MASK:
                    self.partial += 1

        # Cycle 1: compare heads with the forwarded tags
        for lane in range(LANES):
            queue = self.pending[lane]
            if granted[lane] is not None or not queue:
                self.compare[lane] = None
                continue
            line = queue[0]
            slot = next((s for s in range(LINES)
                         if self.valid[s] and self.tag[s] == line), None)
            conflict = slot is not None and bool(self.mask[slot] >> lane & 1)
            self.compare[lane] = (line, slot, conflict)

        # Drain with res_tready high
        if self.drain:
            self.drain -= 1


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(seed, low, high, blocks, depth, stream, packed=False):
    rng = random.Random(seed)
    layout, shape = (make_packed_blocks if packed else make_blocks)(rng, low, high, blocks)
    lanes = [Lane(layout[k], depth) for k in range(LANES)]
    tags = TagUnit()

    filled = [None] * blocks
    released = [0] * blocks
    release_at = {}

    def release(block, when):
        release_at.setdefault(when, []).append(block)

    def bank_ready(block):
        return filled[block] is not None and filled[block] <= now

    if stream:
        beats = []
        for b, (rows, entries) in enumerate(shape):
            beats += [("count", b, j) for j in range(rows)]
            beats += [("pair", b, i) for i in range(2 * entries)]
    else:
        beats = []
        for b in range(min(blocks, 2)):
            filled[b] = 0
        for lane in lanes:
            for b in range(blocks):
                lane.counts_arrived[b] = len(lane.blocks[b])

    nnz = sum(c for lane in layout for block in lane for _, c in block)
    beat = 0
    accepted = 0
    first_beat = None
    last_beat = None
    now = 0
    while not all(lane.finished() for lane in lanes) or any(
            lane.queue or lane.arrivals for lane in lanes):
        for block in release_at.pop(now, []):
            released[block] += 1
            if released[block] == LANES and not stream and block + 2 < blocks:
                filled[block + 2] = now

        # Fill port
        if beat < len(beats):
            kind, b, j = beats[beat]
            if kind == "count":
                ready = all(sum(lane.counts_arrived) - lane.counts_used
                            < COUNT_QUEUE for lane in lanes)
            else:
                ready = b < 2 or released[b - 2] == LANES
            if ready:
                if first_beat is None:
                    first_beat = now
                last_beat = now
                if kind == "count":
                    for lane in lanes:
                        lane.counts_arrived[b] += 1
                else:
                    half = range(0, PAIR_LANES) if j % 2 == 0 else range(PAIR_LANES, LANES)
                    accepted += sum(1 for k in half
                                    if sum(c for _, c in layout[k][b]) > j // 2)
                    if j == 2 * shape[b][1] - 1:
                        filled[b] = now + FILL_LATENCY
                beat += 1

        for lane in lanes:
            lane.take_grants(now)
        tags.cycle(now, lanes)
        for k, lane in enumerate(lanes):
            line = lane.request()
            if line is not None:
                if len(tags.pending[k]) == REQUESTS:
                    raise RuntimeError("request queue overflow")
                tags.pending[k].append(line)
        for lane in lanes:
            lane.results(now)
            lane.issue(now, bank_ready, release)
        now += 1
        if now > 1_000_000:
            raise RuntimeError("no progress")

    entries = sum(lane.entries for lane in lanes)
    assert entries == nnz, (entries, nnz)
    start = min(lane.first_issue for lane in lanes)
    end = max(lane.last_retire for lane in lanes)
    figures = {
        "resident": entries / (end - start + 1),
        "stall": sum(lane.stall_cycles for lane in lanes) / LANES,
        "lines": tags.lines,
        "partial": tags.partial,
    }
    if stream:
        figures["stream"] = accepted / (last_beat - first_beat + 1)
        assert accepted == nnz, (accepted, nnz)
    return figures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

ROWS = {"1": (1, 1), "2": (2, 2), "1-2": (1, 2), "1-8": (1, 8),
        "1-32": (1, 32), "16": (1, 31)}


def main():
    global LINES
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--blocks", type=int, default=12)
    parser.add_argument("--lines", type=int, default=LINES)
    args = parser.parse_args()
    LINES = args.lines

    print("queue depth sweep, lane-bound blocks, entries per cycle")
    print(f"{'rows':>6}" + "".join(f"{'Q=' + str(q):>9}" for q in (4, 8, 16, 32)))
    for name in ("1", "1-2", "1-8", "1-32"):
        low, high = ROWS[name]
        line = f"{name:>6}"
        for depth in (4, 8, 16, 32):
            result = run(args.seed, low, high, args.blocks, depth, stream=False)
            line += f"{result['resident']:9.2f}"
        print(line)
    print()

    # Packed blocks of 256 entries in every lane, then blocks of whole rows
    result = run(args.seed, 1, 32, 2, args.depth, stream=False, packed=True)
    print(f"FIGURE resident_nnz_per_cycle {result['resident']:.2f}")
    result = run(args.seed, 1, 32, args.blocks, args.depth, stream=True, packed=True)
    print(f"FIGURE stream_nnz_per_cycle {result['stream']:.2f}")
    for name in ("1-32", "1", "2"):
        low, high = ROWS[name]
        result = run(args.seed, low, high, 2, args.depth, stream=False)
        suffix = "_whole_rows" if name == "1-32" else f"_rows_{name}"
        print(f"FIGURE resident_nnz_per_cycle{suffix} {result['resident']:.2f}")
    for name in ("16", "1", "2"):
        low, high = ROWS[name]
        result = run(args.seed, low, high, args.blocks, args.depth, stream=True)
        suffix = "_whole_rows" if name == "16" else f"_rows_{name}"
        print(f"FIGURE stream_nnz_per_cycle{suffix} {result['stream']:.2f}")


if __name__ == "__main__":
    main()
