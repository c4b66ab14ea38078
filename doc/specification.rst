meagre-dft specification
========================

meagre-dft is an uplink transform accelerator on one LFE5U-85F (CABGA554, grade 8, and
the same image on grade 7). It receives the equalized subcarriers of four layers from the
equalizer on a 12-lane LVDS link, inverse-transforms every user allocation at its own
size on two mixed-radix engines, demaps the time-domain samples to 6-bit LLRs and sends
each user's LLRs to the channel decoder as one contiguous block, in user order and symbol
by symbol, on a second 12-lane LVDS link. A host loads allocation tables and reads
counters over SPI. What is seen at the pins and registers is in the interface document;
this document gives the design behind it, its sizes and margins, and the rules that
verification checks.

The data path is: link receiver (``link_rx``), symbol store, batch packer, front, engine
A and engine B, demapper A and B, transpose array, readout with completion tracker, link
transmitter (``link_tx``). The register block (``regs``) runs beside it.

.. contents::
   :local:
   :depth: 1

Changes from the plan
---------------------

The design follows the architecture it was planned with, except where a review case or
a measured result showed a fault. Each change and its reason:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - Reason
   * - The receive path has no PLL. The equalizer forwards the 280 MHz bit clock, which
       drives ECLKSYNCB and CLKDIVF directly, so three PLLs are used, not four.
     - A PLL may take milliseconds to relock after the forwarded clock drops out, far
       beyond the one-slot resynchronization limit (review row 12).
   * - The transmit clock lane carries the same 280 MHz bit clock, edge aligned, instead
       of a 1100011 word clock.
     - The far end can then use a receiver of this design, also without a PLL; the
       gearing gives an edge-aligned clock, and receivers centre with their input delay.
   * - Every layer of every symbol is sent in full, in contiguous frames.
     - A missing or corrupt frame is then seen at once as out of sequence, instead of
       leaving an allocation waiting until the next symbol; the plan's link load already
       assumed 4,800 samples and 40 frames per symbol.
   * - Transmitters keep IDLE runs: 6,144 words after their reset and 160 in every symbol
       period. The receiver keeps its data-eye positions through rx resets.
     - The receiver cannot find its eyes or word boundary on the single IDLE words
       between frames; with kept eyes, one 160-word run re-aligns it.
   * - The receiver sends ALIVE entries while aligned and idle.
     - The core's 2 us timer must not drop layers of an equalizer that pauses on a
       healthy link (review row 16).
   * - A symbol whose opening was missed is output as lost, and the slot starts at the
       first symbol opened with a new slot number.
     - Review rows 14 and 15.
   * - The latency time counter runs in tx_clk and is crossed to rx_clk in Gray code.
     - Two free-running counters in unrelated clocks drift apart (review row 17).
   * - Every stage position of the engines has a fixed delay, so the engine is a
       constant 676-clock delay.
     - Jobs of any sizes then pass back to back without meeting in a stage; the
       worst-case latency is the same as with per-job delays, because the worst case is
       a 1,200-point job.
   * - The batch packer issues in (symbol, layer, user) order, scanning one allocation a
       clock, instead of picking the lowest ready (symbol, user) among all allocations.
     - A pick over every allocation in flight took most of the core control unit's
       logic and did not close at 90 MHz; the scan gives the same engine order for the
       latency cases, because layers arrive in order (review row 1 and the third review).
   * - The core keeps no table of per-allocation state. An allocation's state is formed
       from its descriptor's receive position per layer, dropped layers and window, and
       its write progress from the descriptor's last written job and the job being
       written.
     - Frames of a window are contiguous, so the received allocations are those below the
       last good frame; the three tables of the plan, their update lanes and bypasses
       made the unit 61 % larger than its estimate and slower than core_clk.
   * - A symbol that can no longer leave within 40 us after a tx reset is dropped by the
       framer and counted in SYMBOLS_LATE.
     - The output link owes 6,144 IDLE words (76.8 us) after a tx reset, which the far
       end's cold alignment needs, so a symbol that has to wait for that run can miss the
       limit, and must then not be sent late (third review, row 21).
   * - A user block is exactly one frame.
     - The plan allowed one or more; one frame per block is what its output link load
       assumed, and it keeps the far end simple.
   * - Release 2.0: ``spi_mosi`` and ``spi_miso`` are registered in their I/O cells, and
       the shift logic runs on the falling edge after the sampling edge, so every SPI
       request leaves half an ``spi_sck`` period later. The 400 ns after a ctrl soft
       reset (interface document) counts from the last falling edge of the CONTROL write.
     - The ``spi_mosi`` pin path met its budget only where the floorplan put the shift
       logic beside the pins; in the I/O cell it does not depend on placement. No data
       path or output bit changes, and the 40 us limit is not affected.
   * - Release 2.0: the core takes ``table_commit`` through a local register, and the
       ingest counters and their events move one core clock after the decisions that
       feed them.
     - On grade 7 the register block's crossing flag, the commit compare and the counters
       formed one path across the device (75.6 MHz, ``runs/grade7_causes.md``). A table
       is applied at most one core clock later, which can move it to the next slot start;
       no data latency changes.

   * - Release 3.0: PRBS-15 test modes on both links, per-lane receive status, a tap
       sweep, lane polarity, CRC injection and a forwarded-clock frequency count, with
       their registers from ``0x0040`` (interface document). VERSION reads
       ``0x00030000``. EVENTS gains bit 8. The rx and tx counter snapshot banks grow.
     - Bring-up and field diagnosis of the two links: a marginal lane showed only as bad
       CRCs in RX_FRAMES_BAD. Normal operation is unchanged: every output bit, latency,
       loss rule and existing register address stays as in release 2.0.

Traffic
-------

A slot lasts 500 us and carries 14 symbols, so a symbol period is 35.71 us. In each
symbol each of the four layers has up to 1,200 subcarriers, shared by up to 24
allocations. An allocation belongs to one user (0 to 23), has at most one allocation per
layer per user, starts on a resource block of 12 subcarriers and has a size
``N = 12·2^a·3^b·5^c`` of at most 1,200 points. There are 34 such sizes:

12, 24, 36, 48, 60, 72, 96, 108, 120, 144, 180, 192, 216, 240, 288, 300, 324, 360, 384,
432, 480, 540, 576, 600, 648, 720, 768, 864, 900, 960, 972, 1,080, 1,152 and 1,200.

A user has one modulation in a symbol, used on all its layers. The table that describes
a symbol's allocations, the table rules and the commit are in the interface document.

Sizes and margins
-----------------

Link loads
~~~~~~~~~~

Both links carry one 84-bit word per 80 MHz clock (12 lanes at 560 Mb/s), which is
2,857 words per symbol period. The payload is 4.30 Gb/s of samples in and up to
4.84 Gb/s of LLRs out, each on 6.72 Gb/s of lanes.

.. list-table:: Input link, one full symbol
   :header-rows: 1

   * - Words
     - Count
   * - DATA (4 layers of 1,200 samples, two per word)
     - 2,400
   * - HDR and CRC (40 frames: 9 of 128 samples and one of 48 per layer)
     - 80
   * - IDLE, one between frames at the least
     - 40
   * - Total, at the full rate
     - 2,520 (31.5 us, 88 % of the period)

.. list-table:: Output link, one full symbol at 64QAM
   :header-rows: 1

   * - Words
     - Count
   * - DATA: 4,800 samples of 6 LLRs is 28,800 LLRs, 13 per word
     - 2,216 at most (2,215.4 rounded up per block)
   * - Part-filled last words, one per user block
     - up to 24 more, included in the figure above when the blocks are many
   * - HDR, CRC and one IDLE word per user block, 24 blocks
     - 72
   * - Total
     - 2,312 (28.9 us, 81 % of the period)

The link drains 1,040 million LLRs per second, which is 86.7 million 64QAM pairs per
second, below the engines' 90 million pairs per second. For QPSK and 16QAM the link
outruns the engines, and FILL words cover the gaps inside a frame.

Engines
~~~~~~~

The engine pair takes one pair of samples per core clock: 180 Msample/s at 90 MHz
against 134.4 Msample/s needed, a load of 75 %. A layer of 1,200 samples takes 600 core
clocks (6.67 us) of engine time and 7.875 us of input at the full link rate, so the
engines always finish one layer before the next has arrived.

Memories and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Capacities against worst occupancy
   :header-rows: 1
   :widths: 22 30 48

   * - Store
     - Capacity
     - Worst occupancy
   * - Receive FIFO
     - 512 entries
     - The core takes one entry per 90 MHz clock and the receiver writes at most one per
       80 MHz clock, so only the crossing's few entries are ever held.
   * - Symbol store
     - 10 plane slots (4 banks of 3,072 x 36)
     - A plane is held from its layer's first frame until the front has read its last
       job. The engines finish a layer in 6.67 us and a layer arrives in at least
       7.875 us, so at most the layer arriving, the one before it and the one before that
       (held by the hold rule until its lowest user is complete) are held: 3 planes.
   * - Transpose array
     - 17 plane slots (40 banks of 512 x 36)
     - A symbol's four planes are held from its opening until its last block is read.
       Symbol ``s`` is read out by ``T0(s) + 37`` us (latency budget below) and symbol
       ``s+1`` opens no earlier than ``T0(s)``, so at most three symbols overlap:
       12 planes.
   * - Descriptors
     - 4 symbols
     - 3 symbols as above, plus one lost symbol made by the gap rule
   * - Transmit FIFO
     - 512 words
     - Full at 64QAM, when the readout waits for the link; it then holds 6.4 us of output.
       The latency monitor measures after the FIFO, so this wait is included.

.. list-table:: EBR and MULT18X18D against the estimates (RTL figures from the
   out-of-context runs listed in the README)
   :header-rows: 1

   * - Unit
     - EBR estimate
     - MULT18 estimate
   * - link_rx with the receive FIFO
     - 4
     - 0
   * - Symbol store and batch packer
     - 24
     - 0
   * - Front and engine pair
     - 36
     - 72
   * - Demapper pair
     - 0
     - 8
   * - Transpose array and arbiter
     - 40
     - 0
   * - Completion tracker and readout
     - 4
     - 0
   * - link_tx with the transmit FIFO
     - 4
     - 0
   * - regs
     - 0
     - 0
   * - Total (device: 208 EBR, 156 MULT18X18D)
     - 112
     - 80

Latency
-------

The last LLR of a symbol must leave within 40 us of the symbol's last input sample
(``T0``, the last DATA word of layer 3 at the input pins). The worst case is a symbol at
64QAM in every allocation, all 4,800 subcarriers allocated, in which user 0's last
allocation is a 1,200-point allocation at the end of layer 3.

A symbol closed with drops is held to the same limit. Its ``T0`` is the end of the last
DATA word of its layer 3 at the input pins, whether or not that frame was received good,
or the time at which the equalizer's timeline puts that word when a link failure kept it
from the pins. The top-level testbench checks this for every delivered symbol in every
case it runs (top-level testbench, latency measurement). A lost symbol is made only when
the symbol after the gap opens, which can be any time after an outage, so no latency
applies to it.

The budget rests on these arrival assumptions: a symbol is sent at the full input rate or
slower, so consecutive symbols' ``T0`` are at least 31.5 us apart; every layer is sent in
full, layer 0 first; and the output link is not held by the far end.

.. list-table:: Worst-case latency
   :header-rows: 1
   :widths: 62 14 24

   * - Step (T0 = last input sample of symbol s)
     - Time
     - Source
   * - CRC word of the last frame, receiver pipeline and receive FIFO crossing; the
       allocation becomes received and its job ready
     - 0.2 us
     - link_rx and the receive FIFO (see the unit sections)
   * - The engines are idle at ``T0 + 0.2 us``: the hold rule holds every other job of
       layer 3 behind user 0's, and the jobs of layer 2 were finished 1.2 us before T0.
       User 0's job enters the front, then the engines; its first output pair leaves
       ``D_engine`` after its first input
     - 7.6 us
     - front and engines: 687 core clocks from job issue to the first output pair
       (``D_engine`` = 676)
   * - Demapper, transpose write and read, readout, transmit FIFO
     - 0.1 us
     - unit sections
   * - The output link sends the symbol's blocks from user 0's first DATA word on; the
       engines deliver 180 Msample/s and the link needs 173 Msample/s, so the link never
       waits once user 0's data has started
     - 28.9 us
     - output link count above
   * - Framer and serializer
     - 0.1 us
     - link_tx
   * - Total, against 40 us
     - 36.9 us
     -

The symbol before does not delay this one: its ``T0`` was at least 31.5 us earlier, so
its last word left by ``T0 + 5.4`` us, and the 160 IDLE words that follow every symbol
on the output link end by ``T0 + 7.4`` us, before symbol s's first output pair at
``T0 + 7.8`` us.

The case of design-review finding 1 (layer 3 holds user 9 at RB 0 to 95 and user 0 at
RB 96 to 99) is the worst case above once the hold rule applies, with user 0's job of
48 points instead of 1,200: its first pair leaves at the same time, because the engine
delay is the same for every size, and the link is then never short of data. Its
cross-layer variant (user 9 last in layer 2 with 1,152 points, user 0 first in layer 3)
keeps the engines busy with user 9 until ``T0 - 1.5`` us, after which user 0's job leaves
the engines at ``T0 + 6.1`` us, well inside the budget. Every symbol of the full-slot
runs is measured by the testbench and by the latency monitor; their results are in the
README.

Units
-----

Link receiver
~~~~~~~~~~~~~

.. include:: spec/link_rx.rst

Symbol store
~~~~~~~~~~~~

The store holds received samples until the front reads them. It has four banks, each six
EBRs used as 3,072 x 36 with one write port and one read port. The banks are indexed by
the half of the allocation (the first or second N/2 samples) and by the parity of the
sample's offset within the half: sample ``j`` of an allocation (``j`` = 0 to N-1) with
``M = N/2`` goes to bank ``2·(j div M) + (j mod M) mod 2`` at address
``300·plane + 3·(first RB) + (j mod M) div 2``, where ``plane`` is the allocation's
plane slot (0 to 9). A plane holds the 1,200 subcarriers of one layer of one symbol, 300
entries per bank.

The receiver writes two consecutive subcarriers per DATA entry. They always lie in one
resource block, because frames start on even subcarriers, so they fall in two different
parity banks, or, at the middle of an allocation, in two different halves. The front
reads ``x[m]`` and ``x[m+M]``, which lie in different halves. No port is shared, and the
store never stalls.

Samples are written when they arrive, before the frame's CRC-32 is known. A bad frame
drops every allocation it touched, so none of its samples is ever read.

Batch packer
~~~~~~~~~~~~

A job is one allocation. It is ready when its allocation is received. Ready jobs issue
to the engine pair one at a time, back to back, with no idle clock at a change of size.
Jobs issue in (symbol, layer, user) order: the packer takes the allocations of the
oldest symbol layer by layer, and in each layer by ascending user, issues each received
one, passes over each dropped one and waits at the first one still receiving. This
contains the hold rule of the plan, under which a ready job waits while an allocation of
a lower-numbered user in the same symbol and the same layer is still receiving. Without
it, a later user's 1,152-point job can start just before user 0's 48 points arrive and
hold the engines' output for 12.8 us (design-review finding 1). The wait also covers
lower layers, which costs nothing because the layers of a symbol arrive one after the
other. A dropped allocation never issues.

A plane slot of the store is taken when the layer's first frame arrives and freed when
every job of that plane has been read by the front or dropped.

.. include:: spec/engine.rst

.. include:: spec/engine_rtl.rst

.. include:: spec/demapper.rst

.. include:: spec/demap_rtl.rst

.. include:: spec/transpose.rst

Completion tracker and readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each symbol in flight the tracker holds the descriptor, which names the table bank
that was active when the symbol opened; a bank is not rewritten while a descriptor names
it. Every later stage (packer, engines, demappers, readout and headers) takes size,
modulation, scale and user from that bank, so a table that takes effect at the next slot
never reaches a symbol already open (design-review finding 3).

Each allocation in flight is receiving, received or dropped, and has a write progress in
pairs. Both are formed from the descriptor's registers, as the core control section
describes. For each symbol the user block list is the users of its table in ascending
order, each with its allocations in layer order.

The readout takes the symbols in the order they were opened and the users of a symbol in
ascending order. A user's block starts only when every allocation of that user in that
symbol is received or dropped, so the lost flag in its header is final. It then streams
the user's allocations in layer order. A dropped allocation gives zero LLRs without
reading the transpose array. A received allocation streams behind its write progress and
never ahead. The readout packs the LLR groups of each pair (12, 8 or 4 LLRs per pair) into
13-LLR DATA words, and a block's last word is padded with zero LLRs. Each descriptor owns
four transpose planes, one per layer, which are free again when the descriptor is.

The message rules below were model-checked before the first RTL of this unit was written.
The pipeline of the rebuilt control unit was model-checked while its RTL was being
written, after a design review of its plan; both models are described below.

.. include:: spec/protocol.rst

.. include:: spec/core_rtl.rst

Link transmitter
~~~~~~~~~~~~~~~~

.. include:: spec/link_tx.rst

.. include:: spec/link_test.rst

.. include:: spec/regs.rst

.. include:: spec/internal.rst

Clocks, resets and crossings
----------------------------

.. include:: spec/clocks.rst

.. include:: spec/crossings.rst

Pins and banks
--------------

.. include:: spec/pins.rst

.. include:: spec/budgets.rst

Error handling
--------------

Receive window
~~~~~~~~~~~~~~

A symbol is opened by the first frame of its layer 0 (subcarrier 0) with a good header.
Opening copies the active table into the symbol's descriptor. Its receive window then
stays open until one of these closes it:

- its last frame (layer 3, ending at subcarrier 1,199) is good: a normal close;
- a HEADER_BAD, BAD or LOST entry from the receiver;
- the rx reset, seen as a level in core_clk;
- 2 us without any entry from the receiver (no sample and no marker);
- a frame of another symbol, or a frame out of sequence.

Every close other than the normal one is a close with drops: every allocation of the
symbol that is still receiving becomes dropped. Allocations already received go on
normally. Every user with a dropped allocation in the symbol gets the lost flag, and zero
LLRs for the dropped part, in its block.

The receiver sends ALIVE every 0.8 us while the link is aligned and no frame is arriving,
so the 2 us timer only runs out when the link or the receiver has died. An equalizer that
pauses on a healthy link, for example to send layers evenly through the symbol period,
never causes a drop. (Without ALIVE, a legal pause of 4.2 us between layers would drop
every later layer of every symbol.)

After a close with drops, the core skips frames until the first frame (layer 0,
subcarrier 0) of a symbol other than the one closed. After a core reset, it skips frames
until the first frame of layer 0 of any symbol. Skipped frames are counted.

A frame's header carries its own CRC-16, checked before any of its samples is written,
so a corrupt header can never send samples into another allocation (design-review
finding 7). A frame with a good header and a bad CRC-32 drops every allocation it touched.

Lost symbols
~~~~~~~~~~~~

When a symbol opens and is not the expected next one (the same slot and the next symbol
number, or the next slot and symbol 0 after symbol 13), while a symbol has been opened
since the core reset, the expected symbol is first opened with every allocation dropped.
Its descriptor is copied (applying a pending table first if its slot number is new), and
every user of its table gets a block of zero LLRs with the lost flag. This happens once
per gap; further missing symbols are only counted (SYMBOLS_MISSING). It covers a symbol
whose first frame was corrupt, which otherwise would leave no trace in the output, and a
symbol lost entirely to a link failure that began between two symbols.

The equalizer runs in real time, so a symbol lost on the link still takes its symbol
period, and the next symbol's first frame arrives at least one period after the lost
symbol's would have. The readout makes zero LLRs at 12 a core clock, faster than the
output link drains them (11.6 a core clock), so the lost symbol's blocks take at most the
output link time of a real symbol and fit in that period. (If the equalizer left the period out and sent the next symbol at once, the output link
would have to carry two symbols in one period and the next symbol would miss the
latency limit.)

Slot start and table changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot starts when a symbol is opened whose slot number differs from that of the last
symbol opened, or when the first symbol after a core reset is opened, whatever its symbol
number. A committed table takes effect then, before the symbol's descriptor is copied.
Taking the first frame of symbol 0 as the slot start would miss the change when symbol 0
is lost to a link error; this rule does not.

Resynchronization
~~~~~~~~~~~~~~~~~

After a lost lane alignment, the receiver re-aligns on the next run of IDLE words; after
a lost forwarded clock, the rx domain is held in reset until the clock has been present
for 10 us. Neither path has a PLL to relock, and neither scans the data eyes again: the
eye positions found at power-up are kept through every rx reset other than a power reset,
so one 160-word IDLE run, which the equalizer sends in every symbol period, is enough to
align (135 rx clocks). The link is aligned within 84 us of the forwarded clock's return,
far below one slot, and the core resumes at the first frame of layer 0 of the next
symbol. Only when alignment fails for four symbol periods does the receiver scan the
eyes again, which needs an IDLE run of 5,540 words, such as the 6,144 words that follow
a reset of the equalizer's transmitter.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in its own clock. Each unit takes registered local copies of it,
which release one clock later, as the clocking section lists. Sources are the ``reset_n`` pin, the soft reset
bits of CONTROL, the core PLL's lock (core and ctrl), the transmit PLLs' lock (tx) and
the forwarded clock's presence (rx).

Every shared FIFO and toggle handshake is reinitialized on both sides when either side
is reset, and neither side transfers again until both sides have left reset. Resetting
one pointer alone would make the other side see words that were never written, or a
commit that was never made.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 10 54 36

   * - Domain
     - Traffic in flight
     - Ports accept again
   * - rx
     - The receive FIFO is emptied on both sides. The core sees the rx reset level and
       closes the open symbol with drops. Symbols already received complete normally.
     - The input link after the receiver has re-aligned on a run of IDLE words, keeping
       the data-eye positions found at power-up (within 135 rx clocks of a 160-word run);
       the core accepts the first frame of layer 0 of the next symbol.
   * - core
     - Every symbol in flight is discarded without output: store, packer, engines,
       transpose and tracker are cleared. Both FIFOs touching core are emptied on both
       sides. A frame being sent is cut without its CRC word, and the far end discards
       it. Frames that arrive during the reset are discarded whole by the receiver. A
       pending table commit and its staged copy stay, and a copy staged by then is
       applied at the first symbol opened after the reset. The staging takes at most 7 us
       from the end of the rules check.
     - The first frame of layer 0 of any symbol after the FIFO is reinitialized
       (a few core clocks after release).
   * - tx
     - The output link sends IDLE words; a frame being sent is cut without its CRC word.
       The transmit FIFO is emptied on both sides. The readout drops the rest of the
       symbol it was sending. A symbol whose last input sample came before the release or
       within 32 us after it cannot leave within 40 us, so it is stale. The core passes
       over it without reading it once its allocations are written, during the reset
       too, and it is counted in SYMBOLS_LATE after the release without a word sent. Any
       other symbol waits in the core until its input ends or until the output link owes
       at most 640 IDLE words, and the late rule then judges it as usual. A reset of any
       length therefore keeps no symbol in the core beyond its own input and transform.
     - The output link restarts with 6,144 IDLE words after release, the run that the far
       end's receiver needs to find its eyes from cold.
   * - ctrl
     - Registers other than the shadow table, the polarity registers and the snapshot
       copies return to their reset values; counters, which live in their own domains,
       keep counting. A commit that the core has not yet applied is cancelled.
       Traffic continues with the active table.
     - The SPI port accepts a transaction whose ``spi_cs_n`` falls after the release.

Verification
------------

Every output bit is defined by the reference model (``model/``). The top-level testbench
drives the real top level at its pins and compares every output word with the model. The
plan of tests, and which of them run in CI, are in the test plan.

.. include:: spec/model.rst

.. include:: spec/testbench.rst

.. include:: test_plan.rst
