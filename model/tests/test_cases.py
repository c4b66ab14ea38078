import functools
import math
import random

import numpy as np
import pytest

from meagre_model import core, crc, files, link, table

from support import block_llrs, case_files, load_case, run_case, split_by_allocation

PATHS = case_files()


@functools.lru_cache(maxsize=None)
def expanded(path):
    return run_case(load_case(path))


def test_cases_present():
    names = {p.stem for p in PATHS}
    for kind in ("random", "all12", "full1200", "gaps", "data_bit", "header_bit", "qpsk16"):
        assert f"short_{kind}" in names
    for kind in ("random", "all12", "full1200", "latency", "latency_cross", "table_change"):
        assert f"slot_{kind}" in names


@pytest.mark.parametrize("path", PATHS, ids=lambda p: p.stem)
def test_case_output(path):
    stream, sent, result = expanded(path)
    assert all(s.closed_at is not None for s in result.symbols)
    by_id = {x.symbol_id: x for x in sent}
    frames = iter(result.frames)
    for s in result.symbols:
        users = table.users(s.entries)
        blocks = [f for f in result.frames
                  if (f["slot"], f["symbol"]) == (s.slot, s.symbol)]
        if not s.cleared:
            assert [f["user"] for f in blocks] == sorted(users)
        for f in blocks:
            assert next(frames) is f
            words = f["words"]
            assert link.field(words[0], 15, 0) == crc.header_crc16(words[0])
            assert link.field(words[-1], 79, 48) == crc.crc32(words[:-1])
            header, llrs, padding = block_llrs(words)
            assert len(words) == 2 + math.ceil(header.llr_count / 13)
            assert not any(padding) and all(w & 3 == 0 for w in words[1:-1])
            assert header.modulation == users[f["user"]][0].modulation
            for a, values in split_by_allocation(s.entries, f["user"], llrs).items():
                dropped = s.state[a] == core.DROPPED
                assert bool(header.lost_layers >> a.layer & 1) == dropped
                if dropped:
                    assert not values.any()
                elif not s.lost:
                    assert s.entries == by_id[s.symbol_id].table
                    bits = by_id[s.symbol_id].bits[a]
                    assert np.array_equal((values < 0).astype(int), bits)
                    assert not (values == 0).any()
    c = result.counters
    if isinstance(c["BLOCKS_OUT"], int) and not result.windows:
        assert c["BLOCKS_OUT"] == len(result.frames)
        assert c["BLOCKS_LOST"] == sum(f["lost"] for f in result.frames)


def test_clean_cases_use_the_sent_tables():
    for path in PATHS:
        if "events" in load_case(path):
            continue
        _, sent, result = expanded(path)
        assert [s.entries for s in result.symbols] == [x.table for x in sent]


def test_named_traffic():
    _, sent, _ = expanded(next(p for p in PATHS if p.stem == "slot_latency"))
    layer3 = sorted((a.first_rb, a.rbs, a.user) for a in table.allocations(sent[0].table) if a.layer == 3)
    assert layer3 == [(0, 96, 9), (96, 4, 0)]
    for layer in range(3):
        assert sum(a.rbs for a in table.allocations(sent[0].table) if a.layer == layer) == 100
    _, sent, _ = expanded(next(p for p in PATHS if p.stem == "slot_latency_cross"))
    entries = table.allocations(sent[0].table)
    assert max((a.first_rb, a.user) for a in entries if a.layer == 2)[1] == 9
    assert min((a.first_rb, a.user) for a in entries if a.layer == 3)[1] == 0
    _, sent, _ = expanded(next(p for p in PATHS if p.stem == "slot_all12"))
    assert all(a.size == 12 for a in table.allocations(sent[0].table))
    assert len(table.allocations(sent[0].table)) == 96
    _, sent, _ = expanded(next(p for p in PATHS if p.stem == "slot_table_change"))
    tables = {x.table for x in sent}
    assert len(tables) == 3


def capture(frames, rng):
    words = [link.IDLE_WORDS[0]] * 3
    for frame in frames:
        words.append(frame[0])
        for word in frame[1:]:
            if rng.random() < 0.2:
                words.append(link.FILL << 80)
            words.append(word)
        words.extend([link.IDLE_WORDS[1]] * rng.randint(1, 3))
    return words


@pytest.mark.parametrize("name", ["short_data_bit", "short_core_reset"])
def test_files_round_trip_and_compare(tmp_path, name):
    path = next(p for p in PATHS if p.stem == name)
    stream, _, result = expanded(path)
    files.write_rx_words(tmp_path / "rx_words.txt", name, stream.items)
    files.write_spi(tmp_path / "spi.txt", name, stream.spi)
    files.write_expected(tmp_path / "expected.txt", name, result.frames)
    files.write_counters(tmp_path / "expected_counters.txt", name, result.counters)

    items = files.read_rx_words(tmp_path / "rx_words.txt")
    spi = files.read_spi(tmp_path / "spi.txt")
    again = core.run(items, spi)
    assert [f["words"] for f in again.frames] == [f["words"] for f in result.frames]
    assert files.read_counters(tmp_path / "expected_counters.txt") == result.counters

    expected = files.read_expected(tmp_path / "expected.txt")
    assert [w for _, w in expected] == [f["words"] for f in result.frames]
    rng = random.Random(1)
    every = [w for _, w in expected]
    definite = [w for optional, w in expected if not optional]
    assert files.check_output(expected, capture(every, rng)) == []

    broken = capture(every, rng)
    data_at = next(i for i, w in enumerate(broken) if link.word_type(w) == link.DATA)
    broken[data_at] ^= 1 << 40
    assert files.check_output(expected, broken)
    assert files.check_output(expected, capture(definite[:-1], rng))

    # optional frames may be missing or cut, which a reset allows and nothing else does
    cut_first = capture([every[0][:2]] + every[1:], rng)
    if len(definite) < len(every):
        assert files.check_output(expected, capture(definite, rng)) == []
        assert files.check_output(expected, cut_first) == []
    else:
        assert files.check_output(expected, cut_first)
        assert files.check_output(expected, capture(every[1:], rng))


def test_reader_rejects_bad_lines(tmp_path):
    path = tmp_path / "rx_words.txt"
    path.write_text("gap 10\n12345\n")
    with pytest.raises(ValueError):
        files.read_rx_words(path)
    counters = tmp_path / "expected_counters.txt"
    counters.write_text("RX_FRAMES_GOOD 1\n")
    with pytest.raises(ValueError):
        files.read_counters(counters)


def test_register_rules_round_trip(tmp_path):
    reads = [{"register": "STATUS", "mask": 1, "value": 0}, {"register": "EVENTS", "mask": 16, "value": 16}]
    path = tmp_path / "expected_registers.txt"
    files.write_registers(path, "x", reads)
    assert files.read_registers(path) == [(4, 1, 0, "STATUS"), (6, 16, 16, "EVENTS")]
    assert files.read_registers(tmp_path / "absent.txt") == []
    path.write_text(path.read_text().replace(" EVENTS", " STATUS"))
    with pytest.raises(ValueError):
        files.read_registers(path)
    path.write_text("0006 0000001x 00000010 EVENTS\n")
    with pytest.raises(ValueError):
        files.read_registers(path)
    with pytest.raises(ValueError):
        files.write_registers(path, "x", [{"register": "EVENTS", "mask": 16, "value": 32}])
