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

Release 1.0: `make -j3 release` passes (exit 0 after 1,998 s) on a clean clone of commit
16b874d with an empty HOME (`runs/release_1.0`): CI 18 of 18, both Murphi models, the ten
full-slot runs, the four-state run, the netlist smoke test, 96.7 % line coverage, the
routed crossings of every build, and the timing rule on grade 8, where all four seeds
meet every clock with no hold violation. An earlier release run, of commit da66a5f,
passed every step but the timing rule, which the transpose write look-ahead path failed
on three seeds; commit 645893b registered it. Grade 7 is the next release and is not
closed (information run in the same record). Later commits change only documents and
run records.

Met:

- CI (`make ci`): 18 passed, 0 failed on a clean clone of commit 16b874d with an empty
  HOME, inside the release run; also on 645893b (590 s) and da66a5f.
- Whole device, grade 8 (`runs/pnr_grade8_run5`, commit 645893b, and the release run of
  16b874d with identical figures; floorplan on): all four seeds meet every clock with no hold violation (core_clk 91.1, 104.2, 104.5 and 90.9 MHz;
  rx_clk 112.7 to 121.5, tx_clk 99.9 to 128.5, ctrl_clk 100.0 to 114.7, spi_sck 193.2 to
  209.8 MHz), and every crossing of every build is listed and within its bound. 36,167
  LUT4s against the 45,000 estimate, 108 EBR, 76 multipliers.
- Core control unit rebuilt (`runs/ooc_core.md`, commit 546f5e9): 6,390 LUT4s (was
  12,850), 27 EBR, and 141.6 and 143.7 MHz on grade 8 and 124.7 and 130.7 MHz on grade 7
  out of context with registered ports, against 120 MHz. Its plan was reviewed before the
  RTL (`doc/design_review.rst` rows 18 to 27) and its pipeline model-checked.
- Protocol models (`make model` in the release run): both Murphi models pass on the
  rebuilt pipeline (1,978,896 and 1,950,564 states), and every safeguard that the
  modelled timing needs fails when switched off.
- Bit-exact model: SQNR at least 77.0 dB at every one of the 34 sizes against 55 dB
  (`doc/spec/model.rst`, commit 5d95be0).
- Top level at the pins: the 20 short CI cases pass bit for bit, among them a ctrl reset
  in mid-traffic with SPI reads through its release, an rx reset between symbols with the
  next symbols' latency compared with the monitor, and rx, core and tx resets with a
  transfer right after the release. Every delivered symbol is held to 40 us; after a tx
  reset the symbols that cannot leave in time are dropped and counted in SYMBOLS_LATE.
- Full-slot runs (`runs/full_slot.md`, commit bc770b4, and again in the release run):
  all ten cases pass, worst latency 36.04 us, up to 142.6 Msample/s at 64QAM; the symbol
  after a lost symbol in a fully loaded slot ends 26.65 us after its last input sample.
- Release checks in the release run (`runs/release_checks.md`): line coverage 96.6 %
  with nothing excluded; no unknown output after reset in the four-state run, whose
  planted fault is caught; the smoke test on the synthesized netlist passes bit-exact;
  every crossing of every build is listed and within its bound.
- Floorplan (`runs/floorplan.md`): the pin-tied units by their pins bring the spi_mosi
  path within its bound and the link clocks up by 20 MHz or more; regions around the
  engines and transpose array were tried and dropped.
- Hand-off (`doc/handoff.rst`): pin and bank plan, clock and reset plan, floorplan and
  resources per unit.
- Out-of-context timing at a third above each clock: engine pair, transpose, demapper,
  link_rx, link_tx, regs and the core control unit (`runs/ooc_*.md`).
- I/O: every gearing lane and the three PLLs place at their pins (`runs/place_io.md`).

Open: see the known issues.

## Known issues

1. The grade-8 timing margin is thin: core_clk is 91.1 and 90.9 MHz on seeds 1 and 4
   (about 1 %), 104.2 and 104.5 MHz on seeds 2 and 3. The first release run (da66a5f)
   missed the rule on the committed seed by 0.14 ns; the attempts on core_clk are
   recorded (core control rebuild, floorplan, request register, write look-ahead
   register).
2. Grade 7 is not closed (it is the next release): core_clk reaches 75.6 MHz on grade 7
   seed 1 of run 5, limited by the core's crossing flag through the ingest's dropped-symbol
   decision. Out of context on grade 7 the core control unit meets 120 MHz on
   both seeds, the transpose array on two of five seeds (112.8 to 120.0 MHz on the
   others, limited by the read select, `runs/ooc_transpose.md`).
3. The spi_mosi pin path meets its 5.0 ns routed bound only through the floorplan (4.03
   to 4.25 ns with it, 5.06 and 5.09 ns without, `runs/floorplan.md`); the pin is not
   registered in its I/O cell.
4. Over the estimates: the completion tracker line takes 3,302 LUT4s against 3,000, most
   of it the LLR packing (`core_pack`), and the register block 3,059 against 2,500.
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
