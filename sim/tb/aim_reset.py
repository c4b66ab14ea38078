#!/usr/bin/env python3
import argparse
import copy
import json
import pathlib
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_run  # noqa: E402
import run_files  # noqa: E402
from run_files import WORD_NS  # noqa: E402
from meagre_model import files  # noqa: E402
import gen_cases  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
# first repeated IDLE word at the pins after the last rising spi_sck of the CONTROL write,
# as short_tx_reset shows it; the search corrects for the clock phases
REACH_NS = 110.0
# the locating pass runs this far past the last candidate's close
LOCATE_WORDS = check_run.LATENCY_WORDS + 800
PROBES = 6
# output word slots after the last CRC word at which the first repeated IDLE word may show
SLOTS = {"before_toggle": (1, 1), "after_toggle": (4, 7)}


class Miss(Exception):
    pass


PASSES = []


def plusarg(command, name, default):
    for arg in command:
        if arg.startswith(f"+{name}="):
            return int(arg.split("=", 1)[1])
    return default


def simulate(command, folder, stop_word):
    log = folder / "sim.log"
    with open(log, "w") as out:
        status = subprocess.run(command + [f"+run={folder}", f"+stop_word={stop_word}"],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Miss(f"the simulator exited with {status}, see {log}")
    result = check_run.read_result(folder / "tb_result.txt")
    PASSES.append(result["sim_ns"])


def prepare(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(ROOT / "sim/tb/prepare_run.py"), str(case), str(folder)],
                   check=True, stdout=subprocess.DEVNULL)


def capture(folder):
    words, times, notes = check_run.read_capture(folder / "tx_words.txt")
    return check_run.captured_frames(words, times), notes


def locate(case, work, command, aim):
    """First pass without the reset: last CRC word, the index of the IDLE word after it and
    the pin latency of every candidate."""
    folder = work / "locate"
    prepare(case, folder)
    items = files.read_rx_words(case / "rx_words.txt")
    symbols = run_files.read_symbols(case / "symbols.txt")
    groups = dict(run_files.output_groups(files.read_expected(case / "expected.txt")))
    keys = [(c["slot"], c["symbol"]) for c in aim["candidates"]]
    closes = [s["closed"] for s in symbols if (s["slot"], s["symbol"]) in keys]
    if len(closes) != len(keys):
        raise Miss("a candidate symbol is missing from symbols.txt")
    simulate(command, folder, max(closes) + LOCATE_WORDS)

    frames, notes = capture(folder)
    sent, _, _, _, _, clock = check_run.read_events(folder / "tb_events.txt")
    ends = {(e[2], e[3]): e[0] for e in run_files.symbol_ends(items)}
    idles = [(t, n) for kind, t, n in notes if kind == "i"]
    by_key = {}
    for f in frames:
        by_key.setdefault(f["key"], []).append(f)

    located = []
    for s in symbols:
        key = (s["slot"], s["symbol"])
        if key not in groups:
            continue
        got = by_key.get(key, [])
        latency = None
        if len(got) == len(groups[key]) and ends.get(key) in sent:
            latency = got[-1]["data_ns"] - sent[ends[key]]
        if key in keys:
            if latency is None:
                raise Miss(f"symbol {key[0]}/{key[1]} is not delivered in full without a reset")
            crc_ns = got[-1]["end_ns"]
            following = next((n for t, n in idles if abs(t - crc_ns - WORD_NS) < 0.5), None)
            if following is None:
                raise Miss(f"no IDLE word follows the last CRC word of {key[0]}/{key[1]}")
            located.append({"slot": key[0], "symbol": key[1], "crc_ns": crc_ns,
                            "first_index": following["index"], "latency_ns": latency})
    order = {key: i for i, key in enumerate(keys)}
    return sorted(located, key=lambda c: order[(c["slot"], c["symbol"])]), clock


def probe(work, number, description, position, command, target, words):
    folder = work / f"probe{number}"
    resolved = copy.deepcopy(description)
    next(e for e in resolved["events"] if e["kind"] == "tx_reset")["position"] = position
    case, _, _ = gen_cases.write_case(folder / "cases", resolved)
    prepare(case, folder)
    simulate(command, folder, position + words + 200)

    frames, notes = capture(folder)
    key = (target["slot"], target["symbol"])
    got = [f for f in frames if f["key"] == key]
    full = len(got) == target["frames"]
    if full and abs(got[-1]["end_ns"] - target["crc_ns"]) > 0.01:
        raise Miss(f"the last CRC word of {key[0]}/{key[1]} left at {got[-1]['end_ns']:.3f} ns, "
                   f"not at {target['crc_ns']:.3f} ns as in the locating pass")
    holds = [n for kind, _, n in notes if kind == "h" and n["first_ns"] > target["crc_ns"] - 2000.0]
    if not holds:
        raise Miss(f"the tx reset at word {position} shows no repeated IDLE word")
    slot = round((holds[0]["first_ns"] - target["crc_ns"]) / WORD_NS)
    return slot if full else min(slot, 0)


def search(work, description, aim, target, clock, command, log):
    """Input position of the reset whose repeated IDLE word starts in the wanted slots. The
    slot never falls as the position rises, so a position below and one above bracket it."""
    low, high = SLOTS[aim["placement"]]
    wanted = (low + high) // 2
    khz = plusarg(command, "spi_khz", 25000)
    lead = run_files.lead_words(1, khz)
    goal = target["crc_ns"] + wanted * WORD_NS - REACH_NS - run_files.last_rise_ns(1, khz)
    start = clock.references[0][0]
    for _ in range(2):
        start += round((goal - clock.time(start)) / clock.word_ns)
    position = start + lead

    below = above = None
    for number in range(PROBES):
        slot = probe(work, f"{target['slot']}_{target['symbol']}_{number}", description, position,
                     command, target, aim["words"])
        possible = run_files.repeat_slots(slot, target["first_index"])
        log(f"  word {position}: repeated IDLE word found in slot {slot} after the CRC word, "
            f"begun in slot {' or '.join(str(n) for n in sorted(possible))}")
        if slot >= 1 and low <= min(possible) and max(possible) <= high:
            return position, slot
        if slot < low:
            below = position
            position += max(1, wanted - slot)
        else:
            above = position
            position += min(-1, wanted - slot)
        if below is not None:
            position = max(position, below + 1)
        if above is not None:
            position = min(position, above - 1)
        if below is not None and above is not None and above - below <= 1:
            break
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Resolve the input position of an aimed tx reset.")
    parser.add_argument("case", help="case folder with aim.json, written by model/gen_cases.py")
    parser.add_argument("run", help="run folder; the resolved case goes to RUN/resolved")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- then the simulator command and its plusargs, without +run")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    case = pathlib.Path(args.case)
    run = pathlib.Path(args.run)
    work = run / "aim"
    work.mkdir(parents=True, exist_ok=True)
    began = time.time()

    def log(text):
        print(text, flush=True)

    def summary():
        log(f"aim: {len(PASSES)} passes, {sum(PASSES) / 1000:.1f} us simulated in "
            f"{time.time() - began:.1f} s")

    try:
        if not command:
            raise Miss("no simulator command")
        aim = json.loads((case / "aim.json").read_text())
        if aim["position"] is not None:
            raise Miss("the case already gives the reset's position")
        description = aim["description"]
        groups = dict(run_files.output_groups(files.read_expected(case / "expected.txt")))
        located, clock = locate(case, work, command, aim)
        for target in located:
            key = (target["slot"], target["symbol"])
            target["frames"] = len(groups[key])
            name = f"{key[0]}/{key[1]}"
            if aim["placement"] == "before_toggle" and target["first_index"] == 0:
                log(f"symbol {name}: skipped, the IDLE word after its last CRC word has index 0, "
                    f"so a reset right after it cannot be told from one a word later")
                continue
            log(f"symbol {name}: last CRC word at {target['crc_ns']:.3f} ns, aiming {aim['placement']}")
            position, slot = search(work, description, aim, target, clock, command, log)
            if position is None:
                log(f"symbol {name}: no input position puts the repeated IDLE word in output slots "
                    f"{SLOTS[aim['placement']][0]} to {SLOTS[aim['placement']][1]}")
                continue
            resolved = copy.deepcopy(description)
            next(e for e in resolved["events"] if e["kind"] == "tx_reset")["position"] = position
            folder, _, _ = gen_cases.write_case(run / "resolved", resolved)
            record = dict(target, position=position, slot_found=slot, placement=aim["placement"],
                          slots=list(SLOTS[aim["placement"]]))
            (folder / "aimed.json").write_text(json.dumps(record, indent=1) + "\n")
            log(f"resolved: tx reset at input word {position}, after the last CRC word of {name}")
            summary()
            return 0
        raise Miss("no candidate symbol takes the reset at the wanted placement")
    except (Miss, OSError, ValueError, KeyError, check_run.Unreadable,
            subprocess.CalledProcessError) as error:
        log(f"FAIL aim_reset: {error}")
        summary()
        return 1


if __name__ == "__main__":
    sys.exit(main())
