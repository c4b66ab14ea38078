The receiver (``rtl/link_rx/link_rx.v``) sits between the LVDS receive PHY and the write
side of the receive FIFO, and all of it runs in rx_clk. It centres every data lane in its
eye with DELAYF, finds the word boundary of every lane with ALIGNWD, removes the skew
between lanes, checks and strips the framing, and writes the entries of the receive FIFO.

.. list-table:: link_rx ports, all in rx_clk
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - rx_clk and the rx reset (asserted asynchronously, released on a clock edge). The
       receiver runs on local copies of it, released one clock later (see reset).
   * - ``power_rst``
     - in
     - 1
     - The rx power reset, from ``reset_n`` only (``rx_power_rst``). It is asserted only
       while ``rst`` is and never released after it. It clears the eyes-kept flag, so the
       kept eye positions are forgotten.
   * - ``phy_data``
     - in
     - 84
     - The seven bits of lane ``n`` received in the last clock in ``[7n+6:7n]``, the first
       bit on the wire in ``[7n+6]``
   * - ``phy_slip``
     - out
     - 12
     - One-clock ALIGNWD request per lane
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - out
     - 12 each
     - LOADN, MOVE and DIRECTION of each lane's DELAYF
   * - ``delay_cflag``
     - in
     - 12
     - CFLAG of each lane's DELAYF
   * - ``ts_rx``, ``ts_valid``
     - in
     - 32, 1
     - The tx_clk time count as seen in rx_clk, and whether it is valid
   * - ``entry_valid``, ``entry_data``
     - out
     - 1, 72
     - Receive FIFO entry (kind in ``[71:68]``), held until taken
   * - ``entry_ready``
     - in
     - 1
     - The FIFO takes the entry in this clock (not full)
   * - ``entry_open``
     - in
     - 1
     - The FIFO's write side is open: the core is out of reset and the crossing active
   * - ``aligned``
     - out
     - 1
     - The link is aligned and frames are being received (STATUS bit 3)
   * - ``lost``
     - out
     - 1
     - One-clock pulse when alignment is lost
   * - ``scanning``
     - out
     - 1
     - The eye scan is running, after a power reset or when a realignment has failed for
       too long
   * - ``frames_good``
     - out
     - 32
     - RX_FRAMES_GOOD
   * - ``headers_bad``
     - out
     - 32
     - RX_HEADERS_BAD
   * - ``frames_bad``
     - out
     - 32
     - RX_FRAMES_BAD
   * - ``format_errors``
     - out
     - 32
     - RX_FORMAT_ERRORS
   * - ``link_losses``
     - out
     - 32
     - RX_LINK_LOSSES, losses of alignment only
   * - ``overflows``
     - out
     - 32
     - Frames cut because the FIFO was full (no register yet)
   * - ``polarity``
     - in
     - 12
     - Lanes whose chunks are inverted, constant while the receiver is out of reset
   * - ``settings_load``
     - in
     - 1
     - One-clock pulse: ``settings_check`` (RX_TEST bit 0) and ``settings_offsets`` (offset
       of lane ``n`` in ``[8n+7:8n]``, two's complement) carry new link test settings
   * - ``settings_check``, ``settings_offsets``, ``settings_number``
     - in
     - 1, 96, 8
     - See ``settings_load``, and the settings number of RX_TEST bits 15:8
   * - ``link_status``
     - out
     - 32
     - RX_LINK_STATUS
   * - ``lane_status``, ``prbs_errors``
     - out
     - 384 each
     - RX_LANE_STATUS and RX_PRBS_ERRORS of lane ``n`` in ``[32n+31:32n]``

The counters wrap at 2^32 and are cleared by the rx reset. They change only while the link
is aligned.

Pipeline
^^^^^^^^

Every lane registers its chunk from the PHY, inverted when the lane's ``polarity`` bit is
set, and keeps the four chunks before it. The deskew multiplexer picks the current or the
previous chunk of each lane into the word register, so the 84-bit word leaves the lanes
two clocks after ``phy_data``. One clock later the word checks are registered: word type,
lane agreement and IDLE index, the header CRC-16 and field checks, and the CRC-32 term of
the word. The framer acts in the next clock and loads the entry register, which is
``entry_data``. A word therefore gives its entry four clocks after it reaches
``phy_data``, or five on a lane that is delayed by a word.

Eye scan
^^^^^^^^

The eye scan runs after a power reset and after a realignment that has failed for four
symbol periods. Every other rx reset keeps the eye positions (see kept eyes below). The
scan needs IDLE words on the line throughout, and it sets each lane's DELAYF to the middle
of the widest range of settings at which the lane's chunk is clean.

IDLE words repeat every four words, since the index counts 0 to 3, and the pattern changes
from one word to the next. A chunk sampled clear of the bit edges therefore equals the
chunk four words earlier and differs from the chunk one word earlier, whatever the word
boundary is. A chunk sampled near an edge picks up wrong bits at random and breaks the
first rule within a few words. A lane stuck at one level breaks the second.

The steps are:

1. One clock after the scan starts, LOADN is held low for 3 clocks, which returns every
   DELAYF to its base setting, tap 0.
2. At each tap the controller waits 10 clocks and then watches for 8 clocks. The tap is
   clean for a lane when every watched chunk equals the chunk four words before it and
   at least one differs from the chunk before it.
3. After the last watched clock, a MOVE pulse of one clock with DIRECTION low moves every
   lane to the next tap, up to tap 127.
4. A single window tracker visits the twelve lanes in turn during the next tap's wait. It
   keeps, per lane in LUT RAM, the current run of clean taps and the widest run so far.
   A wider run replaces the widest, and a tie keeps the earlier one.
5. After tap 127 the tracker gives each lane its centre, the first tap of the widest run
   plus half its width. A lane whose widest run is narrower than 16 taps fails the scan,
   and the scan starts again.
6. LOADN is held low again for 4 clocks, and 127 MOVE pulses follow, one every other
   clock. A lane takes pulses until the pulse count equals its centre.

The scan takes 1 + 5 + 128 × 20 - 1 = 2,565 clocks from the end of the reset, the
tracker's last visit 13 and the positioning 258, so the lanes sit at their centres 2,836
clocks (35.5 us) after the scan starts.

The scan rests on the figures below, and those marked (A) are assumed. The DELAYF
behaviour follows ECP5 and ECP5-5G High-Speed I/O Interface (Lattice technical note),
section on input and output delay. The 25 ps step must still be confirmed against that
section and the switching characteristics of the ECP5 and ECP5-5G Family Data Sheet.

.. list-table:: Eye scan assumptions
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - DELAYF step (A)
     - 25 ps nominal, 128 settings, so the scan spans 3.2 ns or 1.79 UI at 560 Mb/s
   * - Base setting
     - The PHY instantiates DELAYF in ``USER_DEFINED`` mode with ``DEL_VALUE`` 0, so LOADN
       low means tap 0
   * - MOVE and DIRECTION
     - DIRECTION is taken at the rising edge of MOVE and the setting steps at its falling
       edge. Low adds a step. CFLAG is high at the end the line is moving to.
   * - PHY latency (A)
     - A chunk reflects a MOVE at most 4 clocks after MOVE falls. The wait of 10 clocks
       covers the 2 clocks of the MOVE pulse, that latency and the 4 chunks of history.
   * - Eye width
     - Below 0.78 UI. A complete eye then always lies within the 1.79 UI scanned.

A wider eye, or a smaller step, can leave only truncated windows in the scan. The middle
of the widest of them is still inside the eye, with less margin. If CFLAG rises before tap
127, the line has fewer steps than assumed (or ``DEL_VALUE`` is not 0). That tap and the
ones after it are then not clean, so no window reaches past the end of the line.

Word alignment
^^^^^^^^^^^^^^

Once centred, a lane is aligned when its chunk is exactly one of the four IDLE patterns.
Every pattern starts with ones and ends with zeros, and in a misaligned lane's chunk the
run of ones never starts at the first bit, so an exact pattern means an aligned lane.

The controller runs all lanes in step, in cycles of 16 clocks. For 8 clocks each lane
looks for four chunks in a row that are patterns with consecutive indices. A lane that
finds them is locked and takes no further part. Every other lane then sends one ALIGNWD
request, and the next 8 clocks let the slip reach the chunks. The step of ALIGNWD does
not matter as long as it is prime to 7. The 7:1 receive section of the same technical note
gives two bits per pulse, and the testbench runs with one bit and with two. With every
lane's seven boundaries visited within 7 cycles, every lane is locked at most 111 clocks
after IDLE words reach its chunk register. A lane that watched fewer than four IDLE chunks
at the start of a run can slip once off its boundary, and six more slips bring it back,
which sets that figure.

The gap of 15 clocks between two requests to one lane is a choice (A). The note's spacing
rule for ALIGNWD has not been checked against it.

Deskew
^^^^^^

When every lane is locked, the controller waits for a clock in which every lane shows a
pattern. The indices seen on the lanes must then be one index ``a`` or two neighbours
``a`` and ``a+1`` (modulo 4). Lanes that show ``a+1`` are a word early, and from then on
the word register takes their previous chunk. Any other set of indices means a skew of
more than one word, and alignment starts again.

Aligned state
^^^^^^^^^^^^^

After the deskew and a flush of 4 clocks, the link is declared aligned after 16
consecutive IDLE words that agree on every lane and have consecutive indices. An IDLE word
that does not agree sends the controller back to word alignment, and so does a wait of
255 clocks without 16 such words.

While aligned, every word is checked. Alignment is lost on any of these:

- a word type that is not HDR, DATA, FILL, CRC or IDLE;
- a word with ``w[83:82] = 11`` in which a lane differs from lane 11, or whose IDLE index
  is not the index of the IDLE word before it plus one;
- the fourth format error within 64 words (the first and the fourth at most 63 words
  apart).

A loss gives a one-clock ``lost`` pulse, counts one link loss, closes a frame in progress
with BAD, and writes LOST. Word alignment, deskew and the 16-word confirmation then run
again with the DELAYF settings kept.

Realignment times
^^^^^^^^^^^^^^^^^

A run of IDLE words reaches the chunk register of the last lane at most 2 clocks after
its first word is on ``phy_data`` (one register, and one clock for a lane that is a word
late). Locking ends at most 111 clocks later, and deskew, the flush and the 16 confirming
words take 22 clocks more. The link is therefore aligned at most 135 clocks (1.69 us)
after the first word of the run is on ``phy_data``. Because the transmitter rules give a
run of 160 IDLE words in every symbol period, the receiver realigns within the first whole
run that follows a loss or an rx reset with kept eyes, with 25 words to spare. The
receiver cannot align on the short runs between frames.

.. list-table:: Alignment times, from the first word of the run on ``phy_data``
   :header-rows: 1

   * - Case
     - Time
   * - Eyes kept (after a loss or an rx reset other than a power reset)
     - at most 135 clocks (1.69 us)
   * - Eye scan on IDLE words throughout (power reset, fallback)
     - at most about 2,965 clocks (37.1 us)

The runs of two symbol periods can lie almost two periods apart, so after a loss or an rx
reset the link is aligned again within two symbol periods and 1.69 us (73.1 us). After a
loss of the forwarded clock, the rx reset itself lasts until the clock has been present
for 10 us and the gearing has restarted (0.8 us), so the link is aligned within 84 us of
the clock's return.

Kept eyes
^^^^^^^^^

The eye positions survive every rx reset except the power reset, so an rx reset during
traffic, including one caused by a loss of the forwarded clock, needs only word alignment,
deskew and confirmation. Each lane keeps its centre in a register that only a scan loads
(64 after the power reset), and a flag (eyes kept), which ``power_rst`` clears, records
that every DELAYF holds its lane's centre. While ``rst`` is asserted, LOADN is high and
MOVE is low, so no DELAYF setting changes.

The flag is set three clocks after the last positioning pulse ends and is cleared one
clock before LOADN falls at the start of a scan or of a link test move. MOVE pulses are
given only while the flag is clear. A reset that ends a scan, the positioning or a link
test mode therefore finds the flag clear, and the receiver scans again. A reset that comes
while the flag is set finds every DELAYF at its lane's centre, because the primitive keeps
its setting while MOVE is idle and LOADN is high (ECP5 and ECP5-5G High-Speed I/O
Interface, section on input and output delay). It must keep it while the edge clock is
stopped by the gearing start and while the forwarded clock is absent. The note states no
clock for DELAYF, and this has not been checked on a device.

At the end of an rx reset, the receiver starts the eye scan when the flag is clear, and
otherwise goes straight to word alignment. The power reset clears the flag, and so does the
power-up state after configuration, because ``rx_power_rst`` is asserted from
configuration until ``reset_n`` is high and rx_clk runs.

Fallback to a scan
^^^^^^^^^^^^^^^^^^

If the link has not realigned 11,429 clocks (142.9 us, four symbol periods) after a loss or
an rx reset, the eye scan runs again. The scan starts when the controller next returns to
word alignment, so a deskew, flush and confirmation in progress at that moment delay it by
up to 324 clocks. At least two runs of 160 IDLE words fall within that
time. The fallback serves an eye that has moved, for example with temperature, so far that
the kept settings no longer sample cleanly.

A scan pass must see IDLE words for all of its taps, and a pass that fails starts again at
once, about 2,580 clocks after it began. A pass that meets frames normally fails the
16-tap minimum, since the 160-word runs last only 8 taps, so the fallback waits for a long
run of IDLE words. An unbroken run of about 5,540 words (the rest of a failing pass, a
whole pass and the alignment) always suffices, and about 2,965 words suffice when a pass
starts at the beginning of the run. The 6,144 words that a transmitter sends after its own
reset are longer than 5,540, so a reset of the far end always ends the fallback. While the
far end keeps sending frames with only the 160-word runs, the fallback cannot finish. A
pass that starts on frames and ends on a long run can centre a lane in a window that the
frames cut short. That lane then sits on a tap that was seen clean, but with less margin
than a full window would give.

Framing
^^^^^^^

The framer has four states: outside a frame, in the body (DATA words expected), at the
tail (the CRC word expected) and skipping (until an IDLE word). FILL words are ignored in
every state and stay out of the CRC. The CRC-32 runs over every HDR and DATA word and is
compared at the CRC word. Both CRCs are parallel XOR networks over one word per clock
(``crc_par.v``). The header is good when its CRC-16 matches, the symbol is 13 or below,
the count is even and between 2 and 128, and ``first + count`` is 1,200 or below.

.. list-table:: Word handling while aligned
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Word
     - Outside
     - Body
     - Tail
     - Skipping
   * - HDR
     - Good header: HEAD, to body. Bad header: HEADER_BAD, to skipping
     - BAD, format error, to skipping
     - BAD, format error, to skipping
     - Ignored
   * - DATA
     - Format error
     - DATA. To the tail after ``count/2`` of them
     - BAD, format error, to skipping
     - Ignored
   * - CRC
     - Format error
     - BAD, format error, to outside
     - GOOD or BAD, to outside
     - Ignored
   * - IDLE
     - Index checked
     - BAD, format error, to outside
     - BAD, format error, to outside
     - To outside

A header that interrupts a frame is not checked, and its own frame is skipped. The DATA
entries go out before the CRC-32 is known, and the GOOD or BAD entry decides.

Entries
^^^^^^^

The entries are those of the receive FIFO. HEAD carries ``w[79:47]`` of the HDR word,
DATA carries ``w[63:0]``, and GOOD carries ``ts_valid`` and ``ts_rx`` as they were in the
clock in which the framer took the frame's last DATA word. ALIVE goes out when the
64-clock counter wraps while the link is aligned and no frame is open. It waits for a
clock without another entry and is dropped if a frame starts first, so ALIVE entries are
normally 64 clocks apart.

The entry register holds one entry until the FIFO takes it, and the framer writes at most
one entry per clock, so the line is never stalled. When a new entry finds the register
still full, the frame it belongs to is dropped. Nothing more of that frame is written, and
as soon as the register is free a BAD entry closes the frame (if its HEAD went out) and
LOST follows. A frame that starts while BAD or LOST is still owed is dropped whole. Each
such event counts one overflow. The FIFO is sized so that this never happens in service.

While ``entry_open`` is low the core is in reset, and nothing is written or owed to it.
The entry register is emptied in the clock after the fall, BAD and LOST owed are dropped,
and a frame in progress or starting while the FIFO is closed is dropped to its end, also
when the FIFO opens before that end. No overflow is counted. The frame counters count as
usual, and the first entry after the FIFO opens is the HEAD of a frame that started after
it opened, or an ALIVE.

Link test mode
^^^^^^^^^^^^^^

The PRBS check mode and the tap sweep of the interface document run in a test state of
the alignment controller. The settings arrive as a ``settings_load`` pulse. The mode bit
follows the check bit of the last load. A load asks for a move when its check bit is set,
when the controller is in the test state or when a move is already owed. A load with the
check bit clear at any other time is applied at once and moves nothing, so the settings
that are sent again after every rx reset do not disturb normal operation. A load that owes
a move clears the error counts of the checkers in the clock after it, and RX_LINK_STATUS
bit 17 is a register one clock behind the moves running or owed, so every error count
reads zero in every clock in which bit 17 is set. The offsets and
the settings number of the load are kept for the next move, the offsets as zero when its
check bit is clear.

A move starts in the clock after the load, whatever the controller is doing (eye scan,
positioning, word alignment, deskew, confirmation or aligned). It waits only while the
window tracker visits the lanes for the last tap of a scan, so that no centre is loaded
after the move has taken its targets. A load during a move is kept, and one more move
starts in the clock after the running one ends, with the settings of the last load. The
move has these steps:

1. For one clock LOADN stays high and the eyes-kept flag is cleared, ``aligned`` and
   ``scanning`` fall, and the error counts of the checkers are cleared.
2. LOADN is held low for 4 clocks.
3. Each lane takes its target, the centre plus its offset limited to 0 to 127, and the
   positioning of the eye scan follows: 127 MOVE pulses, one every other clock, of which
   each lane takes pulses until the count equals its target. The settings number that
   the move applies is taken in the same clock as the targets.
4. After 10 more clocks, in which the last pulse reaches the chunks, the move ends.
   RX_LINK_STATUS shows the move's settings number in bits 31:24, the error counts of
   the checkers are cleared, and bit 17 falls in the next clock unless another move is
   owed.

The settings number shows 272 clocks (3.4 us) after the ``settings_load`` that started the
move. A move that was owed ends 271 clocks after the one before it, so settings that
arrive during a move are applied at most 543 clocks (6.8 us) after the load that started
the running move. Throughout the mode ``aligned`` is low, the lanes do not hunt and
nothing is written.

When a move starts on an aligned link, ``aligned`` is low from the second clock after
``settings_load``. In that clock the framer closes a frame in progress with BAD and owes
LOST, as after a loss of alignment, so the entry register holds BAD one clock later and
LOST after it (LOST alone outside a frame). The framer counts nothing for the cut and
gives no ``lost`` pulse. The last word that it takes is the one that it holds in the clock
after ``settings_load``.

The mode ends with the move that follows a load with the check bit clear, which returns
every lane to its centre. The controller then continues as it does from START: with word
alignment when the last scan that ran to its end passed, and otherwise with the eye scan.
A second flag (eyes good) records this. It takes the result of every scan that ends and
is cleared by ``power_rst``. A scan that a move abandons loads no centre and leaves the
flag as it was, so after an rx reset in the mode, which starts a scan that the settings
sent again then abandon, the mode still ends with word alignment. Without a passed scan
since the power reset the lanes sit at centre 64 in the mode, and it ends with a scan.

Every lane has its own PRBS checker (``link_rx_prbs.v``), fed with the lane's chunk
register, that is after polarity and before deskew. The lane names come from one naming
sequencer (``link_rx_names.v``). The controller drives them as follows.

.. list-table:: Checker and naming inputs
   :header-rows: 1
   :widths: 20 80

   * - Input
     - Driven by
   * - ``enable``
     - The mode bit, for the checkers and the naming sequencer
   * - ``clear``
     - One clock at the start and at the end of every move
   * - ``hold``
     - A move running or owed, or a nonzero offset of the lane in the last move
   * - ``count``
     - No move running or owed

The status outputs are taken from the registers below.

.. list-table:: Status sources
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Source
   * - RX_LINK_STATUS 15:0
     - Scan passes that reached the end of the tracker's last visit, failing ones
       included, 16 bits wrapping, cleared by ``power_rst``
   * - RX_LINK_STATUS 16, 17, 18
     - The mode bit, a move running or owed, the naming sequencer's ``names_valid``
   * - RX_LINK_STATUS 31:24
     - The settings number last applied, cleared by the rx reset
   * - RX_LANE_STATUS 6:0, 15:8
     - The lane's centre and the width of its widest window, both loaded at the tracker's
       last visit and set to 64 and 0 by ``power_rst``
   * - RX_LANE_STATUS 16
     - The width below ``MIN_EYE`` (16), so the bit is also set before the first scan
   * - RX_LANE_STATUS 17
     - The deskew select, cleared by ``power_rst``
   * - RX_LANE_STATUS 20:18
     - ALIGNWD requests of the lane modulo 7, cleared by the rx reset
   * - RX_LANE_STATUS 21
     - The lane is locked in word alignment, or the link is aligned. A realignment that
       follows a failed deskew or confirmation can reach the aligned state without the
       lanes hunting again, because the controller reads the lane locks in the clock in
       which it clears them, and the lanes then stay in the hunt state.
   * - RX_LANE_STATUS 26:24
     - The checker's ``inverted``, ``lock_lost`` and ``locked``
   * - RX_LANE_STATUS 31:27
     - The naming sequencer's name of the lane and its valid bit

Reset
^^^^^

The receiver runs on nine local copies of the rx reset: three for the lanes, four each,
one each for the eye tracker, the controller and the framer, and three for the PRBS
checkers, four each. The naming sequencer shares the controller's copy. A copy is set
asynchronously with ``rst`` and falls one clock after it, so the receiver leaves reset one
clock after the rx reset ends. The reset clears the controller and framer states, the
counters, the owed entries, the output flags and pulses, the link test mode, the owed move
and the settings number shown, and each lane's slip count and offset flag. The eyes-kept
and eyes-good flags, the centres, the widths, the deskew selects and the scan count are
cleared by ``power_rst`` alone. Registers that are loaded before they are read have no
reset: the lane word pipeline, the eye-scan flags, the positioning targets, the tracker's
records, the hunt and recentring counters, the last IDLE index, the error ages, the CRC,
the timestamp, the entry register's payload and the offsets of the next move.

During the reset and in the first clock after it, ``entry_valid``, ``aligned``,
``phy_slip`` and ``delay_move`` are low and ``delay_loadn`` is high. Word alignment or,
after a power reset, the eye scan then starts, and nothing is written until the link is
aligned. A word on ``phy_data`` in the first clock after the reset, a frame header for
example, is ignored like every word before alignment. An entry in the register when the
reset asserts is lost, so a frame in progress ends without GOOD or BAD, and the core
closes it on the reset level. When the reset ends inside a run of IDLE words, the link can
align in what is left of that run or in the next one.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

.. list-table:: Out-of-context results (``flow/ooc/link_rx/run.sh``)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before the link test logic
     - With the link test logic
   * - TRELLIS_COMB (LUT4, carry and LUT RAM)
     - 2,295
     - 5,502
   * - TRELLIS_FF
     - 1,393, of which 449 are reset
     - 3,648, of which 1,901 are reset or set
   * - EBR
     - 0
     - 0
   * - Fmax, grade 8 seeds 1 and 2
     - 141.3 and 138.3 MHz
     - 131.4 and 127.8 MHz
   * - Fmax, grade 7 seeds 1 and 2
     - 120.0 and 126.9 MHz
     - 118.9 and 111.8 MHz

The target is 107 MHz. The figures before the link test logic are those of run F
(runs/ooc_link_rx.md), except grade 7 seed 2, which was run on the same RTL for this
table. The 512 x 72 receive FIFO adds 2 EBR and about 80 LUT4s. Of the
logic added for the link test, about 2,000 LUT4s and 1,480 flip-flops are the twelve PRBS
checkers and about 450 LUT4s and 690 flip-flops the naming sequencer (from a synthesis
that keeps the hierarchy). The largest reset nets are the controller's copy (272 loads,
shared with the naming sequencer), the framer's (211) and ``power_rst`` (210).

On seed 1 the critical path runs from the window tracker's lane counter through its LUT
RAM and run arithmetic to ``center_value``, as before. On seed 2 it runs from a lane's
chunk register through the IDLE index decode and the deskew decision to
``late_index`` (8 LUTs, 76 % routing on grade 7), which also limited seed 2 on grade 7
before the link test logic (7 LUTs).

Unit test
^^^^^^^^^

``sim/unit/run_link_rx.sh`` runs the tests in Verilator and Icarus. ``gen_link_rx.py``
builds the line words with its own bit-serial CRCs, and a word-level model of the framer
gives every expected FIFO entry and the counters. The testbench drives the lanes at the
PHY's chunk interface, with per-lane skews of up to 5 bits and sampling phases chosen so
that one lane lands a word apart from the others, before and after the eye moves. It
models DELAYF (25 ps steps), ALIGNWD (one or two bits per pulse) and an eye 1,186 ps wide
with random samples within 300 ps of an edge. It checks every entry in order, each GOOD
timestamp, the payload bits that each kind defines (the rest are undefined), the
counters before every reset and at the end, that every lane sits at least
500 ps inside its eye after a scan, the alignment times and the number of alignments.
ALIVE must come only outside frames, and while the link is aligned no more than 70 clocks
may pass without an entry. No control or status output may be unknown after the first
reset, which Icarus checks with four-state values.

At every alignment the lane status is checked: the word boundary bit, the slip count
against the ALIGNWD requests seen at the port since the rx reset, and the centre against
the DELAYF model. After a scan the centre, the width and the failed bit must match the
widest clean window of the eye model, and the scan count the passes whose 127 MOVE pulses
were seen at the ports. The deskew bits must match the lanes that the generator predicts
to be a word early, at the first alignment (at every alignment in the link test case
below). While ``power_rst`` is asserted every lane
must show centre 64 and width 0, and the scan count must be zero.

The traffic covers frames of 2 to 128 samples, FILL, six kinds of bad header, a bad
CRC-32, frames cut short by IDLE and by HDR, a frame too long and one too short, stray
DATA and CRC words, four format errors 64 words apart from first to last (no loss), and
losses from four format errors 63 words apart, an invalid type (outside and inside a
frame), a wrong IDLE index and a lane that disagrees. A one-bit slip on lane 4 and then
on lane 11 comes in the middle of a frame, and each is followed by recovery. The same
stream then carries frames with an invalid timestamp and a FIFO full for 8 clocks inside a
frame. After that come the resets below, and from the second of them on, the traffic runs
in periods of five frames and one run of 160 IDLE words.

.. list-table:: Resets in the unit test
   :header-rows: 1
   :widths: 45 55

   * - Reset
     - Expected
   * - Power reset at the start, and one in the middle of a frame
     - eye scan, lanes centred
   * - rx reset while the lanes are positioned after the second power reset
     - a new eye scan
   * - rx reset in the middle of a frame, word boundaries kept
     - no scan, aligned within the first whole run of 160 IDLE words
   * - rx resets with new random word boundaries (gearing restart): in the middle of a
       frame, over a whole run (325 clocks), ending 3 words before a run, between frames
     - as above
   * - rx reset ending so that a frame's HDR is the first word after it
     - the frame and the rest of its period skipped without an entry, aligned within the
       next run
   * - 32 rx resets ending 4 to 19 words before a run, with every lane on its boundary and
       with every lane six slips from it
     - as above, 135 clocks at worst from the first word of the run on ``phy_data``
   * - rx reset during which the eye moves by half a bit
     - no alignment on the 160-word runs, the eye scan 11,430 to 11,762 clocks after the
       reset (11,450 in the run), lanes centred in the moved eye

The same stream closes the receive FIFO three times, as a core reset does, by lowering
``entry_open``, and the testbench refuses every transfer while it is low. The first
closure comes three clocks after the FIFO stalls with a frame's GOOD entry held, lasts
across a whole frame and ends in the middle of the next frame. The second begins in the
middle of a frame and ends between frames. The third comes three clocks after the FIFO
stalls with a DATA entry held, so that the next entry overflows and the frame's BAD and
LOST entries are owed, and ends between frames. The model drops every entry from the
closure on, and every entry of a frame in progress at the closure or whose HDR arrives
while the FIFO is closed, to the end of that frame. It counts the frames as usual and the
overflow of the third closure once, before it. The testbench fails on an entry offered in
a clock after ``entry_open`` was low, on a first entry after the FIFO opens that is
neither a HEAD nor an ALIVE, and unless it sees all three closures. The rule that no 70
clocks may pass without an entry does not count the clocks of a closure.

A second case (``gen_link_rx.py --link-test``) runs the link test mode on its own stream.
One lane is inverted on the line and its ``polarity`` bit is set. The case enters the mode
in the middle of a frame on an aligned link, with zero offsets, while the far end sends
the pattern with lanes 5 and 6 swapped. It then moves the lanes to offsets that are
limited at both ends and loads new offsets during that move. While the lanes count
errors away from the centre, a further move starts, and then a load comes in the clock in
which a move starts, in the clock in which one ends and in the clock in which an owed move
starts. Each must be applied by exactly one further move. The case then gives an rx reset
in the mode followed by the settings again, and leaves the mode, after which the link must
realign without a scan. Settings with the check bit clear come outside the mode in the middle of
a frame, and after a power reset during the scan. A power reset in the middle of a frame
is followed by an entry during the new scan, in which the lanes must sit at 64 plus their
offsets, and by an exit that must scan. The mode is then entered on an aligned link once
more, and an rx reset in the mode is followed by the settings only 3,600 clocks later, so
that a scan on the pattern runs to its end and fails on every lane. The exit after it must
scan, although the scan before the mode passed. Last, an rx reset clears the polarity bit, after
which that lane must never find its word boundary while the others do, and in the mode
its checker must show the inverted flag.

The case checks the entries as above (one BAD and one LOST at the entry, and no entry in
the mode), the counters before each reset (nothing counted for the entry), that ``lost``
never pulses and that ``aligned`` stays low in the mode. After every move each lane's
DELAYF model must sit at its centre plus its offset limited to 0 to 127 (centre 0 after a
pass that saw no IDLE word), and the settings number must be that of the last load before
the move's targets were taken. The testbench runs the moves on the schedule above, so the
number must show exactly 272 clocks after the load that started a move, or 271 clocks after
the end of the move before, and must not change at any other time. RX_LINK_STATUS bit 16
must follow the last check bit and bit 17 the moves running or owed in every clock,
settings outside the mode must show their number in the next clock, and the link must be
aligned before the IDLE run after an exit ends. Every error count must read zero in every
clock in which bit 17 is set. At fixed
points the checkers must be locked without errors at the centre with valid names (lanes 5
and 6 named as swapped), and after the move to the offsets every checker must still be
locked, with no errors on a lane that still samples its own bit cleanly and errors on
every other lane. The case fails unless a move starts with errors counted, the three loads
meet their moves as intended and a scan fails on the pattern.

The error count check failed on the receiver before release 3.0 was closed: in the clock
after ``settings_load`` and the one after it, bit 17 read set while the counts still
showed the errors counted before the move. The receiver now clears the counts at the load
that owes a move and shows bit 17 one clock late, and the check passes (both simulators).

While the eyes are kept, the testbench compares every lane's centre register with its
DELAYF model in every clock. During every reset and in the clock after it, LOADN must be
high and MOVE low. At the end of every rx reset other than a power reset the eyes must be
kept, and no eye scan may start. A reset with kept eyes fails unless the link is aligned
when the first word after the first whole run of 160 IDLE words reaches the line.

``sim/unit/link_rx/run_planted.sh`` plants four faults in copies of the receiver, and each
must be reported by its own check: eyes that every rx reset clears (the realignment time),
centres given a reset by the rx reset (the centre and DELAYF comparison), eyes kept through a
power reset (no eye scan after a power reset) and no fallback (fallback scan not seen).
``run_link_rx.sh`` also builds two copies of the framer with one fault each in Verilator
and runs them on the first stream: a held entry that a closure does not drop must be
reported as an entry offered while the FIFO is closed, and BAD and LOST entries still owed
after a closure as a first entry that starts no frame. Further copies were run outside the
script: a frame not dropped at a closure fails on its first entry after the FIFO opens,
and an overflow counted while closed fails the counters before the next reset. Leaving
``entry_open`` out of the framer's ``room`` signal changes nothing that the testbench
sees, because the closed FIFO's own clearing of the output register and of the owed
entries overrides it.

The CRC module is compared with a bit-serial reference on 2,000 random words, and runs
with a wrong CRC-16 or CRC-32 polynomial, one with a wrong expected entry, and a link test
case whose expected entries leave out the LOST of the mode entry, must fail.

A fallback pass that starts on frames, an rx reset that ends inside an IDLE run, a lane
with no eye and a skew of more than one word are not covered. Nor are a move that waits
for the tracker's last visit, a load in the clock in which the targets are taken, and a
full FIFO when the mode cuts a frame. The DELAYF model keeps its
setting through resets as the silicon is assumed to, and the timing has been checked out
of context only.
