# A long tx reset in traffic (design review row 51)

Driven at the pins of `meagre_top` on cf19750, a tx soft reset held over several symbol
periods of full 64QAM traffic dropped symbols that could have left in time, and a reset
longer than about four symbol periods skipped symbols whole. Since 6289d88 the readout
waited in S_START while the synchronized tx reset level was high, so every symbol whose
window closed in the reset stayed in the core. After the release each was stale, was
written in full through `core_pack` and was discarded by the framer at one entry per tx
clock, 28.3 us for a full 64QAM symbol. Three such symbols outlasted the 76.8 us IDLE run,
the late rule then charged that time to the symbols behind them, and each late drop added
another 28.3 us. With four descriptors waiting, the next symbols found none free.

The mend is in b7f1022. The readout decides stale when it takes a descriptor and passes a
stale symbol over, during the reset too, with no command and no transpose request, waiting
only until each received allocation is written. It counts the symbols passed and writes
the count as one stale SYMBOL_START with bit 34 set, followed by a SYMBOL_END, once the
synchronized tx reset level is low. The framer adds the count to SYMBOLS_LATE (to
TX_SYMBOLS_DISCARDED in PRBS send mode). A lost symbol made in the reset or under the
start hold is stale as well, since its zero blocks would take the link after the run,
ahead of the symbol that revealed the gap. A symbol dropped by the late rule itself is
still read, at the rate at which it would have been sent; the transmitter section shows
why it cannot delay the symbols behind it.

## Top-level cases, before and after

Verilator 5.046, seed 1, +150 ppm.

| Case | cf19750 | b7f1022 |
|---|---|---|
| `short_tx_reset_long` (7,500 words, 2.8 periods) | 9 failed: 0/7 and 0/8 missing though their HDR could leave before the limit, SYMBOLS_LATE 6 against 4 to 5, SYMBOLS_MISSING 1, FRAMES_SKIPPED 40, 13,385 IDLE words before the next HDR | 50 passed, SYMBOLS_LATE 5, four symbols after the run sent (worst 29.0 us), 6,785 IDLE words before the first HDR |
| `short_tx_reset_longer` (13,000 words, 4.9 periods) | 9 failed: 0/9 to 0/11 missing, SYMBOLS_MISSING 3, FRAMES_SKIPPED 120, SYMBOLS_IN 10 against 13 | 50 passed, SYMBOLS_LATE 7, four symbols after the run sent (22.1 to 22.7 us) |

Against the loopback fixture both pass (50 checks each), with no change to the fixture or
the checker. On the working tree of b7f1022 `run_ci.sh` passed all 42 short cases.

## Unit tests

- `run_core.sh` on b7f1022 with the bench of 3a1b07e: pass in 548 s, every take judged by
  the stale table, 20 doctored logs and the pass and count mutants caught. Its first run
  found that the count could be written in the clock in which the synchronized tx reset
  level rose (`tx_pulse_count_rise`: "count of symbols passed written while the
  synchronized tx reset level is high"); S_NOTICE now waits for the level to be low, and
  the run passes.
- `run_link_tx.sh`: pass in 8 min 17 s, with count entries of 1 to near 2^32 in the late,
  traffic and PRBS streams and eleven planted framer faults caught.

## Out of context

`core_control`, target 120 MHz, `--placer static`, one thread:

| Version | G7 seed 1 | G7 seed 2 | G7 seed 3 | G8 seed 1 | G8 seed 2 |
|---|---|---|---|---|---|
| 6289d88 (before) | 127.45 | not run | not run | 152.14 | not run |
| first version, stale decided from the descriptor registers | 112.94 | not run | not run | 137.42 | 148.83 |
| registered stale bits, settle wait | 125.23 | 120.19 | not run | 150.94 | 154.39 |
| window taken from its register in S_START (b7f1022) | 125.39 | 123.12 | 125.17 | 151.75 | 146.22 |

The first version ran from the readout's descriptor select through the close generation
compare into the enables of the users register (8.85 ns on grade 7, 7.15 ns of it
routing). The per-descriptor stale bits are now registered, and a take waits a clock after
a close or a tx reset rise, so the decision is exact. `link_tx` (107 MHz target) reached
108.62 MHz on grade 7 seed 1 and 116.24 and 114.59 on grade 8 seeds 1 and 2, against
109.84 and 111.89 (grade 7) before.

Before the release run, the four grade-7 seeds of the whole device on b7f1022's RTL met
every clock (core_clk 104.9, 101.5, 104.8 and 94.8 MHz), and `run_full.sh` passed all ten
full-slot cases.

## Not checked

The new top-level cases ran in Verilator only, with seed 1 at +150 ppm (the first version
of the mend also with seed 2 at -150 ppm and seed 3 at +1,000 ppm). The argument that a
late drop never delays the symbols behind it rests on the latency budget. The two cases
above each drop one symbol by the late rule and send the next within 40 us; no case drops
two symbols in a row by the late rule at full load.
