Design review
=============

The plan was reviewed against the requirements by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins, then limits, errors and mode
changes. Every fault below was shown with a failing case and fixed in the design. The
"Covered by" column names the test or run that shows the fix, and its state in this
checkout: *passes*, *fails* (listed in the README's known issues), or *not built* (the
test or the part it needs does not exist yet; also listed there).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Layer 3 holds user 9 at RB 0 to 95 (1,152 points) and user 0 at RB 96 to 99.
       User 9's job starts just before T0 and, since every output depends on every input
       and jobs leave in order, holds the engine output until about T0 + 12.7 us; the
       symbol's last LLR leaves near 41.5 us.
     - Breaks the 40 us limit
     - Hold rule in the batch packer; latency budget redone with exact engine delay
       and word counts (specification, latency).
     - Full-slot cases ``slot_latency`` and ``slot_latency_cross`` (``make full``):
       pass, worst 36.07 us and 34.64 us; core unit test, same tables: pass
   * - 2
     - A 1,200-point QPSK user: the engines give 360 M LLR/s and the link drains
       1,040 M LLR/s, so the framer runs dry inside a frame with no legal word to send.
     - Breaks the output format
     - FILL word inside frames, skipped by the receiver and outside the CRC.
     - link_tx unit test (FILL positions and CRC): passes; top-level cases
       ``short_qpsk16`` (CI) and ``slot_qpsk16`` (full): pass
   * - 3
     - Slot n uses table A and table B takes over at slot n+1 while symbol 13 of slot n
       is still in the engines and readout, which would read B's sizes and modulations.
     - Breaks bit-exact output
     - Per-symbol descriptor copied at the symbol's opening and used by every later
       stage; commit-pending status bit.
     - Full-slot case ``slot_table_change`` (20 symbols, a new table every slot): passes;
       messages protocol model: passes
   * - 4
     - A latency monitor in core clocks plus a fixed delay reads about 6 us low, because
       the transmit FIFO wait varies with load.
     - Minor
     - Timestamp carried in band and subtracted when the symbol's last word leaves the
       framer.
     - link_tx unit test (latency values): passes; every top-level case compares
       LATENCY_LAST and LATENCY_MAX with the latency at the pins (within 250 ns): pass
   * - 5
     - User 4 has QPSK on layer 0 and 64QAM on layer 2; the block header has one
       modulation field, so the block cannot be parsed.
     - Minor
     - Table rule 7, refused at commit.
     - regs unit test, rule 7 table: passes
   * - 6
     - The forwarded clock stops during layer 1; the rx reset keeps any marker from the
       core, the symbol stays open, the readout halts at its first user and the output
       freezes. An rx soft reset mid-symbol does the same.
     - Breaks loss recovery
     - The core closes an open symbol on the rx reset level, on 2 us without entries,
       and on a frame of another symbol or out of sequence; after a core reset frames
       are skipped until layer 0 of a new symbol.
     - Top-level cases ``short_clock_stop``, ``short_rx_reset`` and
       ``short_link_lost`` (CI): pass; messages protocol model: passes
   * - 7
     - The first-subcarrier field of the last frame flips from 1,152 to 128, its samples
       land in user 1's received allocation while the front reads it, and user 1's block
       leaves unflagged with wrong LLRs.
     - Breaks error flagging
     - Header CRC-16 checked before any sample is written; samples go only where a good
       header names; every allocation touched by a bad frame is dropped.
     - link_rx unit test (bad header, bad CRC): passes; top-level cases
       ``short_header_bit`` and ``short_data_bit`` (CI): pass
   * - 8
     - The forwarded clock pin cannot feed both a PLL and an IDDR71B or DELAYF, so the
       receiver does not pack.
     - Breaks the input link
     - The forwarded clock feeds only the edge clock (no PLL, see second review case 1);
       word alignment and deskew use the IDLE pattern on the data lanes with ALIGNWD.
     - I/O placement run (``runs/place_io.md``): passes; whole-design pack (CI) and
       place and route (``runs/pnr_grade8_run1``): routed
   * - 9
     - User 5 at RB 95 with N = 120 passes every other rule but ends at subcarrier 1,259,
       so it is never received or spills into the next transpose plane.
     - Risks a requirement
     - Table rule 3, refused at commit.
     - regs unit test, rule 3 table: passes
   * - 10
     - 280 MHz from 25 MHz needs a 560 MHz VCO, not a whole multiple of any phase
       detector frequency of 10 MHz or more from 25 MHz.
     - Breaks the output link
     - A top PLL makes 80 MHz and a right-side PLL makes 280 MHz from it.
     - PLL range check of the I/O placement run: passes; whole-design place and route
       (``runs/pnr_grade8_run1``): routed with the three PLLs
   * - 11
     - The readout's grant-to-address loop runs through bank compares and progress
       checks into 40 EBR address pins, too slow for grade 7.
     - Risks grade 7 closure
     - Candidate next addresses and conflict bits are computed a clock early; the grant
       selects among registered candidates.
     - Out-of-context timing of the transpose unit at 120 MHz (``runs/ooc_transpose.md``,
       commit 8c25b47): grade 7 seeds 1 to 5 at 129.3 to 152.9 MHz and grade 8 seeds 1 and
       2 at 173.8 MHz pass, the grant bits arriving at 6.2 to 6.8 ns on grade 7; whole
       device on both grades, four seeds each (``runs/pnr_release2_run1``, commit
       e0272c9): passes, the grant loop does not limit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The forwarded clock drops out briefly and returns. A receive PLL may take up to
       the data sheet's lock time, milliseconds, to relock, far beyond the one slot
       allowed for resynchronization. A behavioural PLL that locks at once hides it.
     - Breaks loss recovery
     - No PLL in the receive path: the forwarded clock is the 280 MHz bit clock, on an
       edge-clock pin through ECLKSYNCB and CLKDIVF. A clock-presence monitor in
       ctrl_clk holds rx in reset while the clock is absent.
     - I/O placement run (the clock pin drives ECLKSYNCB): passes; clock-monitor unit
       test: passes; top-level case ``short_clock_stop`` (CI): passes
   * - 13
     - With a 512-word FIFO empty at pointer 300 on both sides, core alone is reset; its
       write pointer returns to 0 and tx then reads 212 old words under a new valid CRC.
       The commit toggle gives a false commit the same way.
     - Breaks bit-exact output
     - A reset of either side reinitializes both pointers of each shared FIFO and both
       ends of each toggle handshake; no transfer until both sides have left reset.
     - CDC unit tests (one-sided reset, toggle after an odd count): pass; top-level cases
       ``short_core_reset``, ``short_rx_reset`` and ``short_tx_reset`` (CI): pass
   * - 14
     - A table committed in slot 5; a link error from symbol 13 of slot 5 into symbol 0
       of slot 6; the core resumes at symbol 1 of slot 6. A slot start taken as the first
       frame of symbol 0 never happens, and symbols 1 to 13 use slot 5's table with good
       CRCs and no lost flag.
     - Breaks bit-exact output
     - Slot start is the opening of a symbol whose slot number differs from the last
       opened symbol's, or the first after a core reset; the table is applied before the
       descriptor is copied. The lost-symbol rule opens slot 6 symbol 0 with the new table.
     - Top-level case ``short_lost_symbols`` (CI: symbols lost across a slot boundary
       with a new table committed): passes; model test ``test_table_applies_at_slot_start``:
       passes
   * - 15
     - Symbol s-1 is complete and the first frame of symbol s has a bad header. No frame
       opens s, the receiver resumes at s+1, and the decoder gets no block and no flag
       for s.
     - Breaks error flagging
     - Lost-symbol rule: when the symbol that opens is not the expected next one, the
       expected one is output with every allocation dropped, once per gap.
     - Top-level case ``short_first_frame`` (CI): passes; model test
       ``test_bad_first_header_makes_a_lost_symbol``: passes; messages protocol model: passes
   * - 16
     - An equalizer that spreads the layers evenly over the symbol period pauses about
       6.9 us between layers on a healthy link, and the 2 us timeout drops layers 1 to 3
       of every symbol.
     - Breaks throughput
     - The receiver sends ALIVE every 0.8 us while aligned and idle; the core's timer
       restarts on every entry.
     - link_rx unit test (ALIVE period): passes; top-level case ``short_gaps`` (CI: pauses
       of up to 2,000 words, far beyond the 2 us timer): passes
   * - 17
     - The rx side stamps with its own free-running counter and the tx side subtracts it
       from its own time. With 100 ppm between the clocks the result drifts 40 us in
       0.4 s, and an rx reset adds an arbitrary offset.
     - Breaks the latency monitor
     - One time counter in tx_clk, crossed to rx_clk in Gray code for stamping; stamps
       taken before a reset of either domain are marked invalid.
     - CDC unit test of the Gray crossing: passes; top-level case ``short_full1200`` at
       1,000 ppm with the monitor checked against the pins: passes; ``short_rx_reset_idle``
       (CI: an rx reset between symbols, the next symbols' latency compared with the
       monitor): passes

Third review: core control rebuild
----------------------------------

The core control unit was rebuilt so that it closes and fits: allocation state is
derived from per-descriptor receive positions instead of a table, write progress from a
last-job register and one live register, and the packer became a scan. The plan was
reviewed in the same way before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - User 0 at RB 0 to 3 on layer 0. Symbol A on descriptor 0 writes its 24 pairs; the
       next three symbols each fail at their first frame and reuse descriptor 0; the
       fifth reuses it with the same two-bit use count, and its live-register match
       returns A's 24 pairs, so A's LLRs go out unflagged. A core reset leaves the same
       stale match.
     - Breaks bit-exact output
     - The live progress register has a valid bit, cleared at a core reset and at the
       opening of the descriptor it names; the use count is dropped.
     - Core unit protocol case ``pipeline_live_after_reopen``: passes; pipeline model
       with the live register kept at an opening: fails as required
   * - 19
     - The rx reset level is seen in the clock in which the GOOD completing user 0 is
       handled. The packer sees the window closed with the old position and passes user
       0 as dropped; the readout then sees it received and waits for its pairs forever,
       and no descriptor is freed again.
     - Stops the output
     - Every close is an event in entry order: level and timer closes are taken only
       with the entry queue empty, entries of a cut frame are ignored, and positions and
       window are written by one stage and read in one clock.
     - Core unit protocol case ``pipeline_good_at_rx_reset`` at all eight offsets:
       passes; pipeline model with closes outside entry order: fails as required
   * - 20
     - User 0 reads layer 0 (24 pairs, written) and then layer 3, whose job is still in
       the engines. The transpose array latches the progress one clock after the
       request is taken, when it still shows layer 0's 24 pairs, and grants layer 3's
       first pairs before they are written.
     - Breaks bit-exact output
     - The progress is formed for an allocation before its request is presented.
     - Core unit protocol case ``pipeline_progress_switch`` and the simulation
       assertion on ``rq_progress`` in every core and top-level run: pass; pipeline model
       with the progress register not tied to its allocation: fails as required
   * - 21
     - After a tx reset the framer owes 76.8 us of IDLE words. A symbol opened just after
       the release leaves at least 45.2 us after its last input sample, and at full load
       the symbols behind it follow at 74.2 down to 40.5 us.
     - Breaks the 40 us limit
     - A symbol still being received starts its output only once the output link owes at
       most 640 IDLE words, so the framer judges it with its stamp and the words owed. A
       symbol whose input ended before, during or within 32 us after the tx reset is
       stale. The core passes stale symbols over and the framer drops late ones, and
       both are counted in SYMBOLS_LATE (rows 47 and 51).
     - Core unit case ``short_tx_reset`` and the tx reset runs (stale bit by the close
       rule, just inside and just outside the 2,880-clock count, and a rise after a
       close): pass; top-level cases ``short_tx_reset`` (CI) and ``slot_tx_reset``
       (``make full``), every delivered symbol held to 40 us
   * - 22
     - The SYMBOL_START entry is not defined for the framer, which would count it as an
       entry error.
     - Breaks the interface
     - Entry kind 5 defined in the internal streams and transmitter sections.
     - link_tx unit test (stale drop, late drop, drop while IDLE words are owed,
       limits of 879 and 881 both caught): passes
   * - 23
     - User 0 has one allocation on layer 0 only. Its block leaves about 22.8 us before
       the symbol's last input sample, and the latency difference wraps to about 53.7 s.
     - Minor
     - The framer takes a negative difference as no measurement.
     - link_tx unit test (a symbol end before its stamp gives no pulse; the framer
       without the rule is caught): passes
   * - 24
     - With the first review's layer 3 table and a bad CRC on layer 3's last frame, a
       scan that leaves a closed descriptor by comparing only its current allocation
       passes user 9, which was received, and the readout waits for it forever.
     - Stops the output
     - After a close the scan passes the remaining allocations one a clock; only a lost
       symbol is left at once.
     - Core unit protocol case ``pipeline_scan_after_close``: passes; pipeline model
       with the scan leaving on the next allocation's test: fails as required
   * - 25
     - A dropped 12-point 64QAM allocation (72 LLRs) written as five whole words and
       seven LLRs leaves the ring at an odd slot, against the rule that appends start on
       an even slot.
     - Minor
     - Whole zero words are written in pairs.
     - The zero appends were built as pairs of 12 LLRs a clock, which keeps every
       append on an even slot; core unit packing tests and ``short_lost_symbols``: pass
   * - 26
     - By the plan's own estimates the completion tracker line takes about 4,100 LUT4s
       against its 3,000, most of it the LLR packing.
     - Over a unit estimate
     - Measured figures are recorded against the estimates and an overrun is listed.
     - Out-of-context run of the control unit (``runs/ooc_core.md``): completion line
       3,999 LUT4s against 3,000, listed as a known issue
   * - 27
     - The fix of row 20 as first worded switches ``rq_progress`` to the new allocation
       before its request is taken, which lowers the limit of the request still being read
       in the transpose array, so ``rq_ready`` stays low and the readout stops.
     - Stops the output
     - ``rq_progress`` is zero in the clock after a request is taken and then follows the
       new allocation; a simulation assertion checks that it never exceeds the pairs
       written.
     - Core unit protocol cases and every short case (the assertion runs in each):
       pass

Fourth review: release 3.0 link test
------------------------------------

The link test and status functions of release 3.0 (PRBS modes, lane status and names,
tap sweep, polarity, CRC injection, clock frequency) were reviewed from the requirements
and their new interface and specification sections before the RTL was written, with mode
changes mid-frame, a reset of each domain during a PRBS run, sweep steps during resets
and moves, injection requests during resets and polarity changes worked through.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The link carries traffic with RX_TEST clear; the host writes an offset register,
       and the settings word that follows moves every lane back to its centre and
       restarts alignment, cutting the frame in flight. The resend after every rx or
       ctrl reset does the same.
     - Breaks the interface
     - Outside the test state a settings load only stores the offsets.
     - Every short case with an rx or ctrl reset (``short_rx_reset``,
       ``short_ctrl_reset`` and others): the settings resent outside the mode after each
       reset move nothing and traffic stays bit-exact: pass
   * - 29
     - RX_POLARITY set for a swapped pair, then a ctrl soft reset clears the register
       while rx keeps the value; a later loss of the forwarded clock reloads zero and the
       link never realigns without the host.
     - Breaks a requirement
     - Polarity registers are cleared by ``reset_n`` and the core PLL lock only.
     - regs unit test, polarity group (kept through a ctrl soft reset and taken again by
       the next rx and tx resets): pass
   * - 30
     - After one CRC injection, a tx or ctrl reset zeroes one side of a plain toggle; the
       other side sees an edge and corrupts a frame that nobody asked for.
     - Breaks the interface
     - The request follows the snapshot request pattern: zeroed only while the tx end is
       not active, against an acknowledge that the tx reset zeroes.
     - regs unit test, injection group (tx and ctrl resets after an injection give no
       request); ``short_crc_inject`` (a request cancelled by a tx reset corrupts
       nothing): pass
   * - 31
     - A lane stuck at zero, or the zero reserved bits of normal input words on lane 10,
       break the recurrence on every bit and set the inverted flag, so a host would
       invert a healthy lane.
     - Breaks the interface
     - The inverted flag needs bits that are not all zeros.
     - Checker unit test (stuck at zero never inverted): pass
   * - 32
     - With phases 256 words apart, ``d`` taken between -2,340 and 2,340 wraps for lanes
       displaced by 10 or 11 positions (0 and 11 swapped), which get no name.
     - Breaks the interface
     - Phases 128 words apart, so ``|d|`` stays below 1,411.
     - Naming unit test (lanes 0 and 11 swapped): pass
   * - 33
     - Ten in-place lanes split between ``E`` and ``E + 1`` by skew, two swapped; an
       exact-value vote ends on a swapped lane's value and the names are invalid.
     - Breaks the interface
     - The vote counts agreeing lanes within 3 words for every lane and takes the first
       highest.
     - Naming unit test (in place with skews of -1, 0 and +1 words and bit offsets):
       pass
   * - 34
     - A connector offset by one pair: every lane's value moves by the same step, the
       majority agrees, and every name reads as in place.
     - Minor (diagnosis)
     - None in the logic; the interface states that names are relative to the majority
       phase and that a uniform offset shows as bad frames in normal operation.
     - README known issues
   * - 35
     - A host sweeps a lane that never locked (offsets written before the mode, or no
       scan yet); it counts nothing and reads a perfect eye.
     - Breaks the interface (host rule)
     - The interface tells the host to wait for lock at zero offset; counts are
       meaningful only with the lock bit set.
     - ``short_tap_sweep`` (waits for lock at zero offset): pass
   * - 36
     - Three offset writes in one burst give two or three moves, and an rx reset restarts
       a move count, so a host waiting on the count of moves can wait forever.
     - Breaks the interface
     - An 8-bit settings number, read back in RX_TEST and reported when applied in
       RX_LINK_STATUS.
     - regs unit test, settings group; ``short_tap_sweep`` (every step waits for its
       settings number with no move running): pass
   * - 37
     - A write during a running move is applied by a second move, which ends about
       5.3 us after that write, beyond the stated 5 us.
     - Minor
     - Bound stated as 8 us from the last write.
     - link_rx unit test (load during a move runs one further move): pass
   * - 38
     - The interface took the first HDR at least 1 us after an injection write, the
       specification the next HDR after the request arrives; a second request between a
       frame's HDR and CRC could count once or twice.
     - Breaks the interface
     - One rule: the first HDR sent after the request reaches tx (within 1 us); a
       request merges only while an earlier one waits for its HDR.
     - link_tx unit test (merged requests, a request inside a frame, a request during
       the mode); ``short_crc_inject``: pass
   * - 39
     - Error counts cleared only at the end of a move read the previous dwell's count
       during the move, against the table's "read zero".
     - Minor
     - Cleared when a move is owed and at the end of every move; RX_LINK_STATUS bit 17
       shows one clock late, so the counts read zero whenever it is set.
     - link_rx unit test (error counts zero in every clock with bit 17 set, both
       simulators): pass. The check failed on the receiver before the fix.
   * - 40
     - Leaving check mode without kept eyes while the far end already sends traffic
       leaves only 160-word IDLE runs, too short for a 35.5 us scan.
     - Breaks the interface
     - A transmitter leaving PRBS send mode owes 6,144 IDLE words, which hold two scans;
       stated as a link rule for both ends.
     - link_tx unit test and ``short_tx_test_traffic`` (exactly 6,144 IDLE words after
       the exit): pass
   * - 41
     - Lock on 28 clean bits: random bits on an open input pass about once a second per
       lane at 560 Mb/s, so an unconnected lane flickers into lock.
     - Minor
     - Lock needs 63 bits (9 words).
     - Checker unit test (lock after 9 clean words at every bit offset): pass
   * - 42
     - The origin of the 64-word blocks of the lock-loss rule was not stated; a burst
       split across a block edge kept lock in one reading and lost it in another.
     - Minor
     - Blocks counted from the word in which lock was acquired.
     - Checker unit test (31 and 31 errors across a block edge keep lock, 32 in one
       block lose it): pass
   * - 43
     - Whether EVENTS bit 0 sets at check-mode entry was not stated, so ``irq_n`` could
       differ between implementations.
     - Minor
     - It does not set.
     - ``short_rx_test_traffic`` (entry mid-frame sets no EVENTS bit 0): pass
   * - 44
     - A symbol counted as discarded whose tail is still arriving at send-mode exit could
       be counted again in SYMBOLS_LATE or have its tail blocks sent.
     - Minor
     - Discarded to its SYMBOL_END; each symbol counted in one counter at most.
     - link_tx unit test (exit with a symbol open: its tail is not sent and it is
       counted once): pass
   * - 45
     - "Tx in reset" for an injection request was not defined; a write just after the tx
       release could be taken or ignored.
     - Minor
     - Defined as STATUS bit 6, ctrl's view.
     - regs unit test, injection group (a write while tx is in reset is dropped): pass
   * - 46
     - The added logic was estimated but not set against the unit table.
     - Over a unit estimate
     - The growth check reports every line against release 2.0; the hand-off sets the
       measured lines against the requirements' table.
     - ``make growth`` in the release-3.0 run (``runs/release_3.0``): pass, growth per
       line in the hand-off

Fifth review: resets at the pins
--------------------------------

Release 3.0 was driven at the pins around power-up, the tx, core and ctrl resets and
the end of PRBS send mode, and each outcome was judged against the interface, the
specification and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - Every symbol opened in the 77.8 us after a tx reset was marked stale and dropped,
       although a symbol's ``T0`` comes at least 31.5 us after it opens, so one opened in
       the last 42 us of the output link's 6,144-word run can still leave in time. At
       power-up the first symbol was lost this way, and after a tx reset the first three.
     - Breaks the interface (symbols dropped that could leave in time)
     - The core holds back the output of a symbol still being received while the output
       link owes more than 640 IDLE words, and only a symbol whose input ended before,
       during or within 32 us after the reset is stale (row 21).
     - Core unit tx reset runs (no command of an open window under the hold, none in a
       tx reset, stale bit by the rule): pass; top-level cases ``short_startup_late`` and
       ``short_tx_reset_late``, with the testbench's late rule judged both ways from the
       run's end at the pins: pass. Both cases failed on the design before the fix, and so
       did ``short_tx_reset`` and its two CRC variants under the tighter rule.
   * - 48
     - After PRBS send mode the first symbol's SYMBOL_START was written before its
       ``T0``, without a valid stamp, and was sent unjudged: its output ended 72 us after
       ``T0``, and the symbols behind it waited for it.
     - Breaks the 40 us limit
     - ``start_hold`` is high in the mode and through the run after it, so such a symbol
       reaches the framer with its stamp and is dropped by the late rule.
     - link_tx unit test (``start_hold`` in every clock of every stream, a
       ``HOLD_LIMIT`` of 639 and 641 and a hold without the mode's first or last clock
       caught): passes; top-level case ``short_prbs_exit_late``: passes, and failed on the
       design before the fix (first symbol 70.7 us late)
   * - 49
     - A core reset dropped a staged table copy and left its half of the start records
       dirty. The first symbol after the release, a slot start, found nothing staged, and
       the commit waited for the next slot, so up to 14 symbols used the old table.
     - Breaks the interface (commit at the first symbol after a core reset)
     - The commit request and acknowledge are levels that a core reset leaves alone, and
       the table staging has no reset, so a staged copy applies at the first symbol.
     - Commit unit test (core resets in the check, in the staging, with a copy staged and
       with the acknowledge in flight; no repeated apply): passes; top-level cases
       ``short_commit_core_reset`` (first frame 24 words after the release) and
       ``short_commit_core_reset_wait`` (240 words): pass, and failed on the design before
       the fix (TABLES_APPLIED 0, STATUS bit 0 still set)
   * - 50
     - An entry that the receiver took while the core was in reset stayed in its output
       register and reached the core after the release, followed by BAD and LOST. The core
       opened that symbol, output it with every block lost, and made the next symbol
       lost too.
     - Breaks the interface (a port takes no transfer for logic in reset)
     - While the receive FIFO is closed by a core reset, the receiver drops its held
       entry, owes nothing and drops any frame in progress to its end. A tx reset empties
       the core's output queue in the same way.
     - link_rx unit test (FIFO closed with a GOOD entry held, mid-frame, across a whole
       frame and with a DATA entry held and BAD and LOST owed): passes; core unit run
       ``tx_reset_queue`` (first entry after a tx reset is a SYMBOL_START): passes;
       top-level cases ``short_core_reset_held`` and its ``_load``, ``_head`` and
       ``_frame`` variants: pass, and failed on the design before the fix

Sixth review: a long tx reset in traffic
----------------------------------------

Release 3.0 with the reset mends was driven at the pins with a tx soft reset held over
several symbol periods of full 64QAM traffic.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - Every symbol whose window closed during a tx reset waited in the core, and after
       the release each was written in full and discarded by the framer, 28.3 us for a
       full 64QAM symbol. Three such symbols outlasted the 76.8 us run, the late rule then
       dropped the symbols behind them that could have left in time, and a reset longer
       than about four symbol periods left no descriptor free, so later symbols were
       skipped whole and counted in SYMBOLS_MISSING.
     - Breaks the interface (symbols dropped that could leave in time, symbols skipped)
     - A symbol that is stale when the readout takes it is passed over in the core, also
       during the reset, without entries or transpose reads, once its allocations are
       written. One stale SYMBOL_START carries the number passed, which the framer adds
       to SYMBOLS_LATE. A lost symbol made under the reset or the start hold is stale too.
     - Core unit test (every stale symbol passed and counted, no entry or transpose
       request of its own, counts only outside the reset); link_tx unit test (count
       entries, counters clock by clock); top-level cases ``short_tx_reset_long`` and
       ``short_tx_reset_longer``: pass, and failed on the design before the fix (symbols
       after the run missing, SYMBOLS_MISSING 1 and 3)
