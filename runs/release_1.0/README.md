# Release 1.0 runs

## Second run: commit 16b874d, passes

`make -j3 release` on a clean clone of commit 16b874d with an empty HOME: exit 0 after
1,998 s (33 minutes).

| Step | Result |
|---|---|
| CI (`make ci`) | 18 passed, 0 failed |
| `make model` | messages 1,978,896 states, pipeline 1,950,564 states, both pass; every variant as required |
| `make full` | 10 of 10 full-slot cases pass |
| Four-state run | passes; planted fault caught |
| Netlist smoke test | 43 passed, 0 failed |
| Line coverage | 96.7 % (3,296 of 3,410 lines), nothing excluded |
| Routed crossings | 5 builds pass |
| Release timing rule | met: committed seed 1 and all three others |

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Grade 7, seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 91.1 | 104.2 | 104.5 | 90.9 | 75.6 |
| rx_clk | 80.0 | 119.5 | 112.7 | 117.6 | 121.5 | 106.1 |
| tx_clk | 80.0 | 99.9 | 118.5 | 128.5 | 114.8 | 95.2 |
| ctrl_clk | 50.0 | 102.8 | 114.7 | 103.1 | 100.0 | 86.9 |
| spi_sck | 25.0 | 193.2 | 208.4 | 209.8 | 197.3 | 163.2 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

    release: timing rule met (committed seed 1 and 3 of the other three)

The place-and-route figures are identical to `runs/pnr_grade8_run5` (same RTL, same
tools). Grade 7 is information only: core_clk misses, as that record describes. The
utilization is in that record; `placement.png` here is seed 4 of the first run.

## First run: commit da66a5f, timing rule not met

Run: `make -j3 release` on a clean clone of commit da66a5f, with an empty HOME, on this
machine (nextpnr-0.11.1, Yosys 0.69, Verilator 5.046, Icarus 13, rumur). The target ran
CI, the Murphi models and the full-slot runs side by side, then the four grade-8 seeds and
one grade-7 run of `flow/top/release_pnr.sh` (with the floorplan) beside the four-state
run, the netlist smoke test and coverage, then the routed crossing check of every seed.

| Step | Result |
|---|---|
| CI (`make ci`) | 18 passed, 0 failed |
| `make model` | messages 1,978,896 states and pipeline 1,950,564 states, both pass; the seven variants that must fail all fail, the two that must pass pass |
| `make full` | 10 of 10 full-slot cases pass, worst latency 36.04 us |
| Four-state run (Icarus, `short_full1200`) | no unknown output from 20 us after reset; the planted unreset register is caught |
| Netlist smoke test (`short_full1200` on the synthesized netlist, Verilator) | 43 passed, 0 failed |
| Line coverage (CI and full-slot cases) | 96.6 % (3,287 of 3,401 lines), nothing excluded |
| Routed crossings, every seed | every crossing listed and within its bound; `spi_mosi` 4.18 ns against 5.0 (seed 4) |
| Release timing rule (committed seed 1 and one of seeds 2 to 4) | not met: seed 1 misses core_clk, seed 4 meets every clock |
| The whole target | exit 2 after 2,424 s (40 minutes), from the timing rule alone |

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Grade 7, seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 89.0 | 87.9 | 87.6 | 90.6 | 77.1 |
| rx_clk | 80.0 | 117.6 | 126.0 | 120.5 | 120.2 | 106.9 |
| tx_clk | 80.0 | 130.1 | 123.8 | 125.2 | 113.4 | 110.5 |
| ctrl_clk | 50.0 | 99.9 | 115.0 | 104.1 | 106.9 | 81.7 |
| spi_sck | 25.0 | 197.2 | 205.3 | 215.2 | 214.1 | 173.6 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Seed 4 meets every clock with no hold violation; seeds 2 and 3 miss core_clk at 87.9 and
87.6 MHz. The committed seed misses core_clk by 0.14 ns, so the release rule is not met.

The limit of core_clk on seeds 1, 2 and 3 and on grade 7 is the same path: from the transpose
look-ahead tap of the demapper chain (`core.results.tag`) through the write address
arithmetic of the transpose array (`write_address`: slot base plus six times the first RB,
folded mod 20, about ten LUT levels and a carry chain), 3.96 ns of logic and 7.27 ns of
routing on seed 1. It is the write-side twin of the request path that commit 2e9677e
registered. The fix is to register the look-ahead fields inside the transpose array and
present them a clock earlier, which keeps every later clock as it is.

Utilization, seed 4, by the budget lines (`flow/top/unit_usage.py`; 1,865 LUT4s of carry
and constant cells could not be given to a unit):

| Unit | LUT4 | Estimate | FF | EBR | MULT |
|---|---|---|---|---|---|
| Input link receiver, deskew, framing | 2,267 | 2,500 | 1,544 | 2 | 0 |
| Symbol store and batch packer | 2,319 | 5,000 | 1,211 | 24 | 0 |
| Mixed-radix transform engine (2) | 17,908 | 19,000 | 14,406 | 36 | 72 |
| Soft demapper and scaler (2) | 1,336 | 5,000 | 834 | 0 | 4 |
| Transpose banks and arbiter | 2,416 | 6,000 | 1,978 | 40 | 0 |
| Completion tracker, per-user buffers | 3,302 | 3,000 | 1,545 | 3 | 0 |
| Output link framer | 1,303 | 2,000 | 585 | 3 | 0 |
| Register port, counters, monitors | 3,059 | 2,500 | 1,752 | 0 | 0 |
| Clocking, resets, time counter | 434 | | 268 | 0 | 0 |
| Not attributed | 1,865 | | 159 | 0 | 0 |
| Total | 36,209 | 45,000 | 24,282 | 108 | 76 |

Routing took 519 to 944 s a seed after 160 to 262 s of placement. Every run routed and
packs with `ecppack` (bitstreams not committed). `placement.png` is seed 4 (legend
beside it).

Not run or not checked: hold on the crossings and the PLL lock paths (not in the routed
report), the grade-7 release (information only here), seeds beyond the four.
