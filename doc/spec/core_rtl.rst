Core control RTL
^^^^^^^^^^^^^^^^

``core_ctrl`` (``rtl/core/core_ctrl.v``) is the whole core_clk data path between the read
side of the receive FIFO and the write side of the transmit FIFO. It contains the control
unit ``core_control``, the engine pair, the two demappers with the transpose write fields
(``core_results``) and the transpose array. ``core_control`` takes one receive FIFO entry
per clock and never stalls the receiver, writes the samples into the symbol store, issues
one job per received allocation to the engine pair, follows the pairs written into the
transpose array, and reads every user block back in order into 84-bit transmit FIFO
entries.

The control unit keeps no table of per-allocation state. Within a receive window the
frames are contiguous from layer 0, subcarrier 0, and any bad frame, bad header, LOST
entry, time-out or rx reset closes the window. The received allocations of a symbol are
therefore exactly those that end at or below the end of the window's last good frame,
apart from layers dropped for want of a store plane, and every other allocation is
receiving while the window is open and dropped once it has closed. Likewise the jobs of a
symbol go to the engines in one fixed order and leave in that order, so the pairs written
so far are given by the last job written in full and the pair count of the job being
written. Both facts reduce the state to a few registers per descriptor, which every
reader compares with the allocation record that it reads from the table banks anyway.

.. list-table:: Modules of ``rtl/core``
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``core_control``
     - The control unit below, with the reset level synchronizers, the stamp generations
       and the count of the IDLE run owed after a tx reset
   * - ``core_ingest``
     - Entry queue, frame sequencer, symbol opening with the lost-symbol and slot-start
       rules, receive positions, store plane requests, counters
   * - ``core_walk``
     - Position in the layer, allocation under it, store address of each sample pair
   * - ``core_table``
     - Table banks, staging of a committed table, start records, presence rows
   * - ``core_descriptors``
     - The four descriptors, their opening order and their release
   * - ``core_planes``
     - Store plane slots, taken and released by slot number
   * - ``core_store``
     - Symbol store, four banks of 3,072 x 32
   * - ``core_ram``
     - One EBR of 512 x 32 read through its output register, for the store
   * - ``core_packer``
     - Job scan, job issue, store read completion
   * - ``core_progress``
     - Write progress from the transpose write port
   * - ``core_readout``
     - Block sequencing, headers, transpose requests
   * - ``core_pack``
     - LLR packing into 13-LLR DATA words and the transmit FIFO writer
   * - ``core_results``
     - Demappers and transpose writes with the look-ahead fields, the tag and the last
       pair of each job
   * - ``core_fifo``
     - Small FIFO in LUT RAM

Ports
"""""

All ports are in core_clk except the two reset levels. ``rst`` is the core reset,
asserted asynchronously and released on a clock edge.

.. list-table:: ``core_ctrl`` ports
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - core_clk and the core reset
   * - ``rx_valid``, ``rx_data``
     - in
     - 1, 72
     - Receive FIFO read side, entries as in the internal streams section
   * - ``rx_ready``
     - out
     - 1
     - High whenever the unit is out of reset (from the second clock after ``rst``
       falls), so every entry is taken in the clock it appears
   * - ``rx_reset_level``, ``tx_reset_level``
     - in
     - 1
     - The rx and tx domain resets as levels, synchronized inside by two flops
   * - ``table_commit``, ``table_entry``, ``table_data``, ``table_done``
     - in, out, in, out
     - 1, 7, 64, 1
     - Table port of ``regs``, used by the rules of the register port section
   * - ``tx_valid``, ``tx_data``, ``tx_ready``
     - out, out, in
     - 1, 84, 1
     - Transmit FIFO write side; an entry is written in a clock in which both valid and
       ready are high
   * - ``counters``
     - out
     - 224
     - SYMBOLS_IN, SYMBOLS_DROPPED, SYMBOLS_LOST, SYMBOLS_MISSING, FRAMES_SKIPPED,
       SLOT_OVERFLOWS and TABLES_APPLIED, 32 bits each from bit 0 up, in the order of
       ``core_counters`` of ``regs``
   * - ``symbol_dropped``, ``slot_overflow``
     - out
     - 1
     - One-clock events with the counters of the same name, in the clock in which the
       counter moves

``core_control`` has these ports as well and, towards the rest of ``core_ctrl``, the job
port and the store read port of the engine pair, the write port (``written_valid``, tag,
``k`` and the job's last pair from ``core_results``) and the request and read ports of
the transpose array. Every output of ``core_control`` is driven by a register, except the
store's read data, which come from the output registers of its EBRs through the selection
of one EBR and one parity, into the engine front's registers.

Table banks and presence rows
"""""""""""""""""""""""""""""

A descriptor does not copy the table. The core keeps four table banks, each holding the
allocation record of every (layer, user) in one EBR per reader (the packer and the
readout). A record holds the end RB (first RB plus size), the size in RBs, the modulation
and the scale, 32 bits. The end RB is kept in place of the first because every reader
compares it with a receive position. A descriptor names its bank, and a bank is written
only while no descriptor in use names it and it is not the active bank. With the active
table and at most three older symbols in flight, a free bank exists whenever a new table
can be committed, because symbols arrive at least 31.5 us apart and a commit, its check
and its staging take about 10 us. When no bank is free the staging waits, and the table
takes effect at a later slot start.

Each bank also has five presence rows of 24 bits in LUT RAM: the users present in each
layer, and the users present in any layer. The staging builds a layer's row in a
register while it reads that layer's 24 entries, writes it when the layer's last entry is
read, and writes the union row after layer 3. Beside the rows, each bank keeps the number
of its allocations (0 to 96) and which of its layers are not empty, in registers.

``table_commit`` is made in ``regs`` beside the register block, and ``core_table`` takes
it through a register of its own, so that no path runs from the register block into the
table and ingest logic. Every use in the core therefore sees a commit, and its
withdrawal, one clock after ``table_commit`` changes. The staging reads the 96 shadow
entries through the table port from the clock after the register rises, one entry per
clock, and keeps the copy only while the register stays high. At a slot start the staged
bank becomes the active bank in the same clock, ``table_done`` is pulsed in the clock
after, and the descriptor of the symbol opened then names it. The register stays high for one
clock after the acknowledge, in which the staging cannot start again, because the apply
sets the clearing of the start records (below). The register and the staging have no
reset, so a commit, a staging in progress and a staged copy all stay through a core
reset, and the first symbol after the reset applies a copy staged by then. The handshake
with this register is derived in the register port section (table commit).

A third EBR holds the start records of the active and of the staged table, one per
(layer, first RB) with a valid bit and the number of DATA entries in each half of the
allocation (3 per RB). The half that is not active is cleared, 512 clocks, before a
table is staged into it. The active bank, its start records, rows and counts have no
reset, because a core reset keeps the active table. They are empty at configuration.

Ingest
""""""

Entries pass through a queue of eight in LUT RAM, with one more in its output register,
to the frame sequencer. The sequencer handles one entry per clock, except that a HEAD
takes two clocks and the first HEAD of a layer three. In the first clock of a HEAD its
fields are compared with the window state (open symbol, expected layer and first
subcarrier, closed symbol, expected next symbol, last slot), in registers. In the second
clock the decision is taken from those compare bits and the sequencer mode alone:
continue the window, close it with drops, open a symbol (with a lost symbol before it),
or skip the frame. The third clock of a layer's first HEAD starts the walk and chooses a
store plane, which is taken in the clock after. Every action of a decision (descriptor
writes, counter steps, table apply) is made from registers in the clock after it. The
counters and the two events take the registered steps one clock later still, so every
counter's adder sees only registers.

The frame format allows this rate. A frame of ``c`` samples (``c`` even, 2 to 128) gives
``c/2 + 2`` entries (HEAD, DATA entries and GOOD or BAD) and occupies at least
``c/2 + 3`` words of the input link, because every frame is followed by at least one
IDLE word. With the input link 1,000 ppm above 80 MHz and the core clock 100 ppm below
90 MHz, that is at least ``1.1237·(c/2 + 3)`` core clocks. The sequencer needs
``c/2 + 3`` clocks, or one more for a layer's first frame, so it has 0.49 clocks to spare
on a frame of two samples and more on longer frames. The first frame of a layer costs up
to half a clock more than it brings, four times a symbol, and the frames after it repay
it; with frames of two samples the queue holds at most three entries more than it would
otherwise, within its eight. Simulation stops if the queue is ever full when an entry
arrives.

A HEAD continues the open window when it names the open symbol and the expected layer
and first subcarrier; any other HEAD closes the window with drops and is then handled as
a frame outside a window. A first frame (layer 0, subcarrier 0) opens its symbol unless
the window before was closed with drops on that same symbol, or the core was reset and
nothing has opened since, in which case any first frame opens. Every other HEAD is
skipped and counted in FRAMES_SKIPPED. BAD, HEADER_BAD and LOST close an open window with
drops, as do the synchronized rx reset level and 180 clocks (2 us) without any entry,
ALIVE included. The level and the timer close the window only in a clock in which the
queue is empty and no HEAD is being handled, and not in the clock after a GOOD, so every
close is taken in entry order.

.. list-table:: Symbol opening, decided in the second clock of the HEAD
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Action
   * - Gap
     - If a symbol has opened since the core reset and the HEAD is not the expected next
       symbol, the expected one is opened first as a lost symbol when two descriptors are
       free; otherwise the gap is only counted. SYMBOLS_MISSING counts the rest of the
       gap, modulo 3,584 symbol numbers.
   * - Slot start
     - For the lost symbol and then the symbol itself, a slot number different from the
       last one opened (or the first opening after a core reset) applies a staged table.
   * - Descriptor
     - The lowest free descriptor takes the symbol. With no free descriptor the symbol is
       skipped whole, counted in SYMBOLS_MISSING, and still sets the slot and the
       expected next symbol.

The free descriptors are taken from registers one clock old, which can only miss a
descriptor freed in that clock.

The walk (``core_walk``) follows the subcarrier position through the layer, one clock
behind the sequencer. It keeps the start record of the current resource block and that
of the next one in registers, reading each record one block ahead, so the record memory's
output only ever goes into a register; the clock behind the sequencer leaves time for the
record of a layer's first block, which is read in the third clock of the HEAD. From an
allocation's start it counts the DATA entries of each half down, so sample ``j`` of an
allocation of ``N = 12·rbs`` points lands at address
``300·plane + 3·first RB + (j mod N/2) div 2`` of the bank given by the half and the
parity of ``j``. The two samples of one DATA entry are always in one half and one
resource block, so a DATA entry is one write of two banks. The walk reports each
allocation that it completes in a layer with a store plane.

A good frame is followed by two clocks of actions. In the clock after its GOOD the
allocations completed in the frame, counted as they fill, are added to the layer's and
the symbol's received counts, and in the clock after that the layer's receive position
of the descriptor is set to the number of whole resource blocks of the layer received so
far (100 at the layer's last frame). At BAD or any other close the frame count is
discarded.

A layer takes the lowest free store plane slot at its first frame when its table row is
not empty. With no slot free the layer is marked dropped, SLOT_OVERFLOWS counts it, and
its frames are followed without writes. A slot is closed, with the layer's received
count, after the GOOD of the layer's last frame or at a close with drops, and
``core_planes`` releases it once the front has read that many jobs from it.

The last GOOD of layer 3 closes the window normally, in the same action clock as its
receive position. Every GOOD keeps its timestamp in the descriptor, and a normal close
marks the last one as the symbol's stamp. SYMBOLS_DROPPED counts a symbol whose window
closes with its received count below its bank's allocation count, or with a layer
dropped, and a lost symbol with at least one allocation.

Descriptors
"""""""""""

.. list-table:: Per descriptor, four in all
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Use
   * - used, window, lost, normal
     - Taken; receive window open; made by the gap rule; closed by its last frame
   * - bank
     - Table bank
   * - slot, symbol
     - Header fields
   * - received RBs
     - Per layer, 7 bits: whole resource blocks received, set after each GOOD
   * - dropped layers
     - Per layer: no store plane was free
   * - store planes
     - Store slot of each layer
   * - stamp
     - Timestamp and valid bit of the last GOOD, with the stamp generation
   * - close generation, closed stale
     - For the SYMBOL_START entry, written at the opening and at the close
   * - scanned, output
     - The packer has left the descriptor; the readout has finished it

Every field is written at the opening, in the clock after the decision, and the close
generation and the closed stale bit again at the close. The descriptor is visible to the packer and the readout from the clock after that. The
allocation (layer ``l``, user ``u``) of a descriptor with record end RB ``e`` is

- dropped if layer ``l`` is dropped, or if it is not received and the window is closed
  (always so for a lost symbol, whose receive positions stay 0);
- received if ``e`` is at most the received RBs of layer ``l``;
- receiving otherwise.

Within one use of a descriptor the receive positions only grow, the dropped layers only
set and the window only closes, and the last receive position of a window is written in
the same clock as its normal close. A reader that forms a state from the window flag and
the positions of one clock, a few clocks old, therefore only waits longer, and never acts
on a state that is not final. A layer is marked dropped at its first frame, before any of
its allocations can be received.

The opening order of the descriptors is a queue of four, which the packer and the
readout each read at their own position. A descriptor is freed when the readout has
finished its symbol, its window has closed and the packer has left it. These happen in
opening order, so a queue entry is never written while a reader still needs it.

Packer
""""""

The packer scans the allocations of each descriptor in the opening order, and within a
descriptor in (layer, user) order: layer 0 to 3, and in each layer the users of its
presence row in ascending order. It issues every received allocation as a job, passes
over every dropped one, and waits at the first one still receiving. Waiting at a
receiving allocation is the hold rule of the plan, extended across layers at no cost:
frames arrive layer by layer, so no allocation of layer ``l + 1`` is received while one of
layer ``l`` is still receiving. A lost symbol is left at once; any other descriptor is
scanned to its end, one dropped allocation a clock after a close.

The scan is a pipeline of registered steps that move together and stop together:

1. Select: the next user of the current presence row (the lowest set bit of the row with
   the users already passed cleared), or the next layer's row, or the next descriptor in
   the order. The selected allocation is registered.
2. Record: the allocation record is read from the packer's table bank copy, and
   registered once more, because the EBR's output (4.3 ns on grade 8) leaves no time for
   the decision.
3. Decide: the allocation moves into the decide register with its receive test (end RB
   against the received RBs of its layer) and the dropped layer, window and store plane
   of its descriptor, all from the descriptor registers of one clock; while it waits
   there they are formed again for it each clock. A received allocation is written into
   the job register, a dropped one is passed, and a receiving one holds the steps until
   its state changes.

The job register offers the job to the engines (``job_valid``) and is emptied when
``job_ready`` takes it; a decided job waits in step 3 while the register is full. With
no wait the scan passes one allocation a clock, plus a clock for each layer row and each
descriptor, and a job follows the one before it with no idle clock, because the smallest
job keeps the front busy for six clocks. The packer leaves a descriptor (``scanned``)
when the scan has passed its last allocation and its last job has been taken.

.. list-table:: Job tag
   :header-rows: 1
   :widths: 20 16 64

   * - Bits
     - Field
     - Use
   * - ``1:0``, ``6:2``, ``8:7``
     - descriptor, user, layer
     - Write progress
   * - ``10:9``, ``26:11``
     - modulation, scale
     - Demapper inputs
   * - ``31:27``, ``38:32``
     - transpose slot, first RB
     - Transpose write address
   * - ``47:39``
     -
     - Zero

The front reads a job's store samples from three clocks after it is taken until
``N/2 + 2`` clocks after it, and the packer reports each job read to ``core_planes`` one
clock later.

Transpose planes are fixed: layer ``l`` of descriptor ``d`` uses slot ``4d + l``, so a
symbol's four slots are consecutive and slot 16 is unused. A plane is free exactly when
its descriptor is.

Write progress
""""""""""""""

``core_results`` carries the tag and the last-pair flag of the engine output beside the
demappers to the transpose write port. ``core_progress`` keeps, for each descriptor, the
(layer, user) of its last job written in full, with a valid bit cleared at the opening;
and for the whole unit one live register with the tag (descriptor, layer, user), the pair
count ``k + 1`` of the pair written last and a valid bit. Both are written from the same
write port clock, so when a job's last pair is written the job is covered by both, and
when the next job's first pair replaces the live register the job is still covered by the
descriptor's register. The live register's valid bit is cleared at a core reset and in
the clock in which the descriptor that it names is opened, so it is never taken for an
allocation of the descriptor's next symbol. The pairs written of an allocation (``d``,
``l``, ``u``) are

- all of them, if the descriptor's register is valid and ``(l, u)`` is at or below it in
  (layer, user) order;
- the live count, if the live register is valid and its tag equals (``d``, ``l``, ``u``);
- none otherwise.

Readout
"""""""

The readout takes the descriptor at its position in the opening queue once it is
visible, reads the union row of its bank and goes through its users in ascending order.
For each user it reads the records and the presence bits of the four layers from its
table bank copy and rows, one layer a clock, registers each record as it leaves the EBR
and forms its fields in the clock after. It then forms the states of the user's
allocations in registers, from the descriptor registers of one clock, each clock until
every one is received or dropped. It then writes the HEAD command with the header fields
of the interface document, and for each allocation in layer order a READ command and a
transpose request, or a ZERO command for a dropped allocation. END follows the last
allocation. After the last user the readout waits for the window to close, so that the
stamp is final, writes SYMBOL_END, and ends the symbol once no request is outstanding.

``rq_progress`` follows the write progress of the allocation of the request taken last,
formed in registers from ``core_progress``. In the clock after a request is taken it is
zero, and from the clock after that it follows the new allocation, so the transpose
array, which takes it in the clock after the request, never sees another allocation's
count for it. It is not switched before the request is taken, because until then the
array still applies it to the current request, whose limit would fall below its end and
would keep ``rq_ready`` low for good. Simulation stops if ``rq_progress`` ever counts a
pair of its allocation that has not reached the write port.

Before the first HEAD of every symbol that it writes, a lost symbol included, the readout
writes a SYMBOL_START command. Its stamp and valid bit are those that SYMBOL_END would carry if the
window has closed normally, and the valid bit is clear otherwise. The command waits while
the synchronized tx reset level is high and, for a symbol whose window is still open,
while the transmitter's ``start_hold`` is high (taken through two flops that reset to
1). ``start_hold`` is high while the output link is in PRBS send mode or owes more than
640 IDLE words. The ``T0`` of a symbol still being received is yet to come, so the framer
could not judge it, and with at most 640 words owed such a symbol always meets the limit.
Its first HDR leaves within the 640 words and about 10 clocks of the pack queue and the
transmit FIFO, a full 64QAM symbol then needs 2,316 words to the pins, and ``T0`` is no
earlier than the command less the time from ``T0`` to the close of the window. That
leaves 234 tx clocks (2.9 us) for this time, which is about 30 clocks while the receive
FIFO is not backed up. A symbol whose window closes normally during the wait gets its
stamp and is judged by the framer with the IDLE words then owed.

The stale bit is set for a symbol closed normally whose window closed while the
synchronized tx reset level was high, within 2,880 core clocks (32 us) after it fell, or
before a tx reset that has risen since. Such a symbol's ``T0`` lies at least 44 us before
the end of the 6,144 IDLE words (76.8 us) that follow the release, so it cannot meet the
limit. The 32 us cover a stamp that was taken before the time count restarted and reaches
the core after the reset rose, which then carries the new generation, and a stamp taken
while the count was invalid. A later close has its ``T0`` at least 29 us after the release,
on a running count. The count of 2,880 clocks is kept through a core reset, because the
run belongs to the tx domain. While the core is in reset, when the local synchronizer
reads zero, the count follows the synchronized level from the top instead. A symbol
closed with drops carries no stamp, so it is stale when its window closed while the tx
reset level or ``start_hold`` was high, or before a tx reset that has risen since. Its
input ended before the close, and its output cannot start before the output link owes
640 words, so it could meet the limit only in the last 240 of those words, which the rule
gives up. A lost symbol is stale when it was made while the tx reset level or
``start_hold`` was high, or before a tx reset that has risen since. It has no latency
limit, but its blocks would take the output link for as long as a real symbol's, after
the run and ahead of the symbol that revealed the gap.

A symbol whose window has closed and that is stale when the readout takes it is passed
over. The decision uses stale bits registered a clock earlier for every descriptor, so a
take waits one clock after its window closes or a tx reset rises. The readout goes through its users as usual, without the SYMBOL_START wait, and for
each received allocation waits until the descriptor's last written job has reached it, so
that no write of the symbol is still on its way when the descriptor is freed. It writes
no command and makes no transpose request for the symbol, and counts it. This happens
while the tx reset level is high too, so a tx reset of any length holds a descriptor only
until its symbol's input has ended and its jobs are written. Before it takes the next
descriptor, and in place of a SYMBOL_START that is waiting, the readout writes the count
as one stale SYMBOL_START with bit 50 set and the count in its low word, followed by a
SYMBOL_END, and clears it. It writes the count only while the synchronized tx reset level
is low, and always follows it with the SYMBOL_END, because ``core_pack`` discards up to a
SYMBOL_END once a tx reset meets an entry that it has begun.
The framer counts such an entry as that many dropped symbols (transmitter section), so
the symbols passed during a tx reset are counted in SYMBOLS_LATE after its release. A
count written in the few clocks between a tx reset's rise and that of the synchronized
level is lost with the entries that the reset empties. Its symbols were passed before the
reset, which clears the tx counters in any case.

A symbol that is not stale when the readout takes it is written in full. The framer drops
it if its SYMBOL_START is late or has been made stale by a tx reset that rose after the
command, and every entry of it is then discarded. The stale bit and the stamp's validity
are formed when ``core_pack`` writes the entry, from the generation counts of the resets
that rose since. The readout gives the tx generation of the close for a symbol whose window
has closed and the current one otherwise.

.. list-table:: Commands to ``core_pack``
   :header-rows: 1
   :widths: 18 82

   * - Command
     - Action
   * - SYMBOL_START
     - SYMBOL_START entry
   * - HEAD
     - HEAD entry with the header body
   * - READ
     - Takes the given number of pairs from the transpose output
   * - ZERO
     - Appends the given number of zero LLRs (the allocation's pairs times 4, 8 or 12)
   * - END
     - Writes the partly filled last word, then the END entry
   * - SYMBOL_END
     - SYMBOL_END entry; the stamp is valid only if the symbol closed normally, the
       receiver marked it valid and no rx or tx reset rose since it was taken

LLR packing and transmit FIFO writer
""""""""""""""""""""""""""""""""""""

``core_pack`` keeps the transpose output in a queue of 32 pairs, two interleaved banks of
LUT RAM that take one or two pairs a clock. ``rd_allow`` is high while at most 18 pairs
were queued in the clock before, which is at most 20 now and leaves room for the 12 that
a clock of grants and the five clocks behind it can still bring. A pair gives 4, 8 or 12
LLRs, the even sample's first, into a ring of 26 LLRs. A word of 13 leaves as soon as the
ring holds 13, one word a clock, and a slot written in the clock its word leaves takes
the new LLR. Every block starts at slot 0 and every append is a whole number of pairs of
LLRs, so appends always start on an even slot, and END sends the rest of the last word
with zeros.

A ZERO command appends 12 zero LLRs a clock and 4, 8 or 12 in its last clock, as a
64QAM READ does. Zero blocks therefore leave at 12 LLRs a core clock whatever the
modulation, faster than the output link's 11.6 LLRs a core clock, so a lost symbol's
blocks take no more link time than a received symbol's.

Every decision of the ring is made from registers: whether a word is ready, whether the
fill leaves room for 12 more, and whether the command's next append is its last are
registered flags, and the words leave into a queue of two entries whose room is
registered, so no decision waits for ``tx_ready``. Room for 12 is enough for every
append, because a ring that holds more than 14 LLRs has a word ready and makes room as
the word leaves. A full transmit FIFO therefore stops
the packing and, through ``rd_allow``, the transpose reads, never the engines.

Latency
"""""""

.. list-table:: Core clocks, measured in the unit test on the latency case
   :header-rows: 1
   :widths: 60 40

   * - From, to
     - Clocks
   * - GOOD entry taken from the receive FIFO, to the job of an allocation it completes
       offered to the engines
     - 7
   * - Job taken, to its first output pair (engine)
     - 687
   * - Engine output pair, to the transpose write port
     - 5
   * - Pair on the transpose write port, to the transmit FIFO entry that holds its LLRs,
       with the readout streaming behind the writer and the FIFO not full
     - 14

For user 0's 48-point allocation at the end of layer 3, the last GOOD entry to the
block's last DATA word in the transmit FIFO takes 736 clocks (8.2 us).

Resets
""""""

Control state, valid bits, counters and pointers are reset from a registered copy of the
core reset in each module; data registers, the table banks, the rows, the store, the
progress registers other than their valid bits and the count of the IDLE run owed are
not reset.

.. list-table:: Effect on the core of a reset of one domain
   :header-rows: 1
   :widths: 10 90

   * - Domain
     - Core behaviour
   * - core
     - Descriptors, packer, engines, transpose and readout state are cleared, and the
       output in progress is cut. The active table, a commit still requested and its
       staging or staged copy stay.
       ``rx_ready`` and ``tx_valid`` are low in reset; the first frame of layer 0 of any
       symbol after release opens a symbol, and it is a slot start.
   * - rx
     - The synchronized level closes an open window with drops, and its rise makes every
       stamp held so far invalid.
   * - tx
     - The FIFO refuses writes. If a symbol's output has begun (its SYMBOL_START was
       written), the rest of that symbol, its SYMBOL_END included, is read and discarded
       at full rate, so every allocation is still waited for and every plane freed in
       order (protocol rule 8). The rise makes every stamp held so far invalid and every
       symbol closed so far stale, a close while the level is high or within 2,880 clocks
       of its fall is stale (with drops or made lost, also while ``start_hold`` is high),
       and no command for the output is written while the level is high. Stale symbols
       are passed over and counted meanwhile, and their count is written after the
       release. The level also empties the two-entry queue of ``core_pack``, so no entry
       from before the reset reaches the restarted framer.
   * - ctrl
     - ``table_commit`` falls, and a staged copy is dropped in the clock after. A copy
       applied in that clock, or in the clocks before ``table_commit`` falls, stays
       applied without an acknowledge.

Protocol rules as implemented
"""""""""""""""""""""""""""""

Rules 1 to 4, 7 and 9 of the protocol section are implemented as stated. Rule 5 holds,
with the packer's leaving in the release, and rule 6 holds trivially with fixed transpose
planes. Rule 8 is the discard described under resets. Rules 10 to 14 are kept as follows:

- rule 10 by the descriptor registers and their writers, which only grow the receive
  positions and set the dropped layers, and clear the window once;
- rule 11 by the release (readout done, window closed, packer left) and by the opening,
  which writes every field and clears the last-job valid bit;
- rule 12 by the live register's valid bit, cleared at a core reset and at the opening of
  the descriptor that it names, and by ``rq_progress``, which is zero in the clock after a
  take and follows the new allocation only from the clock after that;
- rule 13 by the packer, which sets ``scanned`` only when its last job has left the job
  register and leaves at once only a lost symbol;
- rule 14 by the ingest, which takes level and timer closes only with its queue empty and
  not in the clock after a GOOD, and writes a frame's receive position and a normal close
  in one action clock, and by the packer's decide register and the readout's state
  registers, which take the window flag and the positions from the registers of one
  clock.

Changes from the plan
"""""""""""""""""""""

The RTL follows the plan that it was built from, with the fixes of its design review and
the changes below, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - The live progress register has a valid bit, cleared at a core reset and at the
       opening of its descriptor; the use count and tag bits 40:39 are gone.
     - The 2-bit use count wraps after four openings with nothing written, and a core
       reset left the live register matching the first symbol after it, so a block could
       be read before it was written.
   * - Level and timer closes are taken only with the queue empty, and never in the clock
       after a GOOD; positions and closes are written in one action stage (rule 14).
     - Otherwise a GOOD still queued could raise a receive position after the window had
       closed, and the packer and the readout could disagree on an allocation's state,
       which deadlocks the readout or frees a descriptor with a job in flight.
   * - ``rq_progress`` is zero in the clock after a take and follows the new allocation
       from the clock after that; it is not switched before the take.
     - The array takes the progress of a new request in the clock after the take, so it
       must not show the previous allocation's full count then. Switching before the take
       would lower the current request's limit and keep ``rq_ready`` low.
   * - The SYMBOL_START of a symbol still being received waits while the output link is
       in reset, in PRBS send mode or owes more than 640 IDLE words, and a symbol closed
       normally in or within 32 us after a tx reset is stale.
     - A SYMBOL_START written before the window closes has no valid stamp, so the framer
       could not judge it, and a symbol that waits for a long run can miss the limit and
       delay the symbols behind it past it. Waiting for the close gives the framer the
       stamp, so it drops exactly the symbols that cannot leave in time.
   * - A symbol that is stale when the readout takes it is passed over without entries
       or transpose reads, also while the output link is in reset, and one stale
       SYMBOL_START carries the number passed.
     - Written in full, each stale symbol kept the framer discarding for as long as
       sending it would take (28.3 us at full 64QAM), and during a tx reset it waited in
       the core. After a reset held over a few symbol periods the backlog dropped symbols
       that could have left in time, and a longer reset left no descriptor free.
   * - The packer leaves a descriptor at once only for a lost symbol.
     - Leaving at a close requires the smallest end RB of every allocation still to be
       scanned; a test of the next allocation alone leaves received allocations unissued.
   * - A ZERO appends 12 zero LLRs a clock (the last append 4, 8 or 12) instead of whole
       words.
     - Whole words of 13 leave the ring on an odd slot; appends of 12 keep every append
       on an even slot with the ring logic of a 64QAM READ, and 12 LLRs a core clock is
       still above the output link's rate.
   * - The scan has a register after the select step and after the record EBR, and the
       decide step works from a registered receive test.
     - The EBR's clock-to-output time (4.3 ns on grade 8, 5.1 ns on grade 7) and a
       priority encoder in front of its address left no time for the decision and its
       stall at 120 MHz.
   * - The walk runs a clock behind the sequencer and reads start records a block ahead;
       a GOOD's counts are added in the clock after it and its positions written in the
       clock after that.
     - The start record went from the EBR straight into the allocation logic.
   * - The store plane is chosen in the third clock of a layer's first HEAD and taken in
       the fourth; the free slot is registered.
     - The take decoded the slot and updated ten slot states after the table bank choice
       in one clock.
   * - ``core_pack`` writes into a queue of two entries with registered room, selects the
       entry from registers, and masks a block's last word by the fill instead of
       clearing emitted slots.
     - The ring's decisions ran from ``tx_ready`` through the emission into every slot.
   * - The store reads its EBRs through their output registers (``core_ram``), with the
       part and parity selection after them and the same two clocks from ``rd_en``.
     - Without the output register an EBR's data leave 5.05 ns after the clock on grade 7,
       and the selection of one of six EBRs and two parities behind them did not fit
       120 MHz.
   * - Start records hold the DATA entries of each half (3 per RB) instead of the user and
       size; records hold the end RB instead of the first.
     - The walk and the readers then need no adder behind the memory's output.
   * - ``core_table`` takes ``table_commit`` through a register, and the ingest counters
       and events take their increments from registered steps, so both move one clock
       later than before.
     - On grade 7 the whole design reached 75.6 and 87.1 MHz (seeds 1 and 3) on one
       path: the core end of the ctrl to core link, placed with the register block,
       through ``table_commit`` and the ingest decision across the device, and back to
       SYMBOLS_DROPPED, which was placed near the counter snapshot in ``regs``.

Resources
"""""""""

The figures below are Yosys ``synth_ecp5 -nowidelut`` counts of ``core_control`` kept
hierarchical (``flow/ooc/core/synth.sh``), with LUT4 counted as nextpnr counts them: logic
LUTs, two per carry cell and six per LUT RAM cell (four RAM and two write LUTs). The
hierarchy keeps some logic that the flattened netlist shares, so the modules add up to
6,827 LUT4 against 6,390 for the flattened unit. The estimates are the plan's. The
figures are those of commit 546f5e9.

.. list-table:: ``core_control`` by module
   :header-rows: 1
   :widths: 36 12 12 10 8 22

   * - Module
     - LUT4 estimate
     - LUT4
     - FF
     - EBR
     - Budget line
   * - ``core_store``, ``core_walk``, ``core_planes``
     - 800
     - 1,127
     - 367
     - 24
     - store and packer
   * - ``core_ingest`` with its queue
     - 1,400
     - 850
     - 619
     - 0
     - store and packer
   * - ``core_packer``
     - 500
     - 851
     - 271
     - 0
     - store and packer
   * - ``core_table``
     - 600
     - 429
     - 328
     - 3
     - completion
   * - ``core_descriptors``, ``core_progress``
     - 600
     - 351
     - 547
     - 0
     - completion
   * - ``core_readout``
     - 900
     - 859
     - 311
     - 0
     - completion
   * - ``core_pack`` with its command queue
     - 2,000
     - 2,307
     - 533
     - 0
     - completion
   * - ``core_control`` itself (generations, IDLE run count, synchronizers)
     -
     - 53
     - 36
     - 0
     - completion

The store and packer line comes to 2,828 LUT4 against 5,000, and the completion line to
3,999 against 3,000, a third over, most of it in ``core_pack``: the ring's slot writes
select one of six LLR groups for each of 13 slot pairs, and the entry and queue
registers are 84 bits wide. The store's 714 logic LUTs are the read selection over six
EBRs and two parities behind the EBR output registers. The whole unit takes 27 EBR, no
multiplier, 3,683 flip-flops with the 857 of the timing wrapper, so 2,826 of its own, and
6,390 LUT4, against 12,850 LUT4, 5,848 flip-flops and 27 EBR for the unit that it
replaces.

Placed and routed out of context with every port registered in a wrapper
(``flow/ooc/core``, 120 MHz, static placer), ``core_control`` meets 120 MHz on both grades
and both seeds run, in the runs of commit 546f5e9 recorded in the run records:

.. list-table:: Out-of-context Fmax of ``core_control``
   :header-rows: 1
   :widths: 16 16 20 48

   * - Grade
     - Seed
     - Fmax
     - Limiting path
   * - 8
     - 1
     - 141.62 MHz
     - command queue output through the append decision into a ring slot
   * - 8
     - 2
     - 143.74 MHz
     - command queue output through the append decision into a ring slot
   * - 7
     - 1
     - 124.67 MHz
     - command queue output through the pair queue's count
   * - 7
     - 2
     - 130.65 MHz
     - output queue state through the pair queue's count

Verification
""""""""""""

``sim/unit/run_core.sh`` builds ``tb_core`` with the whole of ``core_ctrl`` in Verilator
and in Icarus, runs every short case of ``tests/cases`` with the bank-defeating set, four
symbols of both latency cases and seven symbols of the tx reset case, runs every case of
``tests/cases/protocol``, and exits nonzero on any mismatch. ``--icarus`` runs named cases
in Icarus instead. ``CORE_BUILD`` names its build folder (``build/core`` by default).

``sim/unit/core/prepare.py`` expands a case description through the reference model. It
turns the input words into receive FIFO entries by the model's receive rules (HEAD, DATA,
GOOD with the last DATA word's position as stamp, BAD, HEADER_BAD, LOST and ALIVE every 64
words while aligned and outside a frame) with their times, the accepted commits into
tables, and the resets into levels. A symbol closed before a tx reset rises, or within 100
words after, may be missing from the output, because the reset can cut its output. The
latency of a symbol closed before 6,400 words after the end of a tx reset is not measured,
since the transmitter holds it or judges it late. The bench plays the entries in real
time, serves the table port with a request that runs through a core reset, and drains a
512-entry transmit FIFO at one word per 80 MHz clock with the framer's rules (a stale
SYMBOL_START, a count among them, drops its symbol). It drives ``tx_hold_level`` as the transmitter's
``start_hold`` would be, high from each tx reset until 5,504 tx clocks after its release.
It logs every entry written and sent, every opening and close of a window with its
descriptor and kind, every SYMBOL_START command of the readout at the clock of its
decision, and the core reset, tx reset and hold levels as the design samples them. Probes
of ``core_readout`` log every take of a descriptor (``phase`` leaving S_START) with its
stale decision (``passing``), every new command and transpose request with its
descriptor, every count command, every step from S_START back to S_IDLE that gives way to a
count, and every finish (``output_set``).

``check_core.py`` turns the entries sent into link words, compares the frames with the
model's expected output by ``meagre_model.files.check_output``, and checks each
SYMBOL_START (before the symbol's blocks, a valid stamp only the symbol's own, the window's
close of the same kind as the model's), each SYMBOL_END and its stamp, the seven counters
and the two events, and the latency from each symbol's last GOOD entry to its last DATA
word sent against 3,573 clocks (40 us less the receiver and the framer), for every
measured symbol, the one after a lost symbol included. It forms the synchronized tx reset
and hold levels from the logged levels through two flops that take their reset values (0
and 1) while the core's local reset is high and for two clocks after. It then checks that
no SYMBOL_START command comes while the synchronized tx reset level is high, nor for a
symbol whose window is still open while the synchronized hold level is high, and that
after every tx reset the first entry written is a SYMBOL_START. Every symbol whose window
had closed when the readout took it is judged by the table below. A stale one must have no
entry and no transpose request of its own, and the next count written must include it.
Every other one must be written in full, and its SYMBOL_START's stale bit must follow the
table exactly. Each count, a stale SYMBOL_START with bit 34 set followed at once by a
SYMBOL_END, must come while the synchronized tx reset level is low and must equal the
number of symbols passed since the count before. The symbols in a count that the bench
never drains, because a tx reset emptied the FIFO first, are allowed to be missing from
the totals.

.. list-table:: Stale decision expected by the core unit test
   :header-rows: 1
   :widths: 84 16

   * - Symbol
     - Stale
   * - Window closed normally before the take, in a clock with the synchronized tx reset
       level high or within 2,880 clocks after its last high clock (while the core is in
       reset, the incoming level counts)
     - 1
   * - Window closed with drops before the take, in a clock with the synchronized tx
       reset or hold level high
     - 1
   * - Window closed before the take, and the synchronized level rose in a clock from the
       close to the take
     - 1
   * - Lost, made in a clock with the synchronized tx reset or hold level high, or with a
       rise from its making to the take
     - 1
   * - Written in full (window closed or not), with a rise from the command to the clock
       before the entry was written: stale bit of its SYMBOL_START
     - 1
   * - Otherwise
     - 0

A symbol passed over is missing from the output, and so is one whose SYMBOL_START was
sent stale or whose output a tx reset cut.

``protocol.py`` turns each protocol case into a relative-time stimulus with wait, hold and
run items, and checks the blocks, counters and idle state that it names. A case with an
rx reset against a GOOD runs eight times, with the level rising 0 to 7 clocks after the
GOOD as the core sees it. ``latency_steps.py`` prints the steps of the latency table from
the latency case.

Results of ``sim/unit/run_core.sh`` on the RTL of commit b7f1022, which passes stale
symbols over, in Verilator. Every case passes, with the same figures as on the commit that
added the transmitter's start hold (6289d88) for the cases that both ran. The latency is the worst of the
case, from a symbol's last GOOD entry to its last DATA word sent, against the limit of
3,573 clocks.

.. list-table:: Model cases
   :header-rows: 1
   :widths: 34 10 10 46

   * - Case
     - Frames
     - Symbols
     - Worst latency, clocks (us)
   * - ``short_all12``
     - 72
     - 3
     - 1,143 (12.70)
   * - ``short_clock_stop``
     - 72
     - 3
     - 3,127 (34.74)
   * - ``short_commit_core_reset``
     - 32
     - 4
     - 1,876 (20.84)
   * - ``short_commit_core_reset_wait``
     - 24
     - 4
     - 1,872 (20.80)
   * - ``short_core_reset``
     - 69
     - 3
     - 2,734 (30.38)
   * - ``short_core_reset_first``
     - 92
     - 4
     - 2,997 (33.30)
   * - ``short_core_reset_held``
     - 72
     - 3
     - 3,049 (33.88)
   * - ``short_core_reset_held_frame``
     - 66
     - 3
     - 3,019 (33.54)
   * - ``short_core_reset_held_head``
     - 63
     - 3
     - 3,100 (34.44)
   * - ``short_core_reset_held_load``
     - 16
     - 4
     - 2,590 (28.78)
   * - ``short_ctrl_reset``
     - 504
     - 28
     - 2,552 (28.36)
   * - ``short_cut_frame``
     - 60
     - 3
     - 2,881 (32.01)
   * - ``short_data_bit``
     - 69
     - 3
     - 3,056 (33.96)
   * - ``short_drop_frame``
     - 105
     - 5
     - 2,369 (26.32), 0/4 after a lost symbol 2,369
   * - ``short_first_frame``
     - 80
     - 4
     - 2,882 (32.02), 0/2 after a lost symbol 2,882
   * - ``short_full1200``
     - 12
     - 3
     - 3,216 (35.73)
   * - ``short_gaps``
     - 72
     - 3
     - 2,726 (30.29)
   * - ``short_header_bit``
     - 69
     - 3
     - 3,181 (35.34)
   * - ``short_link_lost``
     - 66
     - 3
     - 2,852 (31.69)
   * - ``short_lost_symbols``
     - 94
     - 4
     - 3,112 (34.58), 1/2 after a lost symbol 3,111
   * - ``short_qpsk16``
     - 65
     - 3
     - 2,952 (32.80)
   * - ``short_random``
     - 90
     - 4
     - 2,505 (27.83)
   * - ``short_rx_reset``
     - 69
     - 3
     - 3,128 (34.76)
   * - ``short_rx_reset_idle``
     - 20
     - 4
     - 3,220 (35.78)
   * - ``short_rx_reset_word``
     - 120
     - 5
     - 2,633 (29.26), 0/3 after a lost symbol 2,633
   * - ``short_startup_late``
     - 4
     - 2
     - -1,068 (-11.87): its last DATA word leaves before its last GOOD entry
   * - ``short_tx_reset``
     - 92
     - 4
     - none measured: every symbol closes within the IDLE run after the reset
   * - ``short_tx_reset_crc_kept``
     - 184
     - 8
     - 3,028 (33.64)
   * - ``short_tx_reset_crc_lost``
     - 207
     - 9
     - 3,028 (33.64)
   * - ``short_tx_reset_late``
     - 16
     - 4
     - 2,012 (22.36)
   * - ``short_tx_reset_long``
     - 44
     - 11
     - 2,590 (28.78)
   * - ``short_tx_reset_longer``
     - 52
     - 13
     - 2,028 (22.53)
   * - ``short_tx_reset``, seven symbols``
     - 161
     - 7
     - 3,027 (33.63)
   * - ``bank_defeat``
     - 56
     - 14
     - 1,784 (19.82)
   * - ``slot_latency``, four symbols``
     - 20
     - 4
     - 3,221 (35.79)
   * - ``slot_latency_cross``, four symbols``
     - 24
     - 4
     - 3,093 (34.37)

The cases ``short_commit_core_reset`` and ``short_commit_core_reset_wait`` pass only with
the bench's commit request running through a core reset. With the request withdrawn in
the reset, as the bench had it before, both fail on an old-table frame and TABLES_APPLIED
0 where 1 is expected.

The tx reset runs replay the stimulus of ``short_tx_reset`` with seven symbols. The runner
reads from that run's log the release that puts a later normal close on the last clock of
the 2,880-clock count and, in a second run, on the first clock after it. The first of
these runs adds a tx reset of 100 clocks whose synchronized level rises in the clock after
the next normal close, and a third run adds one that starts in the clock before the last
SYMBOL_END is written, so that the entry waits in the output queue when the level rises.
Four pulse runs on ``short_drop_frame`` put a tx reset pulse so that its close with drops,
and in two more runs its lost symbol, falls in the synchronized tx reset level and under
the hold after it, so that each row of the stale table for those symbols is seen passed
over. Two pulse runs on ``short_tx_reset`` put a reset whose synchronized level rises in
the clock of the first count command, which must then not be written, and in the clock
after it, which loses the count with the entries that the reset empties.
``tx_reset_count_first`` releases a tx reset while the readout waits on a symbol whose
window stays open past the 2,880-clock count behind a long pause, so that the waiting
SYMBOL_START gives way to the count of the symbols passed during the reset. Its check
fails unless the symbol that gave way closes normally more than 2,880 clocks after the fall
and is then written in full.

.. list-table:: tx reset runs of the core unit test
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - Run
     - SYMBOL_START commands (window open)
     - Commands in the clock after the tx reset level fell
     - Commands as soon as a window closed under the hold
     - Takes passed over, by reason, and counts
   * - ``short_tx_reset``
     - 3 (2)
     - 0
     - 1
     - 1 of 4: closed 1,148 clocks after a tx reset; 1 count
   * - ``short_tx_reset``, seven symbols
     - 6 (5)
     - 0
     - 1
     - 1 of 7: as above; 1 count
   * - ``tx_reset_edge_inside``
     - 4 (2)
     - 0
     - 2
     - 3 of 7: a tx reset rose after the close, closed 2,879 clocks after one, closed in
       one; 3 counts
   * - ``tx_reset_edge_outside``
     - 6 (4)
     - 0
     - 2
     - 1 of 7: closed in a tx reset; 1 count. The close 2,880 clocks after the fall is
       written in full with stale 0
   * - ``tx_reset_queue``
     - 6 (5)
     - 0
     - 1
     - as ``short_tx_reset``, seven symbols
   * - ``short_tx_reset_long``
     - 7 (6)
     - 0
     - 1
     - 4 of 11: 3 closed in the tx reset, 1 closed 2,037 clocks after it; 2 counts
   * - ``short_tx_reset_longer``
     - 7 (6)
     - 0
     - 1
     - 6 of 13: 5 closed in the tx reset, 1 closed 1,880 clocks after it; 2 counts
   * - ``tx_pulse_drops_reset``, ``tx_pulse_drops_hold``
     - 4 (2)
     - 0
     - 1
     - 1 of 5: closed with drops in a tx reset, or under the hold; 1 count
   * - ``tx_pulse_lost_reset``
     - 3 (2)
     - 0
     - 0
     - 2 of 5: lost, made in a tx reset, and closed 2,783 clocks after it; 2 counts
   * - ``tx_pulse_lost_hold``
     - 4 (2)
     - 0
     - 1
     - 1 of 5: lost, made under the hold; 1 count
   * - ``tx_pulse_count_rise``, ``tx_pulse_count_lost``
     - 2 (1)
     - 0
     - 1
     - 2 of 4; 2 counts, of which the second run loses one in the reset

Each run with seven symbols passes with 161 frames and a worst latency of 3,027 clocks
(33.63 us), and the two long reset cases with 28.78 and 22.53 us. None of the runs has a
command for an open window in the clock after the tx reset level fell, because the readout
is still busy with the symbol before. ``short_tx_reset_late`` has one command in the clock
after the hold fell.

On commit 546f5e9 (not run again since), the nine full-slot cases, which the script does
not run, passed as well when run through the same bench: ``slot_random``, ``slot_all12``, ``slot_full1200``, ``slot_qpsk16``,
``slot_latency``, ``slot_latency_cross``, ``slot_table_change``, ``slot_link_lost`` and
``slot_tx_reset``, with a worst latency of 3,221 clocks (35.79 us) in ``slot_latency``.
``short_all12`` also passes in Icarus.

All 15 protocol cases pass, ``pipeline_good_at_rx_reset`` in all eight of its runs.

The script shows that the checks fail on bad input: a changed LLR, a missing SYMBOL_END,
a missing SYMBOL_START, a wrong counter and a latency limit of 100 clocks in a log; a
changed LLR in an expected protocol block; a packing mutant that sends an even sample's
group for an odd one; and a packer mutant that issues allocations still receiving, which
stops the run at a store plane check. ``plant_log.py`` makes 20 logs with one readout
fault each, and each must give its own messages: a passed symbol that is not stale, a
stale one written in full, a descriptor never taken, a command, a transpose request or
no finish while a symbol is passed over, a count written in a tx reset, too late, never,
without its SYMBOL_END, with wrong bits or a wrong value, never written or never drained,
bits set above the stale bit, a wrong stale bit, and a SYMBOL_START command moved into a
tx reset or into an open window under the hold, a count missing after a step back from
S_START and such a step with nothing passed. A readout mutant that never passes a
symbol over fails ``short_tx_reset``, and one without the count branch of S_START fails
``tx_reset_count_first``. Copies of the RTL with one change each were also run outside
the script on ``short_tx_reset`` and the two long reset cases: a ``core_pack`` that clears
bit 34, a count written whatever the tx reset level, a HEAD or the reads issued in a pass,
a count two too high and a count without its SYMBOL_END were each caught. Earlier copies,
run on the state before the last changes to the stale rule, showed that a readout that
ignores the tx reset level or the hold, a count of 2,879 or 2,881 clocks, a ``core_pack``
without the generation compare and one whose queue is emptied only inside a symbol each
fail one of the tx reset runs. Simulation also stops on a full entry queue, a descriptor opened while in use, a
store plane taken while held, read while free or closed twice, an engine write of a
descriptor in the clock of its opening, and an ``rq_progress`` above the pairs written.
