from dataclasses import dataclass, field

import numpy as np

from . import crc, demap, fixedpoint, link, table, traffic

RECEIVING, RECEIVED, DROPPED = "receiving", "received", "dropped"
SYMBOL_IDS = link.SLOTS * link.SYMBOLS_PER_SLOT
LATENCY_WORDS = 3200
ALIGN_IDLE_WORDS = 16

RX_COUNTERS = ("RX_FRAMES_GOOD", "RX_HEADERS_BAD", "RX_FRAMES_BAD", "RX_FORMAT_ERRORS",
               "RX_LINK_LOSSES")
CORE_COUNTERS = ("SYMBOLS_IN", "SYMBOLS_DROPPED", "SYMBOLS_LOST", "SYMBOLS_MISSING",
                 "FRAMES_SKIPPED", "SLOT_OVERFLOWS", "TABLES_APPLIED")
TX_COUNTERS = ("SYMBOLS_OUT", "BLOCKS_OUT", "BLOCKS_LOST")
CTRL_COUNTERS = ("TABLES_REFUSED",)
COUNTER_ADDRESS = {name: 0x10 + i for i, name in enumerate(
    RX_COUNTERS + CORE_COUNTERS[:6] + TX_COUNTERS + CORE_COUNTERS[6:] + CTRL_COUNTERS)}


class AmbiguousCase(Exception):
    """The outcome would depend on timing that the words do not fix."""


class BadStream(Exception):
    """The stream holds something the generator never makes on a healthy link."""


def next_id(symbol_id):
    return (symbol_id + 1) % SYMBOL_IDS


@dataclass
class Symbol:
    symbol_id: int
    entries: tuple
    lost: bool
    opened_at: int
    closed_at: int = None
    cleared: bool = False
    state: dict = field(default_factory=dict)
    re: np.ndarray = None
    im: np.ndarray = None
    have: np.ndarray = None

    @property
    def slot(self):
        return self.symbol_id // link.SYMBOLS_PER_SLOT

    @property
    def symbol(self):
        return self.symbol_id % link.SYMBOLS_PER_SLOT


class Core:
    def __init__(self):
        self.symbols = []
        self.active = (None,) * table.ENTRIES
        self.pending = None
        self.pending_certain_at = None
        self.applied_at = None
        self.counters = dict.fromkeys(CORE_COUNTERS, 0)
        self.reset(None)

    def reset(self, position):
        for s in self.symbols:
            if s.closed_at is None:
                s.closed_at = position
                s.cleared = True
        self.open = None
        self.closed = None
        self.expected = None
        self.last_slot = None
        self.target = None
        self.frame = None
        self.counters = dict.fromkeys(CORE_COUNTERS, 0)

    # symbol open and close

    def _descriptor(self, symbol_id, position, lost):
        slot = symbol_id // link.SYMBOLS_PER_SLOT
        if self.last_slot is None or slot != self.last_slot:
            if self.pending_certain_at is not None and position < self.pending_certain_at:
                raise AmbiguousCase(f"slot {slot} starts at word {position} while a commit is checked")
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
                self.pending_certain_at = None
                self.applied_at = position
                self.counters["TABLES_APPLIED"] += 1
        self.last_slot = slot
        s = Symbol(symbol_id, self.active, lost, position)
        for a in table.allocations(self.active):
            s.state[a] = DROPPED if lost else RECEIVING
        if lost:
            s.closed_at = position
        else:
            s.re = np.zeros((link.LAYERS, link.SUBCARRIERS), dtype=np.int64)
            s.im = np.zeros_like(s.re)
            s.have = np.zeros((link.LAYERS, link.SUBCARRIERS), dtype=bool)
        self.symbols.append(s)
        return s

    def _open(self, symbol_id, position):
        if self.expected is not None and symbol_id != self.expected:
            lost = self._descriptor(self.expected, position, lost=True)
            self.counters["SYMBOLS_LOST"] += 1
            if lost.state:
                self.counters["SYMBOLS_DROPPED"] += 1
            self.counters["SYMBOLS_MISSING"] += (symbol_id - self.expected) % SYMBOL_IDS - 1
        self.open = self._descriptor(symbol_id, position, lost=False)
        self.counters["SYMBOLS_IN"] += 1
        self.expected = next_id(symbol_id)
        self.frame = (0, 0)

    def _close(self, position, drops):
        s = self.open
        dropped = False
        for a, state in s.state.items():
            if state == RECEIVING:
                s.state[a] = DROPPED
                dropped = True
        if dropped:
            self.counters["SYMBOLS_DROPPED"] += 1
        s.closed_at = position
        self.open = None
        self.closed = s.symbol_id if drops else None

    def close_with_drops(self, position):
        self.target = None
        if self.open is not None:
            self._close(position, drops=True)

    # receive entries

    def head(self, header, position):
        symbol_id = header.slot * link.SYMBOLS_PER_SLOT + header.symbol
        if self.open is not None:
            if symbol_id == self.open.symbol_id and (header.layer, header.first) == self.frame:
                self.target = self.open
                return
            self._close(position, drops=True)
        if header.layer == 0 and header.first == 0 and symbol_id != self.closed:
            self._open(symbol_id, position)
            self.target = self.open
        else:
            self.counters["FRAMES_SKIPPED"] += 1
            self.target = None

    def end(self, header, re, im, good, position):
        s = self.target
        self.target = None
        if s is None:
            return
        if not good:
            self._close(position, drops=True)
            return
        layer, first, count = header.layer, header.first, header.count
        s.re[layer, first:first + count] = re
        s.im[layer, first:first + count] = im
        s.have[layer, first:first + count] = True
        for a in s.state:
            if a.layer == layer and a.first < first + count and first < a.first + a.size:
                if s.have[layer, a.first:a.first + a.size].all():
                    s.state[a] = RECEIVED
        end = first + count
        if end < link.SUBCARRIERS:
            self.frame = (layer, end)
        elif layer < link.LAYERS - 1:
            self.frame = (layer + 1, 0)
        else:
            self._close(position, drops=False)


@dataclass
class Spi:
    shadow: tuple = (None,) * table.ENTRIES
    refused: int = 0


def _apply_spi(core, spi_state, item, position):
    start, kind, address, words = item
    if kind == "write" and address < table.TABLE_BASE:
        return
    busy = (core.pending is not None
            or (core.applied_at is not None and start < core.applied_at + traffic.APPLY_MARGIN))
    if kind == "write":
        if busy:
            raise AmbiguousCase(f"table write at word {start} while a commit may be pending")
        entries = list(spi_state.shadow)
        flat = [w for e in entries for w in table.entry_words(e)]
        offset = address - table.TABLE_BASE
        flat[offset:offset + len(words)] = words
        spi_state.shadow = tuple(table.decode_entry(e // table.ENTRIES_PER_LAYER, flat[2 * e],
                                                    flat[2 * e + 1]) for e in range(table.ENTRIES))
        return
    if busy:
        raise AmbiguousCase(f"commit at word {start} while a commit may be pending")
    if table.check(spi_state.shadow) is not None:
        spi_state.refused += 1
        return
    core.pending = spi_state.shadow
    core.pending_certain_at = (start + traffic.transaction_words(1) + traffic.RULE_CHECK_WORDS)


@dataclass
class Result:
    symbols: list
    frames: list
    counters: dict
    windows: list


def run(items, spi=(), realign_words=8000):
    """Expected output of an input stream: symbols in output order, frames and counters."""
    core = Core()
    spi_state = Spi()
    schedule = sorted(spi, key=lambda item: item[0])
    rx = dict.fromkeys(RX_COUNTERS, 0)
    rx_uncertain = set()
    tx_reset_at = None
    windows = []

    position = 0
    blind = True
    idle_run = 0
    reset_until = 0
    core_reset = None
    frame = None
    skip_to_idle = False

    def cut_frame():
        nonlocal frame
        if frame is not None:
            core.close_with_drops(position)
            frame = None

    def cut_short():
        nonlocal frame
        rx["RX_FORMAT_ERRORS"] += 1
        core.close_with_drops(position)
        frame = None

    def idle_words(count):
        nonlocal blind, idle_run, skip_to_idle
        if blind:
            idle_run += count
            blind = idle_run < realign_words
            return
        if frame is not None:
            cut_short()
        skip_to_idle = False

    for kind, value in items:
        while schedule and schedule[0][0] <= position:
            _apply_spi(core, spi_state, schedule.pop(0), position)

        if kind in ("word", "gap"):
            count = 1 if kind == "word" else value
            if position + count <= reset_until:
                position += count
                continue
            if position < reset_until:
                count -= reset_until - position
                position = reset_until
            is_idle = kind == "gap" or link.idle_index(value) is not None
            if is_idle:
                idle_words(count)
            elif blind:
                if idle_run >= ALIGN_IDLE_WORDS:
                    raise AmbiguousCase(f"word {position} arrives while the receiver may be aligning")
                idle_run = 0
            else:
                word = value
                wtype = link.word_type(word)
                if skip_to_idle and wtype in (link.DATA, link.CRC, link.HDR):
                    pass
                elif wtype == link.HDR:
                    if frame is not None:
                        cut_short()
                    header = link.decode_input_header(word)
                    if header is None:
                        rx["RX_HEADERS_BAD"] += 1
                        core.close_with_drops(position)
                        skip_to_idle = True
                    else:
                        # the receiver passes nothing to a core in reset, and a frame that
                        # starts in the reset is discarded whole
                        frame = {"header": header, "words": [word], "samples": [], "core": True}
                        if core_reset is not None:
                            start, release = core_reset
                            if release - ALIGN_IDLE_WORDS <= position < release + ALIGN_IDLE_WORDS:
                                raise AmbiguousCase(f"frame at word {position} too close to the release "
                                                    f"of a core reset")
                            if position < release:
                                frame["core"] = False
                                if header.layer == 0 and header.first == 0 and core.pending is not None \
                                        and position < start + ALIGN_IDLE_WORDS:
                                    raise AmbiguousCase(f"first frame at word {position} meets a core reset "
                                                        f"while a commit is pending")
                        if frame["core"]:
                            core.head(header, position)
                elif wtype == link.DATA and frame is not None \
                        and len(frame["words"]) <= frame["header"].count // 2:
                    frame["words"].append(word)
                    frame["samples"].append(link.decode_input_data(word))
                elif wtype == link.CRC and frame is not None \
                        and len(frame["words"]) == frame["header"].count // 2 + 1:
                    good = link.field(word, 79, 48) == crc.crc32(frame["words"])
                    rx["RX_FRAMES_GOOD" if good else "RX_FRAMES_BAD"] += 1
                    samples = np.array(frame["samples"], dtype=np.int64).reshape(-1, 4)
                    re = samples[:, [0, 2]].reshape(-1)
                    im = samples[:, [1, 3]].reshape(-1)
                    if frame["core"]:
                        core.end(frame["header"], re, im, good, position)
                    frame = None
                else:
                    raise BadStream(f"unexpected word {word:021x} at {position}")
            position += count
            continue

        if kind == "lost":
            cut_frame()
            core.close_with_drops(position)
            rx["RX_LINK_LOSSES"] += 1
            rx_uncertain.add("RX_FORMAT_ERRORS")
            blind, idle_run, skip_to_idle = True, 0, False
        elif kind in ("rxreset", "clockstop"):
            frame = None
            core.close_with_drops(position)
            rx = dict.fromkeys(RX_COUNTERS, 0)
            rx_uncertain = {"RX_LINK_LOSSES"} if kind == "clockstop" else set()
            blind, idle_run, skip_to_idle = True, 0, False
            reset_until = position + (value if kind == "rxreset" else 0)
        elif kind == "corereset":
            if core.applied_at is not None and position - core.applied_at < 2 * ALIGN_IDLE_WORDS:
                raise AmbiguousCase(f"core reset at word {position} meets the slot start at "
                                    f"{core.applied_at}")
            core.reset(position)
            # a frame in progress is discarded to its end
            if frame is not None:
                frame["core"] = False
            windows.append(("core", position, position + value))
            core_reset = (position, position + value)
        elif kind == "txreset":
            windows.append(("tx", position, position + value))
            tx_reset_at = position
        else:
            raise BadStream(f"unknown stream item {kind}")
    while schedule:
        _apply_spi(core, spi_state, schedule.pop(0), position)

    frames, tx = _output(core.symbols, windows, tx_reset_at)
    counters = {}
    for name in RX_COUNTERS:
        counters[name] = None if name in rx_uncertain else rx[name]
    if "RX_LINK_LOSSES" in rx_uncertain:
        counters["RX_LINK_LOSSES"] = (rx["RX_LINK_LOSSES"], rx["RX_LINK_LOSSES"] + 1)
    counters.update(core.counters)
    counters.update(tx)
    counters["TABLES_REFUSED"] = spi_state.refused
    return Result(core.symbols, frames, counters, windows)


# output link

def allocation_groups(x_re, x_im, n, modulation, scale):
    """LLR groups of one received allocation in output order."""
    y_re, y_im = fixedpoint.time_samples(x_re, x_im, n)
    return demap.demap(y_re, y_im, modulation, scale)


def allocation_llrs(s, a):
    if s.state[a] != RECEIVED:
        return np.zeros(a.size * demap.BITS_PER_SAMPLE[a.modulation], dtype=np.int64)
    x_re = s.re[a.layer, a.first:a.first + a.size]
    x_im = s.im[a.layer, a.first:a.first + a.size]
    y_re, y_im = fixedpoint.time_samples(x_re, x_im, a.size)
    return demap.llr_values(y_re, y_im, a.modulation, a.scale).reshape(-1)


def symbol_frames(s):
    """(user, header, words) of every block of a closed symbol, in user order."""
    out = []
    for user, allocations in table.users(s.entries).items():
        # only a symbol cleared by a core reset still has allocations receiving
        if any(s.state[a] == RECEIVING for a in allocations):
            continue
        layers = lost_layers = 0
        llrs = []
        for a in allocations:
            layers |= 1 << a.layer
            if s.state[a] == DROPPED:
                lost_layers |= 1 << a.layer
            llrs.append(allocation_llrs(s, a))
        llrs = np.concatenate(llrs)
        header = link.OutputHeader(slot=s.slot, symbol=s.symbol, user=user,
                                   modulation=allocations[0].modulation, lost=int(lost_layers != 0),
                                   layers=layers, lost_layers=lost_layers, llr_count=len(llrs))
        out.append((user, header, link.output_frame(header, llrs)))
    return out


def _output(symbols, windows, tx_reset_at):
    frames = []
    counts = {"definite": dict.fromkeys(TX_COUNTERS, 0), "optional": dict.fromkeys(TX_COUNTERS, 0)}
    deadline = None
    for s in symbols:
        if s.closed_at is None:
            continue
        close = s.closed_at + LATENCY_WORDS
        deadline = close if deadline is None else max(deadline, close)
        optional = s.cleared or any(start < deadline and s.opened_at < end
                                    for _, start, end in windows)
        blocks = symbol_frames(s)
        for user, header, words in blocks:
            frames.append({"slot": s.slot, "symbol": s.symbol, "user": user, "lost": header.lost,
                           "optional": optional, "words": words})
        # symbols that surely left before the last tx reset are not counted again
        if tx_reset_at is not None and not optional and s.opened_at < tx_reset_at:
            continue
        bucket = counts["optional" if optional else "definite"]
        bucket["SYMBOLS_OUT"] += 1
        bucket["BLOCKS_OUT"] += len(blocks)
        bucket["BLOCKS_LOST"] += sum(h.lost for _, h, _ in blocks)
    tx = {}
    for name in TX_COUNTERS:
        low = counts["definite"][name]
        high = low + counts["optional"][name]
        tx[name] = low if low == high else (low, high)
    return frames, tx
