Test plan
~~~~~~~~~

Unit tests check each unit against the model or an independent reference at its own
ports. The top-level testbench drives ``meagre_top`` at its pins: the RX lanes from the
model's input words, with an RX clock that drifts against the reference (±150 ppm and
jitter), SPI table loads, and per-domain resets; it deframes the TX lanes and compares
every header, LLR and CRC with the model bit for bit, and it measures each symbol's
latency from the last input sample at the pins to the last LLR at the pins, and the
throughput. Case descriptions are in ``tests/cases/``, expanded by ``model/gen_cases.py``.

.. list-table:: Top-level cases
   :header-rows: 1
   :widths: 30 48 10 12

   * - Case
     - What it shows
     - Run
     - Review row
   * - ``short_random``, ``slot_random``
     - Random allocation sets, all sizes and modulations
     - both
     -
   * - ``short_all12``, ``slot_all12``
     - 24 users of 12 points on every layer
     - both
     -
   * - ``short_full1200``, ``slot_full1200``
     - One 1,200-point user per layer; the short case runs the RX clock 1,000 ppm off
     - both
     - 17
   * - ``bank_defeat``
     - Sizes and offsets that keep the readout on the writer's bank pairs
     - full
     - 11
   * - ``short_gaps``
     - IDLE pauses inside and between symbols, up to 2,000 words
     - CI
     - 16
   * - ``short_qpsk16``, ``slot_qpsk16``
     - QPSK and 16QAM blocks, FILL inside frames
     - both
     - 2
   * - ``slot_table_change``
     - A different table committed every slot, 20 symbols
     - full
     - 3
   * - ``slot_latency``, ``slot_latency_cross``
     - The review's latency cases, every symbol under 40 us
     - full
     - 1
   * - ``short_header_bit``, ``short_data_bit``
     - One corrupt header field or data bit; touched users flagged, others exact
     - CI
     - 7
   * - ``short_first_frame``
     - The first frame of a symbol has a bad header; the symbol is output as lost
     - CI
     - 15
   * - ``short_drop_frame``, ``short_cut_frame``
     - A frame missing or cut short, then a whole symbol missing
     - CI
     -
   * - ``short_lost_symbols``
     - Three symbols lost across a slot boundary with a new table
     - CI
     - 14
   * - ``short_link_lost``
     - Garbage on the link mid-symbol, recovery from IDLE words
     - CI
     - 6
   * - ``short_clock_stop``
     - The forwarded clock stops mid-symbol and returns; recovery within one slot
     - CI
     - 6, 12
   * - ``short_rx_reset``, ``short_core_reset``, ``short_tx_reset``
     - Each of these domains reset alone in mid-traffic, by CONTROL over SPI, with a STATUS read right after each release
     - CI
     - 6, 13
   * - ``short_tx_reset_crc_lost``, ``short_tx_reset_crc_kept``
     - A tx reset aimed by the bench at the output word right after a complete symbol's last
       CRC word (measurement lost) and at four to seven words after it (measurement kept);
       the symbol is delivered and checked in full
     - CI
     - 6, 13
   * - ``short_tx_reset_long``, ``short_tx_reset_longer``
     - A tx reset held over 2.8 and 4.9 symbol periods of full load, begun while a symbol
       is being sent; the symbols that end during the reset or soon after it are dropped
       and counted, none is skipped for want of a descriptor, and the four that end after
       the restart run are sent (see below)
     - CI
     -
   * - ``short_rx_reset_idle``
     - An rx reset between two symbols of the latency traffic; the receiver re-aligns on
       400 IDLE words and the later symbols are measured at the pins and against the
       latency monitor
     - CI
     -
   * - ``short_rx_reset_word``
     - An rx reset between symbols whose next frame starts at the release; that symbol is
       ignored, output as lost, and the receiver aligns on the next 160-word run
     - CI
     -
   * - ``short_core_reset_first``
     - A core reset between symbols, the next first frame of layer 0 16 words after the
       release; that symbol is received and output
     - CI
     -
   * - ``short_core_reset_held``, ``short_core_reset_held_load``,
       ``short_core_reset_held_head``, ``short_core_reset_held_frame``
     - A core reset held while a symbol arrives; nothing of it reaches the core (see
       below)
     - CI
     -
   * - ``short_commit_core_reset``, ``short_commit_core_reset_wait``
     - A staged commit kept through a core reset and applied at the first symbol after it
     - CI
     -
   * - ``short_startup_late``, ``short_tx_reset_late``, ``short_prbs_exit_late``
     - Symbols placed around the 6,144-word IDLE run after power-up, a tx reset and PRBS
       send mode; the late rule both ways (see below)
     - CI
     -
   * - ``short_ctrl_reset``
     - 41 ctrl resets in mid-traffic, each followed by a probe read stepped 6 ns later
       through the release; traffic stays bit-exact
     - CI
     -
   * - ``short_prbs_errors``
     - PRBS check mode: 63 bit errors injected on five lanes after lock; RX_PRBS_ERRORS equal
       the injected counts, every lane locked and named in place, eyes as wide as the bench's
     - CI
     -
   * - ``short_prbs_lanes``
     - A swapped lane pair, a lane stuck high and one stuck low, found and named through
       RX_LANE_STATUS and RX_LINK_STATUS bit 18
     - CI
     -
   * - ``short_link_polarity``
     - An inverted RX lane without and with RX_POLARITY, TX_POLARITY seen by the capture,
       polarity writes outside the soft resets ignored with EVENTS bit 8
     - CI
     -
   * - ``short_tap_sweep``
     - Offsets stepped across the bench's eye: zero errors inside, errors beyond the edge,
       zero again at the centre
     - CI
     -
   * - ``short_crc_inject``
     - One CRC injection, two merged requests and one cancelled by a tx reset;
       TX_CRCS_CORRUPTED
     - CI
     -
   * - ``short_rx_test_traffic``
     - RX_TEST written in mid-frame, PRBS check mode, exit and traffic again
     - CI
     -
   * - ``short_tx_test_traffic``
     - TX_TEST written while a full-load symbol's blocks flow: the pattern on every lane,
       TX_SYMBOLS_DISCARDED, a CRC request waiting through the mode, the 6,144 IDLE words
       after the exit
     - CI
     -
   * - ``short_prbs_resets``
     - Each domain reset alone with both PRBS modes on
     - CI
     -
   * - ``short_clock_count``
     - RX_CLOCK_COUNT with the RX clock at -1,000 ppm and a clock stop
     - CI
     -
   * - ``slot_link_lost``
     - A full slot at full load (one 1,200-point 64QAM user per layer) with a link loss
       in symbol 5 and symbol 6 lost, every later symbol measured
     - full
     -
   * - ``slot_tx_reset``
     - A full slot at full load with a tx reset in symbol 6: the restart run, the late
       rule and every later symbol measured
     - full
     -

CI runs the short cases (up to six symbols each, and 28 for the ctrl resets,
``sim/tb/run_ci.sh``). ``make full`` runs the full-slot cases (14 symbols, 20 for the table
change) and reports throughput and the worst latency of each (``sim/tb/run_full.sh``).
Every delivered symbol of every case is checked against 40 us, near resets too. A symbol
that is missing at the pins passes only as discarded by a core reset or as dropped by the
transmitter's late rule, which the testbench derives from the pins and matches against
SYMBOLS_LATE (``doc/spec/testbench.rst``).

Resets at the top level
^^^^^^^^^^^^^^^^^^^^^^^

Each domain is reset alone in mid-traffic, and a transfer is offered at each port that the
reset covers as soon after the release as the pins allow. The outcome checked is the one
that the specification gives under resets.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 10 22 68

   * - Domain
     - Cases
     - Transfer after the release and outcome checked
   * - rx
     - ``short_rx_reset``, ``short_rx_reset_idle``, ``short_rx_reset_word``,
       ``short_clock_stop``
     - A frame at the release word is ignored and its symbol output as lost, the receiver
       aligns on the next 160-word IDLE run, and later symbols are bit-exact and within
       40 us. After a 400-word run the next symbol is received.
   * - core
     - ``short_core_reset``, ``short_core_reset_first``, ``short_core_reset_held*``,
       ``short_commit_core_reset*``
     - Symbols in flight are discarded without output; a first frame of layer 0 that
       arrives 16 words after the release opens its symbol. Frames that arrive during
       the reset reach neither the core nor its counters, and a staged commit is applied
       at the first symbol after the release.
   * - tx
     - ``short_tx_reset``, ``slot_tx_reset``, ``short_tx_reset_crc_lost``,
       ``short_tx_reset_crc_kept``, ``short_tx_reset_late``, ``short_tx_reset_long``,
       ``short_tx_reset_longer``
     - The output link repeats IDLE word 0 during the reset and sends at least 6,144 IDLE
       words after it; symbols that cannot leave in time are dropped and counted in
       SYMBOLS_LATE; those sent are bit-exact and within 40 us.
   * - ctrl
     - ``short_ctrl_reset``
     - A probe read that starts 400 ns or more after the CONTROL write is served in full
       with CONTROL and IRQ_ENABLE at their reset values; an earlier one is served or
       dropped whole; traffic goes on bit-exact.
   * - spi
     - every case
     - Every transaction starts 40 ns after ``spi_cs_n`` falls, following 100 ns with
       ``spi_cs_n`` high, at the first ``spi_sck`` edge that the interface allows.

The pins do not reach the first clock after a release exactly, so each transfer comes as
close to it as the pins allow, which the testbench description gives for each domain. The
crossings between domains are left to the unit tests of their units.

The late rule around the owed IDLE runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The output link owes 6,144 IDLE words (76.8 us) after power-up, after a tx reset and after
PRBS send mode. Five cases send symbols at the full input rate (one every 33.5 us) so that
their T0 falls on both sides of the end of that run, and the testbench judges each symbol
by the late rule both ways: a symbol that can start within 11.0 us of its T0 must be sent,
one that cannot must be missing and counted in SYMBOLS_LATE. The table gives T0 against
the end of the run, with seed 1 at +150 ppm.

.. list-table:: Symbols around the owed run
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Placement
     - Outcome required
   * - ``short_startup_late``
     - User 0 on layer 0 (RB 0, 50 RBs, 16QAM) and user 1 on layer 1 (RB 10, 20 RBs,
       QPSK). The first frame arrives 4.1 us before the end of the power-up run, and T0
       falls 27.4 us after it
     - Both symbols sent. Their last blocks leave before T0, since layers 2 and 3 hold no
       user
   * - ``short_tx_reset_late``
     - Full 64QAM load. A tx reset of 320 words with the link idle, released 305 words
       before the first frame. T0 at -41.7, -8.2, +25.3 and +58.8 us
     - The first symbol dropped, SYMBOLS_LATE 1, the others sent within 40 us
   * - ``short_tx_reset_long``
     - Full 64QAM load. A tx reset of 7,500 words from frame 20 of symbol 2, 17.9 us after
       the T0 of symbol 1, which is cut after two of its four blocks. T0 of symbols 2 to 4
       before the release, of symbol 5 22.3 us after it, and of symbols 6 to 10 at -21.0,
       +12.5, +46.0, +79.5 and +113.0 us
     - Symbols 2 to 6 dropped, SYMBOLS_LATE 4 or 5 (symbol 2 opened before the reset),
       SYMBOLS_MISSING and FRAMES_SKIPPED 0, symbols 7 to 10 sent within 40 us
   * - ``short_tx_reset_longer``
     - As above with a reset of 13,000 words, which cuts symbol 1 after three blocks. T0
       of symbols 2 to 6 before the release, of symbol 7 20.5 us after it, and of
       symbols 8 to 12 at -22.8, +10.7, +44.2, +77.7 and +111.2 us
     - Symbols 2 to 8 dropped, SYMBOLS_LATE 6 or 7, SYMBOLS_MISSING and FRAMES_SKIPPED 0,
       symbols 9 to 12 sent within 40 us
   * - ``short_prbs_exit_late``
     - Full 64QAM load. PRBS send mode for 10 us with the link idle, the first frame 2 us
       after the exit. T0 at -42.8, -9.4, +24.2 and +57.6 us
     - The first symbol dropped, SYMBOLS_LATE 1, TX_SYMBOLS_DISCARDED 0, the others sent
       within 40 us

Frames during a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

While the core is in reset the receiver passes it nothing. The entry that the receiver
holds when the reset begins is discarded, a frame in progress is discarded to its end, and
frames that arrive during the reset are discarded whole, without a BAD or LOST entry. The
rx counters still count what arrives, and the core counters count only what arrives
after the release. The receiver sends an ALIVE entry every 64 rx clocks while it is idle,
so the reset is placed after a pause and starts shortly before an HDR, where the entry
held is that frame's HEAD. The CONTROL write's last rising ``spi_sck`` falls 27 words
(337.5 ns) before the HDR at the input pins, and the core reset follows it by about
120 to 160 ns through the register port, so it begins about 180 to 220 ns before the HDR
reaches the pins. The reset is held until 2 us after the symbol's last word, and the next
symbol starts 8 us after that word.

.. list-table:: Core reset cases with traffic
   :header-rows: 1
   :widths: 30 36 34

   * - Case
     - Placement
     - Outcome required
   * - ``short_core_reset_held``
     - Random table; the reset starts before the first HDR of a symbol that follows a
       600-word pause
     - Nothing of that symbol output, the next one opens with no lost symbol before it,
       core counters from the release only, EVENTS bit 1 clear
   * - ``short_core_reset_held_load``
     - Full 64QAM load; as above, held over three symbols
     - The three symbols after the release sent within 40 us, SYMBOLS_LATE 0
   * - ``short_core_reset_held_head``
     - The reset starts before the HDR of frame 5, after a 100-word pause
     - FRAMES_SKIPPED 0, EVENTS bit 1 clear
   * - ``short_core_reset_held_frame``
     - The reset starts inside frame 4, 27 words before the HDR of frame 5
     - The frame in progress leaves no BAD entry: EVENTS bit 1 clear
   * - ``short_commit_core_reset``, ``short_commit_core_reset_wait``
     - A second table committed and staged in slot 0, EVENTS bit 4 cleared, then a core
       reset of 240 words with the link idle; the first frame of slot 1 arrives 24 or 240
       words after the release
     - Slot 1 uses the second table, TABLES_APPLIED 1, STATUS bit 0 clear, EVENTS bit 4
       set

Each case of these two tables was seen to fail on the RTL of commit 6bdbdec (Verilator,
seed 1, +150 ppm), except ``short_tx_reset_long`` and ``short_tx_reset_longer``, which
were run on the RTL of commit cf19750:

.. list-table:: Failures on the RTL of commit 6bdbdec
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Checks that fail
   * - ``short_startup_late``
     - Missing symbol 0/0 (its HDR could leave 38.4 us before its limit), SYMBOLS_LATE 1
       against 0, output frames, SYMBOLS_OUT, BLOCKS_OUT
   * - ``short_tx_reset_late``
     - Missing symbols 0/1 and 0/2, SYMBOLS_LATE 3 against 1, output frames, SYMBOLS_OUT,
       BLOCKS_OUT
   * - ``short_tx_reset_long`` (cf19750)
     - Missing symbols 0/7 and 0/8 (their HDR could leave at the end of the run, 12.5 and
       46.0 us before T0), SYMBOLS_LATE 6 against 4 to 5, output frames, SYMBOLS_IN 10
       against 11, SYMBOLS_MISSING 1, FRAMES_SKIPPED 40, SYMBOLS_OUT, BLOCKS_OUT
   * - ``short_tx_reset_longer`` (cf19750)
     - Missing symbols 0/9 to 0/11, output frames, SYMBOLS_IN 10 against 13,
       SYMBOLS_MISSING 3, FRAMES_SKIPPED 120, SYMBOLS_OUT, BLOCKS_OUT
   * - ``short_prbs_exit_late``
     - Late rule (0/0 sent with its run ending 31.8 us after its limit), latency of 0/0
       (70.7 us), missing symbols 0/2 and 0/3, SYMBOLS_LATE 3 against 1, output frames,
       SYMBOLS_OUT, BLOCKS_OUT
   * - ``short_core_reset_held``
     - Output frames (24 lost blocks of the held symbol), SYMBOLS_IN 3 against 2,
       SYMBOLS_DROPPED, BLOCKS_LOST, EVENTS bit 1
   * - ``short_core_reset_held_load``
     - Latency of 0/4 (50.6 us), missing symbol 0/6, SYMBOLS_LATE 2 against 1, output
       frames, four core counters, BLOCKS_OUT, BLOCKS_LOST, EVENTS bit 1
   * - ``short_core_reset_held_head``
     - FRAMES_SKIPPED 1 against 0, EVENTS bit 1
   * - ``short_core_reset_held_frame``
     - EVENTS bit 1
   * - ``short_commit_core_reset``, ``short_commit_core_reset_wait``
     - Output frames (slot 1 with the first table), TABLES_APPLIED 0 against 1, STATUS
       bit 0 still set, EVENTS bit 4 clear

Link test at the top level
^^^^^^^^^^^^^^^^^^^^^^^^^^

The link test functions of release 3.0 are checked at the pins by nine short cases. The
testbench sends the PRBS-15 pattern from words that the model computes
(``meagre_model.prbs``), with bit errors placed at known words, and models the board's lane
faults at the RX pins. The capture checks every word of PRBS send mode against the same
pattern. Every register value is read over SPI after SNAPSHOT and compared with a value or
a range that the case states or that the bench derives from its own eye and clocks
(``doc/spec/testbench.rst``).

.. list-table:: Link test functions and their cases
   :header-rows: 1
   :widths: 26 24 50

   * - Function
     - Case
     - Outcome checked
   * - PRBS check mode
     - ``short_prbs_errors``
     - RX_PRBS_ERRORS of every lane equals the bits flipped after lock (0, 1, 2, 3, 17 and
       40), lock set, lock lost and inverted clear, names valid
   * - PRBS send mode
     - ``short_tx_test_traffic``, ``short_prbs_resets``
     - Every lane of every word equals ``(k + 128·m) mod 4681`` of the pattern from word 0,
       for more than two periods
   * - Lane names
     - ``short_prbs_lanes``
     - Lanes 3 and 8 named as each other, lanes 10 (stuck high) and 1 (stuck low)
       unlocked, not inverted, unnamed and failed in the scan, names valid
   * - Lane polarity
     - ``short_link_polarity``
     - Lane 5 inverted at the pins never finds its word boundary and shows the inverted
       flag; with RX_POLARITY the link aligns, traffic is bit-exact and lane 5 locks.
       TX_POLARITY 0x404 changes the capture's lanes 2 and 10 during the tx reset only. A
       write outside the soft reset reads back unchanged and sets EVENTS bit 8
   * - Tap sweep
     - ``short_tap_sweep``
     - Offsets of 8 to 30 taps either way read zero errors and 44 and 56 taps count errors
       in at least a quarter of the bits, wherever the bench's eye puts the tap clear of an
       edge, and the centre reads zero twice
   * - CRC injection
     - ``short_crc_inject``, ``short_tx_test_traffic``
     - One inverted CRC-32 field per request in the frame the rule gives, merged requests
       give one, a cancelled request none, one written in PRBS send mode the first frame after
       it; TX_CRCS_CORRUPTED 1, then 2, then 0 after the tx reset
   * - Modes in mid-traffic
     - ``short_rx_test_traffic``, ``short_tx_test_traffic``
     - The input frame cut by RX_TEST is dropped without RX_LINK_LOSSES, RX_FORMAT_ERRORS or
       EVENTS bit 0, and the symbol is output with its later allocations lost. On the output
       link no frame is cut, the discarded symbols are counted in TX_SYMBOLS_DISCARDED, and
       6,144 IDLE words precede the next frame, which leaves 77 us after the exit
   * - Resets
     - ``short_prbs_resets``
     - rx: error counts cleared, check mode resumed. core: counts go on. tx: pattern word 0
       within 4 words of the release. ctrl: RX_TEST and TX_TEST read zero 500 ns after the
       write, both links leave the modes and the input link aligns again
   * - Frequency readout
     - ``short_clock_count``
     - No complete window at first, the window of the driver's start and the window of a
       3 us clock stop read the clock absent, full windows read the driver's count within
       two steps

CI runs RX_CLOCK_COUNT with a shortened window. The testbench builds ``meagre_top`` with
``FREQUENCY_WINDOW`` set to 6,250 ``ctrl_clk`` cycles (125 us, a count of 10,000 at 80 MHz)
instead of the released 2,500,000 (50 ms), so that ``short_clock_count`` sees five windows in
600 us. The window of the released image is not simulated.

Not built yet: a ``reset_n`` pulse in mid-traffic, and a slow-clock (Icarus four-state)
run of the top level.
