#!/usr/bin/env python3
"""Merger schedule model: egress words per cycle for one-entry rows."""
import random
import sys
from collections import deque

SLICES = 4
COLUMNS = 16
KEYS = 40
BATCHES = 64
SLICE_FIFO = 256
RX_ROWS = 8
REORDER_WORDS = 1024
CREDIT_DELAY = 3
RESULT_DELAY = 3


def batch_rows(rng, rows, hit_every_pass, number):
    """Rows of one batch as (words, packet end, batch end, batch number)."""
    result = []
    passes = (KEYS + COLUMNS - 1) // COLUMNS
    for p in range(passes):
        active = min(COLUMNS, KEYS - p * COLUMNS)
        for r in range(rows):
            found = hit_every_pass or rng.random() < active / KEYS
            last = r == rows - 1
            result.append((1 + found, last, last and p == passes - 1, number))
    return result


class Slice:
    def __init__(self, rows):
        self.rows = deque(rows)
        self.fifo = deque()
        self.credits = 0
        self.stream = []
        self.rx_low = 0
        self.read = 0

    def produce(self):
        # Write one row a cycle while the result FIFO has room
        if self.rows and len(self.fifo) + self.rows[0][0] <= SLICE_FIFO:
            words, end, last, number = self.rows.popleft()
            self.fifo.extend([(False, False, number)] * (words - 1) + [(end, last, number)])

    def send(self):
        if self.credits == 0 or not self.fifo:
            return []
        self.credits -= 1
        return [self.fifo.popleft() for _ in range(min(2, len(self.fifo)))]

    def buffered(self):
        return self.rx_low - self.read // 2 * 2


def run(schedule, rows, hit_every_pass, seed=1):
    rng = random.Random(seed)
    per_slice = [[] for _ in range(SLICES)]
    total = 0
    for n in range(BATCHES):
        batch = batch_rows(rng, rows, hit_every_pass, n)
        total += sum(r[0] for r in batch)
        per_slice[n % SLICES] += batch
    slices = [Slice(r) for r in per_slice]
    arrivals = deque([[] for _ in range(RESULT_DELAY)])
    credit_pipe = deque([[0] * SLICES for _ in range(CREDIT_DELAY)])
    owed = [RX_ROWS] * SLICES
    current = 0
    packet_fill = 0
    sent = 0
    cycle = 0
    while sent < total:
        cycle += 1

        # Return credits and deliver transfers
        credit_pipe.append([1 if o else 0 for o in owed])
        owed = [max(0, o - 1) for o in owed]
        for i, g in enumerate(credit_pipe.popleft()):
            slices[i].credits += g
        for s in slices:
            s.produce()
        arrivals.append([s.send() for s in slices])
        for i, words in enumerate(arrivals.popleft()):
            s = slices[i]
            # A transfer that completes no row gives its slot straight back
            if words and (len(s.stream) + len(words)) // 2 == len(s.stream) // 2:
                owed[i] += 1
            s.stream += words

        # Read the current batch from the reorder buffer, else directly
        macro_busy = [False, False]
        freed = [0] * SLICES
        cur = slices[current % SLICES]
        first = cur.read // 2
        if cur.read < cur.rx_low:
            last_row = min(first + 1, cur.rx_low // 2 - 1)
            if schedule == "shared" and first % 2:
                last_row = first
            for r in range(first, last_row + 1):
                macro_busy[r % 2] = True
            if schedule == "next-only" and cur.rx_low // 2 - first >= 2:
                # Reserve both macros ahead of the read's own decision, as the RTL does
                macro_busy = [True, True]
            if schedule == "shared":
                macro_busy = [True, True]
        else:
            last_row = first
        limit = 2 * (last_row + 1) - cur.read
        available = len(cur.stream) - cur.read
        n = 0
        while n < min(limit, available):
            end = cur.stream[cur.read + n][0]
            n += 1
            if end:
                n = min(n, 4 - packet_fill)
                break
        ended = n > 0 and cur.stream[cur.read + n - 1][0]
        batch_done = n > 0 and cur.stream[cur.read + n - 1][1]
        cur.read += n
        sent += n
        packet_fill = 0 if ended else (packet_fill + n) % 4
        if cur.read >= cur.rx_low:
            freed[current % SLICES] += max(0, cur.read // 2 - max(first, cur.rx_low // 2))
            cur.rx_low = max(cur.rx_low, cur.read // 2 * 2)
        if batch_done:
            current += 1

        # Move whole rows of later batches into the reorder buffer
        used = sum(s.buffered() for s in slices)
        for k in range(1, SLICES):
            i = (current + k) % SLICES
            s = slices[i]
            if schedule == "direct" or (schedule == "next-only" and k > 1):
                break
            while len(s.stream) >= s.rx_low + 2 and s.stream[s.rx_low][2] == current + k:
                row = s.rx_low // 2
                if used + 2 > REORDER_WORDS:
                    break
                if schedule == "shared":
                    if any(macro_busy) or len(s.stream) < s.rx_low + 4 or row % 2:
                        break
                    macro_busy = [True, True]
                    s.rx_low += 4
                    used += 4
                    freed[i] += 2
                    break
                if macro_busy[row % 2]:
                    break
                macro_busy[row % 2] = True
                s.rx_low += 2
                used += 2
                freed[i] += 1
        for i in range(SLICES):
            owed[i] += freed[i]
        if cycle % 50000 == 0:
            print(f"  cycle {cycle}, {sent} of {total} words", file=sys.stderr)
    return total / cycle


def main():
    schedules = ("direct", "shared", "next-only", "pool")
    print(f"One-entry rows, {KEYS} keys, {COLUMNS} columns, {BATCHES} batches, words a cycle")
    print(f"{'rows':>5s} {'rows found':20s}" + "".join(f"{s:>10s}" for s in schedules))
    for rows in (256, 64):
        for hit in (True, False):
            label = "in every pass" if hit else "for distinct keys"
            rates = []
            for schedule in schedules:
                print(f"running {schedule}, {rows} rows, {label}", file=sys.stderr)
                rates.append(run(schedule, rows, hit))
            print(f"{rows:5d} {label:20s}" + "".join(f"{r:10.2f}" for r in rates), flush=True)
    # Each buffered word costs a write and a read of the 4 word slots a cycle, and the
    # batch being sent gives at most 2 words a cycle directly, so no schedule passes 3
    print("ceiling with two single-port macros and a 2-word result port: 3.00 words a cycle")


if __name__ == "__main__":
    main()
