#!/usr/bin/env python3
"""Usage: gen_vectors.py OUTDIR [--seed N] [--damage]"""
import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from meagre_model import demap as model  # noqa: E402

Y_MIN, Y_MAX = -(1 << 17), (1 << 17) - 1
T = 1 << 20
HALF = 1 << 15
STEP = 1 << 16
LATENCY = 5

CORNER_SCALES = [0, 1, 2, 3, 7, 93, 120, 202, 255, 256, 1000, 4095, 4096, 8191,
                 32767, 32768, 40000, 65534, 65535]

# reachable LLR range per position: b2/b3 stop at T/2^16 = 16, b4/b5 at T/2^17 = 8
LLR_RANGE = [(-31, 31), (-31, 31), (-31, 16), (-31, 16), (-31, 8), (-31, 8)]


def expected(y_i, y_q, modulation, scale):
    # modulation 3 never passes the table check, and the RTL then gives the QPSK fields
    used = 0 if modulation == 3 else modulation
    return model.demap(np.array(y_i), np.array(y_q), used, scale)


def generic_values():
    out = {Y_MIN, Y_MAX, 0}
    for k in range(18):
        for v in (1 << k, (1 << k) - 1, (1 << k) + 1):
            out.update((v, -v))
    return {v for v in out if Y_MIN <= v <= Y_MAX}


def boundaries():
    """Products z at which some LLR changes value, and the branch points of b4/b5."""
    out = {0, T, T // 2, 3 * T // 2, 2 * T}
    for k in range(-33, 33):
        m = k * STEP + HALF
        out.add(m)
        out.add(T - m)
        if T // 2 - m >= 0:
            out.add(T + (T // 2 - m))
            out.add(T - (T // 2 - m))
    return sorted(out | {-z for z in out})


def corner_values(scale):
    values = set(generic_values())
    if scale:
        for z in boundaries():
            base = z // scale
            for d in (-1, 0, 1, 2):
                if Y_MIN <= base + d <= Y_MAX:
                    values.add(base + d)
    return sorted(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # (rst, valid, zero, modulation, scale, y_i, y_q)
    stimulus = []

    def add(valid, zero, modulation, scale, y_i, y_q, rst=0):
        stimulus.append((rst, valid, zero, modulation, scale, y_i, y_q))

    # the testbench releases its reset with the first line, whose clock the pipeline's own
    # reset still holds
    add(0, 0, 0, 0, 0, 0)

    # every corner value on I and on Q, for every corner scale and modulation
    scales = CORNER_SCALES + [rng.randrange(1 << 16) for _ in range(4)]
    for scale in scales:
        values = corner_values(scale)
        partner = values[:]
        rng.shuffle(partner)
        for modulation in (0, 1, 2):
            for y_i, y_q in zip(values, partner):
                add(1, 0, modulation, scale, y_i, y_q)
                if rng.random() < 0.05:
                    add(0, 0, rng.randrange(4), rng.randrange(1 << 16), 0, 0)
        for y_i, y_q in zip(values[::40], partner[::40]):
            add(1, 0, 3, scale, y_i, y_q)
            add(1, 1, rng.randrange(4), scale, y_i, y_q)

    # random values: full range, then within the unsaturated region
    for _ in range(20000):
        add(1, int(rng.random() < 0.05), rng.randrange(3), rng.randrange(1 << 16),
            rng.randint(Y_MIN, Y_MAX), rng.randint(Y_MIN, Y_MAX))
    for _ in range(20000):
        scale = rng.randrange(1, 1 << 16)
        reach = min(Y_MAX, 3 * T // scale + 1)
        add(1, 0, rng.randrange(3), scale, rng.randint(-reach, reach), rng.randint(-reach, reach))

    # resets in mid-stream, each followed by samples in its first clock after release, which
    # is dropped, and in the second, which is processed
    for position in sorted(rng.sample(range(1000, len(stimulus) - 1000), 6)):
        length = rng.choice([1, 2, 7])
        for k in range(length):
            stimulus.insert(position + k, (1, 1, 0, 2, 1000, 5000 + k, -5000))
        stimulus.insert(position + length, (0, 1, 0, 2, 40000, 27, -27))
        stimulus.insert(position + length + 1, (0, 1, 0, 2, 40000, -29, 31))

    lines = []
    groups = [0] * len(stimulus)
    by_setting = {}
    for k, (rst, valid, zero, modulation, scale, y_i, y_q) in enumerate(stimulus):
        by_setting.setdefault((modulation, scale), []).append(k)
    for (modulation, scale), rows in by_setting.items():
        y_i = [stimulus[k][5] for k in rows]
        y_q = [stimulus[k][6] for k in rows]
        for k, group in zip(rows, expected(y_i, y_q, modulation, scale)):
            groups[k] = 0 if stimulus[k][2] else int(group)

    # the vectors must reach every LLR value of every position, and zero-force
    seen = [set() for _ in range(6)]
    for k, (rst, valid, zero, modulation, scale, y_i, y_q) in enumerate(stimulus):
        if modulation == 2 and not zero:
            for position, value in enumerate(model.unpack_group(groups[k], 2)):
                seen[position].add(value)
    for position, (low, high) in enumerate(LLR_RANGE):
        missing = set(range(low, high + 1)) - seen[position]
        if missing or max(seen[position]) > high:
            sys.exit("gen_vectors: b%d misses LLR values %s" % (position, sorted(missing)))

    damaged = None
    if args.damage:
        damaged = next(k for k in range(len(stimulus) // 2, len(stimulus))
                       if stimulus[k][1] and not stimulus[k][0])
        groups[damaged] ^= 1 << 13

    # 24 hex digits: {rst, valid, zero, 0}, {00, modulation}, scale, y, expected group
    for k, (rst, valid, zero, modulation, scale, y_i, y_q) in enumerate(stimulus):
        y = ((y_i & 0x3FFFF) << 18) | (y_q & 0x3FFFF)
        control = (rst << 3) | (valid << 2) | (zero << 1)
        lines.append("%x%x%04x%09x%09x" % (control, modulation, scale, y, groups[k]))

    # outputs expected: valid samples with no reset from the clock before their own until
    # the clock in which they leave the pipeline, because the pipeline's reset is released
    # one clock after rst
    checked = 0
    for k, (rst, valid, *_rest) in enumerate(stimulus):
        later = [s[0] for s in stimulus[max(k - 1, 0):k + LATENCY + 1]]
        if valid and not any(later):
            checked += 1

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "vectors.hex"), "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(os.path.join(args.outdir, "setup.hex"), "w") as f:
        f.write("%08x\n%08x\n" % (len(lines), checked))
    print("gen_vectors: %d clocks, %d outputs to check%s" % (
        len(lines), checked, ", group %d damaged" % damaged if damaged is not None else ""))


if __name__ == "__main__":
    main()
