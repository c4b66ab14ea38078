#!/usr/bin/env python3
"""Stimulus and expected transmit FIFO entries for tb_core_pack, and the comparison."""
import argparse
import random
import sys

HEAD, READ, ZERO, END, SYMBOL_END, SYMBOL_START = range(6)
LLRS_PER_PAIR = {0: 4, 1: 8, 2: 12}
GENERATION = 0x5A
TX_GENERATION = 0x3C


def pair_llrs(even, odd, modulation):
    half = LLRS_PER_PAIR[modulation] // 2
    out = []
    for group in (even, odd):
        out += [(group >> (30 - 6 * i)) & 0x3F for i in range(half)]
    return out


def data_word(llrs):
    word = 2 << 80
    for j, value in enumerate(llrs):
        word |= value << (74 - 6 * j)
    return word


def make(seed, blocks):
    rng = random.Random(seed)
    commands, pairs, expected = [], [], []
    for block in range(blocks):
        body = rng.getrandbits(64)
        commands.append((HEAD, body))
        expected.append(1 << 80 | body << 16)
        modulation = rng.choice((0, 1, 2))
        llrs = []
        for _ in range(rng.randint(1, 4)):
            count = rng.choice((1, 2, 6, 6, 12, 18, 30, 48, 120, 600))
            if rng.random() < 0.3:
                zeros = count * LLRS_PER_PAIR[modulation]
                size = zeros // 4 if zeros <= 12 else 3
                commands.append((ZERO, size << 16 | int(zeros <= 12) << 15 | zeros))
                llrs += [0] * zeros
            else:
                size = LLRS_PER_PAIR[modulation] // 4
                commands.append((READ, size << 16 | int(count == 1) << 15 | modulation << 13 | count))
                for _ in range(count):
                    even, odd = rng.getrandbits(36), rng.getrandbits(36)
                    pairs.append(even << 36 | odd)
                    llrs += pair_llrs(even, odd, modulation)
        for start in range(0, len(llrs), 13):
            chunk = llrs[start:start + 13]
            expected.append(data_word(chunk + [0] * (13 - len(chunk))))
        commands.append((END, 0))
        expected.append(3 << 80)
        if rng.random() < 0.4 or block == blocks - 1:
            stamp = rng.getrandbits(32)
            valid = rng.random() < 0.8
            generation = GENERATION if rng.random() < 0.8 else GENERATION ^ 1
            commands.append((SYMBOL_END, generation << 33 | valid << 32 | stamp))
            expected.append(4 << 80 | int(valid and generation == GENERATION) << 32 | stamp)
            if block != blocks - 1:
                opened_stale = rng.random() < 0.2
                tx_generation = TX_GENERATION if rng.random() < 0.8 else TX_GENERATION ^ 2
                stale = opened_stale or tx_generation != TX_GENERATION
                commands.append((SYMBOL_START, opened_stale << 49 | tx_generation << 41
                                 | generation << 33 | valid << 32 | stamp))
                expected.append(5 << 80 | stale << 33
                                | int(valid and generation == GENERATION) << 32 | stamp)
    return commands, pairs, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("make", "check"))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=200)
    args = parser.parse_args()
    commands, pairs, expected = make(args.seed, args.blocks)
    if args.mode == "make":
        with open(f"{args.folder}/commands.hex", "w") as f:
            f.writelines(f"{kind << 64 | data:017x}\n" for kind, data in commands)
        with open(f"{args.folder}/pairs.hex", "w") as f:
            f.writelines(f"{p:018x}\n" for p in pairs)
        with open(f"{args.folder}/counts.txt", "w") as f:
            f.write(f"+commands={len(commands)} +pairs={len(pairs)} +entries={len(expected)}\n")
        return 0
    got = []
    with open(f"{args.folder}/entries.txt") as f:
        for number, line in enumerate(f, start=1):
            text = line.strip()
            try:
                got.append(int(text, 16))
            except ValueError:
                print(f"FAIL entries.txt:{number}: cannot parse '{text}'")
                return 1
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            print(f"FAIL entry {index}: expected {want:021x}, got {have:021x}")
            return 1
    if len(got) != len(expected):
        print(f"FAIL {len(got)} entries written, {len(expected)} expected")
        return 1
    print(f"pack: {len(expected)} entries match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
