#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tcc_coder_lane_cases.py    coder lane unit test vectors
# ---------------------------------------------------------------------------

import copy
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tcc_model as model

FOLDER = os.path.join(ROOT, "tests", "cases", "lane_random")

# Operation codes of ops.hex
OP_BIN   = 0
OP_FRAME = 1
OP_WRITE = 2
OP_READ  = 3


class Frame:
    def __init__(self):
        self.coder = model.ArithmeticEncoder()
        self.contexts = [0] * 512
        self.ops = []
        self.coded = False

    def context_bin(self, context, value, last=False):
        self.coder.encode_decision(self.contexts, context, value)
        self.ops.append((OP_BIN << 28) | (int(last) << 27) | (1 << 24) | (value << 23) | context)
        self.coded = True

    def bypass_bins(self, values, last=False):
        for value in values:
            self.coder.encode_bypass(value)
        first = values[0]
        second = values[1] if len(values) == 2 else 0
        self.ops.append((OP_BIN << 28) | (int(last) << 27) | (1 << 26) | (len(values) << 24)
                        | (first << 23) | (second << 22))
        self.coded = True

    def trial(self, context, value):
        coder = copy.deepcopy(self.coder)
        contexts = list(self.contexts)
        if context is None:
            coder.encode_bypass(value)
        else:
            coder.encode_decision(contexts, context, value)
        return coder.outstanding

    def stretch(self, count, rng, bypass_share):
        """Pick bin values that keep the outstanding run growing where possible."""
        for _ in range(count):
            context = None if rng.random() < bypass_share else rng.randrange(512)
            before = self.coder.outstanding
            value = 0 if self.trial(context, 0) > before else 1
            if context is None:
                self.bypass_bins([value])
            else:
                self.context_bin(context, value)

    def words(self):
        if not self.coded:
            return []
        self.coder.flush()
        return self.coder.words()


def random_bins(frame, rng, count, pool):
    for position in range(count):
        last = rng.random() < 0.05
        if rng.random() < 0.4:
            values = [rng.randrange(2) for _ in range(rng.choice((1, 2)))]
            frame.bypass_bins(values, last)
        else:
            context = rng.choice(pool)
            bias = 0.9 if context % 3 else 0.3
            frame.context_bin(context, int(rng.random() < bias), last)


def reuse_bins(frame, rng):
    contexts = [0x010, 0x123, 0x0F5, 0x1A0, 0x1FF, 0x000]
    for distance in range(1, 6):
        for _ in range(16):
            for context in contexts[:distance]:
                frame.context_bin(context, int(rng.random() < 0.8))
    for _ in range(16):
        for context in (contexts[0], contexts[1], contexts[2], contexts[0]):
            frame.context_bin(context, int(rng.random() < 0.7))
    for distance in range(1, 6):
        for _ in range(8):
            for context in contexts[:distance]:
                frame.context_bin(context, int(rng.random() < 0.8))
                for _ in range(rng.randrange(3)):
                    frame.bypass_bins([rng.randrange(2) for _ in range(rng.choice((1, 2)))])


def main():
    rng = random.Random(20)
    frames = []
    loads = []

    # Frame 0: random bins over many contexts
    frame = Frame()
    random_bins(frame, rng, 1500, list(range(512)))
    frames.append(frame)
    loads.append([])

    # Frame 1: context reuse at distances 1 to 5 and A, B, C, A
    frame = Frame()
    reuse_bins(frame, rng)
    frames.append(frame)
    loads.append([])

    # Frame 2: no bins
    frames.append(Frame())
    loads.append([])

    # Frame 3: loaded contexts, long outstanding runs, pairs
    frame = Frame()
    writes = []
    for context in rng.sample(range(512), 12):
        value = rng.randrange(128)
        writes.append((context, value))
        frame.contexts[context] = value
    random_bins(frame, rng, 200, [context for context, _ in writes])
    frame.stretch(60, rng, 1.0)
    random_bins(frame, rng, 50, list(range(16)))
    frame.stretch(400, rng, 0.5)
    random_bins(frame, rng, 50, list(range(16)))
    frame.stretch(300, rng, 0.0)
    random_bins(frame, rng, 100, list(range(32)))
    frames.append(frame)
    loads.append(writes)

    # Frame 4: one bin
    frame = Frame()
    frame.context_bin(5, 1, True)
    frames.append(frame)
    loads.append([])

    # Frame 5: context-heavy random bins over a small pool
    frame = Frame()
    random_bins(frame, rng, 2000, list(range(24)))
    frames.append(frame)
    loads.append([])

    # Frame 6: high bit rate, mostly bypass pairs
    frame = Frame()
    for _ in range(2500):
        if rng.random() < 0.7:
            frame.bypass_bins([rng.randrange(2), rng.randrange(2)], rng.random() < 0.05)
        else:
            frame.context_bin(rng.randrange(64), rng.randrange(2))
    frames.append(frame)
    loads.append([])

    ops = []
    expect = []
    longest = 0
    for frame, writes in zip(frames, loads):
        for context, value in writes:
            ops.append((OP_WRITE << 28) | (context << 8) | value)
        for context, value in writes:
            ops.append((OP_READ << 28) | (context << 8) | value)
        untouched = (sum(context for context, _ in writes) + 77) % 512
        if all(context != untouched for context, _ in writes):
            ops.append((OP_READ << 28) | (untouched << 8))
        ops.extend(frame.ops)
        words = frame.words()
        ops.append((OP_FRAME << 28) | len(words))
        expect.extend(words)

    # The longest outstanding run seen while coding frame 3 again
    replay = model.ArithmeticEncoder()
    contexts = dict(loads[3])
    table = [contexts.get(i, 0) for i in range(512)]
    for op in frames[3].ops:
        if (op >> 26) & 1:
            for index in range((op >> 24) & 3):
                replay.encode_bypass((op >> (23 - index)) & 1)
        else:
            replay.encode_decision(table, op & 0x1FF, (op >> 23) & 1)
        longest = max(longest, replay.outstanding)

    os.makedirs(FOLDER, exist_ok=True)
    with open(os.path.join(FOLDER, "README"), "w") as handle:
        handle.write("Generated by tb/unit/tcc_coder_lane_cases.py from seed 20; rebuild by running it.\n")
    with open(os.path.join(FOLDER, "ops.hex"), "w") as handle:
        handle.write("".join("%08x\n" % op for op in ops))
    with open(os.path.join(FOLDER, "expect.hex"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in expect))
    with open(os.path.join(FOLDER, "meta.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (len(ops), len(expect), len(frames)))
    print("%d operations, %d words, %d frames, longest outstanding run %d" % (len(ops), len(expect), len(frames), longest))


if __name__ == "__main__":
    main()
