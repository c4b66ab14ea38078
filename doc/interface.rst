meagre-dft interface
====================

meagre-dft is seen from outside through four interfaces: the input link from the
equalizer on the left side, the output link to the channel decoder on the right side,
the SPI register port of the host, and the clock, reset and status pins. This document
gives everything that is visible at those pins. The behaviour behind it, and the numbers
derived from it, are in the specification.

Pins
----

.. include:: spec/pins.rst

Status LEDs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - High while
   * - ``led[0]``
     - the input link is aligned (STATUS bit 3)
   * - ``led[1]``
     - the tx domain is out of reset and the transmit FIFO holds an entry

Link words
----------

Both links carry one 84-bit word per word clock (80 MHz) on 12 LVDS data lanes at
560 Mb/s, 7 bits per lane per word. Lane ``n`` carries word bits ``w[7n+6:7n]``, and bit
``w[7n+6]`` is the first on the wire. The 13th pair of each link is a forwarded bit
clock: a continuous 280 MHz square wave whose edges coincide with the data transitions
at the transmitter (edge aligned), as a gearing output of the same edge clock gives it.
The receiver centres its sampling point on each data lane with its own input delay.
There is no word marker on the clock. The receiver finds the word
boundary of each lane from IDLE words.

Bits ``w[83:80]`` give the word type, and ``w[79:0]`` is the body.

.. list-table:: Word types
   :header-rows: 1
   :widths: 12 14 74

   * - ``w[83:80]``
     - Type
     - Use
   * - ``0001``
     - HDR
     - First word of a frame
   * - ``0010``
     - DATA
     - Payload of a frame
   * - ``0011``
     - FILL
     - Output link only. Sent inside a frame when no DATA word is ready. The body is
       zero. The receiver skips it and leaves it out of the frame CRC.
   * - ``0100``
     - CRC
     - Last word of a frame
   * - ``11xx``
     - IDLE
     - Between frames
   * - other
     - none
     - Format error

IDLE words
~~~~~~~~~~

An IDLE word carries the same 7-bit pattern ``P(k)`` on all 12 data lanes, where ``k``
is a 2-bit IDLE index that the transmitter increments after every IDLE word it sends.

.. list-table:: IDLE lane patterns, first bit on the wire on the left
   :header-rows: 1

   * - ``k``
     - ``P(k)``
     - ``w[83:80]`` that results
   * - 0
     - ``1110000``
     - ``1110``
   * - 1
     - ``1111000``
     - ``1111``
   * - 2
     - ``1100000``
     - ``1100``
   * - 3
     - ``1111100``
     - ``1111``

Every rotation of every pattern is distinct from every other rotation of the four. In a
run of IDLE words a lane therefore finds its bit offset and the word's index, and the
index lets the receiver remove a skew of up to one whole word between lanes.

A transmitter sends at least one IDLE word between two frames, and IDLE words whenever
it has no frame to send. The receiver needs runs of IDLE words to find the data eye and
the word boundary, so the transmitter also keeps these rules:

- after its own reset, and after it leaves PRBS send mode, at least 6,144 IDLE words
  (76.8 us) before the first frame;
- in every symbol period, at least one run of 160 consecutive IDLE words (2 us).

The input sequence of a full symbol (2,520 words) leaves 337 words of each symbol period
for IDLE, so both rules fit at the full rate. The output link keeps the same rules, so
that a receiver of the same design can be used at the far end.

Frames
~~~~~~

A frame is one HDR word, its DATA words and one CRC word. Input frames have no gaps. An
output frame can have FILL words anywhere between its HDR and its CRC word. A frame that
is interrupted by IDLE or by another HDR before its CRC word is discarded by the
receiver.

The header's own check is CRC-16 with polynomial ``0x1021``, initial value ``0xFFFF``,
no reflection and no final XOR, computed over the 68 bits ``w[83:16]`` of the HDR word,
``w[83]`` first. It is carried in ``w[15:0]`` of the HDR word.

The frame check is CRC-32 with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``,
no reflection and final XOR ``0xFFFFFFFF``, computed over all 84 bits of the HDR word and
of each DATA word in order, ``w[83]`` first. IDLE and FILL words are not included. The
CRC word carries it in ``w[79:48]``, and ``w[47:0]`` is zero.

Reserved bits are sent as zero and are covered by the CRCs. Receivers do not check them.

Input link
----------

Input header
~~~~~~~~~~~~

.. list-table:: Input HDR word
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - ``79:72``
     - slot
     - Slot number, counting up by one per slot and wrapping at 256
   * - ``71:68``
     - symbol
     - Symbol within the slot, 0 to 13
   * - ``67:66``
     - layer
     - 0 to 3
   * - ``65:55``
     - first
     - Subcarrier of the frame's first sample, 0 to 1,198
   * - ``54:47``
     - count
     - Samples in the frame, even, 2 to 128
   * - ``46:16``
     - reserved
     -
   * - ``15:0``
     - hcrc
     - Header CRC-16

A header whose CRC-16 fails, whose symbol is above 13, whose count is odd, below 2 or
above 128, or with ``first + count`` above 1,200, is a bad header. No sample of a frame
with a bad header is written anywhere.

Input DATA
~~~~~~~~~~

An input DATA word carries two consecutive samples. Sample ``2j`` of the frame (subcarrier
``first + 2j``) has its I part in ``w[63:48]`` and its Q part in ``w[47:32]``; sample
``2j+1`` has I in ``w[31:16]`` and Q in ``w[15:0]``. Each part is a 16-bit two's
complement number. ``w[79:64]`` is reserved. A frame has ``count/2`` DATA words.

Input sequence
~~~~~~~~~~~~~~

The equalizer sends every layer of every symbol in full. A symbol is sent layer by layer,
layer 0 first. Each layer is sent as contiguous frames in ascending subcarrier order: the
first frame of a layer starts at subcarrier 0, each later frame starts where the one
before it ended, and the last ends at subcarrier 1,199. Symbols follow in order, and
symbol 0 of a slot follows symbol 13 of the slot before. Samples of subcarriers that are
in no allocation are sent (with any value) and ignored. The test traffic uses frames of
128 samples, and 48 for the last of each layer, which gives 40 frames per symbol.

Any pause of IDLE words between frames is allowed. The latency limit is measured from the
last sample of layer 3.

A frame that does not continue this sequence is out of sequence. The rules for
out-of-sequence, bad and missing frames are in the specification (error handling).

Output link
-----------

The output of each symbol is a sequence of user blocks, one per user that has at least
one allocation in the symbol's table, in ascending user order. Symbols follow in the order
they were received.

The transmitter judges each symbol as a full 64QAM symbol when its output starts, and
drops it instead of sending it late if a symbol of that size could not leave within 40 us
of its last input sample (specification, link transmitter, late rule). A smaller symbol
can therefore be dropped although it would have made it. Such a symbol is missing from
the output: its symbol number is skipped in the HDR words, and it is counted in
SYMBOLS_LATE. After power-up, after a tx reset and after PRBS send mode the output link
sends its 6,144 IDLE words before the next frame, and a symbol is dropped exactly when
its first block, which can leave only after that run and after the symbols ahead of it,
would leave too late by this rule. Whether the symbol's last input sample has arrived when
its output could start makes no difference, and neither does the length of a tx reset. A
symbol whose last input sample came before or during a tx reset is always dropped, and
the rest of a symbol whose output had begun when the reset came is discarded without a
count. The symbols dropped while the output link is in reset are counted in SYMBOLS_LATE
after its release, together with those dropped after it. A dropped symbol never delays
the symbols behind it.

A symbol closed with drops and a lost symbol carry no stamp of their last input sample,
so the late rule does not judge their timing and the latency monitor does not measure
them. The latency that applies to them is given in the specification (latency). A symbol
closed with drops whose input ended before a tx reset, during it, or while the output link
still owed more than 640 IDLE words of a run is dropped in the same way and counted in
SYMBOLS_LATE, and so is a lost symbol made at such a time.

A user block is exactly one frame. It holds the LLRs of the user's allocations in layer
order, and within an allocation the time-domain samples in order (the inverse transform's
output index 0 to N-1). Each sample gives 2, 4 or 6 LLRs in the bit order ``b(0)``,
``b(1)``, ... of the modulation mapper of 3GPP TS 38.211, section 5.1. LLR values are
defined in the specification (demapper).

.. list-table:: Output HDR word
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - ``79:72``
     - slot
     - Slot number of the symbol
   * - ``71:68``
     - symbol
     - Symbol number
   * - ``67:63``
     - user
     - 0 to 23
   * - ``62:61``
     - modulation
     - ``00`` QPSK, ``01`` 16QAM, ``10`` 64QAM
   * - ``60``
     - lost
     - One or more of the user's allocations in this symbol was dropped
   * - ``59:56``
     - layers
     - Bit ``l`` set when the user has an allocation on layer ``l``
   * - ``55:52``
     - lost layers
     - Bit ``l`` set when that allocation was dropped
   * - ``51:37``
     - llr count
     - LLRs in the block: the sum over the user's allocations of N times 2, 4 or 6
   * - ``36:16``
     - reserved
     -
   * - ``15:0``
     - hcrc
     - Header CRC-16

An output DATA word carries 13 LLRs, each 6-bit two's complement. LLR ``j`` of the word
(``j`` = 0 to 12) is in ``w[79-6j:74-6j]``, so the first LLR is in the most significant
bits. ``w[1:0]`` is zero. The block has ``ceil(count/13)`` DATA words, and unused LLR
positions of the last one are zero. A dropped allocation gives LLRs of value zero.

The output link carries IDLE words whenever no frame is being sent.

SPI register port
-----------------

The port is an SPI slave in mode 0: ``spi_sck`` idles low, ``spi_mosi`` is sampled on the
rising edge, and ``spi_miso`` changes on the falling edge. Bytes and words are sent most
significant bit first. A transaction starts when ``spi_cs_n`` falls and ends when it
rises.

.. list-table:: Transactions
   :header-rows: 1
   :widths: 18 82

   * - Command
     - Sequence on ``spi_mosi`` after ``spi_cs_n`` falls
   * - ``0x02`` write
     - Command byte, 16-bit word address, then any number of 32-bit data words. Each
       complete word is written to the address, and the address then increments by one.
       A word cut short by ``spi_cs_n`` rising is discarded.
   * - ``0x03`` read
     - Command byte, 16-bit word address, then 8 turnaround clocks, after which
       ``spi_miso`` gives the 32-bit word at the address, then at the address plus one,
       and so on while clocks continue. ``spi_miso`` is zero during the turnaround.

Any other command byte makes the port ignore the rest of the transaction. ``spi_miso`` is
driven only while ``spi_cs_n`` is low and is high impedance otherwise. Reads and writes
of addresses that are not in the register map return zero and have no effect.

.. list-table:: SPI timing (assumed host figures are marked with A)
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - ``spi_sck`` frequency
     -
     - 25 MHz
   * - ``spi_sck`` high or low time
     - 18 ns
     -
   * - ``spi_cs_n`` fall to first rising ``spi_sck``
     - 40 ns
     -
   * - last falling ``spi_sck`` to ``spi_cs_n`` rise
     - 40 ns
     -
   * - ``spi_cs_n`` high between transactions
     - 100 ns
     -
   * - ``spi_mosi`` setup and hold at rising ``spi_sck`` (A)
     - 5 ns
     -
   * - ``spi_miso`` valid after falling ``spi_sck``
     -
     - 15 ns

Registers
---------

All registers are 32 bits wide and addressed by word. RO is read only, RW read and write,
WO write only (reads return zero), RW1C read, and write 1 to clear.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 22 8 58

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ID
     - RO
     - ``0x4D444654``
   * - ``0x0001``
     - VERSION
     - RO
     - ``0x00030000``
   * - ``0x0002``
     - CONTROL
     - RW
     - Bit 0 rx soft reset, bit 1 core soft reset, bit 2 tx soft reset, each held while
       the bit is 1. Bit 3 ctrl soft reset, which clears itself. Bits 0 to 2 written
       together with bit 3 reset their domains once (specification, resets) and then
       clear with CONTROL.
   * - ``0x0003``
     - COMMIT
     - WO
     - Writing 1 to bit 0 requests a table commit
   * - ``0x0004``
     - STATUS
     - RO
     - Bit 0 commit pending, bit 1 last commit refused, bit 2 rx clock present, bit 3 rx
       link aligned, bit 4 rx in reset, bit 5 core in reset, bit 6 tx in reset
   * - ``0x0005``
     - REFUSE_REASON
     - RO
     - Bits 7:0 index of the first offending table entry, bits 11:8 rule number (table
       rules below) of the last refused commit
   * - ``0x0006``
     - EVENTS
     - RW1C
     - Bit 0 link lost (lane alignment or forwarded clock), which an rx soft reset does
       not set. Bit 1 bad frame, set when the receiver passes the core the entry of a
       frame with a bad header, of a frame with a bad CRC-32 or of a frame cut short (on
       the link, by the entry to PRBS check mode or by a full receive FIFO). Frames that
       arrive while the core is in reset are discarded by the receiver without an entry
       and do not set it. Bit 2 symbol dropped or lost, bit 3 table
       refused, bit 4 table applied, bit 5 shadow write or commit ignored, bit 6 latency
       above LATENCY_LIMIT, bit 7 store or transpose slot overflow, bit 8 RX_POLARITY or
       TX_POLARITY write ignored
   * - ``0x0007``
     - IRQ_ENABLE
     - RW
     - Same bits as EVENTS. ``irq_n`` is low while any enabled event bit is set.
   * - ``0x0008``
     - SNAPSHOT
     - WO
     - Writing 1 to bit 0 copies every counter into its readable register
   * - ``0x0010`` to ``0x001F``
     - counters
     - RO
     - See the counter table, values as of the last snapshot
   * - ``0x0020``
     - LATENCY_LAST
     - RO
     - Latency of the last measured symbol, in 12.5 ns units
   * - ``0x0021``
     - LATENCY_MAX
     - RO
     - Largest latency since the last clear, in 12.5 ns units
   * - ``0x0022``
     - LATENCY_LIMIT
     - RW
     - Threshold for EVENTS bit 6, reset value 3,200 (40 us)
   * - ``0x0023``
     - LATENCY_CLEAR
     - WO
     - Writing 1 to bit 0 clears LATENCY_MAX
   * - ``0x0024``
     - SYMBOLS_LATE
     - RO
     - Counter, see the counter table, value as of the last snapshot
   * - ``0x0040`` to ``0x006B``
     - link test and status
     - 
     - See the link test registers below
   * - ``0x0100`` to ``0x01BF``
     - TABLE
     - RW
     - Shadow allocation table, two words per entry

.. list-table:: Counters, 32 bits, wrapping, reset with their own domain
   :header-rows: 1
   :widths: 12 30 10 48

   * - Address
     - Name
     - Domain
     - Counts
   * - ``0x0010``
     - RX_FRAMES_GOOD
     - rx
     - Frames with good header and good CRC-32
   * - ``0x0011``
     - RX_HEADERS_BAD
     - rx
     - Bad headers
   * - ``0x0012``
     - RX_FRAMES_BAD
     - rx
     - Frames with a good header and a bad CRC-32
   * - ``0x0013``
     - RX_FORMAT_ERRORS
     - rx
     - Invalid word types, frames cut short, DATA or CRC words outside a frame
   * - ``0x0014``
     - RX_LINK_LOSSES
     - rx
     - Losses of lane alignment. A loss of the forwarded clock resets the rx domain and
       its counters; it shows in STATUS bit 2 and EVENTS bit 0.
   * - ``0x0015``
     - SYMBOLS_IN
     - core
     - Symbols opened by a frame
   * - ``0x0016``
     - SYMBOLS_DROPPED
     - core
     - Symbols closed with at least one dropped allocation, lost symbols included
   * - ``0x0017``
     - SYMBOLS_LOST
     - core
     - Symbols opened with every allocation dropped because the next symbol arrived first
   * - ``0x0018``
     - SYMBOLS_MISSING
     - core
     - Further symbols skipped by the input and not output, and symbols skipped or not
       made as lost because no descriptor was free
   * - ``0x0019``
     - FRAMES_SKIPPED
     - core
     - Frames skipped while waiting for the first frame of a symbol
   * - ``0x001A``
     - SLOT_OVERFLOWS
     - core
     - Layers or symbols dropped because no store or transpose slot was free
   * - ``0x001B``
     - SYMBOLS_OUT
     - tx
     - Symbols whose last block has been sent
   * - ``0x001C``
     - BLOCKS_OUT
     - tx
     - User blocks sent
   * - ``0x001D``
     - BLOCKS_LOST
     - tx
     - User blocks sent with the lost flag
   * - ``0x001E``
     - TABLES_APPLIED
     - core
     - Committed tables that took effect
   * - ``0x001F``
     - TABLES_REFUSED
     - ctrl
     - Commits refused
   * - ``0x0024``
     - SYMBOLS_LATE
     - tx
     - Symbols dropped because they could not leave within 40 us, each missing from the
       output
   * - ``0x004C``
     - TX_CRCS_CORRUPTED
     - tx
     - Frames sent with a corrupted CRC-32 on request (TX_CRC_INJECT)
   * - ``0x004D``
     - TX_SYMBOLS_DISCARDED
     - tx
     - Symbols discarded because PRBS send mode began during them or was on when they
       reached the transmitter, each missing from the output in whole or after the blocks
       sent before the entry

Allocation table
~~~~~~~~~~~~~~~~

Entry ``e = 24·layer + i`` (``i`` = 0 to 23) is at word addresses ``0x0100 + 2e`` and
``0x0101 + 2e``. The entry's position within its layer carries no meaning. Only the
fields below are stored, and other bits read back as zero. The shadow table is zero after
configuration and keeps its contents through every reset and every commit.

.. list-table:: Table entry
   :header-rows: 1
   :widths: 14 14 72

   * - Word, bits
     - Field
     - Meaning
   * - 0, ``31``
     - valid
     - Entry in use
   * - 0, ``28:24``
     - user
     - 0 to 23
   * - 0, ``22:16``
     - first RB
     - First resource block, 12 subcarriers each, 0 to 99
   * - 0, ``14:8``
     - size
     - Allocation size in resource blocks, N/12
   * - 0, ``1:0``
     - modulation
     - ``00`` QPSK, ``01`` 16QAM, ``10`` 64QAM
   * - 1, ``15:0``
     - scale
     - LLR scale, unsigned, used by the demapper

.. list-table:: Table rules, checked at commit
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - A valid entry must have
   * - 1
     - user 23 or below
   * - 2
     - a size of the form 2^a·3^b·5^c up to 100 (34 values); a size of 0 breaks this rule
       and holds no resource block for rule 5
   * - 3
     - first RB plus size of 100 or below
   * - 4
     - a modulation other than ``11``
   * - 5
     - no resource block in common with another valid entry of the same layer
   * - 6
     - no other valid entry of the same layer with the same user
   * - 7
     - the same modulation as every other valid entry with the same user

Table commit
~~~~~~~~~~~~

The host writes the shadow table, then writes COMMIT. STATUS bit 0 (commit pending)
sets at once. The rules are checked within 10 us. If a rule fails, pending clears, STATUS
bit 1 and EVENTS bit 3 set, REFUSE_REASON shows the entry and rule, and the active table
stays. Otherwise the table becomes active when the next slot starts, which is when a
symbol is opened whose slot number differs from that of the last symbol opened (or the
first symbol after a core reset). Pending then clears, EVENTS bit 4 sets and STATUS bit 1
clears. Symbols opened before that keep the table they were opened with.

The active table is empty after configuration until the first commit takes effect, and
it is kept through ``reset_n`` and every soft reset.

Link test and status
--------------------

Both links have a PRBS test mode for bringing them up on a new board, and the input link
reports what its alignment found on every lane. In normal operation none of this changes
a word on either link. The far ends (equalizer and decoder) implement the same pattern
and checker, so each link can be tested from either end.

Test pattern
~~~~~~~~~~~~

The pattern is PRBS-15 of ITU-T Recommendation O.150 (section 5.3): the sequence
``c(i) = c(i-14) XOR c(i-15)`` of the polynomial x^15 + x^14 + 1, sent inverted, so that
the bits on the wire are ``b(i) = NOT c(i)`` and obey

``b(i) = NOT (b(i-14) XOR b(i-15))``.

PRBS-15 is chosen over PRBS-7 because its period of 32,767 bits is exactly 4,681 words of
7 bits (PRBS-7's 127 bits are not a whole number of words). Every lane therefore repeats
the same chunks every 4,681 words, and the phase of a lane's pattern can name the lane
that sent it. Its runs of up to 15 equal bits also load the eye more than PRBS-7's runs of
7, which is what a margin test wants.

One period of ``b`` is indexed ``b(0)`` to ``b(32766)``, with ``b(32752)`` to
``b(32766)`` the period's only run of 15 zeros (the marker), so ``b(0)`` is one. Period
word ``p`` (0 to 4,680) is ``b(7p)`` to ``b(7p+6)``, ``b(7p)`` first on the wire. The
marker ends with the last bit of period word 4,680.

Lane ``m`` (0 to 11) of a transmitter in PRBS send mode sends period word
``(k + 128·m) mod 4681`` in its ``k``-th word, where ``k`` counts from zero at the first
PRBS word after the mode begins, so in word ``k`` lane ``m`` carries
``w[7m+6:7m] = b(7q), ..., b(7q+6)`` with ``q = (k + 128·m) mod 4681``. Lane ``m``'s
marker therefore ends 128 words before lane ``m-1``'s. The forwarded clock lane is
unchanged.

Output link: PRBS send mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

TX_TEST bit 0 switches the output link between normal words and the pattern.

* Entry. The transmitter finishes the frame it is sending, if any, and starts the pattern
  in place of the next word, within 1 us of the register write (or of the end of that
  frame). A frame is never cut by the mode. The rest of the symbol being sent (even when the
  frame in progress was its last), and every
  symbol that reaches the transmitter while the mode is on, is discarded without a
  further word sent and counted once in TX_SYMBOLS_DISCARDED. Blocks of that symbol sent
  before the entry are complete frames with good CRCs. While the mode is on, a symbol
  whose input is still arriving is held in the core and reaches the transmitter when its
  input ends.
* Exit. The transmitter sends IDLE words from the next word and owes 6,144 of them before
  its next frame, as after its own reset, so that the far end can realign or, without
  kept eyes, scan. A symbol being discarded at the exit stays discarded to its end. Later
  symbols that cannot leave within 40 us are dropped by the late rule and counted in
  SYMBOLS_LATE, so each symbol is counted in one counter at most. Traffic is back on the
  link 6,144 words (76.8 us) after the exit, well inside one slot.

Input link: PRBS check mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

RX_TEST bit 0 switches the input link between framing and checking the pattern.

* Entry. The receiver stops framing within 5 rx clocks of the settings' arrival, which
  is within 1 us of the write's last ``spi_sck`` edge. A frame in progress is discarded, as one cut
  by a loss of alignment but without a count in RX_LINK_LOSSES or RX_FORMAT_ERRORS and
  without setting EVENTS bit 0, and the core closes the open symbol, dropping every allocation not yet received (counted in
  SYMBOLS_DROPPED, users flagged lost in the output). STATUS bit 3 clears. Every lane's
  DELAYF then moves to its centre plus its tap offset (below), and every lane's checker
  starts to look for the pattern with its error count and lock-lost flag cleared. An eye
  scan in progress is abandoned. A lane whose eye has not been scanned since the power
  reset uses centre 64.
* Exit. Every lane moves back to its centre and the receiver realigns as after an rx
  reset: with kept eyes it needs one run of 160 IDLE words and then resumes at the first
  frame of layer 0 of a symbol; without kept eyes (no scan since the power reset) it scans
  first, which needs IDLE words for the 2,836 clocks (35.5 us) of the scan. A far end
  leaving PRBS send mode sends 6,144 IDLE words, which hold two scans, so traffic is
  carried again within one slot of the far end's exit, whichever end leaves first.

Each lane has its own checker, which works on the bits as received and needs no word
boundary. It acquires lock when 9 consecutive words (63 bits) all obey the recurrence from the 15
bits before each and are not all ones (a lane stuck at one obeys it trivially); random
bits pass this about once in 2^63. Lock is counted in whole words of the received
chunks, so a clean run that starts inside a word locks after 63 to 69 bits. From then on it predicts every bit from its own copy
of the last 15 bits and counts each bit that differs as one error. It loses lock when 32
or more errors fall in one block of 64 words (7 % of the bits), blocks being counted from
the word in which lock was acquired, and then looks for the pattern again. A lane that
receives the pattern inverted, where 9 consecutive words all break the recurrence and are
not all zeros (a lane stuck at zero breaks it trivially), shows the inverted flag instead
of lock. The flag clears when the lane locks or the mode ends. Lock is gained and lost
only while the lane's tap offset is zero and no move is running, so a sweep away from the
centre counts every error at the phase that was locked at the centre. A lane that is not
locked counts nothing, so a host must wait at zero offset until every lane it measures
shows lock (RX_LANE_STATUS bit 24) before it sweeps, and an error count is meaningful
only with that bit set. The error count of each lane is 32 bits and saturates at
``2^32 - 1``. It is cleared with the lock-lost flag when the mode begins, when a move is
owed, at the end of every move and by the rx reset, so it reads zero whenever RX_LINK_STATUS
bit 17 is set.

The receiver names the transmitting lane of each locked lane from the pattern's phase. In
check mode it runs a word count modulo 4,681, and records for every lane the count at
which the lane's marker ends. Once per 4,681 words, for the lanes that stayed locked and
saw their marker (the recorded lanes), it forms ``e(r) = (count(r) + 128·r) mod 4681``
for lane ``r``. Lanes connected in place all give one value ``E``, to within 3 words of
lane skew and bit offset. Two values agree when they differ by 3 or less, modulo 4,681.
For every recorded lane the receiver counts the recorded lanes whose value agrees with
its own; ``E`` is the value of the lane with the highest count, the lowest-numbered one
on a tie. The names are valid only when at least 7 lanes agree with ``E``. Lane ``r`` is
then named as carrying lane ``r - j``, where ``d = e(r) - E`` taken between -2,340 and
2,340 lies within 3 of ``128·j``; a lane whose ``d`` fits no ``j`` with ``r - j`` from 0
to 11 has no valid name. A lane named other than its own number is swapped. A lane stuck
at one level, or without a signal, never locks, fails the eye scan, and has no valid name.

Names are relative to the phase that most lanes agree on. A connector that moves every
lane by the same number of positions therefore reads as in place; it shows in normal
operation as bad frames on every lane.

Tap sweep
~~~~~~~~~

RX_TAP_OFFSET_0 to RX_TAP_OFFSET_2 hold a signed offset in taps for every lane. In PRBS
check mode each lane's DELAYF sits at its centre plus its offset, limited to 0 to 127. A
write to any of these registers, or to RX_TEST, while the mode is on moves every lane to
its new setting: the DELAYF returns to its base setting and steps up to the target, one
tap every other rx clock, and waits 10 clocks for the lanes to settle (272 clocks,
3.4 us, from the settings' arrival). A write during a move is applied
by one further move when the running one ends, so a move ends within 8 us of the last
write. Every write to RX_TEST or an offset register increments an 8-bit settings number,
which RX_TEST bits 15:8 read back; RX_LINK_STATUS bits 31:24 give the number of the last
settings that the receiver has finished applying. A host measures each lane's eye by
stepping the offset, waiting until a snapshot shows its settings number with bit 17
clear, and reading the lane's errors after a fixed dwell. Outside the mode a write of the
offsets, or of RX_TEST with bit 0 clear, only stores them and moves nothing, and leaving
the mode puts every lane back at its centre.

Lane polarity
~~~~~~~~~~~~~

RX_POLARITY and TX_POLARITY invert the chosen data lanes of each link, for a board that
swaps the two wires of a pair. A set bit inverts every bit of that lane, in the PRBS
modes as in normal operation. The forwarded clock lane is never inverted, and
neither are the IDLE 0 words that a transmitter shows while it is in reset. A polarity
register can be written only while its domain's soft reset bit in CONTROL is set (bit 0
for RX_POLARITY, bit 2 for TX_POLARITY); a write at any other time is ignored and sets
EVENTS bit 8. The domain takes the value when it leaves reset, so a change never meets
an aligned link or a frame on the wire. The registers are cleared by ``reset_n`` and the
core PLL's lock only, not by the ctrl soft reset, so a later rx or tx reset (a loss of
the forwarded clock, say) keeps the polarity in use.

CRC error injection
~~~~~~~~~~~~~~~~~~~

Writing 1 to bit 0 of TX_CRC_INJECT makes the transmitter send the CRC word of exactly one
frame with its CRC-32 field inverted (all 32 bits). The request reaches the transmitter
within 1 us of the write's last ``spi_sck`` edge, and the frame taken is the first whose
HDR word is sent after that. TX_CRCS_CORRUPTED counts each frame so sent. A request that
reaches the transmitter while an earlier one waits for its HDR is merged with it; once
that HDR is sent, a new request takes a later frame. A request waits while PRBS send mode
is on. A request written while STATUS bit 6 (tx in reset, as ctrl sees it) is set is
ignored, and a tx reset cancels a request that has not taken its HDR.

Forwarded clock frequency
~~~~~~~~~~~~~~~~~~~~~~~~~

RX_CLOCK_COUNT gives the number of rx_clk cycles in the last window of 2,500,000
``ctrl_clk`` cycles (50 ms of the reference), counted in steps of 4 cycles. At the nominal
80 MHz the count is 4,000,000, and the input link's frequency offset against the
reference is ``(count - 4,000,000) / 4`` ppm. The resolution is 1 ppm, and one reading
may be off by one step. A new reading replaces the last at the end of every window;
windows run back to back from the ctrl reset, whether or not rx is in reset.

Link test registers
~~~~~~~~~~~~~~~~~~~

Registers marked S are copied from the rx or tx domain by SNAPSHOT together with the
counters, and read as of the last snapshot.

.. list-table:: Link test and status registers
   :header-rows: 1
   :widths: 12 24 8 56

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0040``
     - RX_TEST
     - RW
     - Bit 0 PRBS check mode on the input link. Bits 15:8 (read only) the settings
       number, incremented by every write of RX_TEST or an offset register
   * - ``0x0041``
     - RX_POLARITY
     - RW
     - Bits 11:0, lane ``n`` inverted when bit ``n`` is set. Written only while CONTROL
       bit 0 is set
   * - ``0x0042``
     - RX_LINK_STATUS
     - RO, S
     - Bits 15:0 eye scans completed since the power reset (wrapping), bit 16 PRBS
       check mode on in rx, bit 17 a move is running or waiting, bit 18 lane names valid,
       bits 31:24 the settings number last applied (zero after the rx reset until the
       first settings arrive)
   * - ``0x0043``
     - RX_CLOCK_COUNT
     - RO
     - Bits 23:0 rx_clk cycles in the last window, bit 30 the forwarded clock was absent
       at some time in that window, bit 31 a window has completed since the ctrl reset
   * - ``0x0044`` to ``0x0046``
     - RX_TAP_OFFSET_0 to _2
     - RW
     - Bits ``8j+7:8j`` of RX_TAP_OFFSET_i hold the offset of lane ``4i+j``, two's
       complement, -128 to 127 taps
   * - ``0x0048``
     - TX_TEST
     - RW
     - Bit 0 PRBS send mode on the output link
   * - ``0x0049``
     - TX_POLARITY
     - RW
     - Bits 11:0, lane ``n`` inverted when bit ``n`` is set. Written only while CONTROL
       bit 2 is set
   * - ``0x004A``
     - TX_CRC_INJECT
     - WO
     - Writing 1 to bit 0 corrupts the CRC-32 of one following frame
   * - ``0x004C``
     - TX_CRCS_CORRUPTED
     - RO, S
     - Counter, see the counter table
   * - ``0x004D``
     - TX_SYMBOLS_DISCARDED
     - RO, S
     - Counter, see the counter table
   * - ``0x0050`` to ``0x005B``
     - RX_LANE_STATUS_n
     - RO, S
     - Lane ``n`` (address ``0x0050 + n``), in the lane status table
   * - ``0x0060`` to ``0x006B``
     - RX_PRBS_ERRORS_n
     - RO, S
     - Bit errors of lane ``n`` (address ``0x0060 + n``), 32 bits, saturating

.. list-table:: RX_LANE_STATUS_n
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - ``6:0``
     - Centre tap chosen by the last completed eye scan (64 before the first)
   * - ``15:8``
     - Width of the widest clean window of that scan, in taps (0 to 128)
   * - ``16``
     - The lane failed that scan (window below 16 taps)
   * - ``17``
     - Deskew: the lane's words are delayed by one word
   * - ``20:18``
     - Word boundary: ALIGNWD slips applied since the rx reset, modulo 7
   * - ``21``
     - The lane has found its word boundary in the current alignment
   * - ``24``
     - PRBS checker locked
   * - ``25``
     - Lock lost since the error count was last cleared
   * - ``26``
     - Inverted pattern seen
   * - ``27``
     - Name valid
   * - ``31:28``
     - Name: the transmitting lane whose pattern this lane receives

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Shadow table write while commit pending
     - Ignored; EVENTS bit 5 sets
   * - COMMIT while commit pending
     - Ignored; EVENTS bit 5 sets
   * - Table read while commit pending
     - Returns the shadow contents, which are stable
   * - Event and RW1C clear of the same bit in one clock
     - The event wins and the bit stays set
   * - Counter update and SNAPSHOT
     - Each domain copies all its counters in one clock of its own; the domains copy
       within 1 us of each other, in free order
   * - LATENCY_CLEAR and a new measurement
     - The order is free; LATENCY_MAX holds either the new value or zero afterwards
   * - Soft reset bit written while that domain is already in reset from another source
     - The reset lasts until every source has released it
   * - RX_TEST written while a frame is being received
     - Entry: the frame is discarded and the open symbol closed with drops. Exit: the
       receiver realigns before it takes any frame, so no partial frame is taken
   * - RX_TEST with bit 0 clear, or an offset register, written outside check mode
     - Stored only; the alignment and the DELAYF settings are not touched
   * - TX_TEST written while a frame is being sent
     - Entry waits for the frame's CRC word; exit takes effect at the next word, since
       no frame is sent in the mode
   * - RX_TAP_OFFSET or RX_TEST write while a move is running
     - The running move ends, and one more move then takes every lane to the settings of
       the last write
   * - RX_TAP_OFFSET or RX_TEST write while the rx domain is in reset
     - Held in ctrl and sent when rx has left reset; the mode and offsets then take
       effect as if written at that time
   * - Polarity write while its domain is not held by its soft reset bit
     - Ignored; EVENTS bit 8 sets
   * - TX_CRC_INJECT while a request is waiting
     - Merged: one frame is corrupted and counted
   * - TX_CRC_INJECT while tx is in reset, or a tx reset while a request waits
     - The request is dropped and nothing is corrupted
   * - TX_CRC_INJECT while PRBS send mode is on
     - The request waits for the first frame after the mode ends
   * - SNAPSHOT during a move
     - The lane registers show the values of that clock, with RX_LINK_STATUS bit 17 set;
       error counts read zero, since they are cleared at the start of the move

Resets
------

Each of the four clock domains (rx, core, tx, ctrl) has its own reset, from ``reset_n``,
the soft reset bits in CONTROL, and for rx the loss of the forwarded clock. What a reset
of one domain alone does to traffic in flight, and when each port accepts transfers
again, is given in the specification (resets).

The link test state follows the same domains. An rx reset clears the PRBS checkers, their
error counts and lane names, and returns the receiver to normal mode with zero offsets
until ctrl sends RX_TEST and the offsets again, within 1 us of the release; a receiver
still in check mode then moves its lanes as at entry. A tx reset restarts the pattern at
``k = 0`` within 4 words of the release if TX_TEST bit 0 is still set, and otherwise
restarts normal operation with its 6,144 IDLE words. A core reset does not touch either
mode. A ctrl reset clears RX_TEST, TX_TEST and the offsets, and the settings are sent
to rx again, so both links leave the PRBS modes as described above. The polarity
registers keep their values through a ctrl soft reset.

After the ctrl soft reset (CONTROL bit 3), the SPI port serves every transaction whose
``spi_cs_n`` falls at least 400 ns (20 ``ctrl_clk`` periods) after the last falling
``spi_sck`` edge of the CONTROL write. Every register then reads its reset value except
the shadow table, the polarity registers and the registers that SNAPSHOT copies, which
keep their contents. A transaction that starts earlier may be ignored whole: its writes
are lost and its reads return zeros.
