# Whole design, second place and route, grade 8

Run: `bash flow/top/synth.sh` then `bash flow/top/pnr.sh 1` on a clean checkout of commit
60cf0bd (nextpnr-ecp5 `--85k --package CABGA554 --speed 8`, static placer, seed 1, one
thread, no allow-fail or allow-unconstrained option). Synthesis took about 7 minutes,
placement and routing about 40. The design routed; nextpnr exited with 1 because two
clocks missed their targets. The configuration packs with `ecppack` into a
2,171,115-byte bitstream (not committed).

| Resource | Used | Available | Estimate |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and LUT RAM) | 50,100 | 83,640 | 45,000 |
| TRELLIS_FF | 28,216 | 83,640 | |
| DP16KD | 105 | 208 | 112 |
| MULT18X18D | 76 | 156 | 80 |
| EHXPLLL | 3 | 4 | |

| Clock | Run 1 MHz | Run 2 MHz | Target MHz |
|---|---|---|---|
| core_clk | 28.9 | 51.1 | 90.0 |
| rx_clk | 55.3 | 75.7 | 80.0 |
| tx_clk | 96.6 | 90.1 | 80.0 |
| ctrl_clk | 107.1 | 69.4 | 50.0 |
| spi_sck | 189.1 | 202.2 | 25.0 |

Causes, from the critical path reports:

- core_clk: the receive-side decision logic of `core.ingest` (frame sequence, symbol
  open, store plane choice, `layer_defer`), about 15 LUT levels in one clock, 3.28 ns of
  logic and 16.28 ns of routing, ending at a reset synchronizer's reset input. It needs
  pipelining; the unit's own out-of-context run at 120 MHz had not been closed.
- rx_clk: from `link_rx.u_frame.word_idle` through the framer's word decisions, 3.20 ns
  of logic and 10.01 ns of routing. This was first read as a reset release; the path in
  fact ends at the LSR pin of `u_frame.entry_data`, where Yosys had turned the zeroed
  payload of BAD, LOST and ALIVE entries into a synchronous clear. The entry register no
  longer clears its payload (`runs/ooc_link_rx.md`).
- The Gray decode of run 1 no longer appears.

Cross-domain paths (the longest of each pair, all through synchronizers or FIFO pointer
crossings) are 0.94 to 7.11 ns; the longest is core_clk to ctrl_clk. None is constrained,
because nextpnr ignores false paths; the figures are the routed delays from the report.

`placement.png` colours each unit (legend beside it), with multipliers and block RAMs
darker.
