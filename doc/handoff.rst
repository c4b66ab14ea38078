meagre-dft hand-off
===================

This document collects what the board and the next release need from the design: the pin
and bank plan, the clock and reset plan, the floorplan, and the resources of each unit at
this release. The full rules behind each are in the specification, in the sections named
below.

Pin and bank plan
-----------------

The device is the LFE5U-85F in the CABGA554 package. The constraints, with every port's
site and I/O standard, are in ``constraints/meagre_top.lpf``, and the pin table with each
site, bank and pin rule is the specification's "Pins and banks" section.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Bank
     - VCCIO
     - Use
   * - 6 (left)
     - 2.5 V
     - Input link: 12 data pairs and the forwarded 280 MHz clock, LVDS with on-chip 100 ohm
       termination; the clock is on a PCLKT pin feeding ECLKSYNCB
   * - 3 and 2 (right)
     - 2.5 V
     - Output link: 12 data pairs in bank 3 and the forwarded clock pair in bank 2, true
       LVDS outputs on A/B pairs
   * - 0 and 1 (top)
     - 3.3 V
     - SPI and interrupt (bank 0); 25 MHz reference, ``reset_n`` and two LEDs (bank 1),
       LVCMOS33
   * - 4, 7
     -
     - Unused

Clock and reset plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Source
   * - ``rx_clk``
     - 80 MHz
     - The forwarded 280 MHz link clock through ECLKSYNCB and CLKDIVF (divide by 3.5); no
       PLL
   * - ``core_clk``
     - 90 MHz
     - Core PLL from the 25 MHz reference
   * - ``ctrl_clk``
     - 50 MHz
     - Core PLL, second output
   * - ``tx_clk``
     - 80 MHz
     - Two transmit PLLs (25 to 80 MHz, then 80 to 280 MHz) through ECLKSYNCB and CLKDIVF
   * - ``spi_sck``
     - up to 25 MHz
     - Host, on a top-bank clock input

Every domain (rx, core, tx, ctrl) has its own reset from ``reset_n``, its soft reset bit
in CONTROL and its PLL lock or, for rx, the presence of the forwarded clock. Each reset is
asserted asynchronously, released through a two-flop synchronizer, and taken by every
unit as registered local copies that release one clock later. What a reset of one domain
does to traffic, and when each port accepts transfers again, is in the specification's
"Resets" section; the clocks, PLL settings, gearing start-up and every clock crossing with
its synchronizer and routed bound are in "Clocks, resets and crossings".

Floorplan
---------

Only the units tied to pins are placed by hand, through ``flow/top/floorplan.tsv`` and the
pre-place script ``flow/top/floorplan.py``, which ``flow/top/pnr.sh`` applies. Regions
are in tiles of the 126 by 95 grid, inclusive.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Unit
     - Region (x, y)
     - Reason
   * - SPI shift logic (``regs.spi``)
     - 48 to 72, 1 to 10
     - Beside the SPI pins on the top edge, so the half-period paths from the pin
       registers in the I/O cells to the falling-edge shift logic stay short
   * - ``link_rx``, its PHY and the receive FIFO
     - 1 to 30, 36 to 90
     - Beside the receive pins (rows 47 to 77) on the left edge
   * - ``link_tx``, its PHY and the transmit FIFO
     - 96 to 125, 36 to 94
     - Beside the transmit pins (rows 44 to 92) on the right edge

The same floorplan serves both grades. On grade 7 it was compared with no floorplan and
with the SPI region dropped (``runs/floorplan.md``): without the SPI region one of two
seeds missed core_clk, and without any region the receive clock lost 12 to 22 MHz.

The engine pair, the transpose array and the core control unit are left to the placer.
Regions around them were tried and made placement or routing several times slower
without a gain in core_clk; the attempts and the before-and-after table are in
``runs/floorplan.md``.

Resources per unit
------------------

The figures come from a synthesis of commit 16b874d that keeps the hierarchy
(``flow/top/growth_synth.sh``), so every cell is counted under the instance that holds it
and every instance belongs to one budget line of the requirements. The LUT figure is the
number of LUT sites that the cells take: one per LUT4, two per CCU2C and six per
TRELLIS_DPR16X4, which holds its data in four LUTs and blocks the two LUTs of the slice
that carries its write port. The FF figure counts flip-flops. The grade-7 release allows
each line to grow by a tenth in LUTs and in registers, which gives the limits, and nothing
to be added. The two columns headed 2.0 are the same count of commit e0272c9, the netlist
of release 2.0 (``runs/pnr_release2_run1``). Two lines have no budget of their own: the
clocks, reset synchronizers and time counter, and the three LUTs placed directly in
``meagre_top``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 7 7 9 9 8 8

   * - Unit
     - LUT
     - FF
     - EBR
     - MULT
     - LUT limit
     - FF limit
     - LUT, 2.0
     - FF, 2.0
   * - Input link receiver, deskew, framing
     - 3,034
     - 1,576
     - 2
     - 0
     - 3,337
     - 1,733
     - 3,034
     - 1,576
   * - Symbol store and batch packer
     - 2,837
     - 1,262
     - 24
     - 0
     - 3,120
     - 1,388
     - 2,846
     - 1,283
   * - Mixed-radix transform engine (2)
     - 17,741
     - 15,769
     - 37
     - 72
     - 19,515
     - 17,345
     - 17,754
     - 15,940
   * - Soft demapper and scaler (2)
     - 1,556
     - 1,037
     - 0
     - 4
     - 1,711
     - 1,140
     - 1,556
     - 1,037
   * - Transpose banks and arbiter
     - 2,623
     - 2,067
     - 40
     - 0
     - 2,885
     - 2,273
     - 2,128
     - 2,195
   * - Completion tracker, per-user buffers
     - 3,992
     - 1,750
     - 3
     - 0
     - 4,391
     - 1,925
     - 3,999
     - 1,751
   * - Output link framer
     - 1,504
     - 635
     - 3
     - 0
     - 1,654
     - 698
     - 1,504
     - 635
   * - Register port, counters, monitors
     - 3,160
     - 1,747
     - 0
     - 0
     - 3,476
     - 1,921
     - 3,160
     - 1,749
   * - Clocking, resets and the time counter
     - 266
     - 251
     - 0
     - 0
     - 292
     - 276
     - 266
     - 251
   * - Top-level glue
     - 3
     - 0
     - 0
     - 0
     - 3
     - 0
     - 3
     - 0
   * - Total
     - 36,716
     - 26,094
     - 109
     - 76
     -
     -
     - 36,250
     - 26,417

One image serves both grades, so the routed design takes the same resources on grade 7 as
on grade 8: 35,801 LUT4s, 25,060 flip-flops, 108 EBR and 76 multipliers on every seed of
``runs/pnr_release2_run1``, and 38,132 LUT4s (two per carry cell and six per LUT RAM),
28,986 flip-flops, 108 EBR and 76 multipliers on every seed of the fifth run in
``runs/release_3.0`` (commit 839e52a; 40,587 TRELLIS_COMB after packing).

Release 3.0 adds the link test functions to the input link receiver, the output link
framer and the register block, and mends the completion tracker for faults found at the
pins around resets (design review rows 47 to 51). Its rule is that the lines it does not
change stay within a hundredth of release 2.0, and that the growth of the others is
reported with what it buys. The completion tracker kept within a hundredth until the pass
of stale symbols (row 51) and is reported since. The table gives the same hierarchical
count of the release-2.0 netlist (commit 9d1903e, ``flow/top/growth_baseline_2.tsv``) and
of release 3.0 (commit 839e52a, ``make growth`` in the fifth run of
``runs/release_3.0``), beside the requirements' estimate of each line.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 9 9 18

   * - Unit
     - Estimate
     - LUT, 2.0
     - LUT, 3.0
     - FF, 2.0
     - FF, 3.0
     - Rule
   * - Input link receiver, deskew, framing
     - 2,500
     - 3,034
     - 6,054
     - 1,576
     - 4,123
     - reported
   * - Symbol store and batch packer
     - 5,000
     - 2,846
     - 2,843
     - 1,283
     - 1,283
     - a hundredth
   * - Mixed-radix transform engine (2)
     - 19,000
     - 17,754
     - 17,754
     - 15,940
     - 15,940
     - a hundredth
   * - Soft demapper and scaler (2)
     - 5,000
     - 1,556
     - 1,556
     - 1,037
     - 1,037
     - a hundredth
   * - Transpose banks and arbiter
     - 6,000
     - 2,128
     - 2,128
     - 2,195
     - 2,195
     - a hundredth
   * - Completion tracker, per-user buffers
     - 3,000
     - 3,999
     - 4,114
     - 1,751
     - 1,805
     - reported
   * - Output link framer
     - 2,000
     - 1,504
     - 2,426
     - 635
     - 949
     - reported
   * - Register port, counters, monitors
     - 2,500
     - 3,160
     - 4,259
     - 1,749
     - 3,091
     - reported
   * - Clocking, resets and the time counter
     -
     - 266
     - 266
     - 251
     - 251
     - reported
   * - Top-level glue
     -
     - 3
     - 3
     - 0
     - 0
     - reported
   * - Total
     - 45,000
     - 36,250
     - 41,403
     - 26,417
     - 30,674
     -

The receiver's growth (3,020 LUTs, 2,547 flip-flops) is the twelve PRBS-15 checkers
(about 2,000 LUTs, most of it their saturating 32-bit error counts), the lane naming
sequencer (about 450 LUTs and 685 flip-flops for the marker records) and the test state,
targets and lane status (about 600 LUTs). The framer's (922 LUTs) is the twelve pattern
generators, the discard and injection control, the polarity term of the CRC and the
32-bit count that a count entry adds to SYMBOLS_LATE or TX_SYMBOLS_DISCARDED. The
register block's (1,099 LUTs, 1,342 flip-flops) is the 25-word rx diagnostic snapshot
bank and its read multiplexer, the 105-bit settings word and its handshake, and the
frequency count. The receiver was already above its estimate in release 2.0 and is now
6,054 LUTs against 2,500; the register block 4,259 against 2,500 and the framer 2,426
against 2,000 (README, known issues). The design as a whole stays below the 45,000
estimate. The completion tracker changes with the reset mends of 6289d88 (start hold,
stale at the close, a commit staging without reset), which left it 24 LUTs smaller and
two registers larger than in release 2.0, and with the pass of stale symbols of b7f1022
(design review row 51), which adds 139 LUTs and 52 registers: the per-descriptor stale
bits and their settle test, the 32-bit count of symbols passed and its path into the
SYMBOL_START command, and the allocation-written test of a pass. It now stands 2.9 % in
LUTs and 3.1 % in registers above release 2.0, and 4,114 LUTs against its estimate of
3,000.

``flow/top/growth_baseline.tsv`` holds the release-1.0 figures, which release 2.0 was
checked against, and ``make growth`` now checks the current design against
``flow/top/growth_baseline_2.tsv``. Because flattening lets Yosys optimize across the unit
boundaries, the flat synthesis of the same commit is smaller, with 33,924 LUT sites and
24,283 flip-flops by the same count against 36,716 and 26,094 here. The check therefore
compares hierarchical figures only.
