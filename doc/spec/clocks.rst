The design has four clock domains (rx, core, tx and ctrl), two edge clocks that drive the
7:1 gearing of the link pins, and the host SPI clock. The receive side has no PLL. Its edge
clock is the forwarded link clock itself, so a dropout of that clock is over as soon as the
clock returns, instead of waiting for a PLL to relock, which can take milliseconds against the
one-slot (500 µs) resynchronization limit. Clock generation, gearing start-up and the domain
resets are in ``rtl/clocking/meagre_clocks.v``. The crossing library is ``rtl/cdc/``.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``rx_eclk``
     - 280 MHz
     - forwarded clock pin ``rx_clk_p`` through ECLKSYNCB, bank 6 ECLK0
     - ECLK of the 12 receive IDDR71B, CLKDIVF
   * - ``rx_clk``
     - 80 MHz
     - CLKDIVF, DIV "3.5", of ``rx_eclk``
     - rx domain, SCLK of the receive IDDR71B
   * - ``core_clk``
     - 90 MHz
     - core PLL CLKOP
     - core domain
   * - ``ctrl_clk``
     - 50 MHz
     - core PLL CLKOS
     - ctrl domain, clock-presence monitor, gearing start-up
   * - ``tx_eclk``
     - 280 MHz
     - transmit bit PLL CLKOP through ECLKSYNCB, ECLK0 of banks 2 and 3
     - ECLK of the 13 transmit ODDR71B, CLKDIVF
   * - ``tx_clk``
     - 80 MHz
     - CLKDIVF, DIV "3.5", of ``tx_eclk``
     - tx domain, SCLK of the transmit ODDR71B
   * - ``spi_sck``
     - up to 25 MHz
     - host, on a top-bank clock input
     - SPI shift registers only

``core_clk`` and ``ctrl_clk`` share a VCO, but every path between them is treated as
asynchronous. ``rx_clk`` has no relation to the reference. ``tx_clk`` comes from the
reference but is asynchronous to ``core_clk`` and ``ctrl_clk`` as far as the design is
concerned.

PLL settings
~~~~~~~~~~~~

Three of the four PLLs are used. The VCO runs at the PFD frequency times CLKFB_DIV times the
output divider of the feedback path. Every PLL uses internal feedback (FEEDBK_PATH
``INT_OP`` or ``INT_OS`` with CLKFB tied to CLKINTFB), which keeps the feedback path off the
general routing.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``core_pll``
     - ``tx_step_pll``
     - ``tx_bit_pll``
   * - Site
     - EHXPLL_UL (X1/Y4)
     - EHXPLL_UR (X125/Y4)
     - EHXPLL_LR (X124/Y94)
   * - Input
     - ``ref_clk_25``, 25 MHz
     - ``ref_clk_25``, 25 MHz
     - ``tx_step_pll`` CLKOP, 80 MHz
   * - CLKI_DIV, PFD
     - 1, 25 MHz
     - 1, 25 MHz
     - 2, 40 MHz
   * - FEEDBK_PATH, CLKFB_DIV
     - INT_OS, 2
     - INT_OS, 2
     - INT_OP, 7
   * - VCO
     - 450 MHz
     - 400 MHz
     - 560 MHz
   * - CLKOP_DIV, CLKOP
     - 5, 90 MHz (``core_clk``)
     - 5, 80 MHz
     - 2, 280 MHz
   * - CLKOS_DIV, CLKOS
     - 9, 50 MHz (``ctrl_clk``)
     - 8, 50 MHz, feedback only
     - disabled

The ranges in the ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing, are
8 to 400 MHz at the input, 10 to 400 MHz at the phase detector, 400 to 800 MHz for the VCO
and 3.125 to 400 MHz at every output. All settings above are inside them. No single PLL can
make 280 MHz from 25 MHz, because a 560 MHz VCO is not a whole multiple of any phase detector
frequency of 10 MHz or more that divides 25 MHz, hence the 80 MHz step. The step PLL itself
cannot take its feedback from its 80 MHz output, since 25 MHz and 80 MHz share only 5 MHz as
a phase detector frequency, which is below the minimum. Its feedback is therefore an internal
50 MHz divider whose output is not used. Phase settings (CPHASE, FPHASE) stay at their
defaults because no crossing relies on the phase between PLL outputs.

nextpnr-ecp5 takes the EHXPLLL parameters from the netlist as they are and writes them into
the PLL tile of the text configuration, each divider as its value minus one, and ecppack
packs that configuration unchanged. From a FREQUENCY constraint on the input, nextpnr derives
the frequency of every enabled output from CLKI_DIV, CLKFB_DIV and the divider named by
FEEDBK_PATH. It does not check the settings. A VCO outside 400 to 800 MHz only produces an
information line, and the phase detector, input and output ranges are not looked at. A test
build with a 5 MHz phase detector and an 840 MHz VCO placed, routed and packed without an
error. The ranges are checked by ``flow/place_io/check_place.py`` instead, on the routed
netlist.

The reference reaches the upper right PLL through its dedicated reference path. nextpnr
routes the inputs of the core PLL and of the bit PLL through general routing. The jitter this
adds has not been analysed.

Edge clocks and gearing
~~~~~~~~~~~~~~~~~~~~~~~

The forwarded receive clock enters on ``rx_clk_p`` (H3, PCLKT6_1), whose dedicated path
reaches the bank 6 ECLKSYNCB (site ECLKSYNC0_BK6). The pin feeds only the ECLKSYNCB. H2
(PCLKT6_0) also routes. On the other bank 6 pins tried (K2, K3, L2 and P4), nextpnr stops with
"Unable to route edge clock source ... using dedicated routing". The transmit ECLKSYNCB (site
ECLKSYNC0_BK2) takes the bit PLL output over its dedicated path and drives ECLK0 of bank 2
directly and ECLK0 of bank 3 through the neighbouring-bank connection, so one edge clock and
one CLKDIVF serve all 13 transmit lanes.

A divider and its lanes must leave reset on the same ECLK edge, or the lanes take their words
at a different phase from SCLK. ``gear_start`` runs the following sequence on ``ctrl_clk``,
each step lasting 8 cycles, once the group's clock is good (both transmit PLLs locked, or the
receive clock present):

#. ECLKSYNCB STOP is asserted, which stops the edge clock while it is low.
#. The gearing reset (CLKDIVF RST and the RST of every IDDR71B or ODDR71B) is asserted.
#. The gearing reset is released.
#. STOP is released, so the divider and every lane start on the same edge.
#. The group is ready, and the domain reset may release.

The whole sequence takes 40 ``ctrl_clk`` cycles (0.8 µs) and runs again whenever the clock
stops being good. While STOP is asserted, ``rx_clk`` stops too, so the clock-presence monitor
is held during that time.

Link clock lane
~~~~~~~~~~~~~~~

The transmit clock lane is an ODDR71B like the data lanes. It sends 1010101 and 0101010 on
alternate words, bit 6 first, which is a continuous 280 MHz square wave. Because clock and
data leave their ODDR71B on the same ECLK edges, the forwarded clock is edge-aligned with the
data at the pins: each clock edge falls on a data bit boundary, apart from lane-to-lane output
skew. The receiver (ours or the far end's) centres its sampling by delaying the data about
half a bit (0.89 ns) relative to the clock with its input delay. A word lasts 3.5 clock
periods, so word boundaries fall alternately on rising and falling clock edges, and the clock
lane cannot mark them. Word alignment comes from the IDLE pattern of each data lane.

Each pulse on IDDR71B ALIGNWD moves the word boundary by two bits (ECP5 and ECP5-5G
High-Speed I/O Interface, section on the 7:1 LVDS video receiver alignment, BW_ALIGN), so
seven pulses visit all seven boundaries and four pulses give a one-bit slip. ``lvds_rx_phy`` passes one ALIGNWD per
lane (``lane_align_word``). A pulse is one ``rx_clk`` cycle long, and the testbench leaves 8
cycles between pulses.

Receive clock presence
~~~~~~~~~~~~~~~~~~~~~~

``rx_clock_monitor`` judges the forwarded clock on ``ctrl_clk`` from a heartbeat that toggles
every fourth ``rx_clk`` cycle (a 10 MHz square wave). The heartbeat is seen correctly up to an
``rx_clk`` of 200 MHz.

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
     - Measured in the testbench
   * - Clock absent
     - 50 ``ctrl_clk`` cycles (1 µs) without a heartbeat edge
     - 1.04 µs after the clock stops
   * - Clock present again
     - 500 ``ctrl_clk`` cycles (10 µs) in which every gap between heartbeat edges stays
       below 8 cycles (160 ns)
     - 10.04 to 10.10 µs after the clock starts
   * - Too slow
     - an ``rx_clk`` below about 25 MHz is never present
     - 10 MHz never present
   * - Stuttering
     - a clock that stops for more than 1 µs at least every 10 µs is never present
     - 2 µs on, 1.5 µs off never present

Resets
~~~~~~

Every domain reset is asserted asynchronously by any of its sources and released by a
two-flop synchronizer on the domain's own clock (``reset_sync``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Release after the sources go (testbench, reference and forwarded clock running)
   * - ``ctrl_rst``
     - ``reset_n``, core PLL lock, ``soft_reset_ctrl``
     - 2 ``ctrl_clk`` cycles
   * - ``core_rst``
     - ``reset_n``, core PLL lock, ``soft_reset_core``
     - 2 ``core_clk`` cycles
   * - ``tx_rst``
     - ``reset_n``, both transmit PLL locks and the transmit gearing start, ``soft_reset_tx``
     - gearing start (0.8 µs) and 2 ``tx_clk`` cycles
   * - ``rx_rst``
     - ``reset_n``, receive clock presence and the receive gearing start, ``soft_reset_rx``,
       ``rx_power_rst``
     - 10 µs of presence, gearing start and 2 ``rx_clk`` cycles
   * - ``rx_power_rst``
     - ``reset_n``
     - 2 ``rx_clk`` cycles
   * - ``ctrl_base_rst``
     - ``reset_n``, core PLL lock
     - 2 ``ctrl_clk`` cycles

``rx_power_rst`` tells the link receiver to forget its eye positions, so that only
``reset_n`` and configuration start a new eye scan. A soft rx reset or a loss of the
forwarded clock asserts ``rx_rst`` alone, and the receiver then keeps its DELAYF settings.
Because ``rx_power_rst`` is also a source of ``rx_rst``, ``rx_rst`` never releases first.
While the forwarded clock is absent, ``rx_power_rst`` stays asserted after ``reset_n``
rises, until ``rx_clk`` runs again.

``ctrl_base_rst`` resets the clock-presence monitor and both gearing sequences, so after a
``reset_n`` pulse the receive domain needs the full 10 µs of presence again (10.9 µs in the
testbench). It must also reset the soft reset register, which ``ctrl_rst`` must not do,
because the ctrl soft reset would otherwise clear itself through an asynchronous loop. A soft
reset input is a level or a pulse of at least one ``ctrl_clk`` cycle from a flop. A soft
reset of one domain asserts that domain's reset only. Each domain reset reaches the other
domains only through the crossings below.

The PLLs have no reset input driven, so ``reset_n`` leaves the clocks running. The reset
synchronizer flops and the gearing start state have power-up values equal to their reset
values, which matches the cleared flops after configuration and keeps a four-state simulation
defined before the first clock edge.

Local reset copies
^^^^^^^^^^^^^^^^^^

A domain reset leaves its synchronizer on general routing, and a net that reaches every
flip-flop of a domain spreads across the device and sets the pace of the domain. Each unit
therefore takes its own registered copies of the domain reset. A copy is set
asynchronously by the domain reset and falls on the first clock edge after the reset has
fallen, so assertion stays asynchronous and release moves one clock later. Copies of one
unit are duplicated, one per group of logic, so that each drives a few hundred loads at
most. They carry the Yosys ``keep`` attribute, which stops the synthesis from merging
them. ECP5 slices share one LSR between two flip-flops, so every distinct reset net also
restricts placement, and the number of copies is kept small.

Only state that needs a defined value is reset: control state, valid flags, counters,
pointers, register values and outputs whose reset value the specification names. Data
registers, pipelines qualified by a valid flag, shift registers and anything loaded before
it is read have no reset.

.. list-table:: Local copies of the domain resets
   :header-rows: 1
   :widths: 14 12 14 60

   * - Unit
     - Domain
     - Copies
     - Release and ports
   * - ``link_rx``
     - rx
     - 6
     - One clock after ``rx_rst``. The input link word of that clock is ignored like every
       word before alignment, and ``entry_valid`` stays low.
   * - ``link_tx``
     - tx
     - 1
     - One clock after ``tx_rst``. ``fifo_ready`` is low in that clock, as before, and the
       link shows IDLE 0 for one more clock.
   * - ``regs``
     - ctrl
     - 3
     - One clock after ``ctrl_rst``. The SPI port needs 24 ``spi_sck`` periods before its
       first request, so a transaction that starts in the first clock is served.
   * - ``engine_pair``
     - core
     - 9
     - One clock after ``core_rst``. ``job_ready`` is low in that clock.
   * - ``demap``
     - core
     - 1
     - One clock after ``core_rst``. A sample presented in that clock is dropped.
   * - ``transpose``
     - core
     - 3
     - One clock after ``core_rst``. ``rq_ready`` is low, and a write announced in that
       clock is dropped.

Each module of the core control unit also takes its own registered copy of ``core_rst``
(core control section), and all of them and the units above release in the same clock as
one another. The engines give their first output hundreds of clocks after they
take a job, so nothing reaches the demappers or the transpose array while either is still
in reset. The crossing ends (``cdc_link`` and its users) and ``spi_slave``, whose
reset is ``spi_cs_n`` and whose clock stops between transactions, use their own resets
directly.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Method
   * - rx
     - core
     - samples and markers
     - ``cdc_async_fifo``
   * - core
     - tx
     - output words and block markers
     - ``cdc_async_fifo``
   * - ``spi_sck``
     - ctrl
     - 32-bit words and commands
     - ``cdc_handshake``
   * - ctrl
     - core
     - table commit
     - ``cdc_toggle``
   * - rx, core, tx
     - ctrl
     - counter snapshots
     - ``cdc_handshake``
   * - rx, core, tx
     - ctrl
     - status bits
     - ``cdc_sync``
   * - rx
     - core
     - rx reset as a level (closes an open symbol)
     - ``cdc_sync``
   * - tx
     - rx
     - timestamp (latency monitor)
     - ``cdc_gray_count``
   * - ctrl
     - rx, core, tx
     - soft resets, gearing ready
     - ``reset_sync`` (asynchronous assertion)
   * - rx
     - ctrl
     - clock heartbeat
     - ``cdc_sync`` in ``rx_clock_monitor``
   * - PLL lock
     - ctrl
     - lock status
     - ``cdc_sync``

Reset of one side of a crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

If only one side of a FIFO were reset, its pointer would return to zero while the other kept
its own. With a 512-word FIFO empty at pointer 300 on both sides, a core reset alone would put
the write pointer at 0, and the tx side would then read 212 words that were never written. A
toggle handshake has the same fault: after an odd number of events, a reset of one end makes
its toggle differ from the other and creates a false event.

Every FIFO, toggle and handshake therefore uses ``cdc_link``, which makes a reset of either
side reinitialize both sides. Each end goes through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - CLEARING
     - own reset (asynchronously), or the other end is seen not cleared while ACTIVE
     - the other end is seen not active; the end zeroes its pointers or toggles on that edge
   * - ZEROED
     - after the zeroing edge
     - next cycle; the end reports itself cleared
   * - WAITING
     - after ZEROED
     - the other end is seen cleared
   * - ACTIVE
     - the other end is seen cleared
     - the other end is seen not cleared

Each end publishes two flags (active, cleared) that the other end takes through a two-flop
synchronizer. Transfers happen only in ACTIVE, so neither side transfers until both have
reported themselves out of reset and zeroed. An end zeroes its pointers only after the other
end has stopped being active, so a pointer never jumps while the other side may sample it,
even if a synchronizer resolves the pointer before the flag. The cleared flag rises one cycle
after the zeroing edge for the same reason. Apart from an end's own reset, everything the user
logic of an end sees changes on that end's own clock.

A reset reaches the other end within 4 of that end's clock cycles (two synchronizer stages,
one cycle of late resolution, one state update). In that window the other end can still
transfer: its writes are discarded by the following clear, and its reads return words that
were written before the reset. A reset of either side empties a FIFO and drops an event or
word in flight. The link comes back within about 10 cycles of the slower side after the last
reset is released.

``cdc_gray_count`` uses the same protocol. A reset of either side restarts the count from
zero, so a timestamp taken on one side can be compared with the other side's count only while
both valid flags have stayed high since it was taken.

Routed delay bounds
^^^^^^^^^^^^^^^^^^^

nextpnr ignores set_false_path, so the crossing paths are timed as if synchronous when the
clocks are related and are reported as cross-domain paths otherwise. Every crossing, its
synchronizer and the bound on its routed delay are in the crossing list, which
``flow/top/crossings.py`` checks against each routed build.

Verification
~~~~~~~~~~~~

``sim/unit/run_cdc.sh`` lints the clocking, crossing and PHY sources with Verilator and runs
every testbench below in Icarus and in Verilator. The four crossing testbenches run a second
time with ``CDC_RANDOM_CAPTURE`` defined, which makes ``cdc_sync`` take a bit that changed
within 3 ns before an edge one edge late at random, as a metastable first stage or bus skew
may do.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_cdc_async_fifo``
     - order, no lost, repeated or unwritten word; each side reset alone in mid-traffic, short
       and long; both; overlapping; a full FIFO; a clock stopped during its reset; one-cycle
       resets of a fast side; writes and reads offered in the first cycle after every reset;
       the far side stops within 4 cycles
   * - ``tb_cdc_toggle``
     - no merged, lost or false event; an odd number of events followed by a reset of either
       end; an event offered in the first source cycle after a source reset is refused and
       dropped; no event in the first destination cycle after a destination reset
   * - ``tb_cdc_handshake``
     - words in order and unchanged, at most one lost per reset, none during a reset; a word
       offered in the first source cycle after a source reset is refused, then taken within
       16 cycles of the slower clock and delivered; no word in the first destination cycle
       after a destination reset
   * - ``tb_cdc_gray_count``
     - monotonic reading within a bounded lag, 8-bit wrap-around, restart after a reset of
       either side, source faster and slower than the reader; neither valid flag high in
       the first cycle after its own side's reset
   * - ``tb_rx_clock_monitor``
     - the presence windows above, hold, a slow and a stuttering clock, a monitor reset
   * - ``tb_meagre_clocks``
     - all six clock frequencies, release order, asynchronous assertion by ``reset_n``, each
       soft reset alone, loss and return of the forwarded clock, no edge clock running during
       a gearing reset, ``rx_power_rst`` asserted by ``reset_n`` and by nothing else
   * - ``tb_lvds_phy``
     - transmit PHY looped back to the receive PHY through board delays with whole-bit lane
       skew; word alignment of every lane with ALIGNWD, 2,500 random words per lane, clock
       and data edges coincide at the transmit pins, DELAYF end flags and reload

Every testbench fails on a time-out. Planted faults that the testbenches catch include a
write pointer reset by its own side only, a toggle reset by its own side only, a link end
that goes active without the other end's confirmation, a link end that zeroes before the
other end is inactive (caught only in the random-capture run), a binary instead of a Gray
timestamp, a gearing start without STOP, a soft reset reaching two domains, swapped
receive bits, and an rx power reset that the soft rx reset or the clock presence also
asserts, or that ``reset_n`` does not. A handshake or toggle source whose ready ignores
the link state, and a Gray count whose source valid is always high, fail the first-cycle
checks (planted by hand in copies of the crossing sources, not part of the script).

Primitive models
~~~~~~~~~~~~~~~~

The behavioural models in ``sim/primitives`` carry the port and parameter names of the Yosys
ECP5 cell library and are never read by synthesis. They differ from the silicon as follows:

* EHXPLLL locks after 32 steady reference periods instead of the data sheet lock time, stops
  the simulation on a setting outside the data sheet ranges, and ignores phase, standby and
  dynamic enables;
* DELAYF uses a step of 25 ps, which is a model value and not a data sheet figure, and
  supports only DEL_MODE "USER_DEFINED";
* IDDR71B starts with an arbitrary word boundary, as the silicon does, and moves it by two
  bits per ALIGNWD pulse; the direction of the move is not documented, so the link receiver
  must search rather than count;
* ODDR71B sends D0 first and shows a latency of one SCLK period plus one ECLK half period;
* CLKDIVF supports DIV "2.0" and "3.5" and stops the simulation if ALIGNWD is used;
* ECLKSYNCB takes STOP through two falling-edge stages of ECLKI.
