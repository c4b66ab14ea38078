# Release 2.0, first place and route on both grades

Run: `bash flow/top/synth.sh`, then `bash flow/top/release_pnr.sh` (seeds 1 to 4 on
grades 7 and 8, eight runs side by side, committed floorplan, judged by the release rule)
on a clean clone of commit e0272c9. nextpnr-ecp5 static placer, one thread each, no
allow-fail or allow-unconstrained option. Placement took 170 to 287 s and routing 358 to
613 s per run. Every run routed and packs (bitstreams not committed).

The netlist carries every fix of `runs/grade7_causes.md`: the core's registered
`table_commit` and counter steps, the engine pair's kept operand registers and registered
counter lookup (`runs/ooc_engine.md`), the transpose array's OR-combined read select and
registered read and table addresses (`runs/ooc_transpose.md`), and the SPI pin registers
in the I/O cells.

| Clock | Target MHz | G7 seed 1 | G7 seed 2 | G7 seed 3 | G7 seed 4 | G8 seed 1 | G8 seed 2 | G8 seed 3 | G8 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90.0 | 96.8 | 104.0 | 109.4 | 100.9 | 121.3 | 113.5 | 119.0 | 116.6 |
| rx_clk | 80.0 | 111.0 | 99.3 | 102.2 | 99.1 | 119.3 | 123.2 | 121.0 | 118.2 |
| tx_clk | 80.0 | 106.2 | 101.3 | 105.2 | 101.4 | 122.0 | 116.8 | 116.8 | 113.7 |
| ctrl_clk | 50.0 | 89.3 | 94.4 | 91.7 | 94.1 | 110.3 | 115.8 | 100.0 | 104.0 |
| spi_sck | 25.0 | 94.3 | 104.4 | 95.1 | 96.2 | 103.1 | 105.8 | 110.3 | 111.0 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Routed crossings | | pass | pass | pass | pass | pass | pass | pass | pass |

    release: grade 7 timing rule met (committed seed 1 and 3 of the other three)
    release: grade 8 timing rule met (committed seed 1 and 3 of the other three)

Against release 1.0 (grade 7 core_clk 75.6 to 87.8 MHz, grade 8 90.9 to 104.5 MHz), the
worst grade-7 seed now keeps 7 % of margin and the worst grade-8 seed 26 %. spi_sck
falls from about 200 MHz to about 100 MHz because the shift logic now runs on the falling
edge, so its paths have half a period; 94 MHz still leaves 3.8 times the 25 MHz target.

The crossing from the core link flag into the ingest counters is gone from every report.
The limiting core_clk path is now inside the transpose write address (from the bank
registers `bank1` or `k_bank1` to `out_bank`) on six of the eight runs, from the
engine's tag register into the transpose write address on grade 7 seed 4, and from the
demapper's reset copy to the readout command register on grade 8 seed 1. `crossings.py`
passes on all eight builds; the SPI data-in and data-out paths lie inside the I/O cells
and are not timed.

Resources are the same on every run: 35,801 LUT4s (TRELLIS_COMB) against the 45,000
estimate, 25,060 flip-flops, 108 EBR, 76 multipliers. The growth check on the same
commit (`make growth`) passes, every line within a tenth of its release-1.0 figure:

| Budget line | LUT, 1.0 | LUT, now | FF, 1.0 | FF, now |
|---|---|---|---|---|
| Input link receiver, deskew, framing | 3,034 | 3,034 | 1,576 | 1,576 |
| Symbol store and batch packer | 2,837 | 2,846 | 1,262 | 1,283 |
| Mixed-radix transform engine (2) | 17,741 | 17,754 | 15,769 | 15,940 |
| Soft demapper and scaler (2) | 1,556 | 1,556 | 1,037 | 1,037 |
| Transpose banks and arbiter | 2,623 | 2,128 | 2,067 | 2,195 |
| Completion tracker, per-user buffers | 3,992 | 3,999 | 1,750 | 1,751 |
| Output link framer | 1,504 | 1,504 | 635 | 635 |
| Register port, counters, monitors | 3,160 | 3,160 | 1,747 | 1,749 |
| Clocking, resets and the time counter | 266 | 266 | 251 | 251 |
| Top-level glue | 3 | 3 | 0 | 0 |

`placement.png` is grade 7 seed 1 (legend beside it).
