# demap out of context, grade 8

Command: `flow/ooc/demap/run.sh SEED` (yosys `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static`). The target is a third above core_clk (90 MHz). The demapper's inputs go straight into its input register and its outputs come from registers, so no wrapper is needed.

Yosys maps each 18 x 18 product to one MULT18X18D without its internal registers and builds the adders on carry chains (290 CCU2C, 190 LUT4). The design met 120 MHz on the first run and was not changed.

| Seed | Fmax routed | Logic cells | Registers | MULT18X18D |
|---|---|---|---|---|
| 1 | 177.4 MHz | 868 | 367 | 2 |
| 2 | 177.9 MHz | 868 | 367 | 2 |
| 3 | 182.4 MHz | 868 | 367 | 2 |

Two instances take 1,736 cells and 4 MULT18X18D, against a budget of 5,000 and 8. The critical path is the multiplier:

```
Info:   clk-to-q  0.40  0.40 Source scale_TRELLIS_FF_Q_6.Q
Info:    routing  1.30  1.70 Net scale[7] (56,57) -> (63,58)
Info:      logic  3.07  4.77 Source y_q_MULT18X18D_A9.P33
Info:    routing  0.87  5.64 Net y_q_MULT18X18D_A9_P9[33] (63,58) -> (63,57)
Info: Max frequency for clock 'clk': 177.40 MHz (PASS at 120.00 MHz)
```

The same netlist placed and routed at 250 MHz fails, and nextpnr exits with status 1, so `run.sh` stops on a missed target:

```
ERROR: Max frequency for clock 'clk': 177.40 MHz (FAIL at 250.00 MHz)
```

## Local reset copy

The demapper now runs on a registered copy of the core reset, set with it and released a clock later, and `out_llr` lost its reset, since `out_valid` qualifies it. Run again on grade 8 seed 1 (commit 540d78b): 868 TRELLIS_COMB as before, 368 registers (one more, the copy), and 174.1 MHz against 120 MHz, 3.3 MHz below the run above, with the multiplier path still limiting. `sim/unit/run_demap.sh` passed before the run. Seeds 2 and 3 were not run again.

Not checked here: the clock is not promoted to a global network in this mode, so clock skew is not part of the figures. The placement next to the engines' 72 multipliers, which compete for the middle of the device, is only seen in the full design. Grade 7 was not run.
