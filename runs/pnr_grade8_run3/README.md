# Whole design, third place and route (reworked engine pair, earlier core control)

Run: `bash flow/top/synth.sh`, then `flow/top/pnr.sh` with seeds 1 and 2 on grade 8 and
seed 1 on grade 7, side by side, on a clean checkout of commit a52e933 (the engine pair of
5c10561 with the core control unit that is being replaced). nextpnr-ecp5 `--85k --package
CABGA554`, static placer, one thread each, no allow-fail or allow-unconstrained option.
Synthesis took about 4 minutes and each grade-8 place and route about 27 minutes. Both
grade-8 runs routed and pack with `ecppack` (bitstreams not committed); nextpnr exited
with 1 because clocks missed their targets.

| Resource | Used | Available | Estimate | Run 2 |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and LUT RAM) | 42,527 | 83,640 | 45,000 | 50,100 |
| TRELLIS_RAMW (LUT RAM write ports) | 863 | 10,455 | | |
| TRELLIS_FF | 26,927 | 83,640 | | 28,216 |
| DP16KD | 108 | 208 | 112 | 105 |
| MULT18X18D | 76 | 156 | 80 | 76 |

| Clock | Target MHz | Seed 1 | Seed 2 | Run 2 (seed 1) |
|---|---|---|---|---|
| core_clk | 90.0 | 52.8 | 51.2 | 51.1 |
| rx_clk | 80.0 | 92.3 | 75.4 | 75.7 |
| tx_clk | 80.0 | 78.9 | 105.8 | 90.1 |
| ctrl_clk | 50.0 | 85.3 | 93.5 | 69.4 |
| spi_sck | 25.0 | 181.5 | 174.0 | 202.2 |

The engine rework took about 7,600 LUT4s out of the design, which is now below the
45,000 estimate with the earlier core control unit still in it.

Limiting paths:

- core_clk, both seeds: the earlier core control unit's ingest, from its entry queue
  through the HEAD handling, 18 LUT levels. This is the unit being rebuilt; about 1,100
  endpoints fail by more than 3 ns.
- tx_clk, seed 1 (12.67 ns): the transmit FIFO's block RAM output, unregistered (4.10 ns
  clock to output), through the core-reset gate and the framer's header and IDLE
  decisions into a clock enable, 5.00 ns of logic and 7.67 ns of routing. The read data
  needs a register before the framer's decisions.
- rx_clk, seed 2 (13.26 ns): the framer's word classification in `link_rx.u_frame`
  (IDLE, DATA, invalid), through the loss decision into the receive FIFO entry, 14 LUT
  levels, 3.38 ns of logic and 9.88 ns of routing. Seed 1 met it with 1.3 ns to spare,
  so the path is placement-sensitive and needs fewer levels.

Cross-domain paths (longest of each pair, all through synchronizers or FIFO pointer
crossings, none constrained) are 1.15 to 8.69 ns on seed 1; the longest is core_clk to
ctrl_clk (the counter crossings into the register block).

Placement (`placement.png`, seed 1, one colour per unit, legend beside it): the engine
pair spreads over the left two thirds of the device (x 2 to 112, centroid x 39, y 38),
and the core control units, the transpose array, the register block and link_tx share
the right third; link_rx sits by its pins on the left edge. The floorplan for the next
runs follows from this.

Grade 7, seed 1, for information: core_clk 44.7, rx_clk 71.2, tx_clk 68.1, ctrl_clk 75.2
and spi_sck 174.4 MHz; it routed and packs.

Not run or not checked: hold (nextpnr-ecp5 prints hold violations only when there are
some; its absence from these logs is not yet a checked result), seeds 3 and 4.
