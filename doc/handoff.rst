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
     - Beside the SPI pins on the top edge, so the ``spi_mosi`` pin path meets its
       5.0 ns budget
   * - ``link_rx``, its PHY and the receive FIFO
     - 1 to 30, 36 to 90
     - Beside the receive pins (rows 47 to 77) on the left edge
   * - ``link_tx``, its PHY and the transmit FIFO
     - 96 to 125, 36 to 94
     - Beside the transmit pins (rows 44 to 92) on the right edge

The engine pair, the transpose array and the core control unit are left to the placer.
Regions around them were tried and made placement or routing several times slower
without a gain in core_clk; the attempts and the before-and-after table are in
``runs/floorplan.md``.

Resources per unit
------------------

Measured on the routed design of the release run (grade 8), by
the budget lines of the requirements. LUT4 counts logic, carry and LUT RAM cells as
nextpnr does. The grade-7 release allows each unit to grow by a tenth of these figures in
LUTs or registers, and nothing to be added.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Unit
     - LUT4
     - FF
     - EBR
     - MULT
     - Grade 7 LUT4 limit
   * - Input link receiver, deskew, framing
     - 2,267
     - 1,544
     - 2
     - 0
     - 2,493
   * - Symbol store and batch packer
     - 2,319
     - 1,211
     - 24
     - 0
     - 2,550
   * - Mixed-radix transform engine (2)
     - 17,908
     - 14,406
     - 36
     - 72
     - 19,698
   * - Soft demapper and scaler (2)
     - 1,336
     - 834
     - 0
     - 4
     - 1,469
   * - Transpose banks and arbiter
     - 2,416
     - 1,978
     - 40
     - 0
     - 2,657
   * - Completion tracker, per-user buffers
     - 3,302
     - 1,545
     - 3
     - 0
     - 3,632
   * - Output link framer
     - 1,303
     - 585
     - 3
     - 0
     - 1,433
   * - Register port, counters, monitors
     - 3,059
     - 1,752
     - 0
     - 0
     - 3,364
   * - Clocking, resets and the time counter
     - 434
     - 268
     - 0
     - 0
     - 477
   * - Carry and constant cells not attributed to a unit
     - 1,865
     - 159
     - 0
     - 0
     -
   * - Total
     - 36,209
     - 24,282
     - 108
     - 76
     -

The figures are those of the release run (``runs/release_1.0``, commit da66a5f, seed 4).
