# Release 2.0 runs

`make -j3 release` on a clean clone with an empty HOME, on this machine (nextpnr-ecp5
0.11.1, Yosys 0.69, Verilator 5.046, Icarus 13, rumur). The target runs CI, the Murphi
models and the full-slot runs side by side, then seeds 1 to 4 on grades 7 and 8 of
`flow/top/release_pnr.sh` (committed floorplan) beside the growth check, the four-state
run, the netlist smoke test and coverage, then the routed crossing check of every build.

## Second run: commit 784eefb, passes

Exit 0 after 1,686 s (28 minutes).

| Step | Result |
|---|---|
| CI (`make ci`) | 21 passed, 0 failed |
| `make model` | messages 1,978,896 states, pipeline 1,950,564 states, both pass; every variant as required |
| `make full` | 10 of 10 full-slot cases pass, worst latency 36.04 us |
| Growth check | passes, every line within a tenth of release 1.0 |
| Four-state run (Icarus, `short_full1200`) | no unknown output from 20 us after reset; planted fault caught |
| Netlist smoke test (`short_full1200`, Verilator) | 43 passed, 0 failed |
| Line coverage (22 CI and 10 full-slot cases) | 96.7 % (3,353 of 3,466 lines), nothing excluded, every run passes |
| Routed crossings | 8 builds pass |
| Timing rule, grade 7 | met: committed seed 1 and all three others |
| Timing rule, grade 8 | met: committed seed 1 and all three others |

| Clock | Target MHz | G7 seed 1 | G7 seed 2 | G7 seed 3 | G7 seed 4 | G8 seed 1 | G8 seed 2 | G8 seed 3 | G8 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90.0 | 96.8 | 104.0 | 109.4 | 100.9 | 121.3 | 113.5 | 119.0 | 116.6 |
| rx_clk | 80.0 | 111.0 | 99.3 | 102.2 | 99.1 | 119.3 | 123.2 | 121.0 | 118.2 |
| tx_clk | 80.0 | 106.2 | 101.3 | 105.2 | 101.4 | 122.0 | 116.8 | 116.8 | 113.7 |
| ctrl_clk | 50.0 | 89.3 | 94.4 | 91.7 | 94.1 | 110.3 | 115.8 | 100.0 | 104.0 |
| spi_sck | 25.0 | 94.3 | 104.4 | 95.1 | 96.2 | 103.1 | 105.8 | 110.3 | 111.0 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

    release: grade 7 timing rule met (committed seed 1 and 3 of the other three)
    release: grade 8 timing rule met (committed seed 1 and 3 of the other three)
    crossings: 8 passed, 0 failed

The netlist is that of `runs/pnr_release2_run1` (the commits between change no RTL), and
so are the place-and-route figures, the limiting paths and the placement picture.
Resources on every run: 35,801 LUT4s, 25,060 flip-flops, 108 EBR, 76 multipliers. Not
run here: other seeds, hold on the crossings and PLL lock paths, and any check of the
SPI pin paths inside the I/O cells, which nextpnr does not time.

## First run: commit 07248cf, two checks fail

Exit 2 after 1,678 s (28 minutes).

| Step | Result |
|---|---|
| CI (`make ci`) | 20 passed, 0 failed |
| `make model` | messages 1,978,896 states, pipeline 1,950,564 states, both pass; every variant as required |
| `make full` | 10 of 10 full-slot cases pass, worst latency 36.04 us |
| Growth check | passes, every line within a tenth of release 1.0 |
| Four-state run (Icarus, `short_full1200`) | no unknown output from 20 us after reset; planted fault caught |
| Netlist smoke test | fails: the DP16KD model stops at a synchronous reset |
| Line coverage | 96.7 % (3,352 of 3,466 lines), but 2 of 32 runs fail their checks |
| Routed crossings | 8 builds pass |
| Timing rule, grade 7 | met: committed seed 1 and all three others |
| Timing rule, grade 8 | met: committed seed 1 and all three others |

The place-and-route figures are those of `runs/pnr_release2_run1` (same netlist, same
tools, same seeds), where the table by seed and grade is.

    DP16KD tb_top.dut.core.transposer.bank_pair[14].even_bank.memory.0.0: FAIL synchronous reset asserted, which the model does not cover
    FAIL case ci/short_tx_reset_crc_kept: 0 passed, 1 failed
    FAIL case ci/short_tx_reset_crc_lost: 0 passed, 1 failed

Two faults of the release checks, none of the design:

- The transpose array now reads zero from a bank that is not read, which Yosys maps to
  the EBR's synchronous output reset. The DP16KD model of the netlist test refused that
  reset with a fatal error, because no design had used it. Commit 616c14d models it as
  Yosys's mapping assumes (the port's read data and output register cleared on its clock
  edge whatever CE, no write on that edge); `short_full1200` on the netlist of this run
  then passes 43 of 43 checks.
- The coverage runner started the bench directly, so the two aimed tx reset cases ran
  without the passes that place their reset and failed. Commit 784eefb runs the aiming
  step with the coverage binary first; both cases then pass on this run's coverage
  build.
