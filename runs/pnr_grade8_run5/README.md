# Whole design, fifth place and route (transpose look-ahead registered)

Run: `bash flow/top/synth.sh`, then `bash flow/top/release_pnr.sh` (four grade-8 seeds
and one grade-7 run side by side, with the floorplan, judged by the release rule) on a
clean clone of commit 645893b. nextpnr-ecp5 static placer, one thread each, no
allow-fail or allow-unconstrained option. Placement took 171 to 226 s and routing 743 to
1,186 s per run. Every run routed and packs (bitstreams not committed).

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Grade 7, seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 91.1 | 104.2 | 104.5 | 90.9 | 75.6 |
| rx_clk | 80.0 | 119.5 | 112.7 | 117.6 | 121.5 | 106.1 |
| tx_clk | 80.0 | 99.9 | 118.5 | 128.5 | 114.8 | 95.2 |
| ctrl_clk | 50.0 | 102.8 | 114.7 | 103.1 | 100.0 | 86.9 |
| spi_sck | 25.0 | 193.2 | 208.4 | 209.8 | 197.3 | 163.2 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |
| Routed crossings | | pass | pass | pass | pass | pass |

    release: timing rule met (committed seed 1 and 3 of the other three)

All four grade-8 seeds meet every clock with no hold violation, and every crossing of
every build is listed and within its bound (`spi_mosi` 4.08 to 4.35 ns against 5.0 ns on
grade 8). Against the release run of da66a5f, where the write look-ahead path held
core_clk at 87.6 to 90.6 MHz, that path is gone from every report.

The limiting core_clk paths are now spread: the read request's held first RB inside the
transpose array (seed 2), and the crossings of the table commit handshake into the
register block's neighbourhood (`regs.commit_seen`, `regs.commit_request_sync`, seeds 3
and 4), which are timed because nextpnr times crossings as synchronous paths. On grade 7
core_clk reaches 75.6 MHz, limited by a path from the core's crossing flag
(`regs.core_link.end_b.active`) through the ingest's decision on a dropped symbol, 3.19 ns
of logic and 10.04 ns of routing; grade 7 is the next release.

Utilization, seed 3 (`flow/top/unit_usage.py`; 1,876 LUT4s of carry and constant cells
not attributed):

| Unit | LUT4 | Estimate | FF | EBR | MULT |
|---|---|---|---|---|---|
| Input link receiver, deskew, framing | 2,244 | 2,500 | 1,544 | 2 | 0 |
| Symbol store and batch packer | 2,300 | 5,000 | 1,203 | 24 | 0 |
| Mixed-radix transform engine (2) | 17,914 | 19,000 | 14,406 | 36 | 72 |
| Soft demapper and scaler (2) | 1,337 | 5,000 | 822 | 0 | 4 |
| Transpose banks and arbiter | 2,495 | 6,000 | 1,989 | 40 | 0 |
| Completion tracker, per-user buffers | 3,232 | 3,000 | 1,552 | 3 | 0 |
| Output link framer | 1,371 | 2,000 | 600 | 3 | 0 |
| Register port, counters, monitors | 2,892 | 2,500 | 1,715 | 0 | 0 |
| Clocking, resets, time counter | 506 | | 290 | 0 | 0 |
| Total | 36,167 | 45,000 | 24,283 | 108 | 76 |

`placement.png` is seed 3 (legend beside it).
