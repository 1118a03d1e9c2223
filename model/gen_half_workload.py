#!/usr/bin/env python3
"""Writes tests/cases/half_workload.txt, the request stream of the half-capacity workload, or with
--seed another stream of the same generator beside it."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import l2_ref
from l2_ref import READ, WRITE, FILL, EVICT, INVALIDATE, DIRTY

SEED = 1
REQUESTS = 40000
CORES = 4
BURST = 8
HISTORY = 8
COHERENCE_EVERY = 64
LINE_BYTES = 64

SHARED_BASE = 0x00_0000_0000
SHARED_LINES = 32 * 1024 // LINE_BYTES
PRIVATE_BASE = 0x00_0001_0000
PRIVATE_STRIDE = 0x4000
PRIVATE_LINES = 16 * 1024 // LINE_BYTES


def shared_line(index):
    return SHARED_BASE + index * LINE_BYTES


def private_line(core, index):
    return PRIVATE_BASE + PRIVATE_STRIDE * core + index * LINE_BYTES


class Core:
    def __init__(self, number, generator):
        self.number = number
        self.history = []
        self.next_shared = generator.randrange(SHARED_LINES)
        self.next_private = generator.randrange(PRIVATE_LINES)
        self.follow_ups = collections.deque()

    def used(self, line):
        if line in self.history:
            self.history.remove(line)
        self.history.insert(0, line)
        del self.history[HISTORY:]


class Workload:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = l2_ref.CacheModel()
        for one in self.model.slices:
            one.shrink()

        # memory image, in address order
        lines = [shared_line(index) for index in range(SHARED_LINES)]
        lines += [private_line(core, index) for core in range(CORES) for index in range(PRIVATE_LINES)]
        self.memory = {line: self.beats() for line in lines}

        self.cores = [Core(number, self.random) for number in range(CORES)]
        self.lines = []
        self.sent = 0
        self.chosen = 0
        self.coherence_kind = 0
        self.counts = collections.Counter()

    def beats(self):
        return [self.random.getrandbits(128) for _ in range(l2_ref.BEATS)]

    def send(self, opcode, line, core=None, beats=None):
        if opcode == FILL:
            beats = list(self.memory[line])
        request_id = self.sent % l2_ref.FLUSH_ID
        _, response = self.model.access(opcode, line, request_id, beats)
        self.lines.append(l2_ref.format_request(opcode, line, request_id, beats))
        self.sent += 1
        self.counts[l2_ref.OPCODE_NAMES[opcode]] += 1

        # write-backs into the memory image
        if opcode == FILL and len(response) > 1:
            victim = response[0][2] & (((1 << 34) - 1) << 6)
            self.memory[victim] = [beat for _, _, beat in response[1:]]
        if opcode == EVICT and response[0][1] == DIRTY:
            self.memory[line] = [beat for _, _, beat in response]

        # a miss is refilled by the same core, and a missed WRITE is sent again
        missed = response[0][1] == l2_ref.MISS
        if core is not None and missed and opcode in (READ, WRITE):
            self.counts["miss"] += 1
            core.follow_ups.append((FILL, line, None))
            if opcode == WRITE:
                core.follow_ups.append((WRITE, line, beats))

    def coherence(self):
        if self.coherence_kind == 0:
            self.send(INVALIDATE, shared_line(self.random.randrange(SHARED_LINES)))
        else:
            owner = self.random.randrange(CORES)
            self.send(EVICT, private_line(owner, self.random.randrange(PRIVATE_LINES)))
        self.coherence_kind ^= 1

    def choose(self, core):
        share = self.random.random()

        # the first request of a core has no history, so it takes the sequential rule
        if share < 0.50 and core.history:
            weights = [2.0 ** -k for k in range(HISTORY)]
            k = self.random.choices(range(HISTORY), weights)[0]
            line = core.history[min(k, len(core.history) - 1)]
        elif share < 0.85:
            if self.random.random() < 0.6:
                line = shared_line(core.next_shared)
                core.next_shared = (core.next_shared + 1) % SHARED_LINES
            else:
                line = private_line(core.number, core.next_private)
                core.next_private = (core.next_private + 1) % PRIVATE_LINES
        else:
            index = self.random.randrange(SHARED_LINES + PRIVATE_LINES)
            if index < SHARED_LINES:
                line = shared_line(index)
            else:
                line = private_line(core.number, index - SHARED_LINES)

        if line < PRIVATE_BASE or self.random.random() < 0.7:
            return READ, line, None
        return WRITE, line, self.beats()

    def run(self):
        while self.chosen < REQUESTS or any(core.follow_ups for core in self.cores):
            for core in self.cores:
                for _ in range(BURST):
                    if core.follow_ups:
                        opcode, line, beats = core.follow_ups.popleft()
                        self.send(opcode, line, core, beats)
                        continue
                    if self.chosen == REQUESTS:
                        break

                    # coherence traffic takes its place in the stream, not a core's turn
                    if self.chosen % COHERENCE_EVERY == COHERENCE_EVERY - 1:
                        self.coherence()
                        self.chosen += 1
                        if self.chosen == REQUESTS:
                            break

                    opcode, line, beats = self.choose(core)
                    core.used(line)
                    self.send(opcode, line, core, beats)
                    self.chosen += 1

    def write(self, path, seed):
        command = "model/gen_half_workload.py" if seed == SEED else "model/gen_half_workload.py --seed %d" % seed
        kind = "half-capacity workload" if seed == SEED else "further half-capacity stream, not the workload"
        header = ["# generated by %s, do not edit" % command,
                  "# %s, seed %d, %d chosen requests and %d added, %d in all"
                  % (kind, seed, self.chosen, self.sent - self.chosen, self.sent),
                  "# " + ", ".join("%s %d" % (name, self.counts[name])
                                   for name in ("READ", "WRITE", "FILL", "EVICT", "INVALIDATE", "miss"))]
        with open(path, "w") as handle:
            handle.write("\n".join(header + self.lines) + "\n")


def stream_name(seed):
    return "half_workload.txt" if seed == SEED else "half_workload_seed%d.txt" % seed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=SEED,
                        help="another seed writes half_workload_seed<N>.txt, which is not the workload")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    workload = Workload(arguments.seed)
    workload.run()
    path = os.path.join(arguments.out, stream_name(arguments.seed))
    workload.write(path, arguments.seed)
    print("%s: %d requests" % (path, workload.sent))


if __name__ == "__main__":
    main()
