# Out-of-context runs of the engine pair

The front and both engines (`engine_pair`) are synthesized with `flow/ooc/engine/synth.sh`
(Yosys `synth_ecp5`) and placed and routed with `flow/ooc/engine/pnr.sh <grade> <seed>`
(`OUT=<folder>` moves the build out of `build/engine/ooc`):
nextpnr-ecp5 `--85k --package CABGA554 --out-of-context --freq 120 --placer static
--threads 1`, no LPF. Out of context there are no I/O buffers and the clock runs on general
routing. The target is 120 MHz on grade 8 and on grade 7, a third above the 90 MHz core
clock. The budget
of the unit is about 19,000 LUT4s, 36 EBR and 72 MULT18X18D.

## Runs

Run A was the first bit-exact design. Its butterflies carried 46-bit sums with muxed
negations and kept three products per radix-5 group, and it used 31,629 LUT4s. Placement
gave an estimate of 86.8 MHz and the run was stopped during routing. The radix-5 butterfly
was rewritten to make outputs in conjugate pairs, the radix-4 butterfly to use add and
subtract with the sign in the carry, and the rotation to round by adding bit 15 of the sum
instead of a third operand.

Run B routed at 94.2 MHz. The limit was a lane read of position 6 going from the block RAM
straight into its twiddle multiplier:

```
clk-to-q  4.26  4.26 Source stage_6.block_lanes.ram[3].bank.memory.0.0.DOB3
 routing  2.00  6.26 Net stage_6.field[4][3] (105,22) -> (92,10)
   logic  3.07  9.32 Source ...rotate.re_re_TRELLIS_FF_Q_DI_MULT18X18D_P9.P0
 routing  1.29 10.62 Net ...rotate.re_re_TRELLIS_FF_Q_DI[0] (92,10) -> (102,11)
```

Every lane read and every twiddle table read was registered once more in the fabric, which
added one clock to each position and made `P` 66.

Run C met 120 MHz on grade 8 with 0.02 ns to spare (120.25 MHz). The limit had moved to a
multiplier of position 1 with its product register in the fabric: 2.81 ns of routing into
the multiplier column, 3.07 ns through the multiplier and 2.05 ns back out. Run D, the same
design after small changes to the radix-5 butterfly, missed (115.1 MHz on grade 8 and
108.1 MHz on grade 7) on paths of the same kind, from a stage output register into the
twiddle multiplier of the next position. The products were then registered inside the
MULT18X18D (`REG_OUTPUT_CLK = "CLK0"`), which takes the route out of the multiplier off
every such path without changing a latency.

Run E removed those paths and moved the limit into the front (94.6 MHz on grade 8, 77.4 MHz
on grade 7): `remaining` fed `job_ready`, the take fanned out to the whole digit counter,
and the carry of each digit was a compare of the digit with its radix. The last sample and
the top value of each digit were made registers. Run F then stopped at 104.3 MHz on a path
from the LUT RAM of the stage 5 start queue, whose output register Yosys had folded into the
read, across the die to the counter it starts:

```
clk-to-q  0.40  0.40 Source events[10].later.delay.queue.entries.0.8_DO_..._Q_2.Q
 ...
   logic  0.19  3.11 Source events[10].later.delay.queue.head_PFUMX_Z_5_BLUT_LUT4_Z.OFX
 routing  4.06  7.17 Net stage_5.emission.remaining_..._LSR[3] (5,60) -> (83,45)
```

A second register at each queue output, with the queue's own wait one clock shorter, fixed
it. Run G meets 120 MHz on grade 8 (120.67 MHz). Its limit is the radix and digit decode of
position 1 feeding the first pair adder of the radix-5 butterfly, 1.68 ns and 2.47 ns of
routing between the control register, the decode and the adder:

```
clk-to-q  0.40  0.40 Source stage_1.control_line.registers.line[1]_TRELLIS_FF_Q_4.Q
 routing  1.68  2.72 Net stage_1.radix5.engine_a.keep_bank_1_TRELLIS_FF_Q_LSR[1]
 routing  2.47  5.37 Net stage_1.control_line.registers.line[1]_LUT4_D_2_Z[3]
   logic  0.35  7.56 Source stage_1.radix5.engine_a.a1_re_1_..._CCU2C_S1_3$CCU2_COMB1.FCO
```

| Run | Change | Grade | LUT4 | FF | EBR | MULT | Fmax (MHz) |
|---|---|---|---|---|---|---|---|
| A | first design | 8 | 31,629 | 17,654 | 35 | 72 | 86.8 placed, not routed |
| B | butterflies, rotation rounding | 8 | 26,319 | – | – | 72 | 94.2 |
| C | lane and table reads registered | 8 | 25,978 | 18,632 | 33 | 72 | 120.25 |
| D | radix-5 V through the multipliers | 8 | 25,630 | 18,184 | 33 | 72 | 115.1 |
| D | same | 7 | 25,630 | 18,184 | 33 | 72 | 108.1 |
| E | products registered in the MULT18X18D | 8 | 25,686 | 15,648 | 33 | 72 | 94.6 |
| E | same | 7 | 25,686 | 15,648 | 33 | 72 | 77.4 |
| F | front counter flags registered | 8 | 25,700 | 15,655 | 33 | 72 | 104.3 |
| F | same | 7 | 25,700 | 15,655 | 33 | 72 | 91.7 |
| G | start queue output registered twice | 8 | 25,681 | 15,704 | 33 | 72 | 120.67 |
| G | same | 7 | 25,681 | 15,704 | 33 | 72 | 106.07 |

All runs used seed 1. The FF and EBR counts of run B were not kept. The LUT4 figure is
nextpnr's TRELLIS_COMB, which counts carry and LUT RAM cells as LUT4s.

Run G on grade 7 reaches 106.07 MHz, above the 90 MHz core clock but short of the 120 MHz
target, which on grade 7 is not met.

Not checked: seeds other than 1, hold slack, and any run with the rest of the design around
the pair. The grade-8 margin is 0.05 ns, so another seed can miss. The LUT count, 25,681
against a budget of about 19,000, is not met.

## Runs H to N

The second round brought the pair under the LUT budget and closed grade 7, with
`D_engine` kept at 676. Every run below used the flow above with the static placer, seed 1
unless the table says otherwise, grade 8 and grade 7 side by side. The unit test
(`sim/unit/run_engine.sh` up to its planted fault, see below) passed on the RTL of each run
before it, for run J its size sweep only.

Run H rebuilt the sequencing and the butterflies. The emission counters and their start
queues went: each position keeps only its arrival counter, and the read side takes the
counter's fields through a delay line of fixed length, which also starts the next position.
Each butterfly output is now made on its own. The lanes a digit is written to depend on the
radix, and lanes that a radix leaves empty are cleared by the synchronous reset of the
register after the lane read, so the operand multiplexers of run G, and with them G's
limiting decode path, are gone. The LUT count fell to 20,407. Of these, 1,596 are CCU2C
cells that nextpnr inserts at both ends of each of the 399 carry chains, so a carry chain
costs four LUT4s before its first bit. The limit on both grades was the shared multiplier
constant of position 2 feeding the low part of a split multiplication in the other engine:

```
clk-to-q  0.40  0.40 Source stage_2.radix5.c_re_TRELLIS_FF_Q_7.Q
 routing  2.28  2.67 Net stage_2.radix5.c_im[1] (34,11) -> (78,11)
   logic  0.35  3.85 Source stage_2.radix5.engine_a.multiply_2_re.split.low_sum_..._CCU2C_S1_S0_...$CCU2_COMB0.FCO
```

Run I registered the constants again next to each engine's multipliers, saturated from the
top bits without carry chains, ended each counter with the job's last-sample flag carried
in the line instead of a count of remaining samples, put the line of position 4 in an EBR
and most of position 3's in 32 LUT RAM entries, formed the radix-5 real part sums from
`A1` and `A2` (20-bit operands instead of the 21-bit `D`), put the carry of the kept sum's
negation into bit 0 of `K` (one carry chain fewer), and rebuilt the twiddle fold's output
as an exchange and two conditional negations. It met both grades, 133.48 MHz and
127.78 MHz, with 18,122 LUT4s. The grade-8 router took 1,694 s against about 120 s
elsewhere. The grade-7 limit was position 6's sum, a negation chain, a multiplexer and the
sum chain in one clock. Run J gave that sum one chain, with the rounding constant added to
input 0 during the rotation. Grade 8 reached 135.76 MHz, but grade 7 fell to 117.73 MHz on
a twiddle rotation, 4.34 ns of route from the multiplier column and two carry chains:

```
clk-to-q  0.66  0.66 Source stage_5.twiddled.rotate_b.multiply_re_re.multiplier.P10
 routing  4.34  5.00 Net stage_5.twiddled.rotate_b.re_re[10]
   logic  0.38  8.37 Source stage_5.twiddled.rotate_b.t_re_TRELLIS_FF_Q_DI_CCU2C_S0$CCU2_COMB0.F
```

Run K registered the rotation's sum before its rounding. To keep `P` at 66 the radix-5
butterfly lost one clock and the radix-4 one as well, their last sum and the saturation now
sharing a clock, and the radix-2 butterfly gained one. Both grades got worse (110.18 and
98.80 MHz): the limit moved to the other side of the multiplier, from the output register
of one position's butterfly across the die into the next position's rotation:

```
clk-to-q  0.46  0.46 Source stage_3.genblk5.radix4.engine_a.out_im_TRELLIS_FF_Q_17.Q
 routing  6.60  7.06 Net stream_a[3][17] (83,87) -> (18,34)
   setup  3.06 10.12 Source stage_4.twiddled.rotate_a.multiply_im_re.multiplier.A17
```

Run L registered the rotation's operands inside the MULT18X18D as well, so that both
routes to and from the multiplier column have a clock of their own. That made the rotation
four clocks, and the radix-5 butterfly seven and the radix-4 one four, the first adding its
pair sums and `S` in one clock and the second taking `B1` to the multipliers straight from
its first register. Each line now ends one clock early, because the next position
starts as soon as the read side of positions 3 and 4. L missed on the twiddle fold (107.37 and 108.06 MHz): its quadrant step now
looked up the class constants and subtracted in the same clock, and Yosys carried the path
back through the counter's plan lookup. Run M restored the old first step of the fold, which
registers the class constants first, and ended each line two clocks early, so that a
register stands between a line and the next position's counter. Grade 8 met 135.26 MHz and grade 7 stopped at
107.07 MHz on the lane write enables, decoded from radix and digit after the write pipeline
and fanned out to every LUT RAM cell of a lane:

```
clk-to-q  0.46  0.46 Source stage_2.write_line.registers.line[9]_TRELLIS_FF_Q_10.Q
 routing  2.22  9.01 Net stage_2.write_valid_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z[0] -> (24,66)
   setup  0.33  9.34 Source stage_2.lut_lanes.ram[0].bank.memory.0.0$DPRAM_COMB3.WRE
```

Run N registered the one-hot lane enables one clock earlier, positions 1 and 6 starting
their counters one clock earlier for it. Grade 8 met 128.37 MHz and grade 7 stopped at
112.11 MHz on the front's digit counter, whose take (from `last` through `job_ready`)
reached every digit register through the carry of the digits (grade 7 below, grade 8 the
same path):

```
clk-to-q  0.46  0.46 Source front.last_TRELLIS_FF_Q.Q
   logic  0.21  1.89 Source front.take_LUT4_Z.F
 routing  0.55  8.56 Net front.at_top_TRELLIS_FF_Q_2_LSR -> (66,18)
   setup  0.36  8.92 Source front.digit[5]_TRELLIS_FF_Q_2.LSR
```

Run O loads the offered job's plan into the front's digits in every clock in which a job
can be taken, so that the take reaches only the few registers that start a job. It meets
both targets on seed 1, 127.42 MHz on grade 8 and 123.85 MHz on grade 7, and 141.18 MHz on
grade 8 with seed 2, with 18,328 LUT4s. Grade 7 with seed 2 also passes, at 120.50 MHz. The
limits are now the multiplier inputs inside the butterflies, a constant or an operand
register routed to the multiplier column. Yosys merges the constant registers of the two
engines, so one register feeds the multipliers of both:

```
clk-to-q  0.46  0.46 Source stage_5.genblk5.radix4.engine_b.b1_re_1_TRELLIS_FF_Q_15.Q
 routing  4.55  5.01 Net stage_5.genblk5.radix4.engine_b.b1_re_1[15] -> (9,58)
   setup  3.06  8.07 Source stage_5.genblk5.radix4.engine_b.multiply_im.split.multiply.multiplier.A13
```

| Run | Change | Grade | Seed | LUT4 | FF | EBR | MULT | Fmax (MHz) | Limit |
|---|---|---|---|---|---|---|---|---|---|
| H | delay lines, outputs made on their own | 8 | 1 | 20,407 | 14,918 | 35 | 72 | 125.17 | shared constant to split product |
| H | same | 7 | 1 | 20,407 | 14,918 | 35 | 72 | 109.19 | same |
| I | local constants, soft saturation, fold | 8 | 1 | 18,122 | 15,558 | 36 | 72 | 133.48 | rotation, position 4 |
| I | same | 7 | 1 | 18,122 | 15,558 | 36 | 72 | 127.78 | radix-2 sum |
| J | radix-2 sum in one chain | 8 | 1 | 18,065 | 15,562 | 36 | 72 | 135.76 | rotation, position 5 |
| J | same | 7 | 1 | 18,065 | 15,562 | 36 | 72 | 117.73 | rotation, position 5 |
| K | rotation sum registered | 8 | 1 | 18,045 | 15,588 | 36 | 72 | 110.18 | butterfly to next rotation |
| K | same | 7 | 1 | 18,045 | 15,588 | 36 | 72 | 98.80 | same |
| L | rotation operands registered in the multiplier | 8 | 1 | 18,058 | 14,476 | 36 | 72 | 107.37 | plan lookup into fold |
| L | same | 7 | 1 | 18,058 | 14,476 | 36 | 72 | 108.06 | same |
| M | fold constants registered first | 8 | 1 | 18,227 | 14,476 | 36 | 72 | 135.26 | lane write enable |
| M | same | 7 | 1 | 18,227 | 14,476 | 36 | 72 | 107.07 | lane write enable |
| N | lane enables registered | 8 | 1 | 18,239 | 14,489 | 36 | 72 | 128.37 | front digit carry |
| N | same | 7 | 1 | 18,239 | 14,489 | 36 | 72 | 112.11 | front digit carry |
| O | front digits load while idle | 8 | 1 | 18,328 | 14,492 | 36 | 72 | 127.42 | multiplier constant, position 3 |
| O | same | 7 | 1 | 18,328 | 14,492 | 36 | 72 | 123.85 | multiplier operand, position 5 |
| O | same | 8 | 2 | 18,328 | 14,492 | 36 | 72 | 141.18 | multiplier constant, position 1 |
| O | same | 7 | 2 | 18,328 | 14,492 | 36 | 72 | 120.50 | multiplier constant, position 3 |

The LUT4 count is nextpnr's TRELLIS_COMB. Each LUT RAM cell counts six (four of data, two
of write port), and each carry chain four more than its length, for one CCU2C that nextpnr
inserts at its start and one at its end. The end cell only brings out the carry, which no
chain here uses. Disconnecting the unused carry output in the netlist removed it in a test
on a single adder, and for the 356 chains of run O it would save about 700 LUT4s, but the
flow does not do this.

Run O on grade 7 has 0.48 ns of slack with seed 1 and 0.03 ns with seed 2, both on the
butterflies' multiplier inputs. Registering those operands inside the MULT18X18D, as the
rotation does, would give them the whole clock without changing a latency, but it was not
run. The router took 344 s and 2,085 s for the two grade-7 runs of O and 1,694 s for run I
on grade 8, against about 120 s to 470 s for the others.

Not checked: hold slack, and any run with the rest of the design around the pair. The
planted fault of `sim/unit/run_engine.sh` edits a line of the radix-4 butterfly that the
rewrite removed, so that step stops with "the mutant was not made". The same fault now lives
in the radix-4 constants of `engine_stage.v`, and flipping the sign of the constant of
digit 1 there makes 10 of the 34 jobs of the size sweep differ from the model.

## Local reset copies (not run out of context)

The pair now takes nine registered copies of the core reset, one each for the front, the
start line, the six stage positions and the output, each set with the reset and released
a clock later, so a job offered from the first clock after the reset is taken in the
second. The logic behind each copy is unchanged. `sim/unit/run_engine.sh` passes with the
reset case checking the new release clock (commit 540d78b). The pair was not placed
and routed again; run O above is the latest figure, and the effect of the copies on its
timing and size is not measured.

## Runs P to T: grade 7

Release 2.0 keeps core_clk at 90 MHz and must close on grade 7, so the pair is placed and
routed at 120 MHz on grade 7 as well as on grade 8, seeds 1 and 2 side by side, with the
flow above. At 16b874d grade 7 missed on seed 1 (109.61 MHz) on a constant register of one
engine feeding a multiplier of the other, whose unregistered input has 3.06 ns of setup:

```
clk-to-q  0.46  0.46 Source stage_3.genblk5.radix4.engine_a.c_im_1_TRELLIS_FF_Q_2.Q
 routing  5.60  6.06 Net stage_3.genblk5.radix4.engine_a.c_im_1[10] (39,71) -> (105,34)
   setup  3.06  9.12 Source stage_3.genblk5.radix4.engine_b.multiply_im.split.multiply.multiplier.B10
```

Each stage makes the digit decode and the multiplier constants once, and each butterfly
registers them again for its own engine. The two copies have the same input, so Yosys
(`opt_merge`) kept one register of each pair, which then drives both engines across the
die. A search of the synthesized netlist for registers of one position whose fan-out,
through LUTs and carry chains, reaches registers, multipliers or LUT RAM of both engines
finds 126 such bits at 16b874d: every butterfly constant (`c_re_1`, `c_im_1`, `c0_re_2` to
`c2_im_2`) and the first control registers (`term_1`, `same_2_1`, `shift_1`,
`half_term_1`, `subtract_1` and the pipelines behind them). The flattened whole-device
netlist of the release (`flow/top/synth.sh`, `-nowidelut`) has the same 126. Grade 8 at
16b874d is limited by the same merge on both seeds: a constant of `engine_a` into a
multiplier of `engine_b` in position 2 (135.24 MHz), and a merged `shift_3` into the other
engine's output sum in position 5 (143.78 MHz).

Run P moved the butterflies' operand and constant registers into the MULT18X18D input
registers, as the rotation does, with a copy of the constant kept in the fabric for the
low part of each split product. It met 120 MHz on all four runs, but the control registers
were still shared. Run Q added `keep` to them, and grade 7 seed 2 then failed at
112.46 MHz on `B1` of a radix-4 butterfly, whose subtraction now shares one clock with the
whole route from the lane register to the multiplier column:

```
clk-to-q  0.46  0.46 Source stage_5.lanes_TRELLIS_FF_Q_3.Q
 ...
   logic  0.38  2.47 Source stage_5.genblk5.radix4.engine_b.b1_im_CCU2C_S1_5$CCU2_COMB0.F
 routing  6.36  8.83 Net stage_5.genblk5.radix4.engine_b.b1_im[10] (44,85) -> (105,34)
   setup  0.06  8.89 Source stage_5.genblk5.radix4.engine_b.multiply_re.split.multiply.multiplier.A8
```

The grade-8 seed-2 limit of Q was the take (`front.last` through `job_ready`) reaching the
byte enables of the tag queue's EBR, 7.62 ns, so the tag is now written a clock after the
take. Run R went back to the operand registers of 16b874d (one clock for the subtraction
and one for the route) and registered only the constants inside the multiplier. nextpnr
times input B of a MULT18X18D as unregistered (3.06 ns setup) unless input A is registered
as well, which a single multiplier with `REG_INPUTB_CLK = "CLK0"` and `REG_INPUTA_CLK =
"NONE"` shows, so the constant from the stage became the limit (124.95 MHz, 4.48 ns of
route).

Run S keeps the structure of 16b874d and puts `(* keep *)` on the always blocks of each
butterfly's constant registers and first control registers, with the delayed tag write of
R. The search finds no shared register in the out-of-context netlist or in a flattened
whole-device synthesis of the same RTL. It met both targets on seeds 1 and 2, and seeds 3
and 4 on grade 7 (130.96 and 123.08 MHz) were limited by the plan lookup of a position
counter, the start and size from the previous line through six LUT levels into the
counter's registers. Run T gives the lookup a clock of its own. Each counter takes its
start, last flag and size a clock earlier, registers them together with the plan, and
each line to the next counter is one register shorter. The output counter takes its start
through one register in `engine_pair`. No latency and no output changes.

| Run | Change | Grade | Seed | LUT4 | FF | EBR | MULT | Fmax (MHz) | Limit |
|---|---|---|---|---|---|---|---|---|---|
| 16b874d | release 1.0 | 7 | 1 | 18,338 | 14,501 | 36 | 72 | 109.61 | merged constant, position 3 |
| 16b874d | same | 7 | 2 | 18,338 | 14,501 | 36 | 72 | 135.08 | radix-5 output sum, position 1 |
| 16b874d | same | 8 | 1 | 18,338 | 14,501 | 36 | 72 | 135.24 | merged constant, position 2 |
| 16b874d | same | 8 | 2 | 18,338 | 14,501 | 36 | 72 | 143.78 | merged shift, position 5 |
| P | operands and constants in the multipliers | 7 | 1 | 18,575 | 14,420 | 36 | 72 | 129.37 | stage table EBR to fold |
| P | same | 7 | 2 | 18,575 | 14,420 | 36 | 72 | 126.10 | front table EBR to fold |
| P | same | 8 | 1 | 18,575 | 14,420 | 36 | 72 | 151.86 | merged shift, position 3 |
| P | same | 8 | 2 | 18,575 | 14,420 | 36 | 72 | 142.27 | counter plan lookup, position 5 |
| Q | P, control kept per engine | 7 | 1 | 18,582 | 14,511 | 36 | 72 | 124.02 | counter plan lookup, position 2 |
| Q | same | 7 | 2 | 18,582 | 14,511 | 36 | 72 | 112.46 | `B1` to multiplier, position 5 |
| Q | same | 8 | 1 | 18,582 | 14,511 | 36 | 72 | 157.88 | radix-5 output sum, position 1 |
| Q | same | 8 | 2 | 18,582 | 14,511 | 36 | 72 | 131.15 | take to tag queue |
| R | fabric operands, constants in the multipliers, tag write delayed | 7 | 1 | 18,593 | 15,070 | 36 | 72 | 124.95 | stage constant to multiplier, position 4 |
| R | same | 7 | 2 | 18,593 | 15,070 | 36 | 72 | 126.90 | front table EBR to fold |
| R | same | 8 | 1 | 18,593 | 15,070 | 36 | 72 | 131.82 | stage constant to multiplier, position 5 |
| R | same | 8 | 2 | 18,593 | 15,070 | 36 | 72 | 145.50 | lane EBR to lane register, position 5 |
| S | 16b874d with constants and control kept, tag write delayed | 7 | 1 | 18,590 | 15,070 | 36 | 72 | 130.09 | front table EBR to fold |
| S | same | 7 | 2 | 18,590 | 15,070 | 36 | 72 | 141.04 | front table EBR to fold |
| S | same | 8 | 1 | 18,590 | 15,070 | 36 | 72 | 148.52 | front table EBR to fold |
| S | same | 8 | 2 | 18,590 | 15,070 | 36 | 72 | 160.28 | counter plan lookup, position 2 |
| S | same | 7 | 3 | 18,590 | 15,070 | 36 | 72 | 130.96 | counter plan lookup, position 3 |
| S | same | 7 | 4 | 18,590 | 15,070 | 36 | 72 | 123.08 | counter plan lookup, position 4 |
| T | S, counter plan registered | 7 | 1 | 18,563 | 15,170 | 36 | 72 | 127.73 | front table EBR to fold |
| T | same | 7 | 2 | 18,563 | 15,170 | 36 | 72 | 138.97 | radix-5 output sum, position 2 |
| T | same | 8 | 1 | 18,563 | 15,170 | 36 | 72 | 153.63 | radix-4 output sum, position 4 |
| T | same | 8 | 2 | 18,563 | 15,170 | 36 | 72 | 145.99 | counter last offset, position 5 |
| T | same | 7 | 3 | 18,563 | 15,170 | 36 | 72 | 130.04 | front table EBR to fold |
| T | same | 7 | 4 | 18,563 | 15,170 | 36 | 72 | 134.57 | counter last offset, position 5 |

LUT4 is nextpnr's TRELLIS_COMB and FF its TRELLIS_FF. The flattened netlist has 669 more
registers in T than at 16b874d: 514 because the kept copies are no longer merged and the
constant bits of a kept register stay, 55 for the delayed tag write and 100 in the
counters. The growth rule counts the hierarchical synthesis (`flow/top/growth_synth.sh`),
in which the copies were always separate:

| Netlist | LUT | FF |
|---|---|---|
| 16b874d (baseline) | 17,741 | 15,769 |
| T | 17,754 (+0.1 %) | 15,940 (+1.1 %) |
| limit | 19,515 | 17,345 |

T is the design in `rtl/engine`. Its limit on grade 7 is now the front twiddle table, the
EBR clock to output (5.05 ns) and the bank multiplexer of the 1,167-row table before the
fold's first register, 7.69 to 7.83 ns. `sim/unit/run_engine.sh` passed on the RTL of P, R,
S and T, with `D_engine` 676 and every output bit and tag compared with the model. Commands,
with `OUT` and `BUILD` set to a scratch folder:

```
OUT=<folder> bash flow/ooc/engine/synth.sh
OUT=<folder> bash flow/ooc/engine/pnr.sh 7 1    # and 7 2, 8 1, 8 2 side by side
GROWTH_BUILD=<folder> bash flow/top/growth_synth.sh
python3 flow/top/growth.py <folder>/meagre_top.json
BUILD=<folder> bash sim/unit/run_engine.sh
```

Not checked: hold slack, grade 8 on seeds 3 and 4, any place and route of the whole device
with T, and the unit test on the RTL of Q. The search for shared registers was a script
run on the netlists and is not part of the flow, so a later merge would show only in the
timing reports.
