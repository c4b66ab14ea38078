# CI time

## Commit 4c52bac: passes in 1,742 s

`.ci/run` on a clean clone of commit 4c52bac with an empty HOME, on a new machine of this
kind (15 cores): 23 passed, 0 failed, 1,742 s (29 minutes) against an aim of about 20.
Each step ran slower than on the machine before (planted faults 913 s there, register
unit test 731 s). The longest steps ran their parts one after another:

| Step | Time | Parts |
|---|---|---|
| planted-faults | 1,741 s | four baselines and seven planted faults in turn, 27 to 249 s each |
| unit-regs | 1,530 s | two Icarus runs (3.5 and 9 minutes), the Verilator build and two runs, seven rule runs of about 40 s each |
| unit-link_rx | 960 s | three Icarus runs of 3 to 4 minutes between the Verilator builds |
| top-cases | 631 s | 31 cases, four at a time |
| synth-pack | 490 s | one synthesis |

Fix (next commit): `tools/mutate.py run` runs the baselines side by side and then the
planted faults side by side (eight at a time, each in its own copy and build folder, as
before); `sim/unit/run_regs.sh` runs its four simulations and seven rule runs side by side
and judges each from a verdict file written when it ends, a run without one failing;
`sim/unit/run_link_rx.sh` runs its three Icarus runs in the background in the same way.
Alone on this machine the three steps then took 606 s, 545 s and 354 s. Each was seen to
fail on a bad input: with VERSION changed in `rtl/regs/regs.v` all four register runs
failed and the step exited 1; with the receiver files of commit 2399d73 the link test
case failed in Verilator and in the background Icarus run, and the step exited 1.

## Commit 3ed7f62: passes in 1,096 s

`.ci/run` on a clean clone of commit 3ed7f62 with an empty HOME, same machine: 23 passed,
0 failed, 1,096 s (18 minutes). The longest steps now end within four minutes of one
another: top-cases 807 s, unit-regs 706 s, synth-pack 667 s, planted-faults 643 s,
unit-link_tx 635 s, unit-link_rx 490 s. With more running at once, each step's own time
grows (synth-pack 490 to 667 s, top-cases 631 to 807 s).

## Commit 36744c6: passes in 1,070 s with nine more cases

`.ci/run` on a clean clone of commit 36744c6 with an empty HOME, same machine: 23 passed,
0 failed, 1,070 s (18 minutes). The top-level step now runs 40 short cases, nine of them
new (the reset faults of `runs/resets_at_pins.md`), and the unit tests of the core,
link_tx, link_rx and the table commit gained their checks of the reset mends; the total
stayed within a minute of the run above.

## Commit b566179: passes in 587 s on a replaced machine

`.ci/run` on a clean clone of commit b566179 with an empty HOME, on a replaced machine of
the same kind (15 cores): 23 passed, 0 failed, 587 s (10 minutes). The top-level step runs
the 42 short cases, the two long tx reset cases included, in 457 s; the core unit test
takes 304 s and link_tx 353 s. The commits since 36744c6 add two top-level cases and the
core and link_tx unit checks of the pass of stale symbols; the shorter total is this
machine's, as the release repeat on it shows (top-level cases 439 s against 883 s on the
earlier machine).
