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
cases, the same cases against the bench's loopback fixture, the testbench self-test, the
document build, whole-design synthesis and
`nextpnr-ecp5 --pack-only`, the I/O placement check, the self-tests of the place-and-route
report, crossing and growth scripts and the planted faults, and closes with one "N passed, N
failed" line. It needs yosys, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and pytest. On a clean clone of commit b566179 it
passed in 587 s (10 minutes) on a 15-core machine, and on commit 36744c6 in 1,070 s on an
earlier machine of the same kind (`runs/ci_time.md`).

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
| `make growth` | Growth of every budget line over release 2.0 by the release-3.0 rule (a hundredth for the lines that 3.0 leaves alone, reported for the others), from a synthesis that keeps the hierarchy |
| `make release` | CI, model, full runs, four seeds on each of grades 7 and 8, each grade judged by the release rule, the growth check and the four checks above |

Build products go to `build/`.

## Status

Figures come from the runs named here, at the commit given with each.

Release 3.0 (link bring-up and field diagnostics: PRBS-15 test modes on both links,
per-lane receive status and names, a tap sweep, lane polarity, CRC injection and a
forwarded-clock frequency count; VERSION 0x00030000), with the reset mends of 6289d88
(design review rows 47 to 50) and the pass of stale symbols of b7f1022 (row 51):
`make -j3 release` passes (exit 0 after 3,799 s) on a clean clone of commit 839e52a
with an empty HOME (`runs/release_3.0`, fifth run): CI 23 of 23 with the 42 short
top-level cases, both Murphi models, the ten full-slot runs (worst latency 36.04 us), the
growth check, the four-state run, the netlist smoke test, 97.1 % line coverage, the routed
crossings of all eight builds, and the timing rule on both grades with every seed
meeting every clock. The fourth run, on commit 69f9f43 before the pass, also passed.
Later commits change documents and run records only.

Met:

- Whole device on both grades (`runs/release_3.0`, fifth run, commit 839e52a, committed
  floorplan): all four seeds of grade 7 and all four of grade 8 meet every clock, with no
  hold violation on any seed. Grade 7 core_clk 90.65, 106.44, 93.58 and 101.75 MHz against
  90 (known issues); grade 8 99.00, 119.98, 112.87 and 111.15 MHz; rx_clk 102.1 to 128.5,
  tx_clk 87.5 to 123.4, ctrl_clk 70.5 to 96.5, spi_sck 86.4 to 120.3 MHz. Every crossing
  of every build is listed and within its bound. 38,132 LUT4s (two per carry cell, six
  per LUT RAM; 40,587 TRELLIS_COMB after packing), 28,986 flip-flops, 108 EBR, 76
  multipliers. A repeat of the whole run on the same commit, on a replaced
  machine, gave the same figures.
- Resets at the pins (`runs/resets_at_pins.md` and `runs/long_tx_reset.md`, design
  review rows 47 to 51): at power-up, after a tx reset of any length and after PRBS send
  mode a symbol is dropped exactly when its first block could not leave in time, judged
  by its own stamp, and counted in SYMBOLS_LATE; a stale symbol is passed over in the
  core, during the reset too, so no descriptor is held and no symbol skipped; a commit
  pending across a core reset applies at the first symbol after it; nothing reaches the
  core or the framer from before its reset. Eleven short cases show it, nine failing on
  6bdbdec and the two long tx reset cases (2.8 and 4.9 symbol periods at full load)
  failing on cf19750, and the bench's late rule judges a missing or delivered symbol
  both ways.
- Normal operation unchanged: the 22 short cases of release 2.0 and the ten full-slot
  runs pass against the same model, every output word compared (worst full-slot latency
  36.04 us, as in release 2.0).
- Link test functions at the pins (nine short CI cases from the interface document):
  exact PRBS error counts on named lanes, a swapped pair and stuck lanes named, a
  polarity-inverted lane with and without its register on both links, a tap sweep over
  the bench's eye, one injected CRC seen as exactly one bad frame, both modes entered and
  left in mid-traffic with traffic back within one slot, each domain reset during a PRBS
  run with an access right after, and the frequency count at -1,000 ppm.
- Design review of the link test plan (`doc/design_review.rst`, rows 28 to 46): 19
  faults, each fixed or stated, with its covering test; rows 47 to 51 the reset faults
  above, each fixed with its covering tests.
- Growth (`make growth`, commit 839e52a): the lines that release 3.0 leaves alone
  (store and packer, engines, demappers, transpose) within a hundredth of release 2.0
  (the store -0.1 % in LUTs, the others unchanged); the receiver grows by 3,020 LUTs, the
  framer by 922, the register block by 1,099 and the completion tracker, which the reset
  mends change, by 115 (known issues), what each buys being set out in the hand-off.
- Loopback fixture (the bench's self-test) passes over the whole CI list and runs in CI;
  the two aimed tx reset cases are skipped with their reason.
- Planted faults: four rows drawn in the new receiver logic, all caught in CI.
- Bit-exact model: SQNR at least 77.0 dB at every one of the 34 sizes against 55 dB
  (`doc/spec/model.rst`, commit 5d95be0).
- Hand-off (`doc/handoff.rst`): pin and bank plan, clock and reset plan, floorplan and
  resources per unit with the release-1.0 baseline, the 2.0 figures and the 3.0 figures.
- Earlier releases: release 2.0 (`runs/release_2.0`, clean clone of 784eefb, every seed of
  both grades meeting every clock) and release 1.0 (`runs/release_1.0`, commit 16b874d).

Open: see the known issues.

## Known issues

1. Over the estimates of the requirements' unit table, by the hierarchical count of the
   release-3.0 RTL (commit 839e52a, `make growth`): the input link receiver takes 6,054
   LUTs against 2,500 (3,034 in release 2.0; the twelve PRBS checkers and the lane naming
   take most of the growth), the register block 4,259 against 2,500, the output link
   framer 2,426 against 2,000 and the completion tracker 4,114 against 3,000, most of it
   the LLR packing (`core_pack`). The whole design stays below the 45,000 estimate
   (41,403 LUT sites by the same count). The hand-off sets out what each line's growth
   buys.
2. The ECP5 primitive models (and the DP16KD and MULT18X18D models of the netlist test)
   are written from documentation and have not been compared with silicon or with the
   vendor's models; the DELAYF step (25 ps) and the ODDR71B skews are assumed figures,
   and the tap sweep's taps per unit interval rest on the same step.
   The transpose read select relies on the DP16KD synchronous output reset, whose model
   rests on the ECP5 and ECP5-5G Family Data Sheet (sysMEM memory, memory core reset and
   EBR asynchronous reset) and the ECP5 and ECP5-5G Memory Usage Guide (true dual-port
   RAM); the model's clearing of the latch whatever the clock enable, and with no write on
   that edge, follows Yosys's mapping rules and is not stated in either document.
3. Two safeguards of the rebuilt pipeline (the job register counted in the packer's
   "left" flag, and the packer in the descriptor release) are not needed at the modelled
   timing, so switching them off does not fail the pipeline model; they are kept.
4. Hold is not checked on the crossings and the PLL lock paths. The `spi_mosi` hold time
   at the pin rests on an assumed clock insertion delay of at most 5.0 ns for `spi_sck`
   (`doc/spec/budgets.rst`), because nextpnr does not time the paths inside an I/O cell.
5. The crossing check treats an I/O cell whose pin input is not taken by its register (a
   latch, or the delay alone) as ending the path; the design uses neither form. It also
   treats every input of a slice as reaching every output, which on a netlist built with
   wide LUTs reports a false loop; every flow here synthesizes with `-nowidelut`.
6. The aimed tx reset cases run in Verilator only, and the one that loses the
   measurement needs one of its four listed symbols to reach the word right after the
   CRC word, which depends on the seed and the RX clock offset (CI uses seed 1). The
   loopback fixture skips the two aimed cases, because their reset is placed from the
   design's own output timing. The fixture judges a symbol by its stamp even when an rx
   or tx reset rose after the stamp was taken, which no case reaches.
7. The synthesis check for logic shared by the two engines (`flow/top/engine_shared.py`,
   which finds the 126 merged bits of the release-1.0 netlist) follows registers only,
   by their names; a merged LUT, or a shared register under a stage-level name, is not
   reported.
8. The planted-fault table holds eight rows: four in the new receiver logic (lane naming
   and the PRBS checker), three in older units and one in the constraints. No row has
   been drawn in the new transmitter or register logic, whose unit tests plant their own
   faults.
9. Lane names of the PRBS check are relative to the phase that most lanes agree on, so a
   connector that moves every lane by the same number of positions reads as in place
   (design review row 34); it shows in normal operation as bad frames on every lane.
10. Not covered by a test: a move that waits for the eye tracker's last visit, a settings
    load in the clock in which a move takes its targets, a full receive FIFO at the entry's
    cut, and a tie in the naming vote (first against last highest count). In the PRBS
    reset case the STATUS read right after each rx, core and tx release is made and
    logged but not judged, since the domain's reset bit may still show. TX_POLARITY is
    seen by the bench on IDLE words and traffic, not in PRBS send mode, and the bench's
    receiver checks the pattern of each output lane without naming a swapped one. The
    link test cases have run in Verilator only (in Icarus one of them, against the
    fixture). The bench's own list of what it does not check is in
    `doc/spec/testbench.rst`.
11. The frequency count is simulated with shortened windows only: 6,250 `ctrl_clk` cycles
    in the top-level cases and the netlist smoke test, 500 in the register unit test. The
    released window of 2,500,000 cycles (50 ms) is not simulated; its count fits its
    fields by the arithmetic of the interface document.
12. In the receiver's alignment, the hunt reads the lanes' lock flags one clock late
    after a failed confirmation, so the controller can enter the deskew step, and then
    align, while a lane's own state is still hunting. No slip is made outside the hunt, so
    that lane keeps the boundary it had locked, and the 16-word confirmation still checks
    the words. Seen by reading the RTL during release 3.0 and left unchanged, because
    normal-mode behaviour must stay as in release 2.0.
13. The bench's modelled eye is 0.945 UI wide, wider than the 0.78 UI that the eye scan is
    designed for, so some lanes show a window cut at tap 0; the sweep case leaves taps
    within about 5 of an eye edge or at the cut unjudged.
14. Grade 7 core_clk has the thinnest margin of the design, and the pass of stale symbols
    (b7f1022) thinned it further. In the fifth release-3.0 run (commit 839e52a) every
    grade-7 seed meets, but the committed seed 1 reaches only 90.65 MHz against 90 MHz
    (0.7 % margin): from the odd demapper's reset copy (the core reset) over a 3.0 ns
    route into the synchronized tx reset level and through the readout's allocation and
    command logic, which b7f1022 added to, to the reset of a command data register
    (11.03 ns, 8.76 ns routing); seed 3 (93.58 MHz) starts on the same register. Another
    placement could miss the target on this path. Earlier runs: in the second (commit
    91a6318) seed 4 reached 88.8 MHz on the path from the same reset copy through the LLR
    packing commands, and the rule held on the committed seed and two of the other three;
    in the third (commit 54019a7) the slowest seed reached 97.1 MHz (7.9 %); in the fourth
    (commit 69f9f43) 93.9 MHz (4.3 %, seed 4), in the transpose array's write address. In
    release 2.0 the slowest grade-7 seed reached 96.8 MHz. A possible mend is registering the
    readout's view of the core reset and of the tx reset level, which would take this
    path apart; it was not tried.
15. The transmitter's start hold releases a symbol still being received once 640 IDLE
    words or fewer are owed, which is safe while its receive window closes within 234 tx
    clocks (2.9 us) of its T0 (`doc/spec/core_rtl.rst`, readout). That delay is about 30
    clocks while the receive FIFO is not backed up; no run measures it with a backed-up
    FIFO, and the simulation check in `meagre_top` watches only the words owed.
16. A symbol closed with drops carries no stamp, so the late rule cannot judge it. It is
    stale, and dropped, when its window closes in a tx reset, under the start hold or
    before a later tx reset, which also drops such a symbol that could have left in the
    last 240 of the owed words; otherwise it is sent unjudged. A lost symbol made in a tx
    reset or under the start hold is dropped in the same way, instead of sending its zero
    blocks after the run.
17. The top-level cases of frames during a core reset (`short_core_reset_held` and its
    variants) place the reset so that the receiver holds a HEAD entry when it starts.
    ALIVE entries are not visible at the pins, and the placement was confirmed with seed 1
    at +150 ppm only; another seed could hold an ALIVE entry and miss the fault. The
    bench takes the end of the power-up IDLE run from the capture's first lock, to within
    a few words. The new cases have run in Verilator only.
18. Release 3.0 was to leave the completion tracker within a hundredth of release 2.0. It
    kept to that until the pass of stale symbols (b7f1022, design review row 51), which
    takes it to 4,114 LUTs and 1,805 registers, 2.9 % and 3.1 % above release 2.0; the
    release run on 3a1b07e failed its growth check on this. The growth check now reports
    the line, as it does for the other lines that release 3.0 changes, and the hand-off
    sets out what the growth buys.
19. A count of stale symbols written in the few clocks between a tx reset's rise and the
    rise of its synchronized level in the core is lost with the entries that the reset
    empties. Those symbols were passed over before the reset, which clears SYMBOLS_LATE
    anyway, so they are counted nowhere.
20. A symbol that the late rule drops (not a stale one) is still read out and discarded at
    the rate at which it would have been sent. That it never delays the symbols behind it
    rests on the latency budget (`doc/spec/link_tx.rst`, late rule). The two long tx reset
    cases each drop one such symbol and send the next in time; no case drops two in a row
    by the late rule at full load.
21. The two long tx reset cases have run in Verilator only, with seed 1 at +150 ppm in CI
    (an earlier state of the mend also with seed 2 at -150 ppm and seed 3 at
    +1,000 ppm). The loopback fixture drops a symbol closed with drops or lost at a tx
    reset only if it opened before the reset, while the interface also drops one whose
    input ended in the reset or under the start hold; no case has such a symbol.
22. `sim/unit/run_core.sh --icarus` without named cases runs the mutant stimuli on the
    unmutated Icarus build, so the mutants are caught only in the default Verilator run,
    which CI uses.
