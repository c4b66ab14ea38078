# Full-slot top-level runs

## Run 2: rebuilt core control, late rule, new cases

Run: `make full` (`sim/tb/run_full.sh`, Verilator, seed 1, RX clock +150 ppm) on a clean
worktree of commit bc770b4, 174 s of wall time for the ten cases, four side by side. The
two new cases are a link loss with a lost symbol in the middle of a fully loaded 64QAM
slot (`slot_link_lost`) and a tx reset in the middle of one (`slot_tx_reset`); every
symbol delivered after either event is measured.

| Case | Result | Worst latency (us) | LLR rate at the pins (Gb/s) | Symbols measured |
|---|---|---|---|---|
| bank_defeat | pass | 20.058 | 4.308 | 14 |
| slot_all12 | pass | 15.100 | 0.981 | 14 |
| slot_full1200 | pass | 28.108 | 5.136 | 14 |
| slot_latency | pass | 36.036 | 5.135 | 14 |
| slot_latency_cross | pass | 34.608 | 5.075 | 14 |
| slot_link_lost | pass | 26.652 | 5.041 | 13 |
| slot_qpsk16 | pass | 29.670 | 2.257 | 14 |
| slot_random | pass | 28.571 | 3.287 | 14 |
| slot_table_change | pass | 32.562 | 2.525 | 20 |
| slot_tx_reset | pass | 22.061 | 4.020 | 11 |

In `slot_link_lost` the symbol lost to the link is output as zero blocks at the link rate,
and the symbol after it ends 26.65 us after its last input sample, so the earlier miss
(about 63 us, from the half-rate zero blocks) is gone. In `slot_tx_reset` the symbols
that opened before the release or while the 6,144 IDLE words were owed are dropped by the
framer and counted in SYMBOLS_LATE; the eleven delivered symbols are all within 40 us.
The worst latency, 36.04 us on the review's latency case, is 0.05 us better than with the
earlier core.

## Release 3.0, fifth run: pass of stale symbols

`make full` inside the fifth release-3.0 run (`runs/release_3.0`, clean clone of commit
839e52a, Verilator, seed 1, RX clock +150 ppm), and again in its repeat on a replaced
machine: all ten cases pass with every figure as in the fourth run below and the table
under it (worst 36.036 us on `slot_latency`, `slot_tx_reset` 25.218 us with 12 symbols
measured). The slot's tx reset is short, so the pass of stale symbols (b7f1022) changes
no figure here.

## Release 3.0, fourth run: reset mends

`make full` inside the fourth release-3.0 run (`runs/release_3.0`, clean clone of commit
69f9f43, Verilator, seed 1, RX clock +150 ppm). Every figure is as in the table below
except `slot_tx_reset`:

| Case | Result | Worst latency (us) | LLR rate at the pins (Gb/s) | Symbols measured |
|---|---|---|---|---|
| slot_tx_reset | pass | 25.218 | 4.385 | 12 |

After the tx reset the core now holds back a symbol still being received until the
output link owes 640 IDLE words or fewer, so one more symbol of the slot is delivered
instead of being dropped as stale, and every delivered symbol is within 40 us. The worst
latency over the ten cases is still 36.04 us (`slot_latency`).

## Release 3.0 run

`make full` inside the second release-3.0 run (`runs/release_3.0`, clean clone of commit
91a6318, Verilator, seed 1, RX clock +150 ppm), built in `build/tb_full`. The third run
(clean clone of commit 54019a7) gave every figure of this table again.

| Case | Result | Worst latency (us) | LLR rate at the pins (Gb/s) | Symbols measured |
|---|---|---|---|---|
| bank_defeat | pass | 20.058 | 4.308 | 14 |
| slot_all12 | pass | 15.100 | 0.981 | 14 |
| slot_full1200 | pass | 28.108 | 5.136 | 14 |
| slot_latency | pass | 36.036 | 5.135 | 14 |
| slot_latency_cross | pass | 34.608 | 5.075 | 14 |
| slot_link_lost | pass | 26.652 | 5.041 | 13 |
| slot_qpsk16 | pass | 29.670 | 2.257 | 14 |
| slot_random | pass | 28.571 | 3.287 | 14 |
| slot_table_change | pass | 32.562 | 2.525 | 20 |
| slot_tx_reset | pass | 22.061 | 4.020 | 11 |

## Run 1: earlier core control

Run: `make full` (`sim/tb/run_full.sh`, Verilator, seed 1, RX clock +150 ppm) on a clean
checkout of commit 60cf0bd, 77 s of wall time for all eight cases, four side by side.
Each case drives `meagre_top` at its pins with a full slot of 14 symbols (20 over three
slots for the table change) sent at the full input link rate, and compares every output
header, LLR and CRC with the model. Latency is measured per symbol from its last input
sample leaving the driver to its last output DATA word at the capture.

| Case | Result | Worst latency (us) | LLR rate at the pins (Gb/s) | Symbols measured |
|---|---|---|---|---|
| bank_defeat | pass | 20.108 | 4.308 | 14 |
| slot_all12 | pass | 15.622 | 0.980 | 14 |
| slot_full1200 | pass | 28.156 | 5.135 | 14 |
| slot_latency | pass | 36.088 | 5.135 | 14 |
| slot_latency_cross | pass | 34.663 | 5.074 | 14 |
| slot_qpsk16 | pass | 28.445 | 2.262 | 14 |
| slot_random | pass | 28.601 | 3.287 | 14 |
| slot_table_change | pass | 32.474 | 2.525 | 20 |

At 64QAM a sample carries 36 bits of LLRs, so 5.135 Gb/s is 142.6 Msample/s, above the
required 134.4 Msample/s; the symbols arrive faster than real time (31.5 us apart instead
of 35.7 us), and the output keeps up. The worst latency, 36.09 us on the review's latency
case, is within the budget of 36.9 us in the specification and the 40 us limit.

Not covered by these runs: the engines and the rest of the RTL are simulated as written,
not as placed and routed, and timing is not closed on the device (see the place and route
records). The short cases with resets and link faults run in CI, not here.
