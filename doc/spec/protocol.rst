Protocol rules
^^^^^^^^^^^^^^

These rules complete the receive window, lost symbol and reset rules of the error
handling section. Rules 5 to 8, 12 and 14 were found by the models as counterexamples. The
others are decisions that the models needed and then checked.

Descriptors, planes and readout:

1. The frame that closes a window with drops is then handled like any frame outside a
   window. The first frame of another symbol therefore closes the open window and opens
   its own symbol, and no frame is lost to the close.
2. A layer takes a store plane at its first frame, and only when one of its allocations
   is still receiving. When no plane is free, every allocation of the layer that is still
   receiving is dropped and SLOT_OVERFLOWS counts the layer. Its later frames are accepted
   in sequence and not written.
3. Layer ``l`` of descriptor ``d`` writes transpose plane ``4d + l``, so a symbol's
   transpose planes come with its descriptor. A lost symbol takes no store plane and
   writes no transpose plane, because every allocation of it is dropped.
4. A lost symbol is made only when a descriptor remains free for the arriving symbol;
   otherwise the gap is only counted in SYMBOLS_MISSING. A symbol that finds no free
   descriptor is skipped whole and counted in SYMBOLS_MISSING, and it still sets the
   expected next symbol and the slot start, so the symbol after it is not taken for a
   gap. The capacity table allows one lost symbol beside three symbols in flight, so at
   the specified rates neither case is expected; the messages model, with two
   descriptors, reaches both.
5. A descriptor is freed when the readout has finished its symbol, its receive window
   has closed and the packer has left it, whichever comes last. The readout writes
   SYMBOL_END only once the window has closed, so that the stamp is final. A symbol whose
   remaining layers hold no allocation can have all its blocks output while its window
   is still open.
6. A descriptor's transpose planes are free exactly when the descriptor is, so a symbol
   that opens always finds its planes free. While planes were taken per symbol, the
   symbol-done notice had to follow the plane releases queued ahead of it.
7. A store plane release names the store slot, not the descriptor and layer, because the
   descriptor may already belong to the next symbol when the release is handled.
8. After a tx reset the readout passes over the rest of the symbol as it would have
   output it, waiting for every allocation to be final and fully written, but sends
   nothing. A symbol that is stale when the readout takes it is passed over in the same
   way from its start, which the messages model reaches when its tx reset comes before
   the symbol's first block. Ending the symbol at once would free a descriptor that jobs
   still in the packer or the engines refer to.
9. A core reset clears the descriptors, the packer, the engines, the progress registers,
   the store planes and every notice in flight between them. The table banks and a
   pending commit belong to the ctrl domain and stay, and the first symbol opened
   afterwards is a slot start.

Allocation state and write progress. No unit keeps a table of per-allocation state. Every
reader forms an allocation's state from its descriptor's registers (received RBs of each
layer, dropped layers, window) and its pairs written from the progress registers (the
descriptor's last-job register and the live register). The ingest writes the descriptor
registers at the opening, after each GOOD, at a layer's first frame and at a close, the
write port writes the progress registers, and the packer and the readout mark when they
leave a descriptor. Readers use registers one or more clocks old.

10. Within one use of a descriptor the receive positions only grow, the dropped layers
    only set and the window only closes, so a state moves only from receiving to
    received or dropped, and a reader that uses older registers only waits longer.
11. A descriptor's registers are written at its opening, which also clears its last-job
    register, and it opens only after it was freed, when the packer and the readout have
    left it and every job of it has been written. No reader therefore holds a value of a
    descriptor's last use.
12. The live register is cleared at a core reset and in the clock in which the descriptor
    that it names is opened, so it is never taken for an allocation of the descriptor's
    next use. The readout's progress register is used only for the allocation that it was
    formed for, so the first clock of a request never sees the count of the allocation
    before it.
13. The packer's job register counts as part of the scan: the packer leaves a descriptor
    only when its last job has been taken by the engines. The packer scans every
    descriptor to its end and leaves at once only a lost symbol.
14. Every close, the rx reset level and the time-out included, is taken in entry order,
    and the receive positions and the close are written from one action stage. Every
    reader takes the window flag and the positions of a descriptor from the same clock.
    A position written after the close, or a receive test older than the window flag
    beside it, turns a dropped allocation into a received one or the reverse, and the
    packer and the readout then disagree.

The counterexamples below, and the hazards that the earlier tracker's counterexamples
showed, are kept as cases in ``tests/cases/protocol``, in the format given in the README
there.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 30 12 44 14

   * - Case
     - Model
     - Design that failed
     - Rule
   * - ``transpose_reuse``
     - messages
     - Symbol-done notice sent straight to the tracker while planes were taken per
       symbol: a symbol dropped at its first frame is output at once, and the next
       symbol opens in the descriptor while the plane releases are still queued
     - 6
   * - ``tx_reset_discard``
     - messages
     - tx reset ends the symbol at once: the packer then issues a job of a free
       descriptor
     - 8
   * - ``store_release_by_slot``
     - messages
     - Store releases named by descriptor and layer: the release of a plane closed with
       no job arrives after the next symbol took a plane in the same descriptor
     - 7
   * - ``output_before_close``
     - messages
     - Descriptor freed when its last block is queued: the next frame of the same window
       arrives on a free descriptor
     - 5
   * - ``packer_left_before_release``
     - messages
     - Descriptor freed without waiting for the packer: the scan of the next symbol
       starts part way through and never issues its first allocation
     - 5
   * - ``pipeline_live_after_reopen``
     - pipeline
     - Live register not cleared at the opening: a reopened descriptor finds the count
       of its last job and reads an allocation before it is written. A two-bit use count
       in the tag only delays this to the fifth opening without a job between
     - 12
   * - ``pipeline_reuse_stale``
     - pipeline
     - Last-job register kept through the opening: an allocation of the new use below the
       last use's last job is taken as written
     - 11
   * - ``pipeline_good_at_rx_reset``
     - pipeline
     - rx reset level closing the window in the clock of a GOOD's decision: the position
       lands after the close, the packer has passed the allocation as dropped, and the
       readout finds it received
     - 14
   * - ``pipeline_last_good_close``
     - pipeline
     - Packer's receive test one clock older than the window flag: the last GOOD's
       position and the normal close, written in one clock, read as dropped
     - 14
   * - ``pipeline_progress_switch``
     - pipeline
     - Progress register not tied to its allocation: in the first clock of the next
       allocation the readout uses the count of the one before
     - 12
   * - ``pipeline_scan_after_close``
     - pipeline
     - Packer leaving a closed window on the test of the next allocation alone: a
       received allocation further on is never issued
     - 13
   * - ``pipeline_packer_hold``
     - pipeline
     - No stall at a receiving allocation: the scan passes it, and once a later job is
       written the last-job register covers it
     - 13

.. list-table:: Hazards of the earlier tracker, rewritten for this design
   :header-rows: 1
   :widths: 30 56 14

   * - Case
     - Hazard
     - Rule
   * - ``pipeline_read_after_open``
     - The readout takes a reused descriptor in its first visible clock, while the
       registers of its last use were all received and closed
     - 11
   * - ``pipeline_received_after_open``
     - A GOOD writes a receive position a few clocks after the opening of a reused
       descriptor
     - 10, 11
   * - ``pipeline_progress_back_to_back``
     - Jobs of six pairs leave the engines back to back, so the live register moves on in
       the clock after each job's last pair while the readout still reads that job
     - 12

Models
^^^^^^

Both models are in ``model/murphi``. ``make model`` runs ``model/murphi/run.sh``, which
translates each model with ``rumur``, compiles the verifier with
``cc -O2 -mcx16 -pthread`` and runs it for at most 300 s with four threads. It then runs
each model again with one safeguard switched off at a time. A run that must fail has to
end on one of the model's own checks, on one thread so that its trace is the shortest. The
script exits with an error on any error, deadlock, assertion, cover not reached, time-out
or missing tool, and on any variant whose outcome differs from the table.

The results below come from one run of ``model/murphi/run.sh`` on the shared build
machine at commit 1f47094, which took 8 min 26 s in all. The models ran on four
threads and the failing variants on one.

.. list-table:: Results
   :header-rows: 1
   :widths: 40 13 13 8 26

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``messages``
     - 1,978,896
     - 29,085,512
     - 48
     - no error, every cover reached
   * - ``pipeline``
     - 1,950,564
     - 13,504,481
     - 87
     - no error, every cover reached
   * - ``messages``, release without the packer
     - 4,237
     - 26,803
     - 0.2
     - fails as required: symbol left in flight
   * - ``pipeline``, live register kept at the opening
     - 87,665
     - 457,803
     - 11
     - fails as required: progress above the pairs written
   * - ``pipeline``, last-job register kept at the opening
     - 82,931
     - 395,777
     - 10
     - fails as required: progress above the pairs written
   * - ``pipeline``, closes outside entry order
     - 767
     - 1,383
     - 0.1
     - fails as required: progress above the pairs written
   * - ``pipeline``, window flag newer than the receive test
     - 4,010
     - 7,977
     - 0.3
     - fails as required: core does not drain
   * - ``pipeline``, scan left on the next allocation's test
     - 71
     - 88
     - 0.0
     - fails as required: core does not drain
   * - ``pipeline``, no stall at a receiving allocation
     - 518
     - 838
     - 0.0
     - fails as required: progress above the pairs written
   * - ``pipeline``, progress register not tied to its allocation
     - 622
     - 1,057
     - 0.0
     - fails as required: progress above the pairs written
   * - ``pipeline``, job register not counted in leaving
     - 1,950,564
     - 13,504,481
     - 91
     - passes: not needed at this timing
   * - ``pipeline``, release without the packer
     - 1,950,564
     - 13,504,481
     - 93
     - passes: not needed at this timing

The seconds are wall time. Translating and compiling each model takes about 30 s more.

Two safeguards are not needed in the pipeline model, whose runs without them reach
exactly the states of the full model. The job register cannot hold a job
of a descriptor that the readout has finished, because the readout waits for every pair
of every received allocation, so the first sentence of rule 13 follows from rule 11.
Without the packer in the release the pipeline model passes as well, so at the modelled
clocks no release ever waits for the packer: once the last state of a descriptor is
final, the readout still writes a header, a command for each allocation, END and
SYMBOL_END, while the packer passes the rest of its scan at one allocation a clock. The
messages model, which has no timing, fails without it. Both safeguards are kept, because
they cost a gate each.

Messages model
""""""""""""""

``messages.m`` holds the ingest and the descriptors, the packer, the engine pair, the
store plane manager and the readout, with a checker in place of the output link. The
store manager asserts that every notice it takes is one that its state expects, and its
notices travel through a queue, where they may wait while anything else happens. The
packer and the readout read an allocation's state and its pairs written in the step that
makes them, because in the RTL they form both from registers, whose timing the pipeline
model covers. The packer leaves a descriptor in the step of its last job when only dropped
or absent allocations follow, and otherwise in a step of its own. A descriptor is released
in a step of its own, any time after the rule 5 conditions hold.

The receiver may send, at any point: the first frame of any symbol, good or bad; the next
frame of the open window, good or bad; a frame out of sequence; and LOST, which stands
for HEADER_BAD, the rx reset and 2 us without an entry as well, since all of them close
the open window alike. The host may commit a table, and the core and tx resets may
strike, at any point.

It checks:

- ownership: a store plane is taken by one (symbol, layer) at a time, samples are
  written only to the store plane of their own layer, the engines read only an owned
  store plane and write only a descriptor in use, and the readout reads only the planes
  of a descriptor in use;
- data: the engines read only received allocations, each received allocation is issued
  exactly once, a pair is read only after it was written, a dropped allocation is never
  read, and the lost flag is final and right when a header is sent;
- order: blocks leave in the order the symbols opened and in user order, each block
  holds its allocations in layer order and their pairs in order, descriptors are
  released in opening order, and SYMBOL_END follows the close of the window;
- progress: from every state reached, the input can stop, the window time out, and the
  core run until every descriptor, plane, queue and job is free (the rule "input stops,
  core drains" runs the core alone in a fixed order of steps and asserts this).

Covers show that every path of interest is reached, among them a lost symbol made and a
lost symbol only counted, a symbol refused for want of a descriptor, a layer dropped for
want of a store plane, a symbol output before its window closed, the readout done before
the packer left, the hold rule holding a received allocation, the readout waiting behind
the engines, a block waiting for its lost flag, and a block cut by each reset.

Its size: two descriptors, two users, two layers of two frames, allocations of two pairs,
symbol numbers of two slots of two symbols, three store planes and two tables. Table 0
has user 1 in frame 0 and user 0 in frame 1 of layer 0 and nothing in layer 1; table 1 has
user 0 alone, in frame 0 of layer 0 and in both frames of layer 1.

It leaves out:

- time: the 2 us timer is an event that may occur whenever a window is open, ALIVE is
  left out because it only restarts that timer, and the hold rule is checked for safety
  and progress only, not for its effect on latency;
- the clocks of the descriptor and progress registers, the free bits one clock old and
  the packer's steps, which the pipeline model covers;
- sample and LLR values, modulation, the output link's words and the tx FIFO;
- the stale bit of SYMBOL_START and the IDLE run that the output link owes after a tx
  reset. Both are timing judgements of the framer, and the model, without time, would
  only mark the symbols that the framer then drops whole. A tx reset is a pulse that cuts
  the symbol being output;
- more than one job in the engines at a time;
- a frame cut short, which acts as a bad frame, and a frame and its marker, which are one
  step;
- the ctrl reset;
- queues longer than two notices. A first version with queues of four notices, three
  allocations in table 0 and any frame of any symbol at any point had explored 25
  million states when five minutes ran out, and was cut down to the size above.

Pipeline model
""""""""""""""

``pipeline.m`` models the control unit clock by clock. In every clock each unit reads the
registers written in the clock before and writes those of the next:

- the ingest: an opening (with a lost symbol before it, and with layer 0 dropped for want
  of a store plane) written in its own clock, GOOD decisions whose receive positions and
  closes are written by one action stage in the clock after, and a layer's first frame
  that may drop the layer;
- the descriptor registers: used, visible, window, lost, received RBs of each layer,
  dropped layers, the packer's and the readout's leaving, and free bits one clock old,
  with the opening queue read by the packer and the readout at their own positions;
- the packer: the select step (a clock for the descriptor and its first row, one for each
  allocation and for the next layer's row, and one for the end), the record register,
  the decide register with its test bits formed from one clock's registers and formed
  again each clock while it waits, the stall, and the job register;
- the engine pair with two jobs in flight, each written one pair a clock in order, into
  the per-descriptor last-job registers and the live register;
- the readout: the records of a user's layers one a clock, the states formed in
  registers until all are final, HEAD, READ or ZERO, transpose requests up to its
  registered progress, END, SYMBOL_END once the window has closed, and the end of the
  symbol;
- the release of the oldest descriptor once rule 5 holds.

In every clock the input may open a symbol, decide a GOOD, start a layer or close the
window, the engines may take the job and write a pair, and the link may grant none, one
or two pairs. The model checks that the packer issues only received allocations and each
exactly once in a use, that the readout's progress never exceeds the pairs written for
the allocation in the current use and no pair is read before it is written, that the
states of a user's allocations never change after its header, that no descriptor opens
while the packer, the engines or the readout still hold it, that descriptors are released
in opening order, and that from every state, with no more input and the engines and the
link always ready, the core drains with every descriptor free within 100 clocks.

Its size: two descriptors, two layers of two RBs, two users and three allocations. Layer
0 has user 0 at RB 1 and user 1 at RB 0, so that the packer meets user 0 first while user
1 is received first, and layer 1 has user 0 at RBs 0 and 1. An RB stands for one pair.

It leaves out:

- the store planes and the store, the table banks and commits (one fixed table), the walk
  and the samples, which the messages model or the unit tests cover;
- the core and tx resets, which the messages model covers;
- the latency of transpose reads, so the readout's wait for requests still outstanding
  at the end of a symbol is not checked;
- the engines' own latency, beyond taking a job a clock before its first pair;
- the stale bit and stamps of SYMBOL_START and SYMBOL_END.
