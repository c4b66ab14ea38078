Top-level testbench
~~~~~~~~~~~~~~~~~~~

The top-level testbench drives ``meagre_top`` at its pins and knows nothing of its inside.
A link driver serializes the model's input words onto the RX pins, an SPI host performs
the case's register writes and soft resets, and a capture deserializes the TX pins, finds
the word boundary and the lane skew from IDLE words and deframes the output. A Python
post-checker then compares the captured frames, the counters and the latencies with the
model's files. The bench relies on nothing but the interface document, so the RTL and the
bench can only share a fault that is in that document.

.. list-table:: Files in ``sim/tb/``
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``tb_top.v``
     - Reference clock, ``reset_n``, the design or the loopback fixture, the sequence of
       a run, the watchdog and the result file
   * - ``tb_link_driver.v``
     - Serializer with its own drifting, jittered time base, used for the RX pins and by
       the fixture for the TX pins
   * - ``tb_spi_host.v``
     - SPI host in mode 0, with the schedule of writes and soft resets and the final reads
   * - ``tb_link_capture.v``
     - Deserializer, word alignment, lane deskew, deframer, CRC checks and pin timing
   * - ``loopback_top.v``
     - Testbench fixture that stands in for ``meagre_top`` (see the self-test below)
   * - ``prepare_run.py``
     - Turns a case folder into the hex files that the bench reads
   * - ``check_run.py``, ``run_files.py``
     - Post-checker and the readers it shares with ``prepare_run.py``
   * - ``link_test.py``
     - Files, checks and fixture answers of the link test cases (see below)
   * - ``aim_reset.py``
     - Finds the input position of an aimed tx reset from runs of the case (see below)
   * - ``run_case.sh``, ``run_ci.sh``, ``run_full.sh``, ``selftest.sh``
     - One case, the short CI cases, the full-slot cases, the self-test of the bench

A run has these steps. ``reset_n`` is held low for 1 us. The host then reads ID and
VERSION every 2 us until both are right, which shows that the ctrl domain has left reset,
and gives up after 200 tries. Word 0 of the input stream starts at that moment, and every
position in ``rx_words.txt`` and ``spi.txt`` counts from it. When the stream file ends the
driver goes on with IDLE words, because a stopped clock would reset the receiver. The host
writes SNAPSHOT once 45 us have passed since the end of the stream file and no frame word
has been captured for 10 us. It waits 2 us, reads registers ``0x0000`` to ``0x0007`` and
``0x0010`` to ``0x0024``, and the run ends. The second range holds the counters, the latency
monitor and SYMBOLS_LATE. With ``+stop_word`` the run ends instead when the driver reaches
that input word, without the final reads.

Input link driver
^^^^^^^^^^^^^^^^^

The driver has its own time base, so the RX clock drifts against the 25 MHz reference.
The bit period is ``1/(560 MHz · (1 + offset))`` with a frequency offset per run
(``+rx_ppm``). Each bit boundary and each forwarded clock edge is displaced from its ideal time by
an independent error, normally distributed and clipped at three sigma, with sigma equal to
the cycle-to-cycle jitter divided by the square root of 6. The errors of one bit are common
to all data lanes, as they come from one transmitter clock. The forwarded clock toggles at
every bit boundary, so it is a 280 MHz square wave with its edges on the data transitions,
as the interface defines it.

Every data lane has a static skew drawn per run from a uniform distribution, so the bit
centring of the receiver is exercised. The driver of the fixture can also delay each lane
by whole bits, up to six, to exercise the deskew of the capture. The random numbers come
from one xorshift generator per driver, so Verilator and Icarus draw the same skews and
jitter for a seed.

Skew, jitter and any clock offset together must stay below half a bit (893 ps), or the
driver stops with an error, because it orders the lane changes of one bit in time.

A link test case can give the board faults at the RX pins (``link.hex`` in the run folder):
a pin that carries another lane's bits, an inverted pair, or a pin held high or low. They apply to
every word the driver sends, IDLE words included, and the driver logs them with each lane's
skew. The PRBS words of a case are ordinary words of ``rx_words.txt``, computed by the model
(``meagre_model.prbs``) with the case's bit errors already in them. The driver of the fixture
also takes a ``lanes`` item, which inverts the chosen TX lanes from the next word.

The driver acts on the event lines of ``rx_words.txt`` as follows. A ``gap`` sends IDLE
words whose index continues from the last IDLE word. A ``clockstop`` holds the forwarded
clock and the data lanes low for the given time and then resumes the stream. A ``lost``
line needs no action. The reset lines are carried out by the host.

SPI host
^^^^^^^^

The host runs SPI mode 0 at 25 MHz by default. ``spi_cs_n`` falls 40 ns
before the first rising edge of ``spi_sck`` and rises 40 ns after the last falling edge,
and it stays high for 100 ns between transactions. ``spi_mosi`` changes half a period
before each rising edge, and ``spi_miso`` is sampled at the rising edge. A table write or
commit of ``spi.txt`` starts when the driver begins the word at its position. The ID
polling and the final reads use ``+spi_read_khz``, which lets one CI case read the
registers with a 1 MHz host.

A reset line (``rxreset``, ``corereset`` or ``txreset``) becomes two writes of CONTROL.
The first sets the domain's bit and is started early, so that the last rising edge of its
data word falls at the reset line's position. The second clears the bit and is aimed at
the position plus the hold in words. A register read of STATUS follows every release at
once, and a tx release is also followed by a read of LATENCY_LAST and LATENCY_MAX. A write
of one word takes 55.5 clock periods plus 40 ns from the fall of ``spi_cs_n`` to its last
rising edge. After the first write the host needs half a period,
40 ns and 100 ns more before the second can start, so at 25 MHz the shortest hold through
CONTROL is 2,420 ns, or 194 words. A case that asks for a shorter hold fails its reset
check, because the host cannot carry it out.

A ``ctrlreset`` line of ``spi.txt`` becomes three transactions. The host writes
``0x000000FF`` to IRQ_ENABLE as a mark, writes CONTROL with bit 3 set, and then reads the
eight registers from ``0x0000``. The read's ``spi_cs_n`` falls the line's delay after the
last rising edge of ``spi_sck`` of the CONTROL write, or when the 100 ns high time allows,
which at 25 MHz is 160 ns after that edge. The read is logged as a probe with its words and
its actual delay.

A link test case adds its own transactions (tag 11 for reads, 12 for writes). A write starts
at its input word, or is started early so that its last rising edge falls on it, as the
CONTROL writes of a reset are. A read starts at its word and is logged with every word it
returns, for the post-checker to judge.

Every transaction starts 40 ns after ``spi_cs_n`` falls and leaves ``spi_cs_n`` high for
100 ns, the interface minimums. The shift logic of the SPI port is held in reset while
``spi_cs_n`` is high, so every transaction offers its first bit at the first edge of
``spi_sck`` that the interface allows after that reset ends.

Output link capture
^^^^^^^^^^^^^^^^^^^

The capture samples every lane at both edges of ``tx_clk_p``. A lane has found its word
boundary when its last 28 bits are four IDLE patterns with consecutive indices. Since
every IDLE pattern is a run of ones followed by zeros, any window across a word boundary
contains the sequence 01 and never matches, so the boundary is unambiguous. Once every
lane has its boundary, the lane queues are emptied. The lanes whose head shows the older
of two neighbouring IDLE indices then drop that head until all twelve heads show the same
IDLE word, which removes a skew of up to one word.

Aligned words are deframed independently of the post-checker. Each IDLE word must carry
one clean pattern on all lanes, and its index must be one above that of the IDLE word
before it. A word of an invalid type or a damaged IDLE word is an error and starts the
alignment again. Inside a frame the capture checks the header CRC-16 and the frame
CRC-32, and it skips FILL words. A FILL word outside a frame, a FILL word with a non-zero
body, and a DATA or CRC word outside a frame are errors.

The capture samples each lane half a bit after every edge of ``tx_clk_p``, because the
interface places the clock edges on the data transitions. It also checks the pin timing
of the output link: no data lane may change within 400 ps (``+window_ps``) before or
after a sampling point.

The capture also knows the pattern of PRBS send mode (``prbs.hex``, written by
``prepare_run.py`` for every run). A session starts at an aligned word equal to pattern word
0 on every lane, and each later word is compared with pattern word ``k``, lane by lane,
counting the differing bits. The first clean IDLE word that differs from the pattern ends the
session. Sessions are left out of ``tx_words.txt`` and logged in ``link_capture.txt`` with
their words and the errors of each lane. A lane whose IDLE patterns arrive inverted is taken
inverted from then on, both when a lane first finds its word boundary and when an aligned
IDLE word shows some lanes inverted, and each change is logged with the lanes now inverted.

Every word other than IDLE is written to ``tx_words.txt`` with its capture time, the time
of the clock edge that completed it on the last lane. A run of IDLE words is written as
one line with the index of its first word. A run of one IDLE word repeated with the same
index, which a transmitter sends while its tx reset is asserted, is written as a further
line with its length, the capture times of its first and last word and the index.

Post-checker
^^^^^^^^^^^^

``check_run.py CASE_FOLDER RUN_FOLDER`` prints one line per check, the throughput and the
summary line ``N passed, N failed``, and exits with 1 when a check fails. A missing file,
a missing line of the result file or a line it cannot parse is a failed check, and so is
a run that ended by the watchdog.

.. list-table:: Checks
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Passes when
   * - Run complete
     - The run reached its end, ID and VERSION were read after reset, and no output pin
       was unknown at a reference clock edge from then on (four-state simulators only)
   * - Capture
     - Every error count of the capture is zero, the output link was aligned, and the
       IDLE index jumped no more often than the case has tx resets. Frames whose CRC-32
       field is exactly inverted count as injected, and the CRC-32 error count must equal
       their number
   * - Output frames
     - ``meagre_model.files.check_output()`` finds no difference between the captured
       words, injected CRC-32 fields put right, and ``expected.txt``: every header, LLR and
       CRC bit for bit, frames in order, missing or cut frames only inside optional regions
   * - Counters
     - Each counter read after SNAPSHOT meets ``expected_counters.txt``
   * - ID, VERSION
     - The final reads return ``0x4D444654`` and ``0x00030000``
   * - Register bits
     - The final reads of STATUS and EVENTS show the bits that ``expected_registers.txt``
       gives, for a case that has the file
   * - tx reset restart run
     - Every tx reset of the case shows at the TX pins as a repeated IDLE word of index 0
       within 2 us of its position, and at least 6,144 IDLE words follow the last repeated
       word before the next HDR. A repeated IDLE word with no tx reset fails.
   * - Missing symbols, SYMBOLS_LATE
     - Every symbol with expected frames of which no complete frame arrived is excused
       (see the late rule below), and SYMBOLS_LATE equals the number of excused late
       symbols
   * - Late rule
     - No delivered symbol was due to be dropped by the late rule (see below)
   * - Latency
     - Every delivered symbol's latency is at most 40 us, and its last DATA word leaves
       after its first input word
   * - LATENCY_LAST, LATENCY_MAX
     - The registers, in 12.5 ns units, are within 250 ns of the latencies measured at
       the pins, or both read zero when no symbol has been delivered in full since they
       were cleared (see below)
   * - Aimed tx reset
     - The symbol is delivered in full, its last CRC word leaves when it left in the
       locating pass, the repeated IDLE word begins in the slots of the placement and less
       than 100 ns after the CRC word, and the read after the release shows the symbol
       measured or not measured as the placement requires (see below)
   * - ctrl reset probes
     - Each probe read is served in full (ID, VERSION, CONTROL zero and IRQ_ENABLE back
       at zero) or, if it started less than 400 ns after the last falling ``spi_sck`` of
       its CONTROL write, dropped whole (eight zero words). At least one probe is dropped
       and one served before that time, so the probes bracket the release.
   * - Host transactions
     - Every write of ``spi.txt`` was logged and started no more than 16 words after its
       position
   * - Soft resets
     - Each CONTROL write of a reset took effect within 8 words of its aimed position
   * - Driver log
     - The driver logged the send time of every symbol's last input sample
   * - Output link of other cases
     - A case without link test steps shows no PRBS session and no inverted lane
   * - Link test
     - The checks of the link test cases below

Link test cases
^^^^^^^^^^^^^^^

A case description with a ``link_test`` list is expanded by ``model/meagre_model/linktest.py``
instead of the traffic generator. The list is a script that runs in input word order:

.. list-table:: Link test steps
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Action
   * - ``{"idle": N}``, ``{"prbs": N, "errors": [[lane, word, bits]]}``
     - N IDLE words, or N pattern words with the given bits flipped (bit 0 is the first on
       the wire, word counted from the step). A session of the pattern starts at word 0.
   * - ``{"wait": N}``
     - N words of whatever the input link is sending
   * - ``{"symbols": N, "during": [...]}``
     - The next N symbols of the case's traffic, with host writes placed at a word of a
       frame, optionally aimed so that their last rising edge falls on it
   * - ``{"write": REG, "data": V}``, ``{"snapshot": 1}``, ``{"read": REG, ...}``
     - Host transactions at the current word, or at ``"at"``; the input link waits for them
   * - ``{"rx_reset": N}``, ``{"core_reset": N}``, ``{"tx_reset": N}``, ``{"ctrl_reset": 1}``
     - A reset by CONTROL, with writes inside the hold for the polarity registers
   * - ``{"clock_stop": NS}``
     - The forwarded clock stopped, then IDLE words
   * - ``{"sweep": [offsets], "centres": ID, "dwell": N}``
     - A tap sweep: per offset, the three offset registers, 640 words for the move, N words
       of dwell, SNAPSHOT, RX_TEST, RX_LINK_STATUS and RX_PRBS_ERRORS
   * - ``"lanes"`` (key of the case)
     - Board faults at the RX pins: ``swap``, ``invert``, ``stuck_high``, ``stuck_low``

The host positions assume the model's conservative SPI timing of four words per bit, and a
transaction that would meet another is refused at expansion. The model sees the input with
every pattern word turned into an IDLE word and every entry into check mode as a link loss
20 words after the RX_TEST write. It therefore drops the frame in progress and closes the
open symbol as the receiver does, and the expander then takes these losses out of
RX_LINK_LOSSES and sets RX_FORMAT_ERRORS to zero. Symbols whose output can meet PRBS send
mode are optional in ``expected.txt`` and widen the tx counters. ``link_test.json`` keeps the
host transactions with the rule for each word read, the injected errors, the PRBS send
windows, the CRC requests and the TX polarity taken at each tx reset.

.. list-table:: Rules for the words read
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Passes when
   * - Bits
     - The masked word equals the value. Error counts are the bits injected after the last
       entry, move or rx reset and at least 100 words before the snapshot; an injection that
       may fall inside a move (640 words after its write) or before lock is refused at
       expansion. RX_LINK_STATUS bits 31:24 must equal the settings number of the last
       write of RX_TEST or an offset register, counted one per register written.
   * - Eye width
     - The lane's window lies in the range that the bench's eye gives (below)
   * - Centres
     - The eye edge below each lane's run, plus the lane's skew from the driver log, is one
       phase for all lanes within twice the placing tolerance
   * - Sweep
     - Zero errors where the tap samples inside the run's eye, at least a quarter of the
       dwell's bits where it samples the next bit, not judged near an edge
   * - Clock count
     - Bit 31, bit 30 and the count of the window that the read returns (below)

The bench's eye at a lane's IDDR71B is the bit period ``T`` (1,785.4 ps at +150 ppm, 71.42
DELAYF taps of 25 ps) less the jitter of its two edges. The driver moves each data edge and
each clock edge by up to three sigma of ``jitter / sqrt(6)``, so a sample is clean when it
lies more than ``delta = 6 · 20 / sqrt(6) = 49.0`` ps (1.96 taps) from an edge, and
sampling within ``delta`` of an edge may fail. A clean run therefore holds 67 to 77 taps
when the tap range does not cut it. An eye of 0.945 UI is wider than the 0.78 UI that the
scan was designed for (link receiver, eye scan), so for some skews both windows in the 128
taps are cut by the range, and the widest then holds 61 to 77 taps. The first run in
``short_prbs_errors`` with seed 1 is such a case (lane 6, 66 taps from tap 0).

The sweep places each lane's eye from its scan run. An end of the run inside the tap range
lies within ``delta`` and one tap of an edge, so the edge is known to 2.96 taps, and the
next edge is one bit period away. A tap is judged clean when it lies 4.92 taps (``delta``
plus that tolerance) inside the run's eye, and judged to sample another bit when it lies
4.92 taps beyond an edge. A checker that samples the neighbouring bit differs from its own
prediction wherever the pattern changes, which is half its bits, and the check asks for a
quarter of the dwell's bits, the dwell being counted from 8 us after the offset write. With
seed 1 at +150 ppm the scan centres fall between taps 33 and 48, so the negative offsets of
44 and 56 taps are clipped at tap 0 on some lanes and stay near the edge there. In
``short_tap_sweep`` 128 of the 144 lane offsets away from zero are judged.

RX_CLOCK_COUNT is judged from the driver's clock. Windows of ``FREQUENCY_WINDOW`` cycles of
``ctrl_clk`` (20 ns) run from the ctrl reset, which ends between the rise of ``reset_n``
(1 us) and the first ID read, and the read takes the value 1,280 ns after ``spi_cs_n``
falls. A read whose window is not settled by that span fails. A window is expected absent
(bit 30) when the forwarded clock was stopped, or not yet started by the driver, inside
every placement of it, and a window with no stop in any placement must read
``window · 20 ns / (7 · bit period)`` within two steps of 4, one for the heartbeat's
quantization and one that the interface allows. The testbench builds ``meagre_top`` with
``FREQUENCY_WINDOW`` 6,250 (125 us), so the count is 10,000 at 0 ppm and 9,990 at the
-1,000 ppm of ``short_clock_count``.

The output link is judged from the capture. Each PRBS send window, from a TX_TEST write to
the next TX_TEST or ctrl reset write, must hold sessions with no bit error: the first starts
within 1 us (and 250 ns for the crossing and the pins) of the write, or of the end of the
frame in progress at the write, no frame begun in the 14 us before the session is left
without its CRC word, a tx reset restarts the pattern at word 0 no more than four words
after its last repeated IDLE word, and the last session ends within 1.25 us of the exit
write. The next frame needs 6,144 IDLE words after the session and must leave within one
slot of the exit write. Every lane polarity change must lie within a tx reset's repeated
IDLE words of a case that writes TX_POLARITY, and the lanes inverted at the end must equal
the TX_POLARITY taken at the last tx reset. TX_SYMBOLS_DISCARDED must equal the symbols that
the window cut or removed at the pins, or one more when a symbol's last frame was the one in
progress at the entry, which the transmitter counts at the entry.

A CRC injection request reaches the transmitter within 1 us of its write, so the frame it
corrupts is any frame whose HDR reaches the pins after the write's last rising edge, up to
the first one 1.25 us after it. A request written before the first of those HDRs of an
earlier request is merged with it, a request written in PRBS send mode takes the first frame
after the session, and a request that the case marks as cancelled by a tx reset takes none.
Every frame with an inverted CRC-32 field must belong to a request.

Latency measurement
^^^^^^^^^^^^^^^^^^^

A symbol's latency runs from the moment its last input sample (T0) has left the driver to
the capture time of its last output DATA word. The last input sample is the last DATA word
of the symbol's last frame of layer 3, which ends at subcarrier 1,199. ``prepare_run.py``
finds that word in ``rx_words.txt`` and marks it, and the driver logs the end of its
seventh bit. The last output DATA word is the last DATA word of the symbol's last complete
frame, found by slot and symbol number in the captured words.

Every symbol that delivers at least one complete frame is measured, near resets too. A
symbol closed with drops is measured from the moment its last input sample would have
left the driver had the link carried on in real time: the send time of the word that
closed its receive window, plus one word time for each word that the case sends of the
symbol after it. The pauses that a case inserts after a link failure (hold, realignment
and clock return words) are left out, because a real equalizer keeps its timeline. Other
positions are turned into times from the driver's bit period and the positions it logs.
Lost symbols have no input and are not measured, and neither are symbols cleared by a core
reset.

A symbol whose users all sit in the earlier layers can send its last block before T0, as in
``short_startup_late``. Its latency is then negative, which meets the limit, and the check
asks only that its last DATA word leaves after its first input word. The framer gives no
latency pulse for a negative difference, so such a symbol is left out of LATENCY_LAST and
LATENCY_MAX.

The latency monitor measures inside the chip, so its figure differs from the pins by the
gearing and pipeline words on each side, and by the 1,000 ppm offset of the RX clock at
most 40 ns over 40 us. The tolerance of 250 ns covers both. The registers are compared
only with symbols closed normally. A ctrl reset clears them, so only symbols whose last
word leaves more than 2 us after the last ctrl reset count, and an rx reset or a clock
stop may cost the measurement of a symbol in flight. LATENCY_LAST is compared when the
last output symbol is surely measured. LATENCY_MAX must match the largest latency at the
pins when every symbol is surely measured and none closed with drops, and must not be
lower than it otherwise, because the monitor may also time symbols that closed with drops.

The monitor measures a symbol when the framer takes its SYMBOL_END entry, which the
readout writes in the core clock after the END entry of the symbol's last block. A reset
that cuts a symbol's output discards the rest of the symbol, its SYMBOL_END included, so
a symbol with fewer complete frames at the pins than the model expects is never measured,
however long before the reset its last complete frame left. In ``short_tx_reset`` the
tx reset cuts the 13th of the 23 frames of symbol 0/0 about 2 us after the 12th has left.
Such a symbol is still checked against 40 us at its last complete frame, and the last
symbol delivered in full takes its place for LATENCY_LAST. When no symbol has been
delivered in full since the registers were last cleared, both must read zero.

A tx reset costs the measurement of a symbol delivered in full only if it rises before
the latency handshake has toggled its request, which happens two tx clocks after the
symbol's last CRC word is on ``tx_word``, or up to one ``ctrl_clk`` period later if the
request is synchronized late. The reset's repeated IDLE word then reaches the pins no
more than three words after that CRC word. Forcing the reset in ``short_random`` 1 ns
before and 1 ns after the toggle (Verilator, commit 63d7f1c) lost the
measurement with the repeated IDLE word right after the CRC word and kept it with one
word between them. The bench treats a symbol as not surely measured when a tx reset's
repeated IDLE word reaches the pins less than 100 ns after its last CRC word, which also
covers a run that the capture finds one word early. After an aimed tx reset the read that
follows the release settles it instead.

Aimed tx reset
^^^^^^^^^^^^^^

A case can aim its tx reset at the output link rather than at an input frame:
``{"kind": "tx_reset", "after_last_crc_of": [0, 1], "placement": "before_toggle",
"words": 250}`` puts it right after the last CRC word of the first listed symbol for which
the placement can be reached. The output timing is known only from a run, so
``model/gen_cases.py`` expands such a case without the reset and writes ``aim.json``, and
``run_case.sh`` hands the case to ``aim_reset.py`` before the run proper.

Slot ``n`` below is the ``n``-th output word after the CRC word. A tx reset that rises in
the clock after the CRC word has gone from ``tx_word`` into the PHY register puts IDLE 0 in
slot 1, and the latency handshake, which toggles its request at the end of that clock,
never starts. A reset that rises a clock earlier cuts the CRC word. From slot 4 on the
reset rises two tx clocks or more after the toggle, later than a request synchronized a
``ctrl_clk`` period late, so the measurement is kept. Slots 2 and 3 may go either way and
are not aimed at.

.. list-table:: Placements
   :header-rows: 1
   :widths: 20 16 64

   * - Placement
     - Slots
     - Read after the release
   * - ``before_toggle``
     - 1
     - The symbol is not measured: LATENCY_LAST still holds the symbol before it (or
       zero), and LATENCY_MAX reads zero
   * - ``after_toggle``
     - 4 to 7
     - The symbol is measured: both registers hold its latency at the pins within 250 ns

The run is the same for every pass up to the reset, because the seed fixes the driver and
no host transaction before the reset reaches the tx domain. ``aim_reset.py`` first runs the
case without the reset to the close of the last listed symbol plus 4,000 words and takes
from the capture the time of each symbol's last CRC word and the index of the IDLE word
after it. It then aims the CONTROL write, estimating 110 ns from its last rising ``spi_sck``
to the repeated IDLE word at the pins, and runs the case with ``+stop_word`` to 200 words
after the release. The slot found moves the next attempt by whole input words, and the
slot can only rise with the position, so two neighbouring positions on either side of the
wanted slots prove it unreachable for that symbol. The reset takes effect at a
``ctrl_clk`` edge. Both clocks come from the 25 MHz reference, and the five ``ctrl_clk``
edges of every 100 ns fall in only five of its eight tx clocks, so slot 1 is out of reach
for about three symbols in eight. At most six attempts
are made per symbol. The resolved case goes to ``RUN/resolved/`` with the record
``aimed.json``, and a case that no listed symbol can take fails.

An IDLE word of index 0 that is owed just before the repeated run looks like its first
word, so the capture may find the run a slot early. The index from the first pass tells
the post-checker when that can have happened, and a ``before_toggle`` symbol whose next
IDLE word has index 0 is skipped, because slots 1 and 2 would look alike.

Before an aimed reset the host writes 1 to LATENCY_CLEAR, 400 words before the CONTROL
write starts, so that LATENCY_MAX tells the two outcomes apart even when the symbol before
has the same latency. The post-checker leaves symbols measured before that write out of
LATENCY_MAX. Once the read after the release has shown the outcome, the symbol counts as
surely measured, or as never measured, for the final LATENCY_LAST and LATENCY_MAX.

.. list-table:: Aimed tx reset cases (Verilator, seed 1, ``+rx_ppm=150``, RTL of commit 964d859)
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``short_tx_reset_crc_lost``
     - ``short_tx_reset_crc_kept``
   * - Listed symbols
     - 0/0 to 0/3
     - 0/0
   * - Attempts
     - 0/0 at words 20357 and 20356 (slot 2, then the CRC word cut), 0/1 at 23037 and
       23038 (cut, then slot 2), 0/2 at 25717 (slot 1)
     - 0/0 at word 20361 (slot 5)
   * - Repeated IDLE word
     - 12.5 ns after the CRC word of 0/2
     - 62.5 ns after the CRC word of 0/0
   * - Read after the release
     - LATENCY_LAST 2,703 (0/1), LATENCY_MAX 0: not measured
     - LATENCY_LAST and LATENCY_MAX 2,703 (33.788 us, 33.879 us at the pins): measured
   * - After the reset
     - 0/3 to 0/6 dropped, SYMBOLS_LATE 3 (3 or 4 allowed), 10,467 IDLE words before
       0/7. 0/7 and 0/8 are delivered, and the final registers match 0/8 at the pins.
     - 0/1 to 0/4 dropped, SYMBOLS_LATE 3 (3 or 4 allowed), 10,463 IDLE words before
       0/5. 0/5 to 0/7 are delivered, and the final registers match the pins.
   * - Passes, before the run proper
     - 6, 1,872 us simulated in 84 s
     - 2, 553 us in 26 s
   * - Result
     - 52 checks pass
     - 51 checks pass

Each check of the aimed reset was seen to fail. With the reset of
``short_tx_reset_crc_lost`` moved to word 20357 after 0/0, the repeated IDLE word began in
slot 2 or 3 and both the placement and the read after the release (0/0 measured) failed.
At word 20356 the last frame of 0/0 was cut and the delivery in full failed. A record with
the CRC time moved by a word, one with the index after the CRC word set to 0, a read after
the release changed or removed, and a resolved case without ``aimed.json`` each failed
its check.

Late rule
^^^^^^^^^

The framer drops a symbol that cannot leave in time instead of sending it late, and counts
it in SYMBOLS_LATE. It judges a symbol closed normally as a full 64QAM symbol: the symbol
is dropped when its first HDR could not leave within the late limit (880 tx clocks,
11.0 us) of T0. The first HDR can leave no earlier than the end of the IDLE run that the
output link owes, and no earlier than 160 IDLE words after the last frame of the symbol
before it. A symbol whose T0 came before or during a tx reset is dropped in any case. The
bench keeps the limit and the register address (``0x0024``) as single constants in
``run_files.py``, equal to the framer's ``LATE_LIMIT`` and to the address of SYMBOLS_LATE
in the register port.

The output link owes a run of 6,144 IDLE words at three moments, which the bench finds at
the pins as follows.

.. list-table:: Owed IDLE runs
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Begins
     - Ends, as the bench takes it
   * - After power-up
     - At ``reset_n``
     - 6,140 words after the capture first finds the word boundary, because the capture
       locks on the fourth IDLE word of the run at the earliest
   * - After a tx reset
     - At the first repeated IDLE word
     - 6,144 words after the last repeated IDLE word
   * - After PRBS send mode
     - At the end of the capture's session
     - 6,143 words after the first IDLE word that ends the session

A symbol closed normally is judged from these runs and the output before it, both ways,
with a tolerance of 250 ns on the limit. A symbol whose first HDR could leave more than
250 ns before its limit must be delivered. A delivered symbol fails the late rule check
when its first HDR could leave no earlier than 250 ns after its limit, counting only the
runs that began before its first HDR, or when a tx reset came after its T0 and before its
first HDR.

A symbol of the model's output with no complete frame at the pins is excused in one of
these ways, and fails otherwise:

- it was cleared by a core reset, or was in flight at one (opened before the release and
  closed less than 3,200 words before the reset), and is not counted;
- it meets PRBS send mode (below) and its receive window closed while the mode was on;
- it is late: its T0 falls before the end of a tx reset's repeated IDLE words (plus
  250 ns) and less than 40 us before their start, or its first HDR could leave no earlier
  than its late limit less 250 ns.

A symbol closed with drops carries no valid stamp, so the framer does not judge its timing.
It is still excused when its T0 lies less than 40 us before a tx reset and it opened
before the end of that reset's run, or when the output before it ran past its limit, because the bench
cannot tell when its output would start.

While PRBS send mode is on, a symbol whose input is still arriving waits in the core. At
the close of its receive window it is discarded and counted in TX_SYMBOLS_DISCARDED if the
mode is still on, and judged by the late rule if the mode has ended. The core learns of the
exit through a crossing, so a symbol whose window closes within 1.5 us of the end of the
capture's session may go either way and is allowed in either counter.

The expected frames of an excused symbol are optional for the output comparison. SYMBOLS_LATE
must equal the number of late symbols. The tx counters clear at a tx reset, and the first
late symbol opened before the last tx reset may have had its entries in the transmit FIFO
when the reset emptied it, so that symbol widens the range by one. The expected tx counters
lose what the late symbols would have added outside the model's own ranges. A delivered
symbol is always measured against 40 us, so a symbol sent late also fails the latency
check, unless it is small enough to make it.

Resets at the pins
^^^^^^^^^^^^^^^^^^

The bench offers a transfer as early after each domain's reset as the pins allow.

.. list-table:: First transfer after a reset
   :header-rows: 1
   :widths: 10 40 50

   * - Domain
     - Transfer offered
     - Limit at the pins
   * - rx
     - The first frame of a symbol starts at the word at which CONTROL releases the reset
       (``short_rx_reset_word``)
     - The release is aimed within 8 words; the word reaches the receiver's own clock
       through the gearing
   * - core
     - The first frame of layer 0 of a symbol 16 words after the release
       (``short_core_reset_first``)
     - The release is aimed within 8 words, and the receiver's pipeline lies between the
       pins and the receive FIFO; 16 words is the earliest the model accepts
   * - tx
     - Blocks are waiting at the release in every tx reset case, so the framer starts a
       frame as soon as its 6,144 IDLE words allow, or drops a late symbol
     - The restart run check sees the release as the end of the repeated IDLE word
   * - ctrl
     - Probe reads step through the release 6 ns apart (``short_ctrl_reset``)
     - ``ctrl_clk`` is not visible, so the probe that falls in the first clock after the
       release is not known
   * - spi
     - Every transaction, 40 ns after ``spi_cs_n`` falls
     - None

The ports inside the design, such as the FIFOs and handshakes between domains, cannot be
reached at a given clock from the pins and are left to the unit tests of their units.

The interface document gives 20 ``ctrl_clk`` periods (400 ns) from the last falling
``spi_sck`` of the CONTROL write until the SPI port serves again, derived from the
register port: 5 for the request to pass two flops and execute, 2 for the counter and
the soft reset register, the 8-clock pulse, 2 for the release synchronizer and 3 for local
copies of the reset. The host logs the last rising edge, so the bench adds half an
``spi_sck`` period. With the RTL of commit a52e933, whose shift logic issued the request
on the rising edge, the release fell between 272 and 278 ns after the last rising edge.
With the request on the falling edge it fell between 314 and 320 ns in the short cases at
25 MHz.

Self-test with the loopback fixture
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``loopback_top.v`` has the ports of ``meagre_top`` and contains no design. With
``TB_LOOPBACK=1``, ``prepare_run.py`` builds from ``expected.txt`` the output stream that a
correct design would send: each symbol's frames start 200 words after the symbol closes,
FILL words are placed at random inside frames, and one to three IDLE words separate the
frames. Positions after an RX clock stop are moved on by the stop time, since the TX side
keeps running. At a tx reset the stream cuts the frame in progress, drops the rest of that
symbol, repeats IDLE word 0 for the hold and sends 6,144 IDLE words. It drops a symbol that
opened before the reset, or a symbol closed normally whose first HDR would leave more than
the late limit after its T0, and counts it in SYMBOLS_LATE. A symbol closed with drops, or
lost, carries no valid stamp, so the framer never judges it late and the stream sends it
behind the output before it. The fixture's own driver sends this stream on the TX
pins, starting at the first forwarded RX clock edge, with whole-bit lane delays of up to
six bits. Its SPI slave answers from a register image with the expected counters (the low
end of a range), the tx counters and the latency registers that the stream implies. A
write of CONTROL bit 3 resets CONTROL, IRQ_ENABLE and LATENCY_LIMIT, and a transaction
whose ``spi_cs_n`` falls less than ``+ctrl_reset_ns`` (300) after it reads zero.

For a link test case the stream also does what the transmitter must do for the host's
writes, 20 words after each write ends. PRBS send mode waits for the frame in progress,
sends the pattern from word 0, discards the rest of that symbol and every symbol that would
start in the mode, restarts the pattern at word 0 after a tx reset, and is followed by
6,144 IDLE words. A tx reset's hold carries the TX_POLARITY that the case wrote in it, as a
``lanes`` item of the fixture's driver. Each CRC request inverts the CRC-32 field of the
first frame after it, or after the mode for a request written in it. The SPI slave answers
each read of an address that the case reads from ``reads.hex``, in the order the host reads
it, with the values that the case's rules require. The lane status words come from a scan
over the bench's eye with the driver's skews, which ``prepare_run.py`` draws again from the
run's ``+seed`` and ``+rx_skew_ps``, and sweep counts are half the dwell's bits where a tap
samples the next bit. RX_CLOCK_COUNT is counted from ``rx_clk_p`` in windows of
``FREQUENCY_WINDOW`` from the rise of ``reset_n``.

``selftest.sh`` runs the fixture with a clean stream and with one planted fault at a time,
and checks that each fault fails on the check it should.

.. list-table:: Self-test results (Verilator)
   :header-rows: 1
   :widths: 30 42 28

   * - Planted
     - Failing check
     - Result
   * - nothing (three cases, one with a tx reset and one with ctrl resets)
     - none
     - passes
   * - frames dropped and cut inside an optional region
     - none
     - passes
   * - one bit of one LLR, CRC-32 recomputed
     - output frames
     - detected
   * - one bit of one CRC-32
     - capture frame CRC-32, output frames
     - detected
   * - one header bit, CRC-16 left
     - capture header CRC-16
     - detected
   * - FILL word between two frames
     - capture FILL outside a frame
     - detected
   * - one frame missing, also in a case with optional regions
     - output frames
     - detected
   * - one frame cut before its CRC word
     - output frames
     - detected
   * - one symbol's output started 41 us after its last input
     - latency
     - detected
   * - one counter off by one
     - counters
     - detected
   * - LATENCY_MAX off by 100 units
     - LATENCY_MAX
     - detected
   * - TX clock 550 ps early or late against the bit centre
     - capture setup or hold violations
     - detected
   * - watchdog at 150 us
     - run complete
     - detected
   * - the first symbol dropped after a tx reset sent late instead, not counted
     - latency
     - detected
   * - SYMBOLS_LATE read as zero after a tx reset
     - SYMBOLS_LATE
     - detected
   * - one symbol missing and counted in SYMBOLS_LATE with the output link free
     - missing symbol
     - detected
   * - a restart run of 6,000 IDLE words after a tx reset
     - tx reset restart run
     - detected
   * - nothing, in ``short_tx_reset_late`` and ``short_commit_core_reset``
     - none
     - passes
   * - every symbol that opened before the end of a tx reset's run dropped, in
       ``short_tx_reset_late``
     - missing symbol
     - detected
   * - the first symbol after a PRBS exit sent instead of dropped, in
       ``short_prbs_exit_late``
     - late rule
     - detected
   * - EVENTS read as zero in ``short_commit_core_reset``
     - register EVENTS
     - detected
   * - ctrl reset that lasts 600 ns, so later probes read zero
     - ctrl reset probe
     - detected
   * - ctrl reset that lasts 50 ns, so no probe is dropped
     - ctrl reset release bracketed
     - detected
   * - capture file deleted, a result line removed, an unparsable event line, a counter
       read removed, the driver's send times removed
     - run files, counters, driver log
     - detected
   * - nothing, in ``short_prbs_errors``, ``short_tap_sweep``, ``short_clock_count`` (at
       -1,000 ppm) and ``short_tx_test_traffic``
     - none
     - passes
   * - one bit of lane 4 in one PRBS send word
     - PRBS send mode, session against the pattern
     - detected
   * - lane 5 of the pattern sent with lane 4's phase
     - capture bad types (the session never starts)
     - detected
   * - pattern restarted 10 words late after a tx reset
     - PRBS send mode, pattern restart
     - detected
   * - 6,000 IDLE words after the exit
     - PRBS send mode, IDLE words after the exit
     - detected
   * - the frame in progress cut by the entry
     - PRBS send mode, no frame cut
     - detected
   * - the CRC-32 of the frame after the right one inverted, or of none
     - CRC injection
     - detected
   * - TX_SYMBOLS_DISCARDED one too many
     - TX_SYMBOLS_DISCARDED against the pins
     - detected
   * - TX polarity taken 100 words after the tx reset, or lane 0 inverted in a case
       without link test steps
     - output lane polarity change, output link of other cases
     - detected
   * - RX_PRBS_ERRORS of lane 9 one too many
     - link test read
     - detected
   * - in the files of the clean link runs: a lane's window 48 taps, a lane's centre at tap
       64, 3 errors inside the eye, 16 errors beyond its edge, a count 256 high, bit 30 of a
       window with the clock absent cleared, an inverted lane in the driver log,
       ``link_capture.txt`` deleted
     - link test read (eye width, centres, sweep, clock count), RX lane faults, run files
     - detected

The tx reset case of the self-test runs its host at 100 MHz, which only the fixture
accepts. The self-test makes 56 runs and plants and took 4 min 6 s in Verilator with the
build on a shared machine, most of it in ``short_ctrl_reset``.

CI also runs the whole list of ``run_ci.sh`` against the fixture (step
``top-cases-loopback``, ``TB_LOOPBACK=1 TB_BUILD=build/tb_loopback sh sim/tb/run_ci.sh``),
which fails when any case fails. It shows that no check of any short case, with the case's
errors, resets, clock stops and RX clock offset, fails the output of a correct design,
while the planted faults above show that the checks fail a wrong one. The two aimed tx
reset cases (``short_tx_reset_crc_kept`` and ``short_tx_reset_crc_lost``) are skipped and
listed with the reason, because their reset is placed from the output timing of the
design, which the fixture does not have. With seed 1 the other 29 cases, the nine link test
cases among them, pass in 1 min 12 s with the build, four cases at a time.

Running
^^^^^^^

.. list-table:: Commands, from the repository root
   :header-rows: 1
   :widths: 48 52

   * - Command
     - Result
   * - ``sim/tb/run_case.sh CASE_FOLDER [verilator|icarus] [+plusarg ...]``
     - Builds once into ``build/tb/``, runs one expanded case and checks it, after placing
       an aimed tx reset
   * - ``sim/tb/run_ci.sh [verilator|icarus]``
     - Expands ``tests/cases/short_*.json`` into ``build/tb/cases/`` and runs them four at a
       time (``TB_JOBS``)
   * - ``sim/tb/run_full.sh [verilator|icarus]``
     - The full-slot cases (``tests/cases/slot_*.json`` and ``bank_defeat``), four at a
       time, with a summary of the worst latency and the LLR rate of each, built in
       ``build/tb_full/`` so that it can run beside the CI cases
   * - ``sim/tb/selftest.sh``
     - The self-test above
   * - ``TB_LOOPBACK=1`` before any of them
     - Runs against the fixture instead of ``meagre_top``. ``run_ci.sh`` then skips the
       aimed tx reset cases and says so, because the fixture has no output timing of its
       own.
   * - ``TB_BUILD=<folder>`` before any of them
     - Builds and runs in that folder instead of ``build/tb/``

``run_ci.sh`` runs seed 1 unless ``TB_SEED`` is set, and prints the seed, so a failing
run can be repeated. It runs ``short_full1200`` with the RX clock at 1,000 ppm,
``short_clock_count`` at -1,000 ppm, six cases at -150 ppm and the others at +150 ppm, and
``short_qpsk16`` reads its registers at 1 MHz. ``run_case.sh`` hands the run's ``+seed``,
``+rx_ppm``, ``+rx_skew_ps`` and ``+rx_jitter_ps`` to ``prepare_run.py``, which the fixture's
answers to link test reads need.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 26 14 60

   * - Plusarg
     - Default
     - Meaning
   * - ``+run``
     -
     - Run folder with the hex files, which receives the logs (set by ``run_case.sh``)
   * - ``+rx_ppm``
     - 150
     - RX frequency offset against nominal, in ppm
   * - ``+rx_jitter_ps``
     - 20
     - Cycle-to-cycle jitter of the RX driver, RMS
   * - ``+rx_skew_ps``
     - 300
     - Largest static RX lane skew either way
   * - ``+seed``
     - 1
     - Seed of the skews and the jitter
   * - ``+spi_khz``
     - 25000
     - ``spi_sck`` of the scheduled writes and soft resets
   * - ``+spi_read_khz``
     - 25000
     - ``spi_sck`` of the ID polling and the final reads
   * - ``+window_ps``
     - 400
     - Pin timing window of the capture on each side of a clock edge
   * - ``+drain_us``, ``+quiet_us``
     - 45, 10
     - Wait after the stream file ends, and output quiet time, before SNAPSHOT
   * - ``+timeout_us``
     - stream + 1,000 us
     - Watchdog, with room added for slow final reads
   * - ``+stop_word``
     -
     - Input word at which a locating pass ends
   * - ``+tx_ppm``, ``+tx_jitter_ps``
     - 0, 20
     - TX driver of the fixture
   * - ``+tx_skew_ps``, ``+tx_skew_bits``
     - 250, 6
     - Fractional and whole-bit lane skews of the fixture
   * - ``+tx_clock_offset_ps``
     - 0
     - Moves the fixture's TX clock edges away from the bit centres
   * - ``+ctrl_reset_ns``
     - 300
     - Length of a ctrl reset in the fixture

Run times
^^^^^^^^^

Verilator is built with ``--binary --timing``. Each run uses one core of the build machine
and the loopback fixture, so the figures give the cost of the bench alone, two drivers and
the capture.

.. list-table:: Loopback run times
   :header-rows: 1
   :widths: 30 18 18 34

   * - Case
     - Simulated
     - Wall time
     - Simulator
   * - ``short_full1200``
     - 289 us
     - 1.3 s
     - Verilator 5.046
   * - ``short_qpsk16``
     - 1,677 us
     - 4.8 s
     - Verilator 5.046
   * - all 15 short cases, two at a time
     - 8,128 us
     - 28 s
     - Verilator 5.046
   * - ``slot_table_change`` (20 symbols)
     - 1,205 us
     - 4.3 s
     - Verilator 5.046
   * - ``short_full1200``
     - 289 us
     - 66 s
     - Icarus 13
   * - ``short_random``
     - 637 us
     - 124 s
     - Icarus 13
   * - ``short_tx_reset``, with the late rule
     - 441 us
     - 126 s
     - Icarus 13

The bench alone runs at about 300 us per second in Verilator and 4 to 5 us per second in
Icarus. The short cases simulate 290 to 640 us rather than 200 us, because the first table
is written over SPI before the first frame, and ``short_qpsk16`` runs longer because of
its 1 MHz reads.

With ``meagre_top`` (RTL of commit a52e933, testbench of commit b2b6f2a, Verilator
5.046, seed 1) the bench runs at 24 to 38 us per second.

.. list-table:: Runs with the design
   :header-rows: 1
   :widths: 34 16 16 34

   * - Run
     - Simulated
     - Wall time
     - Result
   * - ``run_ci.sh``, 20 short cases, four at a time, with the build
     - 11,476 us
     - 3 min 13 s
     - 19 pass; ``short_tx_reset`` fails
   * - ``short_ctrl_reset``
     - 1,188 us
     - 49 s
     - passes, 13 probes dropped up to 272 ns, 28 served from 278 ns
   * - ``run_full.sh``, 10 full-slot cases, four at a time
     - 7,662 us
     - 1 min 44 s
     - 9 pass; ``slot_tx_reset`` fails
   * - ``selftest.sh``, 28 runs against the fixture, with the build
     -
     - 1 min 59 s
     - 28 behave as required
   * - ``run_ci.sh``, 22 short cases, three at a time, with the build (RTL of commit
       964d859)
     - 12,589 us, and 2,424 us in aiming passes
     - 5 min 16 s
     - 22 pass
   * - ``slot_tx_reset`` (RTL of commit 964d859)
     - 671 us
     - 30 s
     - passes

With the link test cases, ``run_ci.sh`` (31 short cases, four at a time, with the build,
Verilator 5.046, seed 1, RTL of the release 3.0 working tree on commit cdb04f6) took 6 min
44 s on a shared machine and all 31 passed: 18,211 us simulated, and 3,676 us more in the
passes that aim the two tx resets. The nine link test cases simulate 5,622 us in 268 s of
simulator time, from 16 s (``short_prbs_lanes``) to 51 s (``short_tap_sweep``), which adds
about 70 s to the run at four cases a time. Against the fixture the same list ran in 1 min
12 s (29 passed, 2 skipped).

``short_tx_reset`` (symbols 0/1 to 0/3 at 85.4, 76.0 and 69.5 us) and ``slot_tx_reset``
(symbols 0/6 to 0/13 at 66.6 to 92.2 us) fail their latency checks because that RTL sends
every symbol after a tx reset and has no late rule. With the late rule (commit 540d78b and
later) both pass: in CI on a clean clone of commit 645893b all 20 short cases pass, and
in the release run of commit da66a5f all ten full-slot cases pass. Their restart runs pass, with exactly
6,144 IDLE words before the next HDR in ``slot_tx_reset``. In ``slot_link_lost`` the lost
symbol's four zero blocks leave at the link rate, 6.9 us each, and the worst latency of the
slot is 26.8 us, on the symbol after it.

With the late rule judged both ways, the register bits and the nine cases of the owed runs,
held core resets and kept commits, ``run_ci.sh`` (40 short cases, six at a time, with the
build, Verilator 5.046, seed 1) passed twice on the RTL of the working tree on commit
6bdbdec, in 8 min 34 s and 8 min 10 s on a shared machine: 21,728 us simulated, and 3,676 us more in the passes that
aim the two tx resets. ``run_full.sh`` passed all ten full-slot cases on the same RTL in
3 min 47 s. The RTL of commit 6bdbdec fails 12 of the 40 short cases: the nine new ones
(test plan) and ``short_tx_reset``, ``short_tx_reset_crc_kept`` and
``short_tx_reset_crc_lost``, in which it drops symbols that opened during the restart run
although their first HDR could leave within the late limit. Against the fixture 38 cases
pass and the two aimed tx reset cases are skipped, in 1 min 20 s.

With the two long tx reset cases (``short_tx_reset_long`` and ``short_tx_reset_longer``),
``run_ci.sh`` passed all 42 short cases in the CI step of the release run on a clean clone
of commit 3a1b07e, in 888 s beside the other CI checks, with 22,948 us simulated. Against
the fixture 40 cases pass and the two aimed ones are skipped, in 137 s. The RTL of commit
cf19750 fails both new cases (test plan).

Not checked
^^^^^^^^^^^

- The end of the IDLE run after power-up is not seen at the pins. The bench takes it from
  the first word boundary that the capture finds, which puts it a few words early or
  late, inside the 250 ns tolerance of the late rule.
- The late rule is not judged for symbols closed with drops, which carry no stamp, and a
  missing one is excused on the looser grounds of the late rule section.
- The ALIVE entries of the receiver are not visible at the pins. The core reset cases
  with traffic rely on placements that were seen to hold a HEAD (or, in
  ``short_core_reset_held_frame``, a DATA entry) on the RTL of commit 6bdbdec. Another
  seed or RX clock offset may put an ALIVE entry there instead, which these cases would
  then not exercise.
- The core reset's start is known at the pins only as the CONTROL write's last rising
  ``spi_sck``, so the 180 to 220 ns between the reset and the HDR is derived from the
  register port, not measured.
- A reset shorter than 194 words cannot be applied through CONTROL at 25 MHz, and the
  bench has no other way in. The cases hold every reset for 250 words.
- ``reset_n`` is asserted only at the start.
- The probe read that starts in the first ``ctrl_clk`` period after a ctrl reset's release
  cannot be picked out at the pins, and the 400 ns within which the release must fall is
  derived by the bench, because the interface document does not give it.
- The aimed tx reset cases run only against the design, and only in Verilator. Slots 2
  and 3 after the CRC word are not aimed at. With another seed or RX clock offset,
  ``short_tx_reset_crc_lost`` fails if slot 1 is out of reach or hidden for all four of
  its symbols.
- A symbol dropped as late behind earlier output is excused from the pins alone, so a
  core that is slow while the output link is busy with FILL words is not caught by it.
- The time a lost symbol's blocks take is not measured, since the symbol has no input.
- Symbols are matched by slot and symbol number, so a case longer than 256 slots would
  confuse the latency measurement.
- The levels of ``irq_n`` and ``led`` are only checked for being known. EVENTS and STATUS
  are judged only in the link test cases (STATUS bit 3, EVENTS bits 0 and 8) and in the
  cases with ``expected_registers.txt`` (STATUS bit 0, EVENTS bits 1 and 4), and the STATUS
  read right after each release is logged but not judged, because the domain's reset bit
  may still show. IRQ_ENABLE is judged only by the ctrl reset probes.
- ``spi_miso`` is not checked for high impedance while ``spi_cs_n`` is high.
- The RX lane skew stays below half a bit, so the receiver's deskew of whole bits is not
  exercised at the RX pins.
- In the tap sweep, taps within 4.92 taps of an eye edge are not judged, and neither are
  the negative offsets that tap 0 clips near an edge (16 of 144 lane offsets with seed 1).
- RX_CLOCK_COUNT is simulated only with the shortened window of 6,250 ``ctrl_clk`` cycles;
  the released window of 2,500,000 is not.
- TX_POLARITY is seen on IDLE words and traffic, not in PRBS send mode, and the capture does
  not name TX lanes, so a swapped TX pair shows only as failed frames.
- The link test cases have run against the design in Verilator only; in Icarus only
  ``short_prbs_errors`` has run, against the fixture.
