import numpy as np
import pytest

from meagre_model import core, demap, table, traffic

from support import run_case

BASE = {"seed": 40, "symbols": 3, "traffic": "random"}


def case(**changes):
    description = dict(BASE)
    description.update(changes)
    return run_case(description)


def last_frame(a):
    return 10 * a.layer + (a.first + a.size - 1) // 128


def predicted_states(entries, bad_frame):
    return {a: core.RECEIVED if last_frame(a) < bad_frame else core.DROPPED
            for a in table.allocations(entries)}


def opened(result):
    return [s for s in result.symbols if not s.lost]


def test_clean_symbols():
    stream, sent, result = case()
    assert [s.symbol_id for s in result.symbols] == [x.symbol_id for x in sent]
    for s, x in zip(result.symbols, sent):
        assert s.entries == x.table
        assert set(s.state.values()) == {core.RECEIVED}
    c = result.counters
    assert (c["RX_FRAMES_GOOD"], c["SYMBOLS_IN"], c["SYMBOLS_DROPPED"], c["FRAMES_SKIPPED"]) == (120, 3, 0, 0)
    assert c["BLOCKS_OUT"] == len(result.frames) and c["BLOCKS_LOST"] == 0


@pytest.mark.parametrize("frame", [0, 14, 39])
def test_bad_crc_closes_with_drops(frame):
    _, sent, result = case(events=[{"kind": "data_bit", "symbol": 1, "frame": frame}])
    s = result.symbols[1]
    assert s.state == predicted_states(sent[1].table, frame)
    c = result.counters
    assert c["RX_FRAMES_BAD"] == 1 and c["RX_FRAMES_GOOD"] == 119
    assert c["FRAMES_SKIPPED"] == 39 - frame
    assert c["SYMBOLS_DROPPED"] == int(core.DROPPED in s.state.values())
    assert set(result.symbols[2].state.values()) == {core.RECEIVED}


@pytest.mark.parametrize("field", ["slot", "symbol", "layer", "first", "count"])
def test_bad_header_closes_with_drops(field):
    _, sent, result = case(events=[{"kind": "header_bit", "symbol": 1, "frame": 25, "field": field}])
    assert result.symbols[1].state == predicted_states(sent[1].table, 25)
    c = result.counters
    assert c["RX_HEADERS_BAD"] == 1 and c["FRAMES_SKIPPED"] == 14 and c["SYMBOLS_LOST"] == 0


def test_bad_first_header_makes_a_lost_symbol():
    _, sent, result = case(events=[{"kind": "header_bit", "symbol": 1, "frame": 0, "field": "layer"}])
    lost = result.symbols[1]
    assert lost.lost and lost.symbol_id == sent[1].symbol_id
    assert set(lost.state.values()) == {core.DROPPED}
    c = result.counters
    assert c["FRAMES_SKIPPED"] == 39 and c["SYMBOLS_LOST"] == 1 and c["SYMBOLS_MISSING"] == 0
    assert c["SYMBOLS_IN"] == 2 and c["SYMBOLS_DROPPED"] == 1
    lost_frames = [f for f in result.frames if f["symbol"] == lost.symbol]
    assert lost_frames and all(f["lost"] for f in lost_frames)


def test_dropped_frame_is_out_of_sequence():
    _, sent, result = case(events=[{"kind": "drop_frame", "symbol": 1, "frame": 22}])
    assert result.symbols[1].state == predicted_states(sent[1].table, 22)
    assert result.counters["FRAMES_SKIPPED"] == 17


def test_dropped_last_frame_closes_at_next_symbol():
    _, sent, result = case(events=[{"kind": "drop_frame", "symbol": 1, "frame": 39}])
    assert result.symbols[1].state == predicted_states(sent[1].table, 39)
    assert result.counters["FRAMES_SKIPPED"] == 0
    assert set(result.symbols[2].state.values()) == {core.RECEIVED}


def test_one_lost_symbol_per_gap():
    _, sent, result = case(symbols=6, events=[{"kind": "skip_symbols", "symbol": 1, "count": 3}])
    ids = [s.symbol_id for s in result.symbols]
    assert ids == [sent[i].symbol_id for i in (0, 1, 4, 5)]
    assert [s.lost for s in result.symbols] == [False, True, False, False]
    c = result.counters
    assert (c["SYMBOLS_LOST"], c["SYMBOLS_MISSING"], c["SYMBOLS_IN"]) == (1, 2, 3)


@pytest.mark.parametrize("kind", ["link_lost", "clock_stop", "rx_reset"])
def test_link_faults_close_and_resume(kind):
    _, sent, result = case(events=[{"kind": kind, "symbol": 1, "frame": 12, "offset": 20}])
    assert result.symbols[1].state == predicted_states(sent[1].table, 12)
    c = result.counters
    assert c["FRAMES_SKIPPED"] == 27
    assert set(result.symbols[2].state.values()) == {core.RECEIVED}
    if kind == "link_lost":
        assert c["RX_FRAMES_GOOD"] == 119 and c["RX_LINK_LOSSES"] == 1 and c["RX_FORMAT_ERRORS"] is None
    else:
        assert c["RX_FRAMES_GOOD"] == 27 + 40


def test_core_reset_clears_symbols_in_flight():
    _, sent, result = case(symbols=4, events=[{"kind": "core_reset", "symbol": 1, "frame": 12}])
    cleared = result.symbols[1]
    assert cleared.cleared and not any(f["symbol"] == cleared.symbol and not f["optional"]
                                       for f in result.frames)
    assert all(f["optional"] for f in result.frames if f["symbol"] <= cleared.symbol)
    assert not any(f["optional"] for f in result.frames if f["symbol"] > cleared.symbol)
    c = result.counters
    assert (c["SYMBOLS_IN"], c["FRAMES_SKIPPED"], c["SYMBOLS_LOST"]) == (2, 28, 0)
    assert isinstance(c["BLOCKS_OUT"], tuple)


def test_frames_in_core_reset_are_discarded():
    held = 27 + 2518 + 160
    _, sent, result = case(symbols=4, events=[
        {"kind": "gap", "symbol": 1, "frame": 0, "words": 439},
        {"kind": "core_reset", "symbol": 1, "frame": 0, "lead": 27, "words": held},
        {"kind": "gap", "symbol": 2, "frame": 0, "words": 478}])
    assert [s.symbol for s in result.symbols] == [0, 2, 3]
    assert not any(f["symbol"] == 1 for f in result.frames)
    c = result.counters
    assert c["RX_FRAMES_GOOD"] == 160
    assert (c["SYMBOLS_IN"], c["SYMBOLS_LOST"], c["SYMBOLS_MISSING"], c["FRAMES_SKIPPED"]) == (2, 0, 0, 0)


def test_core_reset_inside_a_frame_discards_it():
    _, sent, result = case(symbols=3, events=[
        {"kind": "core_reset", "symbol": 1, "frame": 5, "lead": 27, "words": 2370},
        {"kind": "gap", "symbol": 2, "frame": 0, "words": 478}])
    assert result.symbols[1].cleared
    assert all(f["optional"] for f in result.frames if f["symbol"] <= 1)
    assert result.counters["FRAMES_SKIPPED"] == 0 and result.counters["RX_FRAMES_GOOD"] == 120


def test_release_next_to_a_frame_is_ambiguous():
    with pytest.raises(core.AmbiguousCase):
        case(symbols=3, events=[{"kind": "core_reset", "symbol": 1, "frame": 0, "lead": 27, "words": 2700}])


def test_commit_kept_through_core_reset():
    _, sent, result = case(start_symbol=12, symbols=4, table_every_slot=True, events=[
        {"kind": "gap", "symbol": 2, "frame": 0, "words": 3600},
        {"kind": "core_reset", "symbol": 2, "frame": 0, "words": 240, "resume_words": 24}])
    assert [s.entries for s in result.symbols] == [x.table for x in sent]
    assert sent[1].table != sent[2].table
    assert result.counters["TABLES_APPLIED"] == 1


def test_given_allocations():
    _, sent, _ = case(symbols=1, traffic="given",
                      traffic_args={"allocations": [[0, 0, 0, 50, "16QAM"], [1, 1, 10, 20, "QPSK"]]})
    assert sorted((a.layer, a.user, a.first_rb, a.rbs, a.modulation) for a in table.allocations(sent[0].table)) \
        == [(0, 0, 0, 50, demap.QAM16), (1, 1, 10, 20, demap.QPSK)]


def test_table_applies_at_slot_start():
    _, sent, result = case(start_symbol=12, symbols=4, table_every_slot=True)
    assert sent[0].table == sent[1].table != sent[2].table == sent[3].table
    for s, x in zip(result.symbols, sent):
        assert s.entries == x.table
    assert result.counters["TABLES_APPLIED"] == 2


def _stream(**changes):
    description = dict(BASE)
    description.update(changes)
    return traffic.build_case(description)


def _first_header_position(items, index):
    position = 0
    seen = 0
    for kind, value in items:
        if kind == "word" and value >> 80 == 1:
            if seen == index:
                return position
            seen += 1
        position += value if kind == "gap" else int(kind == "word")
    raise AssertionError("header not found")


def test_commit_close_to_slot_start_is_ambiguous():
    stream, _, case_values = _stream(start_symbol=13, symbols=2)
    slot_start = _first_header_position(stream.items, 40)
    spi = list(stream.spi) + [(slot_start - 100, "commit", None, None)]
    with pytest.raises(core.AmbiguousCase):
        core.run(stream.items, spi, case_values["realign_words"])


def test_write_while_pending_is_ambiguous():
    stream, _, case_values = _stream()
    commit = max(p for p, kind, _, _ in stream.spi if kind == "commit")
    spi = list(stream.spi) + [(commit + 500, "write", table.TABLE_BASE, [0, 0])]
    with pytest.raises(core.AmbiguousCase):
        core.run(stream.items, spi, case_values["realign_words"])


def test_refused_table_keeps_active_one():
    stream, sent, case_values = _stream(symbols=2)
    late = _first_header_position(stream.items, 41) + 1000
    bad = table.entry_words(table.Allocation(0, 5, 99, 24, 2, 100))
    spi = list(stream.spi) + [(late, "write", table.TABLE_BASE, list(bad)),
                              (late + 2000, "commit", None, None)]
    result = core.run(stream.items, spi, case_values["realign_words"])
    assert result.counters["TABLES_REFUSED"] == 1
    assert table.check(table.build([table.Allocation(0, 5, 99, 24, 2, 100)])) == (0, 3)


def test_frame_during_alignment_is_ambiguous():
    stream, _, case_values = _stream()
    items = list(stream.items)
    at = next(i for i, (kind, value) in enumerate(items) if kind == "gap")
    items[at] = ("gap", 100)
    with pytest.raises(core.AmbiguousCase):
        core.run(items, stream.spi, case_values["realign_words"])


def test_frame_at_core_reset_is_ambiguous():
    stream, _, case_values = _stream()
    items = list(stream.items)
    at = next(i for i in range(len(items) - 1, 0, -1) if items[i][0] == "word" and items[i][1] >> 80 == 1)
    items.insert(at, ("corereset", 10))
    with pytest.raises(core.AmbiguousCase):
        core.run(items, stream.spi, case_values["realign_words"])


def test_dropped_allocation_gives_zero_llrs():
    _, sent, result = case(events=[{"kind": "data_bit", "symbol": 1, "frame": 5}])
    s = result.symbols[1]
    for a, state in s.state.items():
        llrs = core.allocation_llrs(s, a)
        assert (state == core.DROPPED) == (not np.any(llrs))


def test_allocation_groups_match_output_llrs():
    _, sent, result = case(symbols=1)
    s = result.symbols[0]
    for a in list(s.state)[:5]:
        groups = core.allocation_groups(s.re[a.layer, a.first:a.first + a.size],
                                        s.im[a.layer, a.first:a.first + a.size],
                                        a.size, a.modulation, a.scale)
        unpacked = [v for g in groups for v in demap.unpack_group(g, a.modulation)]
        assert unpacked == core.allocation_llrs(s, a).tolist()


def test_frame_cut_short_is_a_format_error():
    _, sent, result = case(events=[{"kind": "cut_frame", "symbol": 1, "frame": 33, "offset": 7}])
    assert result.symbols[1].state == predicted_states(sent[1].table, 33)
    c = result.counters
    assert (c["RX_FORMAT_ERRORS"], c["RX_FRAMES_BAD"], c["FRAMES_SKIPPED"]) == (1, 0, 6)


def test_counter_addresses():
    assert core.COUNTER_ADDRESS["RX_FRAMES_GOOD"] == 0x10
    assert core.COUNTER_ADDRESS["SLOT_OVERFLOWS"] == 0x1A
    assert core.COUNTER_ADDRESS["SYMBOLS_OUT"] == 0x1B
    assert core.COUNTER_ADDRESS["TABLES_APPLIED"] == 0x1E
    assert core.COUNTER_ADDRESS["TABLES_REFUSED"] == 0x1F
