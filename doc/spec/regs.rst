Register port
~~~~~~~~~~~~~

The register port (``rtl/regs``) serves the SPI transactions and registers of the
interface document. Its shift logic (``spi_slave``) runs on ``spi_sck``. Everything else
runs on ``ctrl_clk``: the register block (``regs``), the shadow table in LUT RAM
(``shadow_table``) and the rule checker (``table_check``). Small ends of its crossings run
in the rx, core and tx domains, and the unit therefore takes all four clocks. It uses no
EBR and no multiplier.

Each complete word or read address on the SPI side becomes a request, which is held until
``ctrl_clk`` has acknowledged it. The register block executes one request at a time. A
read fills a holding register that the shift logic loads into its output shift register.
Because reads have no side effects, the port fetches the next word of a read while the
current one is shifting out.

Ports
^^^^^

.. list-table:: Ports of ``regs``
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Width
     - Clock
     - Function
   * - ``ctrl_clk``, ``ctrl_rst``
     - 1
     - ctrl
     - Clock and reset of the register block, which runs on local copies of the reset
       released one clock later (see resets)
   * - ``ctrl_base_rst``
     - 1
     - ctrl
     - Reset from ``reset_n`` and the core PLL's lock alone, for the polarity registers
   * - ``rx_clk``, ``rx_rst``, ``core_clk``, ``core_rst``, ``tx_clk``, ``tx_rst``
     - 1
     - own
     - Clocks and resets of the other domains, for the ends of the crossings
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - 1
     - pin
     - SPI inputs
   * - ``spi_miso``, ``spi_miso_oe``
     - 1
     - spi
     - MISO data and its output enable. The top level drives the pin with ``spi_miso``
       while ``spi_miso_oe`` is high and leaves it at high impedance otherwise.
   * - ``irq_n``
     - 1
     - ctrl
     - Low while an event bit is set whose IRQ_ENABLE bit is set
   * - ``rx_soft_reset``, ``core_soft_reset``, ``tx_soft_reset``
     - 1
     - ctrl
     - CONTROL bits 0 to 2, to the reset generator
   * - ``ctrl_soft_reset``
     - 1
     - ctrl
     - Eight-clock pulse after a write of CONTROL bit 3, to the reset generator
   * - ``rx_clock_present``
     - 1
     - any
     - STATUS bit 2. Its fall also sets EVENTS bit 0.
   * - ``rx_clock_tick``
     - 1
     - ctrl
     - One pulse per heartbeat edge of the rx clock monitor, that is, per 4 ``rx_clk``
       cycles
   * - ``rx_aligned``
     - 1
     - any
     - STATUS bit 3
   * - ``rx_link_lost``, ``rx_frame_bad``
     - 1
     - rx
     - One-clock events for EVENTS bits 0 and 1
   * - ``rx_counters``
     - 160
     - rx
     - Counters 0x0010 to 0x0014, counter ``k`` in bits ``32k+31:32k``
   * - ``rx_link_status``, ``rx_lane_status``, ``rx_prbs_errors``
     - 32, 384, 384
     - rx
     - RX_LINK_STATUS, RX_LANE_STATUS and RX_PRBS_ERRORS from ``link_rx``, lane ``n`` in
       bits ``32n+31:32n``
   * - ``rx_polarity``
     - 12
     - rx
     - RX_POLARITY as loaded in the last rx reset
   * - ``rx_settings_load``, ``rx_settings_check``, ``rx_settings_offsets``,
       ``rx_settings_number``
     - 1, 1, 96, 8
     - rx
     - One-clock pulse with RX_TEST bit 0, RX_TAP_OFFSET_0 to _2 (lane ``n`` in bits
       ``8n+7:8n``) and the settings number. The words hold their value between pulses.
   * - ``core_symbol_dropped``, ``core_slot_overflow``
     - 1
     - core
     - One-clock events for EVENTS bits 2 and 7
   * - ``core_counters``
     - 224
     - core
     - Counters 0x0015 to 0x001A in ``k`` = 0 to 5 and TABLES_APPLIED (0x001E) in ``k`` = 6
   * - ``table_commit``
     - 1
     - core
     - A committed table waits to be applied
   * - ``table_entry``
     - 7
     - core
     - Entry to read, 0 to 95
   * - ``table_data``
     - 64
     - core
     - Entry ``table_entry`` as word 1 in bits 63:32 and word 0 in bits 31:0, without a
       register
   * - ``table_done``
     - 1
     - core
     - One-clock pulse when the core has applied the table
   * - ``tx_counters``
     - 192
     - tx
     - Counters 0x001B to 0x001D in ``k`` = 0 to 2, SYMBOLS_LATE (0x0024) in ``k`` = 3,
       TX_CRCS_CORRUPTED (0x004C) in ``k`` = 4 and TX_SYMBOLS_DISCARDED (0x004D) in
       ``k`` = 5
   * - ``tx_latency_valid``, ``tx_latency``
     - 1, 32
     - tx
     - One measured latency per pulse
   * - ``tx_polarity``
     - 12
     - tx
     - TX_POLARITY as loaded in the last tx reset
   * - ``tx_prbs_send``
     - 1
     - tx
     - TX_TEST bit 0 through two flops
   * - ``tx_crc_inject``
     - 1
     - tx
     - One-clock pulse per TX_CRC_INJECT request that reaches tx

The parameter ``DISABLED_RULE`` removes one table rule. It exists for the testbench, which
must fail with any rule removed, and is 0 in the design. The parameter
``FREQUENCY_WINDOW`` is the length of the frequency count window in ``ctrl_clk`` cycles,
2,500,000 in the design and shorter in the testbenches.

Registers
^^^^^^^^^

The registers are those of the interface document. Table words keep only their defined
fields, and the other bits read as zero. The checker treats an entry of size 0 as holding
no resource block. Such an entry breaks rule 2 and never rule 5.

A write of CONTROL bit 3 loads a counter that holds ``ctrl_soft_reset`` high for eight
clocks. The counter has no reset, because it must outlast the reset that it causes. The
reset generator holds ``ctrl_rst`` for those clocks and the two of its release
synchronizer. CONTROL bit 3 reads as zero. Bits 0 to 2 of the same write are stored, reset
their domains once, and clear with CONTROL a clock or two later.

Counters 0x0010 to 0x001E and 0x0024 are read from snapshot banks in their own domains
(``counter_snap``). A write of SNAPSHOT sends a request to each of the rx, core and tx
domains whose crossing is active. The domain copies all its counters in one of its clocks
and returns the acknowledge in the same clock. TABLES_REFUSED is counted in ``ctrl_clk``
and copied by the same write. A domain in reset does not copy, and its registers keep the
last snapshot. A read of a counter waits while a copy in its domain is outstanding,
because the bank is read straight across the clock domains. The banks have no reset.

Each measured latency crosses from the tx domain as one word. LATENCY_LAST takes every
value, LATENCY_MAX takes it when it is larger or when LATENCY_CLEAR is written in the same
clock, and EVENTS bit 6 sets when it is above LATENCY_LIMIT. A value that arrives while
the one before it is still crossing (about 100 ns) is dropped, which never happens at one
measurement per symbol.

Link test registers
^^^^^^^^^^^^^^^^^^^

RX_TEST, the three tap offset registers, the settings number and TX_TEST are ``ctrl_clk``
registers on the same reset copy as CONTROL. Every write of RX_TEST or of an offset
register increments the 8-bit settings number, which RX_TEST bits 15:8 read back.

The two polarity registers are reset by ``ctrl_base_rst`` alone and keep their values
through a ctrl soft reset. A write of RX_POLARITY is taken only while CONTROL bit 0 is
set, and a write of TX_POLARITY only while CONTROL bit 2 is set. Any other write of either
sets EVENTS bit 8 and changes nothing. The rx and tx ends each hold a copy that loads the
register on every clock of their domain's reset and holds it otherwise, so the polarity
in use changes only in a reset of its own domain. The register changes only while the
domain is held in reset, by its CONTROL bit or, when ``ctrl_base_rst`` clears it, by
``reset_n`` or ``gear_start``, so the copy always takes a settled value.

RX_TEST bit 0, the offsets and the settings number travel to rx together as one 105-bit
word through a ``cdc_handshake``. A dirty flag is set by a write of any of the four
registers, and it is held set while the ctrl end of the shared rx ``cdc_link`` is not
active, so every restart of the crossing (rx reset, ctrl reset, loss of the forwarded
clock) ends in a resend. The word is sent, and the flag cleared, when the flag is set,
the rx end is active and the handshake is free. A write in the clock of a send keeps the
flag, so the last write always arrives. Writes that meet a transfer in flight are merged
into one later transfer, which carries the number of the last. ``rx_settings_load``
follows a write by about 70 ns and a release of the rx reset by about 200 ns.

TX_TEST bit 0 reaches tx through a two-flop ``cdc_sync`` without reset, so the level is
valid when a tx reset ends. A write of 1 to TX_CRC_INJECT toggles a request on the shared
tx ``cdc_link``, built like the snapshot requests. The tx end compares the synchronized
request with its own acknowledge, pulses ``tx_crc_inject`` when they differ and copies
the request into the acknowledge, which returns to ctrl through two flops. Both toggles
are zeroed only through the restart of the crossing, so a reset of either side never
shows as a request. A write is ignored while STATUS bit 6 is set or the crossing is not
active, and a write while a request is still crossing (about 100 ns) is merged with it.

The frequency count runs on the same reset copy as the events. A window counter runs
through ``FREQUENCY_WINDOW`` clocks from the first clock after the reset, and a 22-bit
count adds ``rx_clock_tick`` in each clock of the window. In the last clock RX_CLOCK_COUNT
takes four times the count, bit 31 set and bit 30 set if the synchronized
``rx_clock_present`` was low in any clock of the window. The two clocks in which that
synchronizer fills after the reset are not counted as absent. The count takes at most one
edge per clock, and 2,500,000 is below 2^22, so it cannot overflow.

The 25 rx diagnostic words are copied by a second ``counter_snap`` bank in rx on the rx
snapshot request. Both rx banks copy in the same clock, so the acknowledge of the counter
bank serves both, and a read of RX_LINK_STATUS, RX_LANE_STATUS or RX_PRBS_ERRORS waits
for it like an rx counter read. TX_CRCS_CORRUPTED and TX_SYMBOLS_DISCARDED are words 4
and 5 of the tx bank. The read data is selected within the low page (0x0000 to 0x003F)
and within the link test page (0x0040 to 0x007F) by the low address bits, and then
between the pages and the table. The snapshot domain of an address (rx, core, tx or
none) is decoded from the request word in the clock that takes the request and kept
with the access, so the wait of a read and the read enable depend on registers only.

SPI timing
^^^^^^^^^^

``spi_mosi`` is sampled on the rising edge of ``spi_sck`` by the input register of its
I/O cell, so the pin reaches no fabric logic. The shift logic counts bits, decodes the
command and the address and issues requests on the falling edge that follows, from the
sampled bit. A word whose last bit is sampled on rising edge ``n`` is therefore complete
on falling edge ``n``, before ``spi_cs_n`` can rise. The output shift register loads and
shifts on the rising edge, and ``spi_miso`` changes on the falling edge in the output
register of its I/O cell. A rising edge sees the state that the falling edge before it
left, so the output side acts on the same decisions as the falling edge that follows it,
and it keeps its own copy of the READ state for ``spi_miso``.

The state, the bit count, the copy of the READ state and ``spi_miso`` reset while
``spi_cs_n`` is high. The shift registers, the command and the address have no reset,
because each is loaded before it is used, so the first rising edge after ``spi_cs_n``
falls already samples bit 0. The request word has no reset, because the last word of a
write is still crossing when ``spi_cs_n`` rises. A new request is issued only once the
acknowledge of the one before it has been seen on ``spi_sck``. If it has not, the shift
logic ignores the rest of the transaction and drives zero. This happens only while
``ctrl_clk`` is in reset or after it, as described under resets.

The last address bit of a read is sampled on rising edge 24 of a transaction, and the
request leaves on falling edge 24. The acknowledge is taken by the first synchronizer flop
on a falling edge and passes the second one a period later. To be used, it must be taken
on falling edge 30 at the latest: the second flop passes it on falling edge 31, the shift
register loads on rising edge 32, and the first data bit leaves on falling edge 32. Both
ends of the fetch are falling edges, so the duty cycle of ``spi_sck`` does not enter. The
budget below counts one extra clock for a first synchronizer flop that resolves late.

.. list-table:: First word of a read at 25 MHz, from falling edge 24
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``ctrl_clk``
     - Time
   * - Request seen through two flops
     - 3
     - 60 ns
   * - Request copied, then register read into the holding register and acknowledge
       toggled
     - 2
     - 100 ns
   * - Acknowledge taken by the first ``spi_sck`` flop (falling edge 30 at the latest)
     -
     - 240 ns
   * - Margin
     - 7
     - 140 ns

The fetch therefore takes at most 5 of the 12 clocks. The next word of a read is requested
on the falling edge after the rising edge that loads the current one and has 32
``spi_sck`` periods (64 clocks of ``ctrl_clk``). A write word has the same time. A counter
read that waits for a copy uses part of the margin. A copy takes about 100 ns, and a
counter read that meets one still fits in the first word.

The holding register is written in the clock that toggles the acknowledge. The
acknowledge reaches the shift logic through two falling-edge flops, and the register has
then been stable for one ``spi_sck`` period and one low time or more when it is loaded on
the next rising edge. It changes again only two or more ``ctrl_clk`` periods after the
next request. The request word is written on the edge that toggles the request and is
stable for two or more ``ctrl_clk`` periods before it is copied. Both paths are bounded in
the routed design (crossings below). The pin timing of the interface document
(``spi_miso`` valid within 15 ns of the falling edge, ``spi_mosi`` setup and hold) does not
depend on placement, because both pins are registered in their I/O cells. It is budgeted
at the top level.

The unit test cuts a write inside a data word, holds ``spi_cs_n`` high for the shortest
100 ns, and then starts a write whose first rising edge comes 40 ns after ``spi_cs_n``
falls, and a read in the same way. Both are served in full.

Table commit
^^^^^^^^^^^^

A write of COMMIT bit 0 while no commit is pending sets STATUS bit 0 in the clock that
executes it and starts the checker. The checker reads the table through the second read
port of the shadow table, one entry per clock:

1. every entry once, to collect the modulations of each user;
2. for each layer, its 24 entries in order and then in reverse order.

The forward pass of a layer marks each entry that shares a resource block or a user with
an earlier entry of the layer, using a 100-bit block map and a 24-bit user map. The
reverse pass rebuilds both maps from the last entry. It finds the entries that share with
a later one and evaluates all seven rules for each entry. It keeps the lowest rule
of each entry, and the last entry that it finds broken is the first in entry order. The
check stops after the first layer that holds a broken entry.

.. list-table:: Length of the check, ``ctrl_clk`` cycles from the clock that sets pending
   :header-rows: 1
   :widths: 60 20 20

   * - Outcome
     - Cycles
     - Time
   * - Refused in layer ``L``
     - 146 + 48 ``L``
     - 2.92 to 5.80 us
   * - Accepted
     - 290
     - 5.80 us

The request leaves on the falling edge after the last bit of the COMMIT word and reaches
``ctrl_clk`` at most 5 clocks later. Every commit is therefore checked within 5.9 us of
that edge. The testbench measures the length of every check.

A refused table clears pending and sets STATUS bit 1, EVENTS bit 3, REFUSE_REASON and
TABLES_REFUSED. An accepted table is passed to the core by a four-phase handshake of two
levels. Once the acknowledge of the commit before is seen low, ``ctrl_clk`` raises the
request (``commit_request``), which ``core_clk`` takes through two flops without reset.
``table_commit`` is high while the request is high and the core's acknowledge
(``commit_seen``) is low. The core reads the 96 entries into a free table bank, applies the
copy at its next slot start and pulses ``table_done`` in the clock after. The register
block then sets ``commit_seen`` if ``table_commit`` is still high, and ``ctrl_clk`` sees it
through two flops. ``ctrl_clk`` then lowers the request, clears pending and STATUS bit 1
and sets EVENTS bit 4, and ``commit_seen`` falls in the clock after the core sees the
request low. Shadow writes and COMMIT writes while pending, the check included, are
ignored and set EVENTS bit 5.

Only a ctrl reset and the acknowledge lower the request. ``commit_seen`` has no reset, and
the core's table staging has none either, so a core reset leaves the commit pending, its
staging running and a staged copy in place, and the first symbol after the reset, a slot
start, applies a copy staged by then. A ctrl reset lowers the request at once and clears
pending, and its synchronizer of ``commit_seen`` resets to 1, so a new request waits until
the acknowledge of an earlier one has fallen.

The core takes ``table_commit`` through a register of its own in ``core_table``, because
the signal is made beside the register block and its users are placed across the device.
Every use in the core sees the commit one ``core_clk`` cycle late, while the acknowledge
is still qualified by ``table_commit`` itself. This adds one ``core_clk`` cycle to the
start of the staging and to the withdrawal of a commit, and the handshake holds as
follows.

* After the acknowledge ``table_commit`` falls in the next clock, and the core's register
  one clock later. The apply has already dropped the staged copy and started the clearing
  of the start records, which blocks a new staging for 512 clocks, so no second copy
  starts on the same request. The request stays high until ``ctrl_clk`` has seen the
  acknowledge, and ``table_commit`` stays low while ``commit_seen`` is set.
* A withdrawal reaches the core one clock late. After a ctrl reset the request reaches the
  core low within three ``core_clk`` cycles and ``table_commit`` falls. In the next clock
  the core can still apply a complete copy and pulse ``table_done``, but ``table_commit``
  is low, so ``commit_seen`` stays low. The reset has cleared pending already, and the
  table is applied without EVENTS bit 4, as for an apply in the clocks before
  ``table_commit`` falls.
* ``commit_seen`` is never set for a table that the core did not apply, because it needs
  ``table_done``, which the core pulses only in the clock after an apply, with
  ``table_commit`` high in that clock. A staged copy belongs to the request that is
  current, because a low ``table_commit`` lasts at least one clock, the register samples
  it and the core then drops its copy.
* No table is applied twice. ``commit_seen`` is set only with the request high and falls
  only once the core sees the request low, which ``ctrl_clk`` does only after it has seen
  the acknowledge.

Core table port
^^^^^^^^^^^^^^^

``table_data`` is an asynchronous read of a copy of the shadow table at address
``table_entry``. The core drives ``table_entry`` from a ``core_clk`` register and captures
``table_data`` in a ``core_clk`` register, and the path is timed in ``core_clk``. The core
must follow these rules:

1. it reads the table only while ``table_commit`` is high, or in the clock after it
   falls;
2. it pulses ``table_done`` after its last read;
3. it uses the copy only if ``table_commit`` has stayed high from the clock before its
   first read to the clock before the apply, and discards it otherwise.

The RAM cells are written by ``ctrl_clk``, and the path from them to the core's capture
register is taken as quasi-static, which is the timing exception of this unit. It holds
for these reasons. Shadow writes are refused from the clock that sets pending. The request
is raised only after the 290 clocks of the check, ``table_commit`` rises two
``core_clk`` clocks after it, and the core's register of it one clock later. The cells
have then been still for at least 5.8 us. Pending clears only after the acknowledge has
come back through two ``ctrl_clk`` flops, and the core has finished reading before it
sent the acknowledge. The read port's address select
(``check_select``) is changed only during the check and resets to the core side. A ctrl
reset can end pending while the core is still reading, but it takes ``table_commit`` low
within a few ``core_clk`` cycles, long before an SPI write can reach the shadow table,
and that copy is discarded by rule 3.

Crossings
^^^^^^^^^

The crossings to the rx, core and tx domains share one ``cdc_link`` per domain, which
restarts both ends together after a reset of either side. The reset end leaves the active
state at once, and the other end follows when it sees this through two flops. Each end
zeroes its toggles only once it sees the other end inactive, then reports itself cleared,
and becomes active again only once it sees the other end cleared. The toggles themselves
have no reset, and no end acts while it is not active. A reset of one side therefore never
appears at the other side as a request or an acknowledge.

The table commit does not use the core domain's ``cdc_link``. Its request and
acknowledge are levels whose synchronizers have no reset in the core, so they keep their
state through a core reset (table commit, above).

.. list-table:: Crossings of the register port
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Method
   * - SPI request toggle and request word
     - spi to ctrl
     - Toggle through two flops. The word is held until the acknowledge returns.
   * - SPI acknowledge toggle
     - ctrl to spi
     - Two flops on the falling edge of ``spi_sck``
   * - Read holding register
     - ctrl to spi
     - Loaded only after the acknowledge has been seen, and unchanged until the next
       request
   * - ``spi_cs_n``
     - pin to ctrl
     - Two flops and one more for history, without reset
   * - Snapshot request and acknowledge
     - ctrl to rx, core, tx and back
     - Toggles through two flops on the shared link
   * - Snapshot banks
     - rx, core, tx to ctrl
     - Read only while no copy is outstanding
   * - Commit request and acknowledge
     - ctrl to core and back
     - Levels through two flops, a four-phase handshake that a core reset leaves alone
   * - Shadow table read by the core
     - ctrl to core
     - Quasi-static, as derived above
   * - Latency word
     - tx to ctrl
     - ``cdc_handshake``
   * - Receive settings word (RX_TEST bit 0, the offsets and the settings number)
     - ctrl to rx
     - ``cdc_handshake``
   * - RX_POLARITY, TX_POLARITY
     - ctrl to rx, tx
     - Copy loaded on every clock of the domain's reset, held word otherwise
   * - TX_TEST bit 0
     - ctrl to tx
     - ``cdc_sync``
   * - TX_CRC_INJECT request and acknowledge
     - ctrl to tx and back
     - Toggles through two flops on the shared link
   * - rx diagnostic bank
     - rx to ctrl
     - Second ``counter_snap`` bank on the rx snapshot request, read only while no copy
       is outstanding
   * - ``rx_link_lost``, ``rx_frame_bad``, ``core_symbol_dropped``, ``core_slot_overflow``
     - rx, core to ctrl
     - ``cdc_toggle`` each
   * - ``rx_clock_present``, ``rx_aligned``, ``rx_rst``, ``core_rst``, ``tx_rst``
     - to ctrl
     - ``cdc_sync``
   * - Soft reset bits
     - ctrl to the reset generator
     - Registered levels, synchronized by the generator

The routed delay of every crossing must stay below 10 ns, half a ``ctrl_clk`` period and
below one ``core_clk`` period. The out-of-context flow checks the worst path of each pair
of clocks against this bound.

Resets
^^^^^^

A ctrl reset, from ``reset_n`` or CONTROL bit 3, returns every register to its reset value
and CONTROL to zero, which releases the soft resets of the other domains. The shadow table
(LUT RAM) and the snapshot banks keep their contents. A pending commit is cancelled, the
check included, and the core drops a copy in progress because ``table_commit`` falls.

The register block runs on three local copies of ``ctrl_rst``: one for the port, CONTROL
and the link test settings other than the polarity registers, one for the commit and the
rule checker, and one for the events, the latency registers, the frequency count and the
read data. Each copy is set asynchronously with ``ctrl_rst`` and falls one clock after it, so the block leaves reset one clock later than the crossing ends of
the other domains, whose links take far longer to become active. Only control state,
valid flags, counters and register values are reset. The access word (write flag,
address and data) is loaded with every request and has no reset.

After a ctrl reset the port takes requests only once ``spi_cs_n`` has been seen high, and
until then the acknowledge follows the request without executing it. A transaction cut by
the reset is therefore dropped from the reset on: no further word is written and reads
return zero. The ``spi_cs_n`` history and the request synchronizer have no reset. A
transaction whose ``spi_cs_n`` falls in the first clock after the reset ends is served in
full, because its first request reaches ``ctrl_clk`` at least 24 ``spi_sck`` periods
later. The unit test starts a write and a read in exactly that clock.

A reset of the rx, core or tx domain restarts that domain's crossings. A snapshot request
in flight is dropped and the domain's registers keep the last snapshot. Events and a
latency word in flight are lost. A commit that waits for the core survives a core reset:
its request is sent again once the crossing is active, and the core applies it at the
first symbol after its reset. Events and latency words offered in the first clocks after a
domain's reset ends are dropped until the crossing is active again, which takes well under
1 us.

If ``rx_clk`` stops without an rx reset, a snapshot request to rx stays outstanding. A
read of an rx counter or an rx diagnostic word then waits past its turnaround and returns
zero, and so does every later access until the rx reset that follows the loss of the
clock restarts the crossing.

The link test settings follow the same rules. A ctrl reset clears RX_TEST, the offsets,
the settings number and TX_TEST, and the restart of the rx crossing sends the cleared
settings to rx. An rx reset clears nothing in ctrl, and the settings are sent again once
the crossing is active. A TX_CRC_INJECT request in flight is lost in a tx or ctrl reset.
The polarity registers are cleared by ``reset_n`` and the core PLL's lock only, so a ctrl
soft reset that releases CONTROL bit 0 or 2 lets that domain take the kept value.

Unit tests
^^^^^^^^^^

``sim/unit/run_regs.sh`` tests the unit against a behavioural core. The table commit is
also tested against the real ``core_table`` by ``sim/unit/run_commit.sh``, whose testbench
(``tb_commit``) writes one shadow entry and COMMIT over SPI for each commit, so that
consecutive tables differ in their number of allocations. Slot starts reach ``core_table``
at random while the core is out of reset, or are held off and aimed at single clocks
around a reset, and one is given in each of the two clocks after a core reset, as the
first symbol after it starts a slot. Ctrl and core resets are placed in the check, just
after the request rises, in the staging, while a copy is staged and between the apply and
the return of the acknowledge, and some commits are written while the core is in reset.
The testbench numbers the requests by the rises of ``commit_request``, which a ctrl reset
can end within a clock, samples both domains in every clock and keeps the checks below.
Three seeds of 500 commits run in Verilator, and one of 40 commits runs in Icarus with
four-state values and synchronizer bits captured one edge late at random.

.. list-table:: Checks of ``tb_commit``
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Fails when
   * - one staging and one apply per request
     - A staging starts, or a copy is applied, for a request that has been applied
       already, or a staging starts again for the same request
   * - late withdrawal not acknowledged
     - ``commit_seen`` changes other than by clearing in the clock after
       ``commit_request_core`` is low or by setting on ``table_done`` with
       ``table_commit`` high, ``table_done`` comes with ``table_commit`` low while
       ``commit_request_core`` is still high, or a staged copy is still held two clocks
       after the core's register fell
   * - acknowledge of an applied copy
     - ``table_done`` comes other than in exactly the clock after an apply, or a copy is
       applied that was not staged for the current request or saw ``table_commit`` low
       from its first read to the apply
   * - request only while pending
     - The request rises with no commit pending, a request reaches the core twice,
       ``table_commit`` rises without a new request or more than 33 ns after the request
       fell, an apply comes more than 50 ns after the request fell with no commit pending,
       or pending clears without one acknowledged apply of its request
   * - reads while requested
     - An entry is kept from a read made while ``table_commit`` was low, other than in the
       clock after it fell
   * - commit outcome
     - An applied table is not the last one committed, pending clears without that table
       active, EVENTS bit 4 sets other than as pending clears on an acknowledge, a COMMIT
       write is not taken, or a commit is still pending after 200 us
   * - commit kept through a core reset
     - A staged copy is lost without an apply or a withdrawal, or a commit pending at the
       start of a core reset and not acknowledged is no longer pending at its end
   * - no unknown output
     - An output of ``core_table`` is unknown after the reset pin is released (Icarus)

Each run prints its commits, requests, applies and acknowledged applies, the applies
without an acknowledge (in the late clock and in the clock before ``table_commit`` fell),
the applies repeated on one request (which the first check fails), the requests withdrawn
by a ctrl reset with and without an apply, the commits pending across a core reset with
the stagings and staged copies that it met and the applies at the first slot start after
it, and the state that each reset met. A Verilator seed also fails when fewer than a third
of its commits are acknowledged, when it has fewer than two applies in the late clock,
applies in the clock before the fall, dropped copies, stagings started in the late clock,
withdrawn requests applied once and withdrawn requests not applied, fewer than three
commits pending across a core reset, stagings and staged copies kept through one, or two
applies at the first slot start after one, or when it has fewer than three commits
written in a core reset or three ctrl and three core resets in each of the check, the
staging, the staged copy and the acknowledge. The figures below are of the run on the
commit that made the handshake level based (6289d88).

.. list-table:: Results of ``tb_commit`` (Verilator, 500 commits per seed)
   :header-rows: 1
   :widths: 8 10 10 12 16 10 16 18

   * - Seed
     - Requests
     - Applies
     - Acknowledged
     - Without acknowledge (late clock, before the fall)
     - Applied again
     - Withdrawn (applied, not applied)
     - Pending across a core reset (stagings kept, copies kept and applied, at the first
       slot start)
   * - 1
     - 481
     - 414
     - 392
     - 22 (11, 11)
     - 0
     - 103 (36, 67)
     - 79 (56, 81, 45)
   * - 2
     - 488
     - 433
     - 412
     - 21 (9, 12)
     - 0
     - 94 (39, 55)
     - 92 (39, 76, 48)
   * - 3
     - 492
     - 445
     - 428
     - 17 (9, 8)
     - 0
     - 75 (28, 47)
     - 96 (48, 83, 49)

The runner plants four faults in copies of the RTL, side by side, and each must stop a run
at its named check: a copy in ``core_table`` that a withdrawal does not drop and an
acknowledge in ``regs`` that a core reset clears (late withdrawal check), and a pending
that clears without the acknowledge and a request that a ctrl reset leaves standing
(request check). Without the stop, the acknowledge cleared by a core reset gives 58
repeated applies in 200 commits. An acknowledge on ``table_done`` alone is no longer a
fault, because ``commit_seen`` can only be set while ``commit_request_core`` is high, where
a low ``table_commit`` means that it is set already. TABLES_APPLIED is counted in the core,
which this testbench leaves out, so only the core unit cases compare it with the model.

The link test groups of ``tb_regs`` run with ``FREQUENCY_WINDOW`` = 500. The testbench
drives the rx diagnostic words, TX_CRCS_CORRUPTED and TX_SYMBOLS_DISCARDED from the
counter of their domain, so that a snapshot taken across two clocks shows, and drives ``rx_clock_tick`` in a random third of
the clocks, in every clock or in none. Every read of RX_CLOCK_COUNT is compared with the
count of the ticks driven in windows counted from the second clock after ``ctrl_rst``
falls. Monitors fail on a settings load after a whole rx clock of reset, on a polarity
copy that changes outside its domain's reset or differs there from its register, and on
an injection pulse longer than one clock. The groups cover the polarity rule and EVENTS
bit 8, the polarity registers through a ctrl soft reset and ``reset_n``, the delivery of
each settings write with its number, the resend after an rx, rx soft or ctrl reset,
writes made in an rx reset, TX_TEST and TX_CRC_INJECT around tx and ctrl resets, the
snapshot and the wait of the diagnostic words, every link test address, and a
transaction that starts in the first clock after each reset ends. Each of their 107
checks was seen to fail on at least one of 63 faults planted by hand in copies of
``regs.v``, in a run outside the runner.

Resources
^^^^^^^^^

.. list-table:: Resources on grade 8, out of context (seed 1, commit 540d78b)
   :header-rows: 1
   :widths: 50 25 25

   * - Resource
     - Used
     - Budget
   * - Logic and carry LUTs
     - 2,324
     - 
   * - LUT RAM (``TRELLIS_DPR16X4`` x 120, with write LUTs)
     - 720
     -
   * - All LUTs
     - 3,044
     - about 2,500
   * - Flip-flops of the unit
     - 1,720
     -
   * - EBR, multipliers
     - 0
     - 0

The unit is 22% above its LUT budget. The SYMBOLS_LATE snapshot and the three reset
copies added 35 flip-flops and 6 LUTs. The shadow table is held twice, once for SPI reads
and the checker and once for the core, and takes 720 LUTs as RAM and about 450 more in its
read selects. The rule checker takes about 900 LUTs, most of them in the 100-bit block
mask and map. The figures and timing are recorded in ``runs/ooc_regs.md``.

The link test registers of release 3.0 take the unit, in the hierarchical synthesis of
the whole design (``flow/top/growth_synth.sh``, ``-nowidelut``), from 3,160 to 4,257 LUTs
and from 1,749 to 3,091 flip-flops. Of the 1,342 new flip-flops, 800 are the rx
diagnostic bank and 210 the settings word at both ends of its handshake. The table above
is not yet repeated out of context for this release, because ``regs_ooc`` does not yet
connect the new ports.
