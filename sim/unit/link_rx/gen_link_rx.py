#!/usr/bin/env python3
import argparse
import os
import random

LANES = 12
IDLE_PATTERNS = (0b1110000, 0b1111000, 0b1100000, 0b1111100)
HDR, DATA, FILL, CHECK = 0x1, 0x2, 0x3, 0x4
HEAD_KIND, DATA_KIND, GOOD_KIND, BAD_KIND, HEADER_BAD_KIND, LOST_KIND = 0, 1, 2, 3, 4, 5
EXACT, GOOD_OP, RESET_OP, CLOSE_OP = 0, 1, 2, 3
POWER, KEPT, RESTART, MOVED, INTERRUPTED, FARTHEST, POLARITY, IN_MODE = 0, 1, 2, 3, 4, 5, 6, 7

UI_PS = 1786
TAP_PS = 25
EDGE_PS = 300
FULL_RUN = 3600
FAST_RUN = 500
FULL_NEED = 3000
FAST_NEED = 300
PERIOD_RUN = 160
KEPT_NEED = 150
RECENTER_LIMIT = 11429
NEVER = 1 << 30
# the receive FIFO closes or opens as the framer takes this many words after the line word
# at which the bench changes entry_open; a closure is listed a word late, so that an entry the
# framer takes at the edge may or may not have gone out, and the bench skips those that did not
OPEN_LATENCY = 2
CLOSE_MARGIN = 1
# a closure with this bit set in its line word comes three clocks into the stall that starts
# when the entry it numbers is taken
HELD = 1 << 31

# link test mode. the framer runs behind the line, and a load given with line word w
# cuts the link after the framer has taken the words before w - 3
MOVE_START = 1
MOVE_END = 271
FAILED_SCAN_WAIT = 3600
ENTRY_LATENCY = -3
PRBS_PERIOD_WORDS = 4681
PRBS_LANE_SPACING = 128
EXIT_NONE, EXIT_KEPT, EXIT_SCAN = 0, 1, 2
PROBE_CENTRE, PROBE_OFFSETS, PROBE_MOVING, PROBE_INVERTED, PROBE_UNLOCKED = 1, 2, 3, 4, 5


def crc_serial(bits, width, poly, init):
    register = init
    top_bit = 1 << (width - 1)
    full = (1 << width) - 1
    for bit in bits:
        feedback = bool(register & top_bit) ^ bit
        register = (register << 1) & full
        if feedback:
            register ^= poly
    return register


def bits_msb_first(value, width):
    return [(value >> i) & 1 for i in range(width - 1, -1, -1)]


def crc16_header(word):
    return crc_serial(bits_msb_first(word >> 16, 68), 16, 0x1021, 0xFFFF)


def crc32_frame(words):
    bits = []
    for word in words:
        bits += bits_msb_first(word, 84)
    return crc_serial(bits, 32, 0x04C11DB7, 0xFFFFFFFF) ^ 0xFFFFFFFF


def idle_word(index):
    word = 0
    for lane in range(LANES):
        word |= IDLE_PATTERNS[index] << (7 * lane)
    return word


def lane_chunk(word, lane):
    return (word >> (7 * lane)) & 0x7F


def header_word(slot, symbol, layer, first, count, break_crc=False):
    word = (HDR << 80 | (slot & 0xFF) << 72 | (symbol & 0xF) << 68 | (layer & 3) << 66
            | (first & 0x7FF) << 55 | (count & 0xFF) << 47)
    crc = crc16_header(word)
    if break_crc:
        crc ^= 0x0400
    return word | crc


def data_word(rng):
    return DATA << 80 | rng.getrandbits(64)


def check_word(words):
    return CHECK << 80 | crc32_frame(words) << 48


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.words = []
        self.index = 0
        self.frame_starts = []

    def idle(self, count=1):
        for _ in range(count):
            self.words.append(idle_word(self.index))
            self.index = (self.index + 1) % 4

    def frame(self, count=128, first=0, symbol=3, layer=1, slot=7, data_words=None,
              break_crc=False, check=True, fill_at=None):
        start = len(self.words)
        self.frame_starts.append(start)
        header = header_word(slot, symbol, layer, first, count)
        body = [data_word(self.rng) for _ in range(count // 2 if data_words is None else data_words)]
        covered = [header] + body
        self.words.append(header)
        for position, word in enumerate(body):
            if position == fill_at:
                self.words.append(FILL << 80)
            self.words.append(word)
        if check:
            crc_word = check_word(covered)
            if break_crc:
                crc_word ^= 1 << 60
            self.words.append(crc_word)
        return start

    def raw(self, word):
        self.words.append(word)


def prbs_bits():
    """One period of the PRBS-15 line bits b(i) = not c(i), c(i) = c(i-14) xor c(i-15), with
    the run of 15 zeros at its end."""
    c = [1] * 15
    while len(c) < 32767:
        c.append(c[-14] ^ c[-15])
    b = ''.join(str(1 - bit) for bit in c)
    start = (b + b).index('0' * 15)
    return [int(bit) for bit in (b + b)[start + 15:start + 15 + 32767]]


PRBS_BITS = prbs_bits()


def prbs_chunk(period_word):
    value = 0
    for bit in PRBS_BITS[7 * period_word:7 * period_word + 7]:
        value = value << 1 | bit
    return value


def prbs_word(k, source):
    """Word k of PRBS send mode, lane n carrying the pattern of lane source[n]."""
    word = 0
    for lane in range(LANES):
        word |= prbs_chunk((k + PRBS_LANE_SPACING * source[lane]) % PRBS_PERIOD_WORDS) << (7 * lane)
    return word


def agree_index(word):
    chunk = lane_chunk(word, 11)
    if chunk not in IDLE_PATTERNS:
        return None
    if any(lane_chunk(word, lane) != chunk for lane in range(LANES)):
        return None
    return IDLE_PATTERNS.index(chunk)


class Receiver:
    """Word-level reference of the framer and its loss rules."""

    def __init__(self, ts_low):
        self.ts_low = ts_low
        self.entries = []
        self.alignments = 0
        self.reset()

    def reset(self, need=FULL_NEED):
        self.aligned = False
        self.testing = False
        self.need = need
        self.run = 0
        self.last_index = 0
        self.state = 'outside'
        self.errors = []
        self.counters = dict(good=0, headers_bad=0, bad=0, format=0, losses=0, overflows=0)
        self.closed = False
        self.dropping = False

    def close(self):
        """The FIFO closes: nothing more is passed, and the frame in progress is dropped."""
        self.entries.append((CLOSE_OP, 0))
        self.closed = True
        self.dropping = self.state in ('body', 'tail')

    def open(self):
        self.closed = False

    def enter_test(self):
        """The mode cuts an aligned link as a loss would, without a count."""
        if self.aligned:
            if self.state in ('body', 'tail'):
                self.emit(EXACT, BAD_KIND)
            self.emit(EXACT, LOST_KIND)
        self.aligned = False
        self.testing = True
        self.state = 'outside'
        self.errors = []

    def leave_test(self, need):
        self.testing = False
        self.need = need
        self.run = 0

    def emit(self, op, kind, payload=0):
        # a frame dropped for a closed FIFO passes none of its entries, even once it opens
        if kind == HEAD_KIND:
            self.dropping = self.closed
        dropped = self.dropping and kind in (HEAD_KIND, DATA_KIND, GOOD_KIND, BAD_KIND)
        if kind in (GOOD_KIND, BAD_KIND, LOST_KIND):
            self.dropping = False
        if not self.closed and not dropped:
            self.entries.append((op, kind << 68 | payload))

    def word(self, position, word):
        if self.testing:
            return
        index = agree_index(word)
        if not self.aligned:
            if index is not None:
                self.run += 1
                self.last_index = index
                return
            if self.run < self.need:
                self.run = 0
                return
            self.aligned = True
            self.alignments += 1
            self.run = 0
        self.process(position, word, index)

    def process(self, position, word, index):
        kind = word >> 80
        is_idle = (kind >> 2) == 3
        is_invalid = not is_idle and (kind > 4 or kind == 0)
        idle_bad = is_idle and not (index is not None and index == (self.last_index + 1) % 4)
        if is_idle and index is not None:
            self.last_index = index
        format_error = is_invalid
        close = checked = data = opened = rejected = False
        state = self.state
        next_state = state
        if state == 'body':
            if kind == DATA:
                data = True
                if self.remaining == 1:
                    next_state = 'tail'
            elif kind in (HDR, CHECK) or is_idle:
                close = format_error = True
                next_state = 'skip' if kind == HDR else 'outside'
        elif state == 'tail':
            if kind == CHECK:
                close = checked = True
                next_state = 'outside'
            elif kind in (DATA, HDR) or is_idle:
                close = format_error = True
                next_state = 'outside' if is_idle else 'skip'
        elif state == 'skip':
            if is_idle:
                next_state = 'outside'
        else:
            if kind in (DATA, CHECK):
                format_error = True
            if kind == HDR:
                if self.header_good(word):
                    opened = True
                    next_state = 'body'
                else:
                    rejected = True
                    next_state = 'skip'

        burst = format_error and len(self.errors) == 3 and position - self.errors[0] < 64
        lose = is_invalid or idle_bad or burst
        if format_error:
            self.counters['format'] += 1
            self.errors = (self.errors + [position])[-3:]

        if lose:
            self.counters['losses'] += 1
            if state in ('body', 'tail'):
                self.emit(EXACT, BAD_KIND)
            self.emit(EXACT, LOST_KIND)
            self.aligned = False
            self.need = FAST_NEED
            self.run = 0
            self.state = 'outside'
            self.errors = []
            return

        if data:
            self.emit(EXACT, DATA_KIND, word & ((1 << 64) - 1))
            self.remaining -= 1
            self.stamp_valid = 0 if self.ts_low(position) else 1
            self.covered.append(word)
        if close:
            good = checked and crc32_frame(self.covered) == (word >> 48) & 0xFFFFFFFF
            if checked:
                self.counters['good' if good else 'bad'] += 1
            if good:
                self.emit(GOOD_OP, GOOD_KIND, self.stamp_valid << 32)
            else:
                self.emit(EXACT, BAD_KIND)
        if opened:
            self.emit(EXACT, HEAD_KIND, ((word >> 47) & ((1 << 33) - 1)) << 35)
            self.remaining = ((word >> 47) & 0xFF) // 2
            self.covered = [word]
        if rejected:
            self.counters['headers_bad'] += 1
            self.emit(EXACT, HEADER_BAD_KIND)
        self.state = next_state

    @staticmethod
    def header_good(word):
        symbol = (word >> 68) & 0xF
        first = (word >> 55) & 0x7FF
        count = (word >> 47) & 0xFF
        return (crc16_header(word) == word & 0xFFFF and symbol <= 13 and count % 2 == 0
                and 2 <= count <= 128 and first + count <= 1200)


def lane_view(words, slips):
    """Words as the aligned receiver sees them after each slip, until it loses alignment."""
    view = list(words)
    for lane, start in slips:
        for position in range(start, len(words)):
            previous = words[position - 1] if position > 0 else idle_word(3)
            chunk = (lane_chunk(previous, lane) & 1) << 6 | lane_chunk(words[position], lane) >> 1
            view[position] = (view[position] & ~(0x7F << (7 * lane))) | chunk << (7 * lane)
    return view


def moved(phases):
    return [phase + UI_PS // 2 for phase in phases]


def predicted_offsets(skews, phases):
    """Word offset of each lane once centred and aligned, or None where two windows come
    too close in width for the scan to pick one for certain."""
    offsets = []
    for skew, phase in zip(skews, phases):
        windows = []
        start = None
        for tap in range(129):
            clean = False
            if tap < 128:
                fraction = (phase - tap * TAP_PS) % UI_PS
                clean = EDGE_PS <= fraction < UI_PS - EDGE_PS
            if clean and start is None:
                start = tap
            if not clean and start is not None:
                windows.append((tap - start, -start))
                start = None
        windows.sort(reverse=True)
        if len(windows) > 1 and windows[0][0] - windows[1][0] < 3:
            return None
        width, start = windows[0][0], -windows[0][1]
        center = start + width // 2
        bit_shift = -((phase - center * TAP_PS) // UI_PS)
        offsets.append((skew + bit_shift + 6) // 7)
    return offsets


def late_mask(offsets):
    """Lanes a word early, whose words the deskew delays by one word."""
    return sum(1 << lane for lane, offset in enumerate(offsets) if offset < max(offsets))


def draw_lanes(rng):
    while True:
        skews = [rng.randrange(0, 6) for _ in range(LANES)]
        phases = [rng.randrange(0, UI_PS) for _ in range(LANES)]
        offsets = predicted_offsets(skews, phases)
        later = predicted_offsets(skews, moved(phases))
        if offsets and later and max(offsets) - min(offsets) == 1 and max(later) - min(later) <= 1:
            return skews, phases, offsets


def build_link_test(seed, plant_test):
    """Test mode entries, moves, exits and lane polarity on one stream."""
    rng = random.Random(seed + 100)
    skews, phases, offsets = draw_lanes(rng)
    polarity_lane = rng.randrange(LANES)
    swapped = list(range(LANES))
    swapped[5], swapped[6] = 6, 5

    stream = Stream(rng)
    resets = []
    settings = []
    probes = []
    exits = []

    def spacer():
        stream.idle(rng.randrange(1, 4))

    def load(position, check, lane_offsets, expect=EXIT_NONE, deadline=0):
        settings.append((position, check, list(lane_offsets), expect, deadline))

    def prbs(count, first=0):
        for k in range(first, first + count):
            stream.raw(prbs_word(k, swapped))

    # power-up scan and alignment, with the inverted lane put right by its polarity bit
    stream.idle(FULL_RUN)
    for count in (128, 48, 128):
        stream.frame(count=count)
        spacer()

    # entry mid-frame at zero offsets: the checkers lock and name the lanes (5 and 6 swapped)
    start = stream.frame()
    load(start + 30, 1, [0] * LANES)
    prbs_start = len(stream.words)
    prbs(2 * PRBS_PERIOD_WORDS + 600)
    probes.append((len(stream.words) - 20, PROBE_CENTRE))

    # a move out to offsets with both ends clamped, and a second load while it runs
    first = [rng.randrange(-40, 41) for _ in range(LANES)]
    first[0], first[1] = -128, 127
    second = [rng.randrange(-60, 61) for _ in range(LANES)]
    second[2], second[3], second[4] = -128, 127, 0
    position = len(stream.words)
    load(position, 1, first)
    load(position + 100, 1, second)
    probes.append((position + 60, PROBE_MOVING))
    prbs(1000, len(stream.words) - prbs_start)
    probes.append((len(stream.words) - 20, PROBE_OFFSETS))

    # a move that clears counted errors, then loads in the clock in which a fresh move starts,
    # in the clock in which a move ends and in the clock in which an owed move starts
    position = len(stream.words)
    load(position, 1, first)
    meet = position + 600
    load(meet, 1, [rng.randrange(-40, 41) for _ in range(LANES)])
    load(meet + MOVE_START, 1, second)
    meet += 800
    load(meet, 1, [rng.randrange(-40, 41) for _ in range(LANES)])
    load(meet + MOVE_END, 1, first)
    meet += 800
    load(meet, 1, [rng.randrange(-40, 41) for _ in range(LANES)])
    load(meet + 100, 1, [rng.randrange(-40, 41) for _ in range(LANES)])
    load(meet + MOVE_END + MOVE_START, 1, second)
    prbs(meet + 1200 - position, position - prbs_start)

    # an rx reset in the mode starts a scan, which the settings sent again after the reset
    # abandon, moving the lanes as at entry
    position = len(stream.words)
    resets.append((position + 10, 6, IN_MODE))
    load(position + 10 + 6 + 60, 1, second)
    prbs(700, position - prbs_start)

    # exit with the eyes kept: offsets in the settings word are ignored, and the far end sends
    # IDLE words again
    position = len(stream.words)
    prbs(20, position - prbs_start)
    stream.idle(800)
    load(position, 0, [rng.randrange(-128, 128) for _ in range(LANES)], EXIT_KEPT,
         position + 20 + 800 - 1)
    exits.append((position, KEPT_NEED))
    stream.frame()
    spacer()

    # settings with the check bit clear outside the mode are only stored, here in the
    # middle of a frame
    start = stream.frame()
    load(start + 20, 0, [rng.randrange(-128, 128) for _ in range(LANES)])
    spacer()
    for _ in range(2):
        stream.frame()
        spacer()

    # a power reset in the middle of a frame, entry during the scan that follows (centres of
    # 64 and clamping at both ends), exit to a new scan
    start = stream.frame()
    resets.append((start + 30, 6, POWER))
    spacer()
    stream.frame()
    stream.idle(FULL_RUN)
    load(start + 30 + 6 + 100, 0, [0] * LANES)
    entry = start + 30 + 6 + 1200
    load(entry, 1, [-100, 100] + [rng.randrange(-60, 61) for _ in range(LANES - 2)])
    position = entry + 600
    stream.idle(FULL_RUN)
    load(position, 0, [0] * LANES, EXIT_SCAN, len(stream.words) - 1)
    exits.append((position, FULL_NEED))
    for count in (128, 2, 64, 128):
        stream.frame(count=count)
        spacer()

    # an rx reset in the mode with the settings sent again only after a scan on the pattern
    # has failed on every lane, so the exit must scan although the scan before it passed
    start = stream.frame()
    load(start + 30, 1, [0] * LANES)
    prbs(600)
    position = len(stream.words)
    resets.append((position, 6, IN_MODE))
    load(position + 6 + FAILED_SCAN_WAIT, 1, [0] * LANES)
    prbs(FAILED_SCAN_WAIT + 800, 600)
    position = len(stream.words)
    stream.idle(FULL_RUN)
    load(position, 0, [0] * LANES, EXIT_SCAN, len(stream.words) - 1)
    exits.append((position, FULL_NEED))
    for count in (128, 48):
        stream.frame(count=count)
        spacer()

    # the polarity bit cleared during an rx reset: that lane never finds its word boundary
    # and sees the pattern inverted
    start = stream.frame()
    resets.append((start + 30, 6, POLARITY))
    load(start + 30 + 6 + 60, 0, [0] * LANES)
    spacer()
    stream.idle(700)
    probes.append((len(stream.words) - 20, PROBE_UNLOCKED))
    position = len(stream.words)
    load(position, 1, [0] * LANES)
    prbs(700)
    probes.append((len(stream.words) - 20, PROBE_INVERTED))
    stream.idle(100)

    # every load asks for a move except one with the check bit clear outside the mode, and
    # an rx reset leaves the mode
    settings.sort()
    events = sorted([(position, 'load', check) for position, check, _, _, _ in settings] +
                    [(position, 'reset', 0) for position, _, _ in resets])
    moves = 0
    testing = False
    for _, event, check in events:
        if event == 'load' and (check or testing):
            moves += 1
        testing = bool(check)

    words = stream.words
    receiver = Receiver(lambda position: False)
    before_reset = []
    needs = {POWER: FULL_NEED, POLARITY: NEVER, IN_MODE: FULL_NEED}
    entries_at = {position + ENTRY_LATENCY: check for position, check, _, _, _ in settings}
    exits_at = {position + ENTRY_LATENCY: need for position, need in exits}
    for position, word in enumerate(words):
        for reset_word, cycles, kind in resets:
            if position == reset_word + 2:
                receiver.entries.append((RESET_OP, 0))
                before_reset.append(dict(receiver.counters))
            if reset_word + 2 <= position < reset_word + 2 + cycles:
                receiver.reset(needs[kind])
        if entries_at.get(position) == 1 and not receiver.testing:
            receiver.enter_test()
        if position in exits_at:
            receiver.leave_test(exits_at[position])
        receiver.word(position, word)

    entries = receiver.entries
    if plant_test:
        lost = [i for i, (op, entry) in enumerate(entries) if entry >> 68 == LOST_KIND]
        del entries[lost[0]]

    return dict(words=words, entries=entries, skews=skews, phases=phases, offsets=offsets,
                slips=[(0, 1 << 28), (0, 1 << 28)], ts_low=(1 << 30, 1 << 30), stall_at=1 << 30,
                closures=[(NEVER, NEVER)], resets=resets, counters=receiver.counters,
                before_reset=before_reset,
                slip_step=2, alignments=receiver.alignments, seed=seed, plant_eyes=False,
                settings=settings, probes=probes, polarity_lane=polarity_lane,
                late=late_mask(offsets), swapped=swapped, moves=moves)


def build(seed, slip_step, plant, plant_eyes):
    rng = random.Random(seed)
    skews, phases, offsets = draw_lanes(rng)

    stream = Stream(rng)
    marks = {}
    stream.idle(FULL_RUN)

    def spacer():
        stream.idle(rng.randrange(1, 4))

    for count in (128, 128, 48, 2, 128, 64):
        stream.frame(count=count, first=rng.randrange(0, 1200 - count + 1) & ~1)
        spacer()
    stream.frame(count=16, fill_at=3)
    spacer()

    # bad headers, each with the body its frame would have had
    for fields in (dict(break_crc=True), dict(symbol=14), dict(count=7), dict(count=0),
                   dict(count=130), dict(first=1100, count=128)):
        count = fields.get('count', 8)
        header = header_word(7, fields.get('symbol', 2), 0, fields.get('first', 0), count,
                             fields.get('break_crc', False))
        stream.raw(header)
        for _ in range(4):
            stream.raw(data_word(rng))
        stream.raw(check_word([header]))
        spacer()
        stream.frame()
        spacer()

    # frames that end wrongly, a full frame apart so that no four errors come close
    stream.frame(break_crc=True)
    spacer()
    stream.frame(count=40, data_words=10, check=False)
    spacer()
    stream.frame()
    spacer()
    stream.frame(count=40, data_words=10, check=False)
    stream.frame(count=8)
    spacer()
    stream.frame()
    spacer()
    header = header_word(7, 5, 2, 0, 4)
    extra = [data_word(rng) for _ in range(3)]
    for word in [header] + extra + [check_word([header] + extra)]:
        stream.raw(word)
    spacer()
    stream.frame()
    spacer()
    header = header_word(7, 5, 2, 0, 8)
    short = [data_word(rng) for _ in range(2)]
    for word in [header] + short + [check_word([header] + short)]:
        stream.raw(word)
    spacer()
    stream.frame()
    spacer()
    stream.raw(DATA << 80 | 5)
    spacer()
    stream.frame()
    spacer()
    stream.raw(CHECK << 80)
    spacer()
    stream.frame()
    spacer()

    # four format errors 64 words apart from first to last, then 63, which is a loss
    for span in (64, 63):
        for gap in (20, 20, span - 43):
            stream.raw(DATA << 80 | 9)
            stream.idle(gap)
        stream.raw(DATA << 80 | 9)
        spacer()
        stream.frame()
        spacer()

    # losses, each followed by a run of IDLE words for the realignment
    stream.frame()
    spacer()
    stream.idle(FAST_RUN)
    stream.frame()
    spacer()
    stream.raw(0x5 << 80)
    stream.idle(1)
    stream.frame()
    spacer()
    stream.idle(FAST_RUN)
    stream.frame()
    spacer()
    stream.index = (stream.index + 1) % 4
    stream.idle(1)
    stream.frame()
    spacer()
    stream.idle(FAST_RUN)
    stream.frame()
    stream.raw(idle_word(stream.index) ^ (1 << 30))
    stream.index = (stream.index + 1) % 4
    stream.frame()
    spacer()
    stream.idle(FAST_RUN)
    start = stream.frame()
    stream.words[start + 20] = 0x9 << 80
    spacer()
    stream.frame()
    spacer()
    stream.idle(FAST_RUN)

    # a lane slips by one bit in the middle of a frame, twice
    slips = []
    for lane in (4, 11):
        stream.frame()
        spacer()
        start = stream.frame()
        slips.append((lane, start + 30))
        spacer()
        for _ in range(3):
            stream.frame()
            spacer()
        stream.idle(FAST_RUN)

    # timestamps flagged invalid over two frames
    start = stream.frame()
    ts_low = (start + 10, None)
    spacer()
    stream.frame()
    spacer()
    start = stream.frame()
    ts_low = (ts_low[0], start + 10)
    spacer()

    # the FIFO closes for a core reset with the GOOD entry of a frame held, stays closed
    # across a whole frame and opens in the middle of a frame; it closes in the middle of a
    # frame and opens between frames; and it closes with a DATA entry held and the BAD and
    # LOST entries of the overflow that follows owed
    closures = []
    stream.frame()
    spacer()
    marks['hold_end'] = stream.frame(count=16) + 8
    stream.idle(20)
    fall = len(stream.words) - 12
    stream.frame()
    spacer()
    start = stream.frame()
    closures.append(('hold_end', fall, start + 30))
    spacer()
    stream.frame()
    spacer()
    start = stream.frame()
    stream.idle(20)
    closures.append((start + 30, start + 30, len(stream.words) - 10))
    stream.frame()
    spacer()
    marks['hold_data'] = stream.frame() + 10
    stream.idle(20)
    closures.append(('hold_data', marks['hold_data'] + 6, len(stream.words) - 10))
    stream.frame()
    spacer()
    stream.frame()
    spacer()

    # the FIFO stays full for a few clocks inside a frame
    stream.frame()
    spacer()
    marks['stall_frame'] = stream.frame()
    spacer()
    stream.frame()
    spacer()

    # power reset in the middle of a frame, and an rx reset while the lanes are positioned
    resets = []
    stream.frame()
    spacer()
    start = stream.frame()
    resets.append((start + 30, 6, INTERRUPTED))
    spacer()
    stream.frame()
    spacer()
    stream.idle(6400)
    for count in (128, 48, 128):
        stream.frame(count=count)
        spacer()

    # traffic in symbol periods shortened to five frames, each period with one run of 160
    # IDLE words as the transmitter rules guarantee
    def period(frames=5):
        starts = []
        for _ in range(frames):
            starts.append(stream.frame())
            spacer()
        run = len(stream.words)
        stream.idle(PERIOD_RUN)
        return starts, run

    period()
    period()

    # rx resets with the eyes kept: soft reset, gearing restarts mid-frame, a reset that
    # spans a whole IDLE run, one released three words before a run and one between frames
    starts, _ = period()
    resets.append((starts[1] + 30, 6, KEPT))
    period()
    period()
    starts, _ = period()
    resets.append((starts[2] + 30, 6, RESTART))
    period()
    period()
    starts, run = period()
    resets.append((starts[3] + 10, run + PERIOD_RUN + 40 - starts[3] - 10, RESTART))
    period()
    period()
    starts, run = period()
    resets.append((run - 40, 37, RESTART))
    period()
    period()
    stream.frame()
    spacer()
    stream.frame()
    stream.idle(12)
    resets.append((len(stream.words) - 2, 2, RESTART))
    period()
    period()
    period()

    # the HDR of a frame is the first word after an rx reset: the frame and the rest of
    # the period are skipped without an entry, and the link realigns on the next run
    stream.frame()
    spacer()
    start = stream.frame()
    resets.append((start - 2 - 6, 6, KEPT))
    spacer()
    period()
    period()

    # released 4 to 19 words before a run, so that the run starts at each phase of the
    # 16-clock hunting cycle, with every lane on its boundary and six slips from it
    for kind in (KEPT, FARTHEST):
        for distance in range(4, 20):
            stream.frame()
            stream.idle(10)
            start = stream.frame(count=2 * (distance + 6))
            resets.append((start + 2, 6, kind))
            stream.idle(PERIOD_RUN)
        period()

    # the eye moves by half a bit during a reset, so the kept settings fail and the receiver
    # falls back to a scan, which the long run after the failing periods lets it finish
    starts, _ = period()
    release = starts[1] + 30 + 6
    resets.append((starts[1] + 30, 6, MOVED))
    while len(stream.words) < release + RECENTER_LIMIT - 800:
        period()
    stream.idle(4400)
    period()
    period()
    for count in (128, 48, 128):
        stream.frame(count=count)
        spacer()
    stream.idle(300)

    words = stream.words
    view = lane_view(words, slips)
    receiver = Receiver(lambda position: ts_low[0] <= position + 6 <= ts_low[1])
    stall_at = None
    held = {}
    closing = {fall + OPEN_LATENCY + CLOSE_MARGIN: True for _, fall, _ in closures}
    closing.update({rise + OPEN_LATENCY: False for _, _, rise in closures})
    slip_index = 0
    corrupted = False
    before_reset = []
    needs = {POWER: FULL_NEED, INTERRUPTED: FULL_NEED, KEPT: KEPT_NEED, RESTART: KEPT_NEED,
             MOVED: FULL_NEED, FARTHEST: KEPT_NEED}
    for position, word in enumerate(words):
        for reset_word, cycles, kind in resets:
            if position == reset_word + 2:
                receiver.entries.append((RESET_OP, 0))
                before_reset.append(dict(receiver.counters))
            if reset_word + 2 <= position < reset_word + 2 + cycles:
                receiver.reset(needs[kind])
        if slip_index < len(slips) and position == slips[slip_index][1]:
            corrupted = True
        if position in closing:
            if closing[position]:
                receiver.close()
            else:
                receiver.open()
        losses = receiver.counters['losses']
        receiver.word(position, view[position] if corrupted else word)
        # the stall of a held closure starts as the framer's entry of this word is taken
        for name in ('hold_end', 'hold_data'):
            if position == marks[name]:
                held[name] = len(receiver.entries) - 1
        # the DATA entry after the held one finds the FIFO full, so the frame is dropped and
        # its BAD and LOST owed, until the FIFO closes
        if position == marks['hold_data'] + 2:
            receiver.counters['overflows'] += 1
            receiver.dropping = True
        if corrupted and receiver.counters['losses'] != losses:
            corrupted = False
            slip_index += 1
            view = lane_view(words, slips[slip_index:])
        if position == marks['stall_frame'] + 10:
            stall_at = len(receiver.entries) - 1
            receiver.counters['overflows'] += 1
    assert slip_index == len(slips), 'a slip went unnoticed'
    # every run of 160 words realigns after a kept reset, and only those after one
    assert KEPT_NEED <= PERIOD_RUN < FAST_NEED

    # the stall: the entry after it still goes out, the rest of the frame is replaced
    entries = receiver.entries
    frame_end = next(i for i in range(stall_at, len(entries)) if entries[i][1] >> 68 in (GOOD_KIND, BAD_KIND))
    entries[stall_at + 2:frame_end + 1] = [(EXACT, BAD_KIND << 68), (EXACT, LOST_KIND << 68)]

    if plant:
        data_positions = [i for i, (op, entry) in enumerate(entries) if entry >> 68 == DATA_KIND]
        op, entry = entries[data_positions[len(data_positions) // 2]]
        entries[data_positions[len(data_positions) // 2]] = (op, entry ^ (1 << 17))

    return dict(words=words, entries=entries, skews=skews, phases=phases, offsets=offsets,
                slips=slips, ts_low=ts_low, stall_at=stall_at,
                closures=[(HELD | held[line] if line in held else line, rise) for line, _, rise in closures],
                resets=resets,
                counters=receiver.counters, before_reset=before_reset, slip_step=slip_step,
                alignments=receiver.alignments, seed=seed, plant_eyes=plant_eyes,
                settings=[], probes=[], polarity_lane=None, late=late_mask(offsets),
                swapped=list(range(LANES)), moves=0)


def counter_bits(counters):
    value = 0
    for name in ('good', 'headers_bad', 'bad', 'format', 'losses', 'overflows'):
        value = value << 32 | counters[name]
    return value


def write_link(out, case):
    with open(os.path.join(out, 'words.hex'), 'w') as handle:
        for word in case['words']:
            handle.write('%021x\n' % word)
    with open(os.path.join(out, 'expected.hex'), 'w') as handle:
        for op, entry in case['entries']:
            handle.write('%019x\n' % (op << 72 | entry))
    with open(os.path.join(out, 'resets.hex'), 'w') as handle:
        for (word, cycles, kind), counters in zip(case['resets'], case['before_reset']):
            handle.write('%08x%04x%02x%048x\n' % (word, cycles, kind, counter_bits(counters)))
    with open(os.path.join(out, 'closures.hex'), 'w') as handle:
        for fall, rise in case['closures']:
            handle.write('%08x%08x\n' % (fall, rise))
    with open(os.path.join(out, 'settings.hex'), 'w') as handle:
        for position, check, lane_offsets, expect, deadline in case['settings']:
            packed = 0
            for lane in reversed(range(LANES)):
                packed = packed << 8 | (lane_offsets[lane] & 0xFF)
            handle.write('%08x%01x%01x%08x%024x\n' % (position, check, expect, deadline, packed))
    with open(os.path.join(out, 'probes.hex'), 'w') as handle:
        for position, kind in case['probes']:
            handle.write('%08x%02x\n' % (position, kind))
    lines = [
        '// generated by sim/unit/link_rx/gen_link_rx.py, seed %d' % case['seed'],
        'localparam NUM_WORDS = %d;' % len(case['words']),
        'localparam NUM_EXPECTED = %d;' % len(case['entries']),
        'localparam SLIP_STEP = %d;' % case['slip_step'],
        'localparam SLIP0_LANE = %d;' % case['slips'][0][0],
        'localparam SLIP0_WORD = %d;' % case['slips'][0][1],
        'localparam SLIP1_LANE = %d;' % case['slips'][1][0],
        'localparam SLIP1_WORD = %d;' % case['slips'][1][1],
        'localparam TS_LOW_FROM = %d;' % case['ts_low'][0],
        'localparam TS_LOW_TO = %d;' % case['ts_low'][1],
        'localparam STALL_AT = %d;' % case['stall_at'],
        'localparam NUM_CLOSURES = %d;' % len(case['closures']),
        'localparam EXPECT_CLOSURES = %d;' % sum(rise != NEVER for _, rise in case['closures']),
        'localparam NUM_RESETS = %d;' % len(case['resets']),
        'localparam RECENTER_LIMIT = %d;' % RECENTER_LIMIT,
        'localparam PERIOD_RUN = %d;' % PERIOD_RUN,
        'localparam EXPECT_ALIGNMENTS = %d;' % case['alignments'],
        'localparam [191:0] EXPECT_COUNTERS = 192\'h%048x;' % counter_bits(case['counters']),
        'localparam NUM_SETTINGS = %d;' % len(case['settings']),
        'localparam NUM_PROBES = %d;' % len(case['probes']),
        'localparam NUM_MOVES = %d;' % case['moves'],
        'localparam [11:0] LATE_MASK = 12\'h%03x;' % case['late'],
        'localparam [11:0] LINE_INVERT = 12\'h%03x;' % (
            0 if case['polarity_lane'] is None else 1 << case['polarity_lane']),
        'localparam [47:0] LANE_SOURCE = 48\'h%012x;' % sum(
            source << (4 * lane) for lane, source in enumerate(case['swapped'])),
        'localparam MOVE_START = %d;' % MOVE_START,
        'localparam MOVE_END = %d;' % MOVE_END,
    ]
    if case['settings']:
        lines.append('`define LINK_TEST')
    if case['plant_eyes']:
        lines.append('`define PLANT_EYES_RESET')
    for lane in range(LANES):
        lines.append('localparam integer SKEW%d = %d;' % (lane, case['skews'][lane]))
        lines.append('localparam integer PHASE%d = %d;' % (lane, case['phases'][lane]))
    with open(os.path.join(out, 'params.vh'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_crc(out, seed, count):
    rng = random.Random(seed)
    with open(os.path.join(out, 'crc_vectors.hex'), 'w') as handle:
        for _ in range(count):
            word = rng.getrandbits(84)
            state = rng.getrandbits(32)
            crc16 = crc_serial(bits_msb_first(word >> 16, 68), 16, 0x1021, 0xFFFF)
            crc32 = crc_serial(bits_msb_first(word, 84), 32, 0x04C11DB7, state)
            handle.write('%021x%08x%04x%08x\n' % (word, state, crc16, crc32))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--slip-step', type=int, default=2)
    parser.add_argument('--plant', action='store_true', help='corrupt one expected entry')
    parser.add_argument('--plant-eyes', action='store_true',
                        help='give the receiver a power reset with every rx reset')
    parser.add_argument('--crc-vectors', type=int, default=2000)
    parser.add_argument('--link-test', action='store_true',
                        help='test mode entries, moves and exits, and lane polarity')
    parser.add_argument('--plant-test', action='store_true',
                        help='leave out the LOST entry of the first test mode entry')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.link_test:
        case = build_link_test(args.seed, args.plant_test)
    else:
        case = build(args.seed, args.slip_step, args.plant, args.plant_eyes)
    write_link(args.out, case)
    write_crc(args.out, args.seed, args.crc_vectors)
    print('gen_link_rx: %d words, %d entries, lane offsets %s' %
          (len(case['words']), len(case['entries']), case['offsets']))


if __name__ == '__main__':
    main()
