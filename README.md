# meagre-dft

meagre-dft is an uplink transform accelerator for one Lattice LFE5U-85F (CABGA554,
grade 8, then grade 7). It takes four layers of equalized subcarriers from a 12-lane
7:1 LVDS link, inverse-transforms every user allocation (12 to 1,200 points, sizes
12·2^a·3^b·5^c) at its own size on two mixed-radix engines, demaps the result to 6-bit
LLRs (QPSK, 16QAM, 64QAM) and sends each user's LLRs as one contiguous block, in user
order and symbol by symbol, on a second 12-lane LVDS link, within 40 us of each symbol's
last input sample. A host loads allocation tables and reads counters over SPI.

## Documents

- `doc/specification.rst`: the design, its sizes, margins, latency budget and rules,
  with every unit's section.
- `doc/interface.rst`: everything seen at the pins and registers.
- `doc/design_review.rst`: faults found in the plan, their fixes and covering tests.
- `doc/test_plan.rst`: the top-level test cases.
- `doc/handoff.rst`: the hand-off: pin and bank plan, clock and reset plan, floorplan and
  resources per unit.

## Layout

| Folder | Content |
|---|---|
| `model/` | Bit-exact reference model (Python, NumPy), its tests, Murphi protocol models |
| `rtl/` | Verilog of every unit and the top level `rtl/top/meagre_top.v` |
| `sim/` | ECP5 primitive models, unit testbenches, the top-level testbench at the pins |
| `constraints/` | LPF with every pin and I/O standard |
| `flow/` | Synthesis, pack, place and route, I/O placement and out-of-context scripts |
| `tests/cases/` | Case descriptions, protocol replay cases, the planted-fault table |
| `tools/` | CI runner, document check, planted-fault runner |
| `runs/` | Records of runs that decided something |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It
runs, side by side, the model tests, every unit test, the top-level testbench on the short
cases, the testbench self-test, the document build, whole-design synthesis and
`nextpnr-ecp5 --pack-only`, the I/O placement check, the self-tests of the place-and-route
report and crossing scripts and the planted faults, and closes with one "N passed, N
failed" line. It needs yosys, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and pytest.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | Murphi protocol models (Debian package rumur) |
| `make full` | Full-slot top-level runs of every named traffic and the latency cases |
| `make pnr SEED=n SPEED=8` | Whole-design place and route with the floorplan, report excerpt, hold check and placement picture |
| `make crossings` | Every routed cross-domain path against the crossing list |
| `make xcheck` | Four-state run in Icarus: no unknown output after reset |
| `make gate` | Smoke test of one short case on the synthesized netlist |
| `make coverage` | Verilator line coverage over the CI and full-slot cases |
| `make release` | CI, model, full runs, four seeds on grade 8 judged by the release rule, one grade-7 run, then the four checks above |

Build products go to `build/`.

## Status

Figures come from the runs named here, at the commit given with each.

Met:

- CI (`make ci`): 18 checks. On a clean checkout of commit fdd2382 with an empty HOME, 17
  passed in 563 s and the planted-fault check failed because a drawn line had moved,
  which the runner now follows (commit ad6e332); the release run below repeats CI.
- Whole device, grade 8 (`runs/pnr_grade8_run4`, the design of commit fdd2382 less one
  comparison in link_tx): seed 2 meets every clock (core_clk 90.6, rx_clk 102.0, tx_clk
  111.8, ctrl_clk 96.5, spi_sck 197.4 MHz) with no hold violation; seed 1 reaches
  core_clk 88.1 MHz against 90 and meets the others. 36,187 LUT4s against the 45,000
  estimate, 108 EBR, 76 multipliers.
- Core control unit rebuilt (`runs/ooc_core.md`, commit 546f5e9): 6,390 LUT4s (was
  12,850), 27 EBR, and 141.6 and 143.7 MHz on grade 8 and 124.7 and 130.7 MHz on grade 7
  out of context with registered ports, against 120 MHz. Its plan was reviewed before the
  RTL (`doc/design_review.rst` rows 18 to 27) and its pipeline model-checked.
- Protocol models (`make model`, `doc/spec/protocol.rst`): both Murphi models pass on the
  rebuilt pipeline (1,978,896 and 1,950,564 states), and every safeguard that the
  modelled timing needs fails when switched off.
- Bit-exact model: SQNR at least 77.0 dB at every one of the 34 sizes against 55 dB
  (`doc/spec/model.rst`, commit 5d95be0).
- Top level at the pins: the 20 short CI cases pass bit for bit, among them a ctrl reset
  in mid-traffic with SPI reads through its release, an rx reset between symbols with the
  next symbols' latency compared with the monitor, and rx, core and tx resets with a
  transfer right after the release. Every delivered symbol is held to 40 us; after a tx
  reset the symbols that cannot leave in time are dropped and counted in SYMBOLS_LATE.
- Full-slot runs (`runs/full_slot.md`, commit bc770b4): all ten cases pass, worst
  latency 36.04 us, up to 142.6 Msample/s at 64QAM; the symbol after a lost symbol in a
  fully loaded slot ends 26.65 us after its last input sample.
- Release checks (`runs/release_checks.md`): line coverage 96.6 % over the CI and
  full-slot cases with nothing excluded (commit d44c1d8); the four-state Icarus run shows
  no unknown output from 20 us after reset and catches its planted fault (commit
  a97570f); the crossing check names every crossing of run 4 and passes with the
  floorplan (`runs/floorplan.md`); the smoke test on the synthesized netlist passes, 43
  checks bit-exact (commit d44c1d8 with the DP16KD model of ad6e332).
- Out-of-context timing at a third above each clock: engine pair, transpose, demapper,
  link_rx, link_tx, regs and the core control unit (`runs/ooc_*.md`).
- I/O: every gearing lane and the three PLLs place at their pins (`runs/place_io.md`).

Open: see the known issues.

## Known issues

1. Timing is met on one seed of two. core_clk misses 90 MHz on seed 1 of run 4 (88.1)
   and with the floorplan on both seeds (88.2 and 86.5); the limit in every run is the readout's
   request register through the transpose array's request address arithmetic, about ten
   LUT levels. Commit 2e9677e registers the request before that arithmetic; its whole-
   device effect is measured by the release run. The release rule (the committed seed and
   one of three others) has not yet been met on a single commit.
2. The spi_mosi pin path meets its 5.0 ns routed bound only through the floorplan (4.03
   and 4.25 ns with it, 5.06 and 5.09 ns without, `runs/floorplan.md`); the pin is not
   registered in its I/O cell.
3. Grade 7 has not been closed: the whole device was placed on it only before the core
   was rebuilt (run 3, core_clk 44.7 MHz). Out of context on grade 7 the core control unit
   meets 120 MHz on both seeds, but the transpose array on two of five seeds (112.8 to
   120.0 MHz on the others, limited by the read select, `runs/ooc_transpose.md`).
4. Over the estimates: the completion tracker line takes 3,303 LUT4s against 3,000, most
   of it the LLR packing (`core_pack`), and the register block 2,992 against 2,500.
5. The ECP5 primitive models (and the DP16KD and MULT18X18D models of the netlist test)
   are written from documentation and have not been compared with silicon or with the
   vendor's models; the DELAYF step (25 ps) and the ODDR71B skews are assumed figures.
6. Two safeguards of the rebuilt pipeline (the job register counted in the packer's
   "left" flag, and the packer in the descriptor release) are not needed at the modelled
   timing, so switching them off does not fail the pipeline model; they are kept.
7. No case puts a tx reset within 100 ns of the last CRC word of a complete symbol; that
   allowance of the monitor check was shown only with forced resets.
8. Hold on the crossings, the spi_mosi hold time and the PLL lock paths are not checked
   in the routed report.
9. The planted-fault table holds four rows (three units and the constraints).
