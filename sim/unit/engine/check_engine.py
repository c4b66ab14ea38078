#!/usr/bin/env python3
import argparse
import pathlib
import shlex
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from meagre_model import fixedpoint, plans  # noqa: E402

def make_samples(rng, n):
    kind = rng.integers(4)
    if kind == 0:
        # full-scale corners drive every stage into its widest values and saturation
        values = rng.choice(np.array([-32768, -32767, 32767]), size=(2, n))
    elif kind == 1:
        values = rng.integers(-256, 256, size=(2, n))
    else:
        values = rng.integers(-32768, 32768, size=(2, n))
    return values.astype(np.int64)


def make_jobs(mode, count, seed):
    rng = np.random.default_rng(seed)
    jobs = []
    if mode == "sizes":
        for z in range(len(plans.SIZES)):
            for _ in range(count):
                jobs.append((z, 0))
        order = rng.permutation(len(jobs))
        jobs = [jobs[i] for i in order]
    else:
        for _ in range(count):
            z = int(rng.integers(len(plans.SIZES)))
            # small jobs are drawn more often, so that many jobs are in flight at once
            if rng.random() < 0.5:
                z = int(rng.integers(6))
            gap = 0 if rng.random() < 0.9 else int(rng.integers(1, 40))
            jobs.append((z, gap))
    out = []
    for number, (z, gap) in enumerate(jobs):
        n = plans.SIZES[z]
        first_rb = int(rng.integers((1200 - n) // 12 + 1))
        tag = int(rng.integers(1 << 48))
        out.append({"size": z, "n": n, "gap": gap, "first_rb": first_rb, "tag": tag,
                    "x": make_samples(rng, n)})
    return out


def write_stimulus(work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "jobs.hex", "w") as f:
        for job in jobs:
            value = (job["gap"] << 64) | (job["first_rb"] << 56) | (job["size"] << 48) | job["tag"]
            f.write(f"{value:020x}\n")
    with open(work / "samples.hex", "w") as f:
        for job in jobs:
            re, im = job["x"]
            for a, b in zip(re, im):
                f.write(f"{((int(a) & 0xffff) << 16) | (int(b) & 0xffff):08x}\n")
    return sum(job["n"] for job in jobs)


def split18(word):
    value = int(word, 16)
    re, im = value >> 18, value & 0x3ffff
    return (re - (1 << 18) if re >> 17 else re), (im - (1 << 18) if im >> 17 else im)


def expected(jobs):
    by_size = {}
    for i, job in enumerate(jobs):
        by_size.setdefault(job["n"], []).append(i)
    result = [None] * len(jobs)
    for n, members in by_size.items():
        x_re = np.stack([jobs[i]["x"][0] for i in members])
        x_im = np.stack([jobs[i]["x"][1] for i in members])
        even_re, even_im, odd_re, odd_im = fixedpoint.transform_batch(x_re, x_im, n)
        for row, i in enumerate(members):
            result[i] = (even_re[row], even_im[row], odd_re[row], odd_im[row])
    return result


# the engine's reset is a local copy of rst, released one clock later
RELEASE_CLOCKS = 1


def check(work, jobs):
    errors = []
    reads, rows, delay, front, peaks, ends = {}, [], None, None, None, None
    taken, reset = {}, None
    for line in open(work / "rtl_out.txt"):
        fields = line.split()
        if fields[0] == "R":
            reads[int(fields[1])] = int(fields[2])
        elif fields[0] == "T":
            taken[int(fields[1])] = int(fields[2])
        elif fields[0] == "X":
            reset = (int(fields[1]), int(fields[2]))
        elif fields[0] == "O":
            rows.append(fields[1:])
        elif fields[0] == "D":
            delay, front = int(fields[1]), int(fields[2])
        elif fields[0] == "P":
            peaks = [int(v) for v in fields[1:]]
        elif fields[0] == "E":
            ends = (int(fields[1]), int(fields[2]))
        else:
            errors.append(f"unparsed line: {line.strip()}")
    if delay is None or peaks is None or ends is None:
        errors.append("simulation ended without its summary lines")
        return errors, delay, peaks
    if ends[0] != ends[1] and reset is None:
        errors.append(f"{ends[1]} of {ends[0]} outputs seen")

    want = expected(jobs)
    order = list(range(len(jobs)))
    if reset is not None:
        # jobs taken before the reset may be cut short, and none of theirs may follow it
        # the engine leaves reset one clock after rst and takes the job that has been offered
        # since rst fell in that clock
        inside = [row for row in rows if reset[0] <= int(row[0]) < reset[1] + RELEASE_CLOCKS]
        if inside:
            errors.append(f"{len(inside)} outputs during the reset")
        after = [number for number in order if taken.get(number, -1) >= reset[1]]
        if not after or taken[after[0]] != reset[1] + RELEASE_CLOCKS:
            errors.append("the job offered after the reset was not taken in the engine's first clock")
            return errors, delay, peaks
        before_rows = [row for row in rows if int(row[0]) < reset[0]]
        rows = [row for row in rows if int(row[0]) >= reset[1]]
        position = 0
        for number in order[:after[0]]:
            m = jobs[number]["n"] // 2
            block = before_rows[position:position + m]
            position += m
            for k, row in enumerate(block):
                if split18(row[6]) != (want[number][0][k], want[number][1][k]):
                    errors.append(f"job {number} k {k}: wrong output before the reset")
        order = after
    position = 0
    for number in order:
        job = jobs[number]
        m = job["n"] // 2
        block = rows[position:position + m]
        position += m
        if len(block) < m:
            errors.append(f"job {number}: {len(block)} of {m} outputs")
            break
        start = int(block[0][0])
        if number not in reads:
            errors.append(f"job {number}: no store read seen")
        elif start - reads[number] != delay + front:
            errors.append(f"job {number}: first output {start - reads[number]} clocks after "
                          f"the first read, not {delay + front}")
        if (job["gap"] == 0 and number > 0 and number - 1 in reads and number in reads
                and number - 1 in order):
            if reads[number] != reads[number - 1] + jobs[number - 1]["n"] // 2:
                errors.append(f"job {number}: idle clock before its first read")
        even_re, even_im, odd_re, odd_im = want[number]
        bad = 0
        for k, row in enumerate(block):
            cycle, first, last, out_k, size, tag, even, odd = row
            if (int(cycle) != start + k or int(first) != (k == 0) or int(last) != (k == m - 1)
                    or int(out_k) != k or int(size) != job["size"] or int(tag, 16) != job["tag"]):
                errors.append(f"job {number} k {k}: framing {row[:6]}")
                bad += 1
            if split18(even) != (even_re[k], even_im[k]) or split18(odd) != (odd_re[k], odd_im[k]):
                if bad < 3:
                    errors.append(f"job {number} (N={job['n']}) k {k}: got {split18(even)} "
                                  f"{split18(odd)}, model ({even_re[k]}, {even_im[k]}) "
                                  f"({odd_re[k]}, {odd_im[k]})")
                bad += 1
        if bad:
            errors.append(f"job {number} (N={job['n']}): {bad} of {m} outputs differ")
    if position != len(rows):
        errors.append(f"{len(rows) - position} outputs beyond the last job")
    return errors, delay, peaks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", choices=("sizes", "random"), required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reset-at", type=int, default=-1)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    jobs = make_jobs(args.mode, args.count, args.seed)
    points = write_stimulus(work, jobs)
    (work / "rtl_out.txt").unlink(missing_ok=True)
    command = shlex.split(args.sim) + [f"+jobs={len(jobs)}", f"+samples={2 * points}", f"+dir={work}", f"+reset_at={args.reset_at}"]
    run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if run.returncode != 0 or not (work / "rtl_out.txt").exists():
        print(run.stdout[-3000:], run.stderr[-3000:])
        print(f"FAIL {args.mode}: simulator exit code {run.returncode}")
        return 1
    errors, delay, peaks = check(work, jobs)
    for error in errors[:40]:
        print(error)
    summary = (f"{args.mode}: {len(jobs)} jobs, {points // 2} output pairs, D_engine {delay}, "
               f"peak groups per position {peaks}")
    if errors:
        print(f"FAIL {summary}, {len(errors)} errors")
        return 1
    print(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
