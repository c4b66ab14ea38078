# Resets at the pins: four faults of release 3.0 and their mends (6289d88)

Driven at the pins of `meagre_top` on 6bdbdec, four behaviours contradicted the interface
and the specification (design review rows 47 to 50):

1. Symbols that could leave in time were dropped at power-up and after a tx reset, because
   every symbol opened within 7,000 core clocks of the tx reset's fall was stale.
2. After PRBS send mode the first symbol was sent unjudged and late, because its
   SYMBOL_START was written before its T0 and carried no valid stamp.
3. A commit pending across a core reset missed the first symbol after it, because the
   core reset dropped the staged copy and the commit crossing restarted.
4. An entry taken while the core was in reset stayed in the receiver's output register
   and reached the core after the release, with BAD and LOST behind it.

The mends are in 6289d88: the transmitter's `start_hold` holds back a symbol still being
received while more than 640 IDLE words are owed or the mode is on, stale is decided at
the close, the commit handshake is level based with no core reset on its core end or on
the staging, and the receive and transmit sides drop what they hold for a side in reset.

## Top-level cases, before and after

Verilator 5.046, seed 1, +150 ppm. "Before" is the RTL of 6bdbdec with the new cases and
checker; "after" the working tree that became 6289d88.

| Case | Before (6bdbdec) | After |
|---|---|---|
| `short_startup_late` | 5 failed: 0/0 missing though its HDR could leave 38.4 us before its limit, SYMBOLS_LATE 1 against 0 | 42 passed |
| `short_tx_reset_late` | failed: 0/1 and 0/2 missing though in time, SYMBOLS_LATE 3 against 1 | 47 passed, 0/0 dropped, SYMBOLS_LATE 1 |
| `short_prbs_exit_late` | 8 failed: 0/0 sent with latency 70.668 us, 0/2 and 0/3 missing, SYMBOLS_LATE 3 against 1 | 52 passed, 0/0 dropped, SYMBOLS_LATE 1 |
| `short_commit_core_reset` | 4 failed: old-table frame, TABLES_APPLIED 0 against 1, STATUS 0x0d, EVENTS bit 4 clear | 49 passed |
| `short_commit_core_reset_wait` | 5 failed: as above, BLOCKS_OUT 20 against 24 | 49 passed |
| `short_core_reset_held` | 5 failed: 24 lost blocks, SYMBOLS_IN 3 against 2, SYMBOLS_DROPPED 1, EVENTS bit 1 | 46 passed |
| `short_core_reset_held_load` | 11 failed: latency of 0/4 50.587 us, 0/6 missing, SYMBOLS_LATE 2 against 1 | 48 passed, SYMBOLS_LATE 0 |
| `short_core_reset_held_head` | 2 failed: FRAMES_SKIPPED 1 against 0, EVENTS bit 1 | 47 passed |
| `short_core_reset_held_frame` | 1 failed: EVENTS bit 1 | 46 passed |

The checker's late rule used to excuse any symbol that opened before the end of a tx
reset's run. It now judges both ways from the run's end at the pins, and under it
`short_tx_reset`, `short_tx_reset_crc_kept` and `short_tx_reset_crc_lost` also fail on
6bdbdec (28 of 40 short cases pass there) and pass after the mend.

The power-up case puts its first frame at word 5,150, not 6,150: this bench releases
`reset_n` about 10 us before word 0, so at 6,150 the symbol opened 8.4 us after the
output link's run ended and 6bdbdec passed.

## The hold's own check

`meagre_top` stops a simulation when the readout starts a symbol still being received
while the framer owes more than `HOLD_LIMIT` (640) IDLE words outside reset and the mode.
With `core_control`'s hold synchronizer tied low in a copy of the RTL, `short_tx_reset`
stopped at the check:

    meagre_top: a symbol still being received started with 5140 IDLE words owed at 265257000000

Every CI and full-slot run of the mended design passes it.

## Unit tests

On 6289d88: `run_link_tx.sh`, `run_core.sh` (all model cases, the five tx reset runs, 15
protocol cases, planted faults), `run_link_rx.sh` (15 passed), `run_commit.sh` (three
seeds of 500 commits, no table applied twice), `run_regs.sh` and `run_cdc.sh` pass. The
figures are in the unit sections of the specification. Each new check was seen to fail on
a planted fault or on the old RTL, as those sections list. A first version of the core
mend sent a symbol closed with drops before a tx reset after the run, late; the protocol
case `tx_reset_discard` caught it, and such a symbol is now stale when it closes in a tx
reset or under `start_hold`.

## Out of context

Grade 7 unless stated, `--placer static`, one thread, on the working tree of 6289d88:

| Unit | Target | Seed 1 | Seed 2 | Before (run) |
|---|---|---|---|---|
| `core_control` | 120 MHz | 127.45 | not run | 134.10 (e0272c9) |
| `core_control`, grade 8 | 120 MHz | 152.14 | not run | 155.84 (e0272c9) |
| `link_tx` | 107 MHz | 109.84 | 111.89 | 117.1 / 113.3 (run 7) |
| `link_rx` | 107 MHz | 108.5 | 107.5 | 118.9 / 111.8 (run G) |
| `regs` (ctrl_clk) | 67 MHz | 108.91 | not run | 110.60 / 100.57 (c99bcc5) |

`core_control` is limited in `core_pack`'s output queue into the pair count, as in
release 2.0; `link_rx` on both seeds in the eye scan's record of `link_rx_eye`, which
this change does not touch. The link_rx margin over its 107 MHz target is small on both
seeds. The whole-device runs of the release decide.

## Not checked

The top-level cases ran in Verilator with seed 1 only. The item 4 placements hold a HEAD
in the receiver's register with this seed and clock offset, and another seed could hold
an ALIVE entry instead. The hold's bound assumes that a window closes within 234 tx
clocks (2.9 us) of its T0; no run measures that delay when the receive FIFO is backed up.
