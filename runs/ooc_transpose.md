# Transpose unit, out-of-context place and route

The transpose unit (`rtl/transpose/`) was placed and routed on its own with
`flow/ooc/transpose/run.sh <grade> <seed> [top]`: Yosys `synth_ecp5`, then
`nextpnr-ecp5 --85k --package CABGA554 --out-of-context --freq 120 --placer static`, one
thread. The 120 MHz target is a third above core_clk, since the full device takes timing
back. Each run takes about five minutes, most of it in routing.

## Results

| Top | Grade | Seed | Fmax | Limiting path |
|---|---|---|---|---|
| transpose | 8 | 1 | 147.84 MHz | read select, `select_odd_index` to `rd_even0`/`rd_odd0` |
| transpose | 8 | 2 | 128.14 MHz | the same path, 6.51 ns of routing |
| transpose | 7 | 1 | 128.87 MHz | `issue_bank` through the bank decode to an EBR read enable |
| transpose_read | 8 | 1 | 148.35 MHz | `current_k` through the room compare into the candidate bits |

Every run met 120 MHz. The grant-to-address loop of the arbiter never limits. In the
arbiter's own run the worst path is the candidate precompute (current `k` and the limit
into a 10-bit subtract and compare, then the candidate select), 2.55 ns of logic and 4.19
ns of routing. From the grade 7 report:

```
Info:   clk-to-q  0.46  0.46 Source read.issue_bank_TRELLIS_FF_Q_3.Q
Info:      logic  0.21  4.90 Source bank_pair[3].even_bank.read_enable_LUT4_Z.F
Info:    routing  2.56  7.46 Net bank_pair[3].read_enable (68,44) -> (114,46)
Info: Max frequency for clock 'clk': 128.87 MHz (PASS at 120.00 MHz)
```

Resources of grade 8 seed 1, against the budget of about 6,000 LUTs and 40 EBR:

```
Info:     Total LUT4s:      2321/83640     2%
Info:         logic LUTs:   1983/83640     2%
Info:         carry LUTs:    338/83640     0%
Info:      Total DFFs:      2025/83640     2%
Info: 	              DP16KD:      40/    208    19%
```

1,440 of the flip-flops are the registers behind the 40 EBR outputs.

## Cause and fix

The first run missed 120 MHz. Every EBR's read data went straight into the read select,
and the block's clock-to-output of 4.26 ns plus four LUT levels and routing across the EBR
rows gave 103.32 MHz. A register was added behind each EBR. That adds one clock of read
latency (grant to `rd_*` is now four clocks) and 1,440 flip-flops. Yosys does not put such
a register into the EBR's own output register, and instantiating the primitive would have
left the unit tests without a model of it.

The next limit was the second stage of the address arithmetic, which added the three
remainders, folded them mod 20 and then added the carries into the row (114.72 MHz). The
slot and resource-block terms are now folded in the first stage, so the second stage adds
only the `k` terms.

The first synthesis also had 83 flip-flops and 53 LUTs per bank that Yosys added to give
old data when a bank is read and written at one address in one clock. The memory now
carries the `no_rw_check` attribute, because the arbiter never reads a bank in the clock it
is written.

| Step | Fmax, grade 8, seed 1 | Limiting path |
|---|---|---|
| EBR output into the read select | 103.32 MHz | EBR clock-to-output and the 10-way select |
| Register behind each EBR | 114.72 MHz | address folding, second stage |
| Address terms folded in the first stage | 143.78 MHz | read select routing |
| Waiting request takes its limit one clock earlier | 147.84 MHz | read select routing |

## Local reset copies and the bank assertion

The unit now runs on three registered copies of the core reset (write side, arbiter, read
data), each set with it and released a clock later, and each bank names its pair, side and
rows in its simulation assertion. Run again on grade 8 seed 1 with
`flow/ooc/transpose/run.sh 8 1` (commit 540d78b): 146.01 MHz against 120 MHz, 1.8
MHz below the run above, 2,554 TRELLIS_COMB, 2,028 flip-flops (three more) and 40 DP16KD.
The limit is still the read select, `select_even_index` to `rd_even1`, 0.90 ns of logic
and 5.55 ns of routing. 43 flip-flops sit on a set or reset net, the largest being the
write side's copy with 23. `sim/unit/run_transpose.sh` passed before the run. Seed 2 and
grade 7 were not run again.

## Request register

In the whole-device place and route of commit fdd2382 (grade 8, seed 2) core_clk met
90 MHz by 0.56 MHz. Its critical path, 11 ns, started at the readout's `rq_first_rb`
register (`core.control.readout`), crossed the device and ran through about ten LUT levels
and a carry chain of the request address (slot base plus six times the first resource
block, split into bank pair and row) into `core.transposer.read`. Out of context the path
does not show, because paths from the ports are not timed.

`transpose_read` now registers the slot, first resource block, start and end of a request
in the clock in which it is taken, and the request address starts from these registers a
clock later. The waiting request becomes valid together with its address, in the third
clock after the take, and its limit is still formed from the `rq_progress` of the clock
after the take. The request timing at the ports is therefore unchanged: a request taken in
clock `c` is first granted in `c + 4`, `rq_ready` follows the same rule and `rq_progress`
is used from the same clock. `sim/unit/run_transpose.sh` writes the same logs as before
(take, first and last grant of every request in all 23 traffic cases, and the planted
runs), and `sim/unit/run_core.sh` gives the same results and latencies. The change costs
14 flip-flops.

In the Yosys netlist the ports `rq_slot`, `rq_first_rb`, `rq_start_k` and `rq_end_k` now
drive only flip-flop data inputs, where before up to ten LUT4 and carry cells lay between
`rq_slot` or `rq_first_rb` and the first flip-flop. `rq_valid` reaches the clock enables
and `rq_ready` through three LUT4, one more than before.

Runs of `flow/ooc/transpose/run.sh <grade> <seed>` before (commit fdd2382) and after
(commit 2e9677e):

| Grade | Seed | Before | Limiting path before | After | Limiting path after |
|---|---|---|---|---|---|
| 8 | 1 | 146.01 MHz | read select | 140.00 MHz | read select |
| 8 | 2 | 132.33 MHz | read select | 145.99 MHz | candidate precompute (`current_k`) |
| 7 | 1 | 125.94 MHz | candidate precompute (`current_k`) | 112.79 MHz | read select |
| 7 | 2 | 126.50 MHz | `issue_bank` to an EBR clock enable | 125.09 MHz | read select |
| 7 | 3 | 124.94 MHz | `issue_row` to an EBR address | 119.99 MHz | read select |
| 7 | 4 | 117.21 MHz | read select | 129.33 MHz | `issue_bank` to an EBR clock enable |
| 7 | 5 | 128.24 MHz | candidate precompute (`current_limit`) | 119.95 MHz | candidate precompute (`current_limit`) |

The request address never limits. On grade 8 both versions meet 120 MHz. On grade 7
neither meets it on every seed: before, one seed of five misses, after, three of five,
and the median falls from 125.94 to 119.99 MHz. The worst runs after the change are
limited by the read select (`select_*_index` through the 10-way select into `rd_*`),
whose logic did not change. It loses its margin in routing, 7.37 ns of 8.87 ns on grade 7
seed 1:

```
Info:   clk-to-q  0.46  0.46 Source select_odd_index_TRELLIS_FF_Q_3.Q
Info:    routing  2.83  4.28 Net rd_even0_TRELLIS_FF_Q_DI_LUT4_Z_9_D_LUT4_Z_D[1] (51,47) -> (74,47)
Info: 1.50 ns logic, 7.37 ns routing
ERROR: Max frequency for clock 'clk': 112.79 MHz (FAIL at 120.00 MHz)
```

Resources after the change, grade 8 seed 1: 2,345 LUT4 (338 in carry chains), 2,042
flip-flops, 2,527 TRELLIS_COMB and 40 DP16KD.

## Look-ahead register

In the release place and route (commit da66a5f, grade 8, seed 2) core_clk reached
87.9 MHz against 90 MHz. The critical path, 11.4 ns with 3.84 ns of logic and 7.54 ns of
routing, started at `core.results.tag[3]`, the stage of the tag chain beside the demappers
that drives the look-ahead fields, and ran through `core.transposer.write_address` (slot
base plus six times the first resource block, folded mod 20) into its `row1` register. It
is the write-side twin of the request path above, and out of context it does not show for
the same reason.

`transpose_address` has a parameter `INPUT_REGISTER`. When it is set, `in_valid`,
`in_slot`, `in_first_rb` and `in_k` are registered before the first stage, the valid bit
on the write-side reset copy and the fields without reset or enable. Only the write
instance sets it, and the request instance is unchanged. `core_results` now taps the
look-ahead fields from stage 2 of the chain (`AHEAD = DEMAP_LATENCY - 3`, stages 1 to 5
exist), so they come three clocks before the data instead of two. The computed write
address, `ahead_valid`, `ahead_bank` and `ahead_row`, reaches the write pipeline and the
arbiter's writer check in the same clock relative to the data as before. The simulation
check that the on-time fields repeat the look-ahead fields now compares against those of
three clocks before. The reset behaviour at the ports is unchanged: look-ahead fields in the
first clock after `rst` falls are dropped and those in the second are stored (a directed
run in Icarus, outside the scripts).

In the Yosys netlist (grade 8 seed 1 run below) `wr_ahead_valid`, `wr_ahead_slot`,
`wr_ahead_first_rb` and `wr_ahead_k` drive only the data inputs of 23 flip-flops, and no
LUT or carry cell lies between them and the first register. The change costs those 23
flip-flops.

The unit testbench presents the look-ahead three clocks before the data. Its adversary,
which picks each 6-pair job's slot and first resource block to land on the bank pair the
readout will ask for, now decides one clock further ahead of the write. Its old rule, the
readout's bank pair plus four clocks at the readout's last rate, no longer defeated the
pitch of 601 (600 pairs in 478 clocks), and neither did five clocks at that rate (422
clocks), so the planted odd-pitch run met the bound and the script failed. The rule is now
the readout's bank pair plus five, at one bank pair per clock, the rate of a readout
locked behind the writer. The figures
below compare the same Icarus runs of the unit test before (commit da66a5f) and after
(commit <to be filled>):

| Case | Before | After |
|---|---|---|
| adversary, pitch 602 | 600 pairs in 591 clocks | 600 pairs in 595 clocks |
| adversary_link | 600 pairs in 603 clocks | 600 pairs in 598 clocks |
| adversary, pitch 601 (must break the bound) | 600 pairs in 706 clocks | 600 pairs in 712 clocks |
| collide_0 to collide_13, worst | 576 pairs in 671 clocks | 576 pairs in 671 clocks |
| chain, each symbol | 1,968 pairs in 1,959 clocks | 1,968 pairs in 1,959 clocks |
| random_1, whole run | 21,340 cycles | 21,342 cycles |

The whole runs end one to three cycles later because every write lands one clock later
after its look-ahead. `sim/unit/run_transpose.sh` passes, with the bank assertion caught
without the conflict check (`bank 36 (even bank of pair 18) read at row 119 and written
at row 0 in one clock`). `sim/unit/run_core.sh` passes, with a block latency of 736
clocks from GOOD to the last word in the transmit FIFO as before, and `sim/tb/run_ci.sh`
passes all 20 short cases.

Run of `flow/ooc/transpose/run.sh 8 1` after the change:

| Grade | Seed | Fmax | Limiting path | Flip-flops | TRELLIS_COMB |
|---|---|---|---|---|---|
| 8 | 1 | 147.41 MHz | read select, `select_odd_index` to `rd_even1` | 2,065 | 2,523 |

```
Info:   clk-to-q  0.40  0.40 Source select_odd_index_TRELLIS_FF_Q_3.Q
Info: 1.29 ns logic, 5.49 ns routing
Info: Max frequency for clock 'clk': 147.41 MHz (PASS at 120.00 MHz)
```

The whole-device place and route has not been run with the look-ahead register, so its
effect on core_clk is not measured.

## Not checked

Only two seeds on grade 8 and five on grade 7 were run, and the spread between seeds is up
to 17 MHz. Paths from and to the unit's ports are not timed out of context. In the
netlist of the look-ahead run every input goes straight into flip-flops except `wr_valid`
and `rq_valid`, which pass one LUT4 first and must come from registers in the full design.
In the whole device the request register took the read-side path out of the release run
(`runs/release_1.0`), and with the look-ahead register all four grade-8 seeds meet
core_clk (`runs/pnr_grade8_run5`).
Hold was not examined separately. The placement in the full device, where the engines'
multipliers compete for the middle of the device, is not known yet.
