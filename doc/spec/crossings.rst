Crossing list and routed bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal that passes between ``rx_clk``, ``core_clk``, ``tx_clk``, ``ctrl_clk`` and
``spi_sck``, and every path from an input pin, a PLL lock output or into the gearing
controls, is one of the crossings listed below. Each has a synchronizer on its
destination clock and a bound on its routed delay, which ``flow/top/crossings.py`` checks
in every routed build.

The crossings fall into a few kinds:

* Gray-coded buses (the two FIFOs' pointers and the latency time counter), taken by one
  two-flop ``cdc_sync`` per bit;
* single levels (``cdc_link`` flags, toggle requests and acknowledges, status and reset
  levels), taken by a two-flop ``cdc_sync``, or by three flops for ``spi_cs_n``;
* held words (the latency and receive settings words of ``cdc_handshake``, the SPI request
  word, the counter and diagnostic snapshot banks, the register read word and the table
  words), which are stable from before their request toggles until after it has passed
  its synchronizer, and the polarity registers, which the rx and tx ends load on every
  clock of their domain's reset and which are stable from before that reset is released
  until the release has passed the domain's reset synchronizer;
* reset synchronizers (``reset_sync``), asserted asynchronously and released through two
  flops of the destination clock;
* gearing controls (ECLKSYNCB STOP, and the gearing reset of CLKDIVF, IDDR71B and
  ODDR71B), which change only in steps of 8 ``ctrl_clk`` cycles of ``gear_start``;
* pin paths of the SPI port, the interrupt and the LEDs, whose bounds come from the
  interface budgets.

Bounds
^^^^^^

The bound is the largest arrival allowed at the first register on the destination side,
counted from the launching clock edge (clock-to-output, logic and routing, as nextpnr
reports it). The bounds follow these rules:

* a Gray-coded bus: the skew between its bits below one source clock period, so that a
  sample sees at most one bit in transition and always reads a value that was reached;
* a level into a two-flop synchronizer: below one destination clock period, so that the
  level is taken in the cycle after it changes and the latencies that ``cdc_link`` counts
  on (4 destination cycles for a reset to reach the other end) hold;
* a held word: below two destination clock periods, because the word is launched with or
  before its request toggle, or the release of the domain's reset, and the destination
  copies it no earlier than two of its edges after that;
* a gearing control: below 160 ns, one ``gear_start`` step of 8 ``ctrl_clk`` cycles;
* a pin path: the figure of the interface budget named in the reason, or none where the
  first or last register is in the pin's own I/O cell and the path has no routing.

.. list-table:: Crossing list
   :header-rows: 1
   :widths: 14 6 5 15 13 12 4 7 24

   * - Crossing
     - From
     - To
     - First register
     - Launched by
     - Synchronizer
     - Stages
     - Bound
     - Reason
   * - rx FIFO write pointer
     - rx
     - core
     - ``rx_fifo.wr_pointer_sync.meta*``
     - ``src rtl/cdc/cdc_async_fifo.v``
     - Gray code
     - 2
     - 12.5 ns skew
     - one ``rx_clk`` period
   * - rx FIFO read pointer
     - core
     - rx
     - ``rx_fifo.rd_pointer_sync.meta*``
     - ``src rtl/cdc/cdc_async_fifo.v``
     - Gray code
     - 2
     - 11.1 ns skew
     - one ``core_clk`` period
   * - tx FIFO write pointer
     - core
     - tx
     - ``tx_fifo.wr_pointer_sync.meta*``
     - ``src rtl/cdc/cdc_async_fifo.v``
     - Gray code
     - 2
     - 11.1 ns skew
     - one ``core_clk`` period
   * - tx FIFO read pointer
     - tx
     - core
     - ``tx_fifo.rd_pointer_sync.meta*``
     - ``src rtl/cdc/cdc_async_fifo.v``
     - Gray code
     - 2
     - 12.5 ns skew
     - one ``tx_clk`` period
   * - latency time counter
     - tx
     - rx
     - ``time_cross.gray_sync.meta*``
     - ``src rtl/cdc/cdc_gray_count.v``
     - Gray code, 32 bits
     - 2
     - 12.5 ns skew
     - one ``tx_clk`` period
   * - link flags into core
     - rx, tx, ctrl
     - core
     - ``*flags_in_?.meta*``
     - ``src rtl/cdc/cdc_link_end.v``
     - level
     - 2
     - 11.1 ns
     - one ``core_clk`` period
   * - link flags into rx
     - core, tx, ctrl
     - rx
     - ``*flags_in_?.meta*``
     - ``src rtl/cdc/cdc_link_end.v``
     - level
     - 2
     - 12.5 ns
     - one ``rx_clk`` period
   * - link flags into tx
     - core, rx, ctrl
     - tx
     - ``*flags_in_?.meta*``
     - ``src rtl/cdc/cdc_link_end.v``
     - level
     - 2
     - 12.5 ns
     - one ``tx_clk`` period
   * - link flags into ctrl
     - rx, core, tx
     - ctrl
     - ``*flags_in_?.meta*``
     - ``src rtl/cdc/cdc_link_end.v``
     - level
     - 2
     - 20.0 ns
     - one ``ctrl_clk`` period
   * - requests and acknowledges into core
     - ctrl
     - core
     - ``regs.*request_sync.meta*``, ``regs.*acknowledge_sync.meta*``
     - any
     - toggle
     - 2
     - 11.1 ns
     - one ``core_clk`` period (table commit request, a level, snapshot request, event
       acknowledges). The
       core takes ``table_commit`` through one more register in ``core_table``, so it sees
       a commit and its withdrawal one ``core_clk`` cycle after ``table_commit`` changes
   * - requests and acknowledges into rx
     - ctrl
     - rx
     - ``regs.*request_sync.meta*``, ``regs.*acknowledge_sync.meta*``
     - any
     - toggle
     - 2
     - 12.5 ns
     - one ``rx_clk`` period (snapshot request, settings request, event acknowledges)
   * - requests and acknowledges into tx
     - ctrl
     - tx
     - ``regs.*request_sync.meta*``, ``regs.*acknowledge_sync.meta*``
     - any
     - toggle
     - 2
     - 12.5 ns
     - one ``tx_clk`` period (snapshot request, latency acknowledge, CRC injection request)
   * - requests and acknowledges into ctrl
     - rx, core, tx, spi
     - ctrl
     - ``regs.*request_sync.meta*``, ``regs.*acknowledge_sync.meta*``, ``regs.commit_seen_sync.meta*``
     - any
     - toggle
     - 2
     - 20.0 ns
     - one ``ctrl_clk`` period (events, latency, settings, CRC injection, snapshot and commit
       acknowledges, SPI request)
   * - status levels
     - rx, core, tx
     - ctrl
     - ``regs.status_sync.meta*``
     - any
     - level
     - 2
     - 20.0 ns
     - one ``ctrl_clk`` period (domain resets, receiver aligned)
   * - receive clock heartbeat
     - rx
     - ctrl
     - ``clocks.rx_monitor.heartbeat_sync.meta*``
     - ``src rtl/clocking/rx_clock_monitor.v``
     - level
     - 2
     - 20.0 ns
     - one ``ctrl_clk`` period
   * - rx and tx resets into core
     - rx, tx
     - core
     - ``reset_levels.meta*``
     - ``src rtl/clocking/reset_sync.v``
     - level
     - 2
     - 11.1 ns
     - one ``core_clk`` period
   * - transmitter start hold into core
     - tx
     - core
     - ``core.control.hold_level.meta*``
     - ``src rtl/link_tx/link_tx.v``
     - level
     - 2
     - 11.1 ns
     - one ``core_clk`` period
   * - core reset into tx
     - core
     - tx
     - ``core_reset_tx.meta*``
     - ``src rtl/clocking/reset_sync.v``
     - level
     - 2
     - 12.5 ns
     - one ``tx_clk`` period
   * - latency word
     - tx
     - ctrl
     - ``regs.latency_cross.copy*``
     - ``src rtl/cdc/cdc_handshake.v``
     - held word
     - 0
     - 40.0 ns
     - two ``ctrl_clk`` periods
   * - receive settings word
     - ctrl
     - rx
     - ``src rtl/cdc/cdc_handshake.v``
     - ``src rtl/cdc/cdc_handshake.v``
     - held word
     - 0
     - 25.0 ns
     - two ``rx_clk`` periods (RX_TEST bit 0, the settings number and the three tap
       offset registers, 105 bits)
   * - receive polarity
     - ctrl
     - rx
     - ``src rtl/regs/regs.v``
     - ``src rtl/regs/regs.v``
     - held word
     - 0
     - 25.0 ns
     - two ``rx_clk`` periods: RX_POLARITY changes only while CONTROL bit 0 holds rx in
       reset, or with ``reset_n`` or the core PLL's lock, which hold rx in reset through
       ``gear_start``
   * - transmit polarity
     - ctrl
     - tx
     - ``src rtl/regs/regs.v``
     - ``src rtl/regs/regs.v``
     - held word
     - 0
     - 25.0 ns
     - two ``tx_clk`` periods, as for the receive polarity with CONTROL bit 2
   * - transmit test mode
     - ctrl
     - tx
     - ``regs.tx_test_sync.meta*``
     - any
     - level
     - 2
     - 12.5 ns
     - one ``tx_clk`` period (TX_TEST bit 0 as ``prbs_send``)
   * - counter snapshot read
     - rx, core, tx
     - ctrl
     - ``src rtl/regs/regs.v``
     - ``regs.rx_snap.*``, ``regs.core_snap.*``, ``regs.tx_snap.*``
     - held word
     - 0
     - 40.0 ns
     - two ``ctrl_clk`` periods: a bank changes only in the clock that returns its
       acknowledge, and a read waits until that acknowledge has passed two flops. The tx
       bank holds six counters
   * - rx diagnostic snapshot read
     - rx
     - ctrl
     - ``src rtl/regs/regs.v``
     - ``regs.rx_status_snap.*``
     - held word
     - 0
     - 40.0 ns
     - two ``ctrl_clk`` periods, as for the counters: the bank copies in the clock in which
       the rx counter bank returns its acknowledge, and a read of RX_LINK_STATUS,
       RX_LANE_STATUS or RX_PRBS_ERRORS waits for that acknowledge
   * - table words
     - ctrl
     - core
     - ``core.control.tables.*``
     - ``regs.*``
     - held word
     - 0
     - 22.2 ns
     - two ``core_clk`` periods: the shadow table and its read select are stable from one
       ``ctrl_clk`` cycle before the commit request rises until the commit is applied
   * - table index into the rule check
     - core
     - ctrl
     - ``regs.check.*``, ``src rtl/regs/table_check.v``
     - ``core.control.tables.*``
     - none, never sensitized
     - 0
     - 20.0 ns
     - the shared read port of the shadow table selects the check's own index while the
       check runs, and the core reads only after the check, so the path carries no data.
       It is kept within one ``ctrl_clk`` period.
   * - SPI request word
     - spi
     - ctrl
     - ``src rtl/regs/regs.v``
     - ``src rtl/regs/spi_slave.v``
     - held word
     - 0
     - 40.0 ns
     - two ``ctrl_clk`` periods
   * - SPI acknowledge
     - ctrl
     - spi
     - ``regs.spi.acknowledge_meta*``
     - any
     - toggle
     - 2
     - 40.0 ns
     - one ``spi_sck`` period at 25 MHz
   * - SPI read word
     - ctrl
     - spi
     - ``src rtl/regs/spi_slave.v``
     - ``src rtl/regs/regs.v``
     - held word
     - 0
     - 58.0 ns
     - one ``spi_sck`` period and the least low time (18 ns) at 25 MHz: the read word
       changes with the acknowledge, which passes two falling-edge flops before the shift
       register loads on the next rising edge
   * - core reset synchronizer
     - pin, lock, ctrl
     - core
     - ``src rtl/clocking/reset_sync.v``
     - any
     - reset synchronizer
     - 2
     - 11.1 ns
     - one ``core_clk`` period (``reset_n``, core PLL lock, soft reset)
   * - rx reset synchronizers
     - pin, ctrl
     - rx
     - ``src rtl/clocking/reset_sync.v``
     - any
     - reset synchronizer
     - 2
     - 12.5 ns
     - one ``rx_clk`` period (``reset_n``, soft reset, receive gearing ready)
   * - tx reset synchronizer
     - pin, ctrl
     - tx
     - ``src rtl/clocking/reset_sync.v``
     - any
     - reset synchronizer
     - 2
     - 12.5 ns
     - one ``tx_clk`` period (``reset_n``, soft reset, transmit gearing ready)
   * - ctrl reset synchronizers
     - pin, lock
     - ctrl
     - ``src rtl/clocking/reset_sync.v``
     - any
     - reset synchronizer
     - 2
     - 20.0 ns
     - one ``ctrl_clk`` period (``reset_n``, core PLL lock)
   * - heartbeat reset
     - ctrl
     - rx
     - ``src rtl/clocking/rx_clock_monitor.v``
     - ``src rtl/clocking/reset_sync.v``
     - asynchronous reset
     - 0
     - 12.5 ns
     - one ``rx_clk`` period. The release is not synchronized, because only the
       heartbeat's edges are used and a release in any cycle only moves the first edge
   * - receive gearing reset
     - ctrl
     - rx
     - ``rx_data_p*``
     - ``src rtl/clocking/gear_start.v``
     - gearing control
     - 0
     - 160.0 ns
     - one ``gear_start`` step, taken while the edge clock is stopped
   * - transmit gearing reset
     - ctrl
     - tx
     - ``tx_data_p*``, ``tx_clk_p*``, ``src rtl/phy/lvds_tx_phy.v``
     - ``src rtl/clocking/gear_start.v``
     - gearing control
     - 0
     - 160.0 ns
     - one ``gear_start`` step, taken while the edge clock is stopped
   * - edge clock stop and divider reset
     - ctrl
     - gearing
     - ``clocks.*eclk_sync``, ``clocks.*divider``
     - ``src rtl/clocking/gear_start.v``
     - gearing control
     - 0
     - 160.0 ns
     - one ``gear_start`` step
   * - PLL lock status
     - lock
     - ctrl
     - ``src rtl/cdc/cdc_sync.v``
     - any
     - level
     - 2
     - not timed
     - nextpnr does not time the LOCK output, which changes only when a PLL locks or
       loses lock
   * - SPI select into ctrl
     - pin
     - ctrl
     - ``src rtl/regs/regs.v``
     - ``spi_cs_n``
     - level
     - 3
     - 20.0 ns
     - one ``ctrl_clk`` period
   * - SPI select as reset of the shift logic
     - pin
     - spi
     - any
     - ``spi_cs_n``
     - asynchronous reset
     - 0
     - 35.0 ns
     - SPI budget: ``spi_cs_n`` falls at least 40 ns before the first rising ``spi_sck``
   * - SPI data in
     - pin
     - spi
     - ``spi_mosi$*``
     - ``spi_mosi``
     - input register of the I/O cell
     - 0
     - not timed
     - SPI budget: the register takes the pin over the dedicated path of the I/O cell,
       which nextpnr does not time. A path from the pin to any other register is not
       listed and fails.
   * - SPI data out
     - spi
     - pin
     - ``spi_miso``
     - ``spi_miso$*``
     - output register of the I/O cell
     - 0
     - not timed
     - SPI budget: the register drives the pin over the dedicated path of the I/O cell,
       which nextpnr does not time. The pin driven from any other register is not listed
       and fails.
   * - SPI output enable
     - pin
     - pin
     - ``spi_miso``
     - ``spi_cs_n``
     - output enable
     - 0
     - 40.0 ns
     - SPI budget: ``spi_miso`` is driven before the first rising ``spi_sck``
   * - interrupt
     - ctrl
     - pin
     - ``irq_n``
     - any
     - output
     - 0
     - 20.0 ns
     - the host takes ``irq_n`` as an asynchronous level
   * - status LEDs
     - rx, tx
     - pin
     - ``led*``
     - any
     - output
     - 0
     - 12.5 ns
     - no timing need, kept within one source period

The columns that the script reads are the domains, the two name patterns and the bound. A
pattern is a shell-style pattern on the cell name in the routed netlist, or, after
``src``, on the source file that the cell came from. Synthesis renames many flip-flops
after the nets they drive, so the source file is the stable name for logic outside the
synchronizers, whose ``meta`` flops keep their names. A path must match a row in both
patterns and in its domains. "From" ``pin`` is an input pin, ``lock`` a PLL LOCK output,
and "To" ``gearing`` an ECLKSYNCB or CLKDIVF control input. An I/O cell (``IOLOGIC`` or
``SIOLOGIC``, named after its pin) that holds a plain input register ends the path from
its pin, and one that holds a plain output register starts the path to its pin. The
gearing modes of the cell are left out.

Two transfers between clocks have no fabric path and are not in the list. The FIFO words
cross inside their DP16KD, written on one port and read on the other, and the pointers
above keep a word from being read before it is written. Inside each IDDR71B and ODDR71B
the word moves between the edge clock and ``rx_clk`` or ``tx_clk``, which CLKDIVF makes
from the same edge clock, and ``gear_start`` releases both together.

Routed check
^^^^^^^^^^^^

``flow/top/crossings.py`` takes one or more place-and-route folders, each with the
``routed.json`` and ``report.json`` that ``flow/top/pnr.sh`` writes. nextpnr-ecp5 needs no
extra option to report crossings, but what it reports is limited:

* without any option, its log and the ``critical_paths`` of the report hold only the
  worst path of each pair of clocks, including the ``<async>`` pins;
* with ``--detailed-timing-report``, which ``pnr.sh`` sets, the report lists the arrival
  at every register input for every launching clock, but it names the launching clock
  once per net, so an input reached from two clocks carries two figures of which one is
  unnamed.

The script therefore traces the routed netlist itself. It follows every register input
back through logic cells to the registers, pins and PLL outputs that launch it, and takes
the clock of each from its clock net. An input reached from a clock other than its own
is a crossing path. Its figure is the largest arrival that the report gives for that
input, which overstates the crossing when the input is also reached from its own clock.
The script fails on a path that no row names, on a figure above its bound, on an input
that it finds reached from another clock but that the report does not time (unless the
row says "not timed"), on a worst path of the report that its own tracing did not find,
and on a report without ``detailed_net_timings``. Rows that match nothing are printed as
not in this design.

``flow/top/crossings.py --self-test`` runs the script on the small netlists and reports in
``tests/cases/crossings``, which ``tests/cases/crossings/make_inputs.py`` writes: a clean
one, one with a register that crosses from ``ctrl_clk`` to ``core_clk`` outside any listed
synchronizer, one with a FIFO pointer skew and a request level above their bounds, one
with the SPI pins registered in their I/O cells, and one with those registers unused, so
that ``spi_mosi`` and ``spi_miso`` meet fabric registers. It passes only if the clean
case and the registered-pin case pass, the latter with one path on each SPI pin row, and
the others fail for their own reasons.

An I/O cell whose pin input is not taken by its register (a latch, or the delay alone)
is treated as ending the path, so a pin that reaches the fabric that way is not seen. The
design uses neither form, and no input of the self-test has one.

The check does not cover hold, does not see clock insertion delay (nextpnr does not add it
to unrelated or pin paths), does not time the paths inside an I/O cell, and cannot tell
whether a level is glitch-free. Each synchronizer input above is a flop output or a single
inverter of one, which was read from the RTL and not from the netlist.
