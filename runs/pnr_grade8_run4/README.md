# Whole design, fourth place and route (rebuilt core control)

Run: `bash flow/top/synth.sh`, then `flow/top/pnr.sh` with seeds 1 and 2 on grade 8, side
by side, without a floorplan. The design is that of commit fdd2382 except for one
comparison in link_tx (a negative latency difference is no measurement), which was added
after the snapshot was taken. nextpnr-ecp5 `--85k --package CABGA554 --speed 8`, static
placer, one thread each, no allow-fail or allow-unconstrained option. Synthesis took about
5 minutes; seed 2 finished in 17 minutes and seed 1, whose placement was worse, in 38.
Both routed and pack with `ecppack` (bitstreams not committed).

| Clock | Target MHz | Seed 1 | Seed 2 | Run 3, seed 1 |
|---|---|---|---|---|
| core_clk | 90.0 | 88.1 | 90.6 | 52.8 |
| rx_clk | 80.0 | 90.4 | 102.0 | 92.3 |
| tx_clk | 80.0 | 119.8 | 111.8 | 78.9 |
| ctrl_clk | 50.0 | 103.0 | 96.5 | 85.3 |
| spi_sck | 25.0 | 175.2 | 197.4 | 181.5 |
| Hold violations after routing | 0 | 0 | 0 | not checked |

Seed 2 meets every clock and has no hold violation (`flow/top/summary.py` exit 0). Seed 1
misses core_clk by 0.24 ns. It is the first whole-device run in which core_clk closes.

Utilization, seed 2, by the budget lines of the requirements (`flow/top/unit_usage.py`;
carry cells are given the unit of the nets they touch, and 1,883 LUT4s of carry and
constant cells could not be given to any unit):

| Unit | LUT4 | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| Input link receiver, deskew, framing | 2,241 | 2,500 | 1,544 | 2 | 4 | 0 | 0 |
| Symbol store and batch packer | 2,324 | 5,000 | 1,214 | 24 | 24 | 0 | 0 |
| Mixed-radix transform engine (2) | 17,927 | 19,000 | 14,406 | 36 | 36 | 72 | 72 |
| Soft demapper and scaler (2) | 1,336 | 5,000 | 834 | 0 | 0 | 4 | 8 |
| Transpose banks and arbiter | 2,410 | 6,000 | 1,966 | 40 | 40 | 0 | 0 |
| Completion tracker, per-user buffers | 3,303 | 3,000 | 1,542 | 3 | 4 | 0 | 0 |
| Output link framer | 1,206 | 2,000 | 600 | 3 | 4 | 0 | 0 |
| Register port, counters, monitors | 2,992 | 2,500 | 1,738 | 0 | 0 | 0 | 0 |
| Clocking, resets, time counter (no line) | 565 | | 267 | 0 | | 0 | |
| Not attributed | 1,883 | | 160 | 0 | | 0 | |
| Total | 36,187 | 45,000 | 24,271 | 108 | 112 | 76 | 80 |

The rebuilt core control took the design from 42,527 to 36,187 LUT4s. The completion
tracker line (table banks, descriptors, progress, readout and LLR packing) is 10 % over
its estimate, most of it the LLR packing, and the register block 20 % over.

Limiting paths: core_clk, both seeds, is the readout's request register
(`core.control.readout.rq_first_rb`) through the transpose array's request address
arithmetic (slot base plus six times the first RB, then its bank pair and row), about ten
LUT levels and a carry chain, 11 ns. The transpose unit closes at 146 MHz out of context
only because its wrapper registers that port; the request fields need a register inside
the unit before the arithmetic. rx_clk and tx_clk now pass on both seeds after the
reset and FIFO output changes.

Crossings (`flow/top/crossings.py`, after the list was brought to the rebuilt core's
hierarchy): every one of the 1,564 launch and capture pairs is listed; all are within
their bounds except the `spi_mosi` pin path, 5.06 ns (seed 2) and 5.09 ns (seed 1)
against 5.0 ns, because the shift register's first flop is placed away from the pin.

Placement (`placement.png`, seed 2): the engine pair (yellow) fills the top left, the
core control unit (brown) the lower middle, the transpose array (green) beside it to the
right, and the register block (cyan) the top right; link_rx sits by its pins on the left
edge and link_tx by its pins on the right.

Not run: seeds 3 and 4, grade 7, a floorplan (run separately, `runs/floorplan.md`).
