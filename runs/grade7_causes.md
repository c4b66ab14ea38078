# Grade 7 at release 1.0: limiting paths

The release-1.0 image (commit 16b874d) was placed and routed on grade 7 with the committed
floorplan on seeds 1 to 4 (`SPEED=7 bash flow/top/pnr.sh <seed>` in a clean clone), and
every unit on a core, link or register clock was timed alone out of context on grade 7 on
seeds 1 and 2. nextpnr prints one critical path per clock, so each run names one
limiting path per clock. The paths below are the worst of each run, and the kind of each
is read off its placement and delays.

## Whole device

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 75.58 | 87.75 | 87.09 | 77.10 |
| rx_clk | 80.0 | 106.10 | 105.30 | 98.75 | 105.13 |
| tx_clk | 80.0 | 95.16 | 96.92 | 113.11 | 93.62 |
| ctrl_clk | 50.0 | 86.88 | 98.43 | 94.23 | 87.62 |
| spi_sck | 25.0 | 163.21 | 179.40 | 179.57 | 165.15 |

No run has a hold violation. Only core_clk misses.

| Clock | Seeds | Path | Logic, routing ns | Kind |
|---|---|---|---|---|
| core_clk | 1, 3, 4 | `regs.core_link.end_b.active` through the combinational `table_commit` into the ingest's lost-symbol and drop decision, then the 32-bit `symbols_dropped` counter | 3.20, 8.3 to 10.0 | crossing endpoint placed far from its consumer. The link flag and the commit compare sit in the register block, the decision in the core (3.87 ns route on seed 1), and the counter is drawn back towards the register block by its snapshot (3.75 ns route) |
| core_clk | 2 | `core.transposer.write_address.input_register.first_rb_held` to `write_address.row1` | 3.74, 7.66 | logic depth inside a unit (transpose write address) |
| tx_clk | 1, 2, 4 | local tx reset copy (`link_tx.reset`, `core_reset_tx.stable`) to the tx FIFO output stage | 1.92, 8.4 to 8.8 | reset fan-out across the transmit side, within target |
| tx_clk | 3 | `time_cross.count` to `link_tx.dropped` | 2.77, 6.07 | logic depth (late rule), within target |
| rx_clk | 1 to 4 | `link_rx.u_eye.scan_tap` to `center_value` | 3.4 to 3.6, 5.9 to 6.7 | logic depth inside the eye scan, within target |
| ctrl_clk | 1 to 4 | register block address decode, shadow table and table checker | 2.1 to 2.5, 7.6 to 9.3 | logic depth, within target |

## Units out of context

Targets are a third above each unit's clock: 120 MHz for core_clk units, 107 MHz for the
link units, 67 MHz for ctrl_clk in the register block (its other clocks at a third above
theirs). Scripts in `flow/ooc/`, grade 7.

| Unit | Seed 1 MHz | Seed 2 MHz | Limiting path (seed 1) | Kind |
|---|---|---|---|---|
| core control | 124.67 | 130.65 | packer command FIFO output to the pack word logic, 2.38 ns logic, 5.64 ns routing | unit-internal route |
| engine pair | 109.61 | 135.08 | `engine_a` operand register `c_im_1` to a multiplier of `engine_b`, 5.60 ns routing and 3.06 ns multiplier input setup | register shared by both engines across the die, multiplier input |
| transpose | 121.94 | 131.87 | read select index to the read data register, 1.50 ns logic, 6.70 ns routing | read select fan-out (mux over the banks) |
| demapper | 157.73 | 155.45 | scale register through the multiplier, 3.96 ns logic, 2.38 ns routing | multiplier, within target |
| link_rx | 120.0 | 126.9 | eye scan lane select to `center_value`, 3.12 ns logic, 5.22 ns routing | logic depth, within target |
| link_tx | 117.54 | 115.25 | time count carry chains of the late rule to the FIFO take, 4.04 ns logic, 4.47 ns routing | logic depth, within target |
| register block | met | met | ctrl_clk 114.4 and 118.2 MHz against 67, core_clk part 146.0 and 161.6 MHz against 120 | logic depth in the rule checker, within target |

The engine pair misses 120 MHz on seed 1 because synthesis merged equal operand
registers of the two engines, so one flop drives multipliers on both sides of the device.
Out of context on grade 7 the transpose array had passed on only two of five seeds in the
release-1.0 record, on its read select.

## Causes to fix

1. Crossing endpoints used by core logic: `table_commit` and the core link's flags are
   combinational outputs of the register block, and the ingest counters are placed
   between the register block and the decisions that feed them.
2. Transpose write address row arithmetic and read select.
3. The engine pair's merged operand registers and unregistered multiplier inputs.
4. The SPI pin is not registered in its I/O cell (the 5.0 ns bound holds on grade 8 only
   through the floorplan).

The bank arbiter's grant does not appear as the worst path of any grade-7 run, whole
device or out of context.
