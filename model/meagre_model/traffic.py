from dataclasses import dataclass, field

import numpy as np

from . import demap, link, scaling
from .table import RESOURCE_BLOCKS, SIZES_RB, Allocation, build, check, entry_words, TABLE_BASE

MODULATIONS = {"QPSK": demap.QPSK, "16QAM": demap.QAM16, "64QAM": demap.QAM64}
SYMBOL_IDS = link.SLOTS * link.SYMBOLS_PER_SLOT


# allocation sets: each returns a list of (layer, user, first_rb, rbs, modulation, rms)

def _modulations(rng, names):
    choices = [MODULATIONS[name] for name in names]
    return {user: choices[rng.integers(len(choices))] for user in range(24)}


def _full_scale(rng, random_levels):
    if not random_levels:
        return scaling.FULL_SCALE_RMS
    return float(2 ** rng.uniform(11, 13))


def random_set(rng, modulations=("QPSK", "16QAM", "64QAM"), random_levels=True,
               max_per_layer=24):
    mods = _modulations(rng, modulations)
    out = []
    for layer in range(4):
        count = int(rng.integers(1, max_per_layer + 1))
        sizes = []
        remaining = RESOURCE_BLOCKS
        for i in range(count):
            largest = remaining - (count - i - 1)
            allowed = [s for s in SIZES_RB if s <= largest]
            sizes.append(int(allowed[rng.integers(len(allowed))]))
            remaining -= sizes[-1]
        sizes = [int(s) for s in rng.permutation(sizes)]
        gaps = rng.multinomial(remaining, np.ones(count + 1) / (count + 1))
        users = rng.choice(24, count, replace=False)
        rb = 0
        for size, gap, user in zip(sizes, gaps, users):
            rb += int(gap)
            out.append((layer, int(user), rb, size, mods[int(user)], _full_scale(rng, random_levels)))
            rb += size
    return out


def all_twelve_set(rng, modulations=("QPSK", "16QAM", "64QAM"), random_levels=False):
    mods = _modulations(rng, modulations)
    out = []
    for layer in range(4):
        rbs = sorted(int(rb) for rb in rng.choice(RESOURCE_BLOCKS, 24, replace=False))
        for user, rb in zip(rng.permutation(24), rbs):
            out.append((layer, int(user), rb, 1, mods[int(user)], _full_scale(rng, random_levels)))
    return out


def full_set(rng, modulations=("64QAM",), random_levels=False):
    mods = _modulations(rng, modulations)
    users = rng.choice(24, 4, replace=False)
    return [(layer, int(users[layer]), 0, 100, mods[int(users[layer])],
             _full_scale(rng, random_levels)) for layer in range(4)]


def latency_set(rng, cross=False):
    qam64 = demap.QAM64
    rms = scaling.FULL_SCALE_RMS
    if not cross:
        return [(0, 1, 0, 100, qam64, rms), (1, 2, 0, 100, qam64, rms), (2, 3, 0, 100, qam64, rms),
                (3, 9, 0, 96, qam64, rms), (3, 0, 96, 4, qam64, rms)]
    return [(0, 1, 0, 100, qam64, rms), (1, 2, 0, 100, qam64, rms),
            (2, 3, 0, 4, qam64, rms), (2, 9, 4, 96, qam64, rms),
            (3, 0, 0, 4, qam64, rms), (3, 4, 4, 96, qam64, rms)]


def bank_set(rng, pairs, modulation="64QAM"):
    """Allocations from (size in points, first RB) pairs per layer, user i for the i-th pair."""
    out = []
    for layer, layer_pairs in enumerate(pairs):
        for user, (size, first_rb) in enumerate(layer_pairs):
            out.append((layer, user, int(first_rb), int(size) // 12, MODULATIONS[modulation],
                        scaling.FULL_SCALE_RMS))
    return out


def given_set(rng, allocations):
    """Allocations listed as [layer, user, first RB, RBs, modulation]."""
    return [(int(layer), int(user), int(first_rb), int(rbs), MODULATIONS[modulation],
             scaling.FULL_SCALE_RMS) for layer, user, first_rb, rbs, modulation in allocations]


TRAFFIC = {
    "random": random_set,
    "all12": all_twelve_set,
    "full1200": full_set,
    "latency": lambda rng: latency_set(rng),
    "latency_cross": lambda rng: latency_set(rng, cross=True),
    "qpsk16": lambda rng: random_set(rng, modulations=("QPSK", "16QAM")),
    "bank": bank_set,
    "given": given_set,
}


def make_table(rng, entries):
    allocations = []
    levels = {}
    for layer, user, first_rb, rbs, modulation, rms in entries:
        size = 12 * rbs
        a = Allocation(layer=layer, user=user, first_rb=first_rb, size=size, modulation=modulation,
                       scale=scaling.llr_scale(size, modulation, rms))
        allocations.append(a)
        levels[a] = rms
    table = build(allocations, rng)
    problem = check(table)
    if problem is not None:
        raise ValueError(f"generated table breaks rule {problem[1]} at entry {problem[0]}")
    return table, levels


# symbol contents

def symbol_samples(rng, table, levels):
    """(re, im) of shape (4, 1200) and the bits sent in each allocation."""
    re = rng.integers(-32768, 32768, (link.LAYERS, link.SUBCARRIERS))
    im = rng.integers(-32768, 32768, (link.LAYERS, link.SUBCARRIERS))
    bits = {}
    for a in table:
        if a is None:
            continue
        x_re, x_im, b = scaling.allocation_samples(rng, a.size, a.modulation, 1, levels[a])
        re[a.layer, a.first:a.first + a.size] = x_re[0]
        im[a.layer, a.first:a.first + a.size] = x_im[0]
        bits[a] = b[0]
    return re, im, bits


# SPI timing, with SCK at 25 MHz less a 20% margin: four link words per SPI bit

WORDS_PER_SPI_BIT = 4
TRANSACTION_GAP = 8
RULE_CHECK_WORDS = 800
APPLY_MARGIN = 400

# a ctrl reset with its mark write and its probe read of eight words takes about 17 us
CTRL_RESET_WORDS = 1600


def transaction_words(data_words):
    return WORDS_PER_SPI_BIT * (24 + 32 * data_words) + TRANSACTION_GAP


def table_writes(old, new):
    """(address, [words]) runs that turn shadow old into new."""
    old_words = [w for e in old for w in entry_words(e)]
    new_words = [w for e in new for w in entry_words(e)]
    changed = [i for i in range(len(new_words)) if old_words[i] != new_words[i]]
    runs = []
    for i in changed:
        if runs and i - runs[-1][1] <= 4:
            runs[-1][1] = i
        else:
            runs.append([i, i])
    return [(TABLE_BASE + lo, new_words[lo:hi + 1]) for lo, hi in runs]


# input stream

@dataclass
class Stream:
    items: list = field(default_factory=list)
    spi: list = field(default_factory=list)
    ctrl_resets: list = field(default_factory=list)
    position: int = 0
    idle_index: int = 0

    def word(self, value):
        self.items.append(("word", value))
        self.position += 1
        index = link.idle_index(value)
        if index is not None:
            self.idle_index = (index + 1) % 4

    def idle(self, count=1):
        for _ in range(count):
            self.word(link.IDLE_WORDS[self.idle_index])

    def gap(self, count):
        if count <= 0:
            return
        self.items.append(("gap", count))
        self.position += count
        self.idle_index = (self.idle_index + count) % 4

    def event(self, name, value=None):
        self.items.append((name, value))

    def pad_to(self, position):
        self.gap(position - self.position)


@dataclass
class SentSymbol:
    symbol_id: int
    slot_index: int
    re: np.ndarray
    im: np.ndarray
    bits: dict
    table: tuple


SYMBOL_PERIOD_WORDS = 2857

DEFAULTS = {
    "seed": 1,
    "start_slot": 0,
    "start_symbol": 0,
    "symbols": 4,
    "traffic": "random",
    "traffic_args": {},
    "table_every_slot": False,
    "random_gaps": 0,
    "random_gap_max": 300,
    "events": [],
    "realign_words": 8000,
    "start_idle_words": None,
    "clock_return_words": 4000,
    "symbol_idle_words": 160,
    "final_reads": [],
}


def _by_place(events):
    out = {}
    for e in events:
        if not aimed(e):
            out.setdefault((e["symbol"], e.get("frame", 0)), []).append(e)
    return out


def aimed(event):
    """A tx reset aimed at the output link: the testbench finds its input position."""
    return event["kind"] == "tx_reset" and "after_last_crc_of" in event


def _insert_event(stream, position, name, value):
    """Places an event line at an input word position, splitting a gap if needed."""
    at = 0
    for index, (kind, count) in enumerate(stream.items):
        size = 1 if kind == "word" else (count if kind == "gap" else 0)
        if at == position:
            stream.items.insert(index, (name, value))
            return
        if kind == "gap" and at < position < at + count:
            stream.items[index:index + 1] = [("gap", position - at), (name, value),
                                             ("gap", at + count - position)]
            return
        at += size
    if at != position:
        raise ValueError(f"position {position} lies beyond the input stream")
    stream.items.append((name, value))


def build_case(description):
    """The input stream, the SPI schedule and what was sent, from a case description."""
    case = dict(DEFAULTS)
    case.update(description)
    unknown = set(description) - set(DEFAULTS) - {"name", "comment"}
    if unknown:
        raise ValueError(f"unknown case keys {sorted(unknown)}")
    rng = np.random.default_rng(case["seed"])
    traffic = TRAFFIC[case["traffic"]]
    stream = Stream()
    stream.idle(64)

    first_id = case["start_slot"] * link.SYMBOLS_PER_SLOT + case["start_symbol"]
    ids = [(first_id + i) % SYMBOL_IDS for i in range(case["symbols"])]
    slot_of = [i // link.SYMBOLS_PER_SLOT for i in ids]
    slot_index = [0]
    for a, b in zip(slot_of, slot_of[1:]):
        slot_index.append(slot_index[-1] + (a != b))

    tables = []
    for index in range(slot_index[-1] + 1):
        if index == 0 or case["table_every_slot"]:
            tables.append(make_table(rng, traffic(rng, **case["traffic_args"])))
        else:
            tables.append(tables[-1])

    # initial table, then the receiver must align before the first frame
    shadow = (None,) * 96
    ready = _schedule_table(stream, stream.position, shadow, tables[0][0])
    shadow = tables[0][0]
    start_idle = case["start_idle_words"]
    if start_idle is None:
        start_idle = case["realign_words"]
    stream.pad_to(max(ready, stream.position + start_idle))

    events = _by_place(case["events"])
    skipped = set()
    for e in case["events"]:
        if e["kind"] == "skip_symbols":
            skipped.update(range(e["symbol"], e["symbol"] + e["count"]))
    random_gaps = set()
    frames_total = len(ids) * 40
    for place in rng.choice(frames_total, min(case["random_gaps"], frames_total), replace=False):
        random_gaps.add(int(place))

    sent = []
    pending_ready = None
    scheduled = {0}
    last_slot = None
    for index, symbol_id in enumerate(ids):
        table, levels = tables[slot_index[index]]
        re, im, bits = symbol_samples(rng, table, levels)
        sent.append(SentSymbol(symbol_id, slot_index[index], re, im, bits, table))
        if index in skipped:
            # a symbol lost on the link still takes its period: the equalizer runs in real time
            stream.idle(SYMBOL_PERIOD_WORDS)
            continue
        slot_start = slot_of[index] != last_slot
        last_slot = slot_of[index]
        if slot_start and pending_ready is not None:
            stream.pad_to(pending_ready)
            pending_ready = None
        # a run of IDLE words in every symbol period, where a receiver re-aligns
        stream.idle(case["symbol_idle_words"])
        opened_at = _send_symbol(stream, rng, case, index, symbol_id, re, im, events, random_gaps)

        # the next slot's table is written once this slot's table is surely applied
        following = slot_index[index] + 1
        if opened_at is not None and following < len(tables) and following not in scheduled:
            if case["table_every_slot"]:
                pending_ready = _schedule_table(stream, opened_at + APPLY_MARGIN, shadow,
                                                tables[following][0])
                shadow = tables[following][0]
            scheduled.add(following)
    stream.idle(64)

    # an aimed tx reset has no input position until the testbench has resolved it
    for e in case["events"]:
        if aimed(e) and e.get("position") is not None:
            _insert_event(stream, e["position"], "txreset", e.get("words", 64))
    return stream, sent, case


def _schedule_table(stream, start, shadow, table):
    position = start
    for address, words in table_writes(shadow, table):
        stream.spi.append((position, "write", address, words))
        position += transaction_words(len(words))
    stream.spi.append((position, "commit", None, None))
    position += transaction_words(1)
    return position + RULE_CHECK_WORDS + APPLY_MARGIN


def _send_symbol(stream, rng, case, index, symbol_id, re, im, events, random_gaps):
    slot, symbol = divmod(symbol_id, link.SYMBOLS_PER_SLOT)
    opened_at = None
    for frame, (layer, first, count) in enumerate(link.frame_plan()):
        here = events.get((index, frame), [])
        for e in here:
            if e["kind"] == "gap":
                stream.gap(e["words"])
        if index * 40 + frame in random_gaps:
            stream.gap(int(rng.integers(2, case["random_gap_max"] + 1)))
        header = link.InputHeader(slot, symbol, layer, first, count)
        words = link.input_frame(header, re[layer, first:first + count], im[layer, first:first + count])
        cut = None
        for e in here:
            kind = e["kind"]
            if kind == "data_bit":
                word = e.get("word", 1 + int(rng.integers(count // 2)))
                bit = e.get("bit", int(rng.integers(80)))
                if not 1 <= word <= count // 2 or not 0 <= bit < 80:
                    raise ValueError(f"data_bit needs a DATA word and a body bit: {e}")
                words[word] ^= 1 << bit
            elif kind == "header_bit":
                low, high = link.INPUT_FIELDS[e["field"]][::-1]
                words[0] ^= 1 << e.get("bit", int(rng.integers(low, high + 1)))
            elif kind == "drop_frame":
                words = []
            elif kind == "rx_reset" and e.get("offset", 10) == 0:
                stream.event("rxreset", e.get("words", 64))
                stream.gap(e.get("words", 64) + e.get("idle_words", case["realign_words"]))
            elif kind in ("cut_frame", "link_lost", "clock_stop", "rx_reset"):
                cut = e
            elif kind in ("core_reset", "tx_reset") and "lead" in e:
                # the reset starts this many words before the frame and may cover later frames
                if not 0 < e["lead"] <= stream.position:
                    raise ValueError(f"lead outside the stream: {e}")
                _insert_event(stream, stream.position - e["lead"], kind.replace("_", ""), e.get("words", 64))
            elif kind == "core_reset":
                stream.gap(16)
                stream.event("corereset", e.get("words", 64))
                stream.gap(e.get("words", 64) + e.get("resume_words", 64))
            elif kind == "ctrl_reset":
                # host actions only, the input link goes on unchanged
                for k in range(e.get("count", 1)):
                    stream.ctrl_resets.append((stream.position + k * e.get("every", CTRL_RESET_WORDS),
                                               e.get("probe_ns", 160) + k * e.get("probe_step_ns", 0)))
            elif kind == "tx_reset":
                stream.event("txreset", e.get("words", 64))
            elif kind == "write":
                data = e["data"] if isinstance(e["data"], list) else [e["data"]]
                if e["address"] >= TABLE_BASE:
                    raise ValueError(f"a write event cannot reach the table: {e}")
                stream.spi.append((stream.position + e.get("offset", 0), "write", e["address"], data))
            elif kind not in ("gap", "skip_symbols"):
                raise ValueError(f"unknown event {kind}")
        if cut is None:
            if frame == 0 and words and link.decode_input_header(words[0]):
                opened_at = stream.position
            for w in words:
                stream.word(w)
            if words:
                stream.idle()
            continue

        # cut the frame part-way and recover from idle words
        offset = cut.get("offset", 10)
        if not 1 <= offset < len(words):
            raise ValueError(f"offset outside the frame: {cut}")
        for w in words[:offset]:
            stream.word(w)
        kind = cut["kind"]
        if kind == "cut_frame":
            stream.idle()
        elif kind == "link_lost":
            stream.event("lost")
            for i in range(cut.get("words", 32)):
                garbage = int(rng.integers(0, 1 << 62)) << 22 | int(rng.integers(0, 1 << 22))
                if i == 0:
                    garbage &= (1 << 80) - 1
                stream.word(garbage)
            stream.gap(case["realign_words"])
        elif kind == "clock_stop":
            stream.event("clockstop", cut.get("ns", 2000))
            stream.gap(case["clock_return_words"] + case["realign_words"])
        else:
            stream.event("rxreset", cut.get("words", 64))
            stream.gap(cut.get("words", 64) + case["realign_words"])
    return opened_at
