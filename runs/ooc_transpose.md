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
(commit 645893b):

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

## Grade 7

The second release must close core_clk at 90 MHz on grade 7, with the unit held to 120 MHz
out of context. At commit 16b874d the unit met 120 MHz on all five grade-7 seeds, but by
as little as 0.13 ns, and in the whole device (grade 7, seed 2) core_clk reached 87.75 MHz,
limited inside the unit's write address:

```
Info:   clk-to-q  0.46  0.46 Source core.transposer.write_address.input_register.first_rb_held_TRELLIS_FF_Q_2.Q
Info:      logic  0.38 11.27 Source core.transposer.write_address.base_row_CCU2C_S0$CCU2_COMB0.F
Info: 3.74 ns logic, 7.66 ns routing
ERROR: Max frequency for clock              '$glbnet$core_clk': 87.75 MHz (FAIL at 90.00 MHz)
```

The out-of-context reports (`report.json`, with `--detailed-timing-report` now in
`flow/ooc/transpose/run.sh`) give the arrival time at every register and EBR input, so
each group of paths is timed on its own, not only the worst. At 16b874d on grade 7 every
group below arrived at 6.7 to 8.2 ns against the period of 8.33 ns. The causes:

- Read select. The four-bit `select_even_index` and `select_odd_index` drove every bit of
  the 10-way selects across the EBR rows, 6.1 to 6.7 ns of routing in 7.6 to 8.2 ns. It
  limited seeds 1 to 4 and both grade-8 seeds.
- EBR read port. `issue_bank` was compared with each bank pair number and `issue_row`
  incremented in a carry chain before the 40 EBR enables and addresses (seed 5, 8.01 ns at
  an `ADB` pin).
- Address arithmetic, in both address units. The first stage ran the resource block table,
  the sum of the bank terms, its compare with 20 and then the 9-bit row adder in series,
  and the `k` row term (`k` sum, divide by 5, then `3a + q`) was as deep. This is the
  whole-device path above.
- The arbiter, discussed below.

Fixes, all inside the unit, with the same behaviour at the ports in every clock apart from
the data of pairs that `rd_valid` does not mark (below):

- A bank that is not granted now gives zeros: its EBR read port is enabled in every clock
  and the output latch is reset in clocks without a grant (Yosys maps this to `RSTB` with
  `RESETMODE` `SYNC`). `rd_*` is then an OR over ten bank pairs and the swap, and only
  `select_odd_first` steers the select. The index registers are gone.
- The bank pair enables, the row of the first pair and the row for bank pair 0 (the only
  one read a row further on) are decoded from the grant into registers (`issue_enable`,
  `issue_row`, `issue_row_zero`), so the EBR read ports are driven from registers.
- The address units register the slot and resource block table outputs instead of the raw
  fields, so that only the tables lie between the ports and the first register. The first
  stage adds the bank terms and folds them by table, adds the row terms without the carry
  and forms `3a` and `(a + b) div 5`, and the second stage adds the `k` terms and both
  carries. The latency from the fields to the address is unchanged, and
  `tb_transpose_address.v` now checks the unit with its input register (three clocks) and
  its next bank pair output.
- The arbiter keeps `k + 1` to `k + 3` (11 bits) with their bank pairs, and the row after
  the current one, in registers. A candidate bit is a compare of the limit with a
  registered `k + s` and of a registered bank pair with the writer's, and the next state
  is a selection without adders. The waiting request keeps `k + 1`, and its address unit
  gives the bank pair after the first one.

The unit test writes the same logs as at 16b874d in all 23 traffic cases and the planted
runs (the take, first and last grant of every request, the pair counts and clocks). Two
further checks were run outside the repository and are not committed. A lockstep simulation
of the 16b874d unit against the new one, with random writes, requests, progress and resets,
ran seven times 200,000 clocks (three seeds with legal fields, three with slot, resource
block and `k` beyond the legal ranges but `k` below 640, one with the simulation assertions
on) with no difference in `rq_ready`, `rd_valid`, `rd_k`, `rd_last` or the data of a valid
pair. It found each of two planted changes, one in the arbiter's wrap compare and one in
the next bank pair table of the address unit. A Yosys SAT miter showed the old and new
address units equal after their three clocks of latency for every slot, first resource
block and `k` below 640, at slot pitches 602 and 601, and failed when `k` up to 699 was
allowed (the old divide by 5 saturates there). The data outputs of a pair that `rd_valid`
does not mark now read zero instead of stale data. The specification leaves them undefined,
and now says so.

Runs of `flow/ooc/transpose/run.sh <grade> <seed>` before (16b874d) and after:

| Grade | Seed | Before | Limiting path before | After | Limiting path after |
|---|---|---|---|---|---|
| 7 | 1 | 121.94 MHz | read select, `select_odd_index` to `rd_even1` | 152.91 MHz | grant bits, `k_plus1` through the limit compare |
| 7 | 2 | 131.87 MHz | read select | 141.08 MHz | EBR output into its register |
| 7 | 3 | 127.89 MHz | read select | 138.81 MHz | EBR output into its register |
| 7 | 4 | 128.44 MHz | read select | 129.28 MHz | EBR output into its register |
| 7 | 5 | 122.04 MHz | `issue_bank` through the row increment to an EBR address | 151.75 MHz | EBR output into its register |
| 8 | 1 | 147.41 MHz | read select | 173.82 MHz | grant bits |
| 8 | 2 | 134.99 MHz | read select | 173.79 MHz | EBR output into its register |

The EBR's clock-to-output is 4.85 to 5.05 ns on grade 7, so that path is bounded by the
route to the register behind the block, 1.7 to 2.7 ns here, which varies with the seed:

```
Info:   clk-to-q  5.05  5.05 Source bank_pair[19].odd_bank.memory.0.0.DOB15
Info: 5.05 ns logic, 2.69 ns routing
Info: Max frequency for clock 'clk': 129.28 MHz (PASS at 120.00 MHz)
```

Worst arrival per group on grade 7 over the five seeds, against 8.33 ns:

| Group | Before | After |
|---|---|---|
| Read select into `rd_*` | 7.58 to 8.20 ns | 5.93 to 6.45 ns |
| EBR output into its register | 7.05 to 7.55 ns | 6.53 to 7.74 ns |
| Grant bits (`current_ok`) | 7.09 to 7.58 ns | 6.19 to 6.80 ns |
| Other arbiter registers | 6.79 to 7.36 ns | 5.77 to 6.88 ns |
| EBR read enables and addresses | 6.69 to 8.01 ns | 4.18 to 4.60 ns |
| Write address | 6.82 to 7.20 ns | 5.11 to 5.49 ns |
| Request address | 7.00 to 7.42 ns | 4.19 to 4.95 ns |

### Bank arbiter

The arbiter's conflict decision is the pair of grant bits `current_ok`: the bank compare
of each candidate with the writer's next bank pair and the limit check, selected by the
grant of the same clock and registered for the next grant. At 16b874d these bits arrived
at 7.09 to 7.58 ns on grade 7 (6.40 and 6.55 ns on grade 8), so the precomputed grant held
at 120 MHz on all five seeds with 0.75 to 1.24 ns to spare. They were among the four
latest groups on every seed, second on seeds 1 and 4. Yosys does not keep the names of
`current_ok`, `current_valid` and `allow`, so the two grant bits were found as the
registers of their process whose data input is the four-way candidate select. After the
fixes above the grant bits arrive at 6.19 to 6.80 ns on grade 7 and limit seed 1
(152.91 MHz). That path starts at a registered `k + s` and runs through the limit compare,
the bank check and the candidate select. The part of the loop that runs through the grant
itself, from `current_ok` through the grant and the choice of candidate back to
`current_ok`, is short.

```
Info:   clk-to-q  0.46  0.46 Source read.k_plus1_TRELLIS_FF_Q_4.Q
Info: 2.71 ns logic, 3.83 ns routing
Info: Max frequency for clock 'clk': 152.91 MHz (PASS at 120.00 MHz)
```

The conflict check therefore holds on grade 7 with at least 1.5 ns to spare out of
context, and no further pipelining of the grant was needed.

### Whole device

The whole design was synthesized and placed with the new unit (`flow/top/synth.sh`, then
`SPEED=7 flow/top/pnr.sh <seed>`) on a clone of 38c7907, whose RTL outside this unit is
that of 16b874d. On grade 7 seed 1 every clock met its target, core_clk at 92.37 MHz
(75.58 MHz at 16b874d), with no hold violation. On seed 2 core_clk reached 78.97 MHz,
limited outside this unit by `regs.commit_request_sync.stable` into
`core.control.ingest.symbols_dropped` (3.19 ns of logic, 9.47 ns of routing), the path
that also limits the device on seed 1 at 16b874d. The unit's worst core_clk arrival, read
from the detailed net timing as above, against the period of 11.11 ns:

| Group (grade 7) | Seed 1, 16b874d | Seed 1, after | Seed 2, 16b874d | Seed 2, after |
|---|---|---|---|---|
| Write address | 11.14 ns | 9.28 ns | 11.40 ns | 10.15 ns |
| Request address | 11.08 ns | 8.77 ns | 10.73 ns | 9.11 ns |
| Arbiter | 8.61 ns | 7.09 ns | 9.60 ns | 6.83 ns |
| EBR ports | 9.72 ns | 5.20 ns | 7.84 ns | 4.89 ns |
| Read select | 9.83 ns | 7.19 ns | 7.74 ns | 6.02 ns |
| EBR output into its register | 9.20 ns | 7.62 ns | 7.44 ns | 7.41 ns |

The worst of these is now the write address unit's second-stage fold into the set/reset
input of the `out_bank` register, which Yosys uses for the table's zero entries. The
slot and resource block fields reach their first registers at up to 7.93 ns (look-ahead)
and 8.77 ns (request) through the table lookups.

### Resources

Counted as the growth check does (LUT4 plus two per CCU2C, from `synth_ecp5 -nowidelut
-noflatten`):

| Count | Release 1.0 | After | Limit |
|---|---|---|---|
| Whole design, transpose line (`flow/top/growth.py`) | 2,623 LUT, 2,067 FF | 2,128 LUT, 2,195 FF | 2,885 LUT, 2,273 FF |
| Unit alone, same synthesis | 2,613 LUT, 2,067 FF | 2,134 LUT, 2,195 FF | |

Registers grow by 128 (6.2 %): the two address units by 63 (the registered table
outputs, the split `k` terms and the next bank pair), the arbiter by 81 (`k + 1` to `k + 3`
with their bank pairs, the next row, the waiting request's `k + 1`, the registered bank
pair enables and the row for pair 0), while the read select loses its 16 index registers.
LUTs fall by 495 in the growth check (19 %): the read select and bank decode take about
990 fewer, the arbiter about 300 more and the address units about 180 more, and each bank
has an inverter for its output reset. Out of context on grade 8 seed 1 nextpnr reports
1,798 LUT4 (258 in carry chains) and 2,187 flip-flops, against 2,341 and 2,065 before.

Commands, each run in a private `BUILD` folder, at most four place and route runs at once:

```
flow/ooc/transpose/run.sh 7 <seed>      # seeds 1 to 5
flow/ooc/transpose/run.sh 8 <seed>      # seeds 1 and 2
sim/unit/run_transpose.sh
sim/unit/run_core.sh                     # clone of 38c7907 with the new unit
sim/tb/run_ci.sh                         # the same clone: 22 passed, 0 failed
bash flow/top/growth_synth.sh && python3 flow/top/growth.py build/top/growth/meagre_top.json
bash flow/top/synth.sh && SPEED=7 bash flow/top/pnr.sh 2
```

`sim/unit/run_core.sh` passes with a block latency of 736 clocks from GOOD to the last word
in the transmit FIFO, as before.

## Not checked

Only two seeds on grade 8 and five on grade 7 were run out of context, and the spread
between seeds is up to 24 MHz, mostly in the route from an EBR to the register behind it.
Paths from and to the unit's ports are not timed out of context. Since the grade-7 changes
the slot and first resource block of the look-ahead and of a request pass their table
lookups before the first register, and `wr_valid` and `rq_valid` pass one LUT4, so these
inputs must come from registers in the full design. In the whole device on grade 7 seed 2
the look-ahead fields arrive at the unit's registers at up to 8.19 ns and the request
fields at up to 9.11 ns. In the whole device the request register took the read-side
path out of the release run (`runs/release_1.0`), and with the look-ahead register all four
grade-8 seeds meet core_clk (`runs/pnr_grade8_run5`). The whole device with the grade-7
unit was placed only on grade 7 (seeds 1 and 2), not on grade 8. Hold is reported only by
the whole-device runs (no violation on grade 7 seeds 1 and 2), not out of context. The lockstep
comparison and the address miter described above are not part of the repository.
