# Release checks: crossings, four-state run, netlist smoke test, coverage

## In the release run (commit da66a5f)

`make -j3 release` on a clean clone of commit da66a5f (`runs/release_1.0`) ran every check
below on the rebuilt core:

| Check | Result |
|---|---|
| `make crossings`, four grade-8 seeds and grade 7 | 5 builds pass: 1,564 launch and capture pairs each, every one listed and within its bound; `spi_mosi` 4.18 ns against 5.0 with the floorplan |
| `make xcheck` | passes: no unknown output from 20 us after reset to the end; the planted unreset register (set 200 ns after `ctrl_rst`, since the register block releases its local reset copies a few clocks later) is caught |
| `make gate` | passes: 43 checks on the synthesized netlist, every LLR bit-exact. The DP16KD model now covers the output register mode of the store's block RAMs; without it the first run on the rebuilt core stopped at the store |
| `make coverage` | 96.6 % (3,287 of 3,401 lines) over the CI and full-slot cases, nothing excluded |

The sections below record the first runs of these checks, on the design before the core
was rebuilt.

## First runs (commit a52e933)

All runs below are of commit a52e933 (an export of that commit with the check scripts of
commit d44c1d8 added), on this machine, with nextpnr-0.11.1, Yosys 0.69, Icarus
Verilog 13.0 and Verilator 5.046. The place-and-route folders are the three builds of
a52e933 made with `flow/top/pnr.sh` (grade 8 seeds 1 and 2, grade 7 seed 1). The check
only reads their `routed.json` and `report.json`.

## Routed crossings (`make crossings`)

`flow/top/crossings.py` traces every register input back to the clocks that launch it
and names each crossing path from the list in `doc/spec/crossings.rst`. It takes 8 to 9 s
per build. nextpnr-ecp5 needs no extra option: without one it reports only the worst path
of each clock pair, and `--detailed-timing-report` (set by `pnr.sh`) adds the arrival at
every register input, with the launching clock named only once per net. The check found
1,612 launch-to-capture pairs in each build, every one of them named by a row, and it
found nextpnr's own worst path of every pair among them.

Every bound is met except one. `spi_mosi` reaches the SPI shift logic through LUTs,
because `spi_slave` decodes the command from `{shift, spi_mosi}` in the same edge
that samples the pin. The interface allows the host 5 ns of setup, and the report gives no
clock insertion delay to credit against it:

    FAIL SPI data in: 5.14 ns above 5.0 ns (spi_mosi -> spi_mosi_LUT4_C_Z_LUT4_Z_11_B_TRELLIS_FF_Q.DI)

| Crossing (bound) | grade 8 seed 1 | grade 8 seed 2 | grade 7 seed 1 |
|---|---|---|---|
| Gray pointers and time counter, worst skew (11.1 or 12.5 ns) | 0.43 ns | 0.46 ns | 0.56 ns |
| Link flags, requests and acknowledges, worst (11.1 to 20 ns) | 1.60 ns | 1.95 ns | 2.12 ns |
| Status levels (20 ns) | 5.94 ns | 3.46 ns | 7.15 ns |
| Counter snapshot read (40 ns) | 8.58 ns | 8.56 ns | 9.70 ns |
| Table words (22.2 ns) | 5.71 ns | 5.17 ns | 6.48 ns |
| Table index into the rule check, never sensitized (20 ns) | 8.69 ns | 7.99 ns | 10.14 ns |
| tx reset synchronizer (12.5 ns) | 5.29 ns | 6.18 ns | 6.24 ns |
| Gearing controls (160 ns) | 5.12 ns | 4.20 ns | 5.61 ns |
| SPI data out (7.0 ns) | 2.66 ns | 5.78 ns | 2.90 ns |
| SPI data in (5.0 ns) | **5.14 ns** | **7.81 ns** | **5.48 ns** |

The same check on the earlier grade 8 build of commit 60cf0bd gave 7.39 ns for SPI data in
and met every other bound. The fix belongs in `spi_slave`: register the pin once and
decode from the registered bit, which leaves one LUT-free path from the pin. Crediting the
clock insertion delay would need it from nextpnr (for example an SDF file), which
`pnr.sh` does not write.

`flow/top/crossings.py --self-test` passes: the clean input passes, the input with a
`ctrl_clk` register read straight into a `core_clk` register fails as an unlisted crossing,
and the input with a 13.2 ns Gray skew and a 12.0 ns request level fails on both bounds.

Not checked: hold on any crossing, glitch-freedom of the synchronizer inputs (read from
the RTL only), the PLL LOCK outputs (nextpnr does not time them), and the clock insertion
delay of `spi_sck`.

## Four-state run (`make xcheck`)

`sim/xcheck/run.sh` runs `short_full1200` in Icarus (3 symbols, 302 us simulated, 179 s)
with a second top-level module that watches every output pin from 20 us after `reset_n`
rises to the end of the run. `spi_miso` must be a level while `spi_cs_n` is low and high
impedance while it is high. All outputs were known from 11.04 us of simulated time on,
10.04 us after the reset release.

| Run | Unknown output changes after the window opens | Testbench checks |
|---|---|---|
| clean | 0 | 42 passed, 0 failed |
| `XCHECK_PLANT` (IRQ_ENABLE left at x after the ctrl reset) | 168,778, first at 113.99 us (`irq_n` x) | not judged |

The planted run takes the same 3 minutes side by side with the clean one. Only one case
runs in four states. The other cases run in Verilator, where x does not exist.

## Netlist smoke test (`make gate`)

`sim/gate/run.sh` synthesizes the design with the options of `flow/top/synth.sh`, writes
the result as Verilog and runs `short_full1200` on it in the top-level testbench, checked
against the model as the RTL run is. The netlist holds 24,342 LUT4, 26,929 TRELLIS_FF,
5,326 CCU2C, 863 TRELLIS_DPR16X4, 108 DP16KD, 76 MULT18X18D and the gearing primitives.
LUT4, TRELLIS_FF, CCU2C and the LUT RAM use Yosys' own models from its `ecp5` folder, and
the gearing primitives use `sim/primitives`. Yosys ships DP16KD and MULT18X18D only as
black boxes, so `sim/gate` has models of both, limited to the arrangements the netlist
uses and stopping the run on any other.

| Run | Result |
|---|---|
| DP16KD as Yosys' black box | 32 passed, 8 failed: every EBR read as zero, no frame left the design |
| own DP16KD, first MULT18X18D model | 41 passed, 1 failed: 86,251 of 86,580 LLRs wrong, headers right |
| MULT18X18D sign extension fixed | 42 passed, 0 failed, every LLR bit-exact, latencies 36.0 us |

The first MULT18X18D model extended the operands by two bits instead of eighteen, which a
comparison of `engine_multiplier` in RTL and as a netlist on 2,000 random operand pairs
showed. After the fix the two agree on all of them, and the rx FIFO and the twiddle ROM
agree with their RTL in the same way.

Run time of `OUT=... JOBS=4 sh sim/gate/run.sh` end to end: 845 s (synthesis 379 s,
Verilator build 425 s, the case 40 s for 302 us simulated). With the default of 2 compile
jobs the build takes longer, which was not timed. Icarus was tried first: it took 12.7
minutes to compile the netlist and simulated about 0.02 us per second, so a case would
take hours.

Not covered: timing (the netlist has no delays and the models have none), the placed
and routed netlist, the other cases, and the DP16KD and MULT18X18D settings that the
netlist does not use. The two models are the project's own reading of the primitives and
of Yosys' mapping, not the vendor's models.

## Line coverage (`make coverage`)

`sim/coverage/run.sh` builds the top-level testbench with Verilator `--coverage-line`
(testbench and primitive models left out of the count by `sim/coverage/coverage.vlt`),
runs each case with the settings of `sim/tb/run_ci.sh` or `sim/tb/run_full.sh`, merges
the runs that pass and reports per file from the lcov output. No line is excluded.

| Set | Runs | Run time (3 side by side) | RTL line coverage |
|---|---|---|---|
| CI short cases | 16, all pass | 186 s | 95.0 % (3,203 of 3,370) |
| CI and full-slot cases | 24, all pass | 284 s | 95.7 % (3,225 of 3,370) |

The target of 90 % is met on the CI cases alone. The full-slot cases add the radix-4 stage
lines and the 96-RB size. Three files have no line coverage points at all (`cdc_link.v`,
`meagre_clocks.v`, `engine_twiddle.v`, which hold only instances and wiring).

The 145 lines left uncovered, by reason:

| Reason | Lines | Where | Test that would cover them |
|---|---|---|---|
| Error and overflow paths | 58 | receive FIFO overflow (`link_rx_frame`), store slot overflow and deferred layers (`core_ingest`), failed realignment and confirmation (`link_rx_align`), failed eye scan, early CFLAG, transmit framer faults (`link_tx`), butterfly saturation | a core reset held across traffic until the receive FIFO fills; a garbage run longer than four symbol periods; a DELAYF line shorter than 128 taps in the model; full-scale input that saturates the engines |
| Constant functions evaluated at elaboration | 31 | `crc_par.v`, `engine_timing.vh`, `engine_pair.v` | none; Verilator counts them but they never run in simulation |
| Register features the cases do not use | 19 | ctrl soft reset, refused commit, IRQ_ENABLE, LATENCY_LIMIT and LATENCY_CLEAR writes, an SPI command other than read or write | a case with a refused table, these register writes and an invalid command (`short_ctrl_reset`, not in a52e933, covers the soft reset) |
| Unreachable case defaults | 16 | `core_pick.vh`, `engine_plan.vh`, `link_rx_align`, `link_tx`, `spi_slave` | none at the top level |
| Storage beyond the worst occupancy | 15 | store planes 3 to 9, tracker rows 12 to 15 and descriptor 3 | a case that holds the output back, for example a long tx reset under full load |
| Function never called | 6 | `layer_users` in `core_pick.vh` | none; it can be removed |

Not measured: branch, toggle and expression coverage; coverage of the unit testbenches,
which run separately and are not merged here.
