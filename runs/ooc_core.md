# Core control, out-of-context place and route

`core_control` (`rtl/core/`), the control unit of `core_ctrl` without the engine pair, the
demappers and the transpose array, was placed and routed on its own inside
`flow/ooc/core/core_control_ooc.v`, which puts one register on every input and every
output of the unit. `flow/ooc/core/synth.sh` runs Yosys `synth_ecp5 -nowidelut` (and a
second run kept hierarchical for the figures per module), and `flow/ooc/core/pnr.sh
<grade> <seed>` runs `nextpnr-ecp5 --85k --package CABGA554 --out-of-context --freq 120
--placer static --threads 1`. The 120 MHz target is a third above core_clk. `CORE_BUILD`
names the build folder. A run takes about 12 minutes with four side by side.

## Results

Every run of the final version (commit 546f5e9) meets 120 MHz on grade 8 and
grade 7, seeds 1 and 2. The unit takes 6,390 LUT4 as nextpnr counts them (4,964 logic,
838 carry, 392 RAM and 196 RAMW LUTs), 3,683 flip-flops of which 857 are the wrapper's
port registers, 27 EBR and no multiplier.

| Grade | Seed | Fmax | Limiting path |
|---|---|---|---|
| 8 | 1 | 141.62 MHz | `core_pack` command queue output through the append decision into a ring slot |
| 8 | 2 | 143.74 MHz | `core_pack` command queue output through the append decision into a ring slot |
| 7 | 1 | 124.67 MHz | `core_pack` command queue output through the pair take into the pair queue's count |
| 7 | 2 | 130.65 MHz | `core_pack` output queue state through the pair take into the pair queue's count |

The grade 7, seed 1 path is 2.4 ns of logic and 5.6 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source control.pack.commands.out_data_TRELLIS_FF_Q_64.Q
Info:      logic  0.21  1.59 Source control.pack.commands.refill_TRELLIS_FF_CE_Q_LUT4_A.F
...
Info:      logic  0.35  7.90 Source control.pack.pair_count_next_CCU2C_S1_2$CCU2_COMB1.F
Info:      setup  0.00  8.02 Source control.pack.pair_stored_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 2.38 ns logic, 5.64 ns routing
Info: Max frequency for clock 'clk': 124.67 MHz (PASS at 120.00 MHz)
```

| | Unit it replaces | `core_control` |
|---|---|---|
| LUT4 (nextpnr count) | 12,850 (synthesis) | 6,390 |
| Flip-flops | 5,848 | 2,826 (3,683 with the wrapper) |
| EBR | 27 | 27 |
| Fmax, grade 8 | 71.8 MHz (whole `core_ctrl`, seed 1) | 141.62 and 143.74 MHz |
| Fmax, grade 7 | not run | 124.67 and 130.65 MHz |

The figures of the unit it replaces come from runs of the whole `core_ctrl`, engine pair
included, whose worst paths were all in the control logic.

## Cause and fix

The first complete version reached 72.65 and 76.48 MHz on grade 8 and 60.66 and 62.59 MHz
on grade 7. All its worst endpoints, about 620 of the 700 that failed, were in `core_pack`:
the append decision ran from `tx_ready` through the word emission, the room left in the
ring and the count of a zero append into every ring slot, 4.7 ns of logic and 8.4 ns of
routing. The next endpoints were in the store plane take, the ingest decision, the packer
and the walk. A logic-depth estimate of the synthesized netlist, calibrated on that run
(13.9 ns estimated against 13.1 to 13.8 ns routed), then guided the changes, so that each
place and route checked a version whose estimated paths were all below about 7.5 ns.

Seven rounds followed, each on grade 8 and 7 with seeds 1 and 2 (Fmax in MHz, seed 1
then seed 2):

| Round | Change | Grade 8 | Grade 7 | Limiting path |
|---|---|---|---|---|
| 1 | first complete version | 72.65, 76.48 | 60.66, 62.59 | `core_pack` append decision from `tx_ready` |
| 2 | pack decisions from registered flags, output queue of two; packer select and record registered, decision from registers; walk a clock behind with start records read a block ahead; flat HEAD decision; balanced lowest-bit encoder; readout states registered; store plane taken a clock after its choice | 132.93, 117.48 | 100.37, 112.18 | `core_pack` queue update and command pop |
| 3 | queue update as two plain terms, group selection and slot coverage as tables | 135.52, 135.43 | 112.92, 112.80 | store EBR output (5.05 ns) through the cascade and parity mux |
| 4 | store on EBRs with their output register (0.84 ns on grade 7); appends need room for 12 only, sizes carried in the command | 124.33, 132.05 | 113.08, 115.53 | readout record arithmetic, three carry chains; pack word mask comparators |
| 5 | zero-block flags from the RB count; fill flags and the last word's mask as tables | 142.45, 132.89 | 123.14, 115.79 | table staging, user decode into the row-not-empty flag |
| 6 | row-not-empty flag from the registered row | 147.97, 138.52 | 121.55, 127.05 | `core_pack` command to ring slot; start record EBR into the walk |
| 7 | a descriptor's stamp cleared at its opening (a SYMBOL_START before the first GOOD carried an unknown stamp in Icarus) | 146.52, 141.44 | 122.59, 122.09 | `core_pack` command to ring slot and to the pair queue's count |
| 8 | unused registers removed from the ingest and the descriptors (the mapped netlist changed by 17 LUTs) | 141.62, 143.74 | 124.67, 130.65 | see above |

The EBR output register was the one change outside the logic: a DP16KD read without it
comes out 4.26 ns (grade 8) or 5.05 ns (grade 7) after the clock, which leaves no room for
the two LUT levels that select one of six EBRs and one of two parities. With the output
register the data leave at 0.74 or 0.84 ns, and the store still delivers them two clocks
after the read, so the engine pair's port is unchanged. Yosys cannot map the output
register, so `core_ram` instantiates the DP16KD when synthesizing and models it otherwise.

## Not met and not checked

Nothing failed in the final round. The grade 7 margin is small (124.67 MHz on seed 1),
and routing is 70 % of its worst path. Only seeds 1 and 2 were run. Hold times
are not reported by these runs. The whole `core_ctrl` (engine pair, demappers and
transpose array included) was not placed and routed out of context, and neither was the
whole design; in `core_ctrl` the store's read data reach the engine front's registers
through the part and parity selection without a register of the control unit, which the
wrapper times only against its own port register. The per-module figures in
`doc/spec/core_rtl.rst` come from the hierarchical synthesis and add up to 6,827 LUT4
against 6,390 for the flattened unit.

## Release 2.0: registered commit and counter steps (commit e0272c9)

The wrapper registers `table_commit` at the unit's port, so these runs never showed the
grade-7 limit of the whole device, where the register block's combinational
`table_commit` reached the ingest decision and its counters across the die
(`runs/grade7_causes.md`). `core_table` now takes it through its own register and the
ingest counters add from step registers. Same scripts and seeds:

| Grade | Seed | Before (16b874d) | After (e0272c9) |
|---|---|---|---|
| 7 | 1 | 124.67 | 134.10 |
| 7 | 2 | 130.65 | 129.60 |
| 8 | 1 | 141.62 | 155.84 |
| 8 | 2 | 143.74 | 145.71 |

Both grade-7 runs are now limited in `core_pack` (command and output queue logic). In the
whole device the worst arrival into the ingest fell from 13.23 to 8.16 ns on grade 7
seed 1 (`runs/pnr_release2_run1` has the full runs). The growth check gives 2,846 LUTs and
1,283 FFs for the symbol store line (2,837 and 1,262 at 16b874d) and 3,999 and 1,751 for
the completion tracker (3,992 and 1,750).
