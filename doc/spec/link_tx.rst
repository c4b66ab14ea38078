The framer (``rtl/link_tx/link_tx.v``) runs in tx_clk. It takes the readout's entries
from the read side of the transmit FIFO and gives ``lvds_tx_phy`` one 84-bit link word
per clock from a register. Outside frames it sends IDLE words, and inside a frame it
sends HDR, DATA and CRC words, with FILL whenever the FIFO has nothing ready. It drops a
symbol that can no longer leave within the latency limit, measures each symbol's latency
and keeps the tx counters of the register map.

.. list-table:: link_tx ports, all in tx_clk
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - tx_clk and the tx reset (asserted asynchronously, released on a clock edge). The
       framer runs on its own copy of the reset, released one clock later.
   * - ``fifo_valid``
     - in
     - 1
     - The transmit FIFO shows an entry (first word falls through)
   * - ``fifo_data``
     - in
     - 84
     - The entry: kind in ``[83:80]``, body in ``[79:0]``
   * - ``fifo_ready``
     - out
     - 1
     - The entry is taken in this clock
   * - ``tx_word``
     - out
     - 84
     - Link word for the PHY, lane ``n`` in ``[7n+6:7n]``
   * - ``start_hold``
     - out
     - 1
     - Register, high in reset, in PRBS send mode and while more than ``HOLD_LIMIT``
       (640) IDLE words are owed. The core holds back the output of a symbol still being
       received while it is high (core section, readout).
   * - ``polarity``
     - in
     - 12
     - TX_POLARITY, lane ``n`` inverted when bit ``n`` is set, constant while the tx
       reset is released
   * - ``prbs_send``
     - in
     - 1
     - TX_TEST bit 0, a synchronized level
   * - ``crc_inject``
     - in
     - 1
     - One-clock pulse per TX_CRC_INJECT request
   * - ``time_count``, ``time_valid``
     - in
     - 32, 1
     - Source side of the time count crossing (``cdc_gray_count``), 12.5 ns per count
   * - ``latency_valid``
     - out
     - 1
     - One-clock pulse with a new ``latency``
   * - ``latency``
     - out
     - 32
     - Latency of the symbol just ended, in 12.5 ns units
   * - ``symbols_out``
     - out
     - 32
     - SYMBOL_END entries taken (SYMBOLS_OUT)
   * - ``blocks_out``
     - out
     - 32
     - CRC words sent (BLOCKS_OUT)
   * - ``blocks_lost``
     - out
     - 32
     - CRC words sent for frames whose HEAD had the lost bit (BLOCKS_LOST)
   * - ``entry_errors``
     - out
     - 32
     - FIFO entries that a correct readout never writes (see below)
   * - ``symbols_late``
     - out
     - 32
     - Symbols dropped by the late rule (SYMBOLS_LATE)
   * - ``crcs_corrupted``
     - out
     - 32
     - CRC words sent with the CRC-32 inverted (TX_CRCS_CORRUPTED)
   * - ``symbols_discarded``
     - out
     - 32
     - Symbols discarded by PRBS send mode (TX_SYMBOLS_DISCARDED)

The counters wrap at 32 bits and are cleared by the tx reset. The parameter
``LATE_LIMIT`` (880) exists for the unit test, which must fail with any other value.
``start_hold`` is formed from the registers of the clock before: the mode, its entry in
that clock, or more than 640 owed words. The mode's last clock keeps it high, so it stays
high from the mode into the run that follows.

Words and timing
^^^^^^^^^^^^^^^^

An entry taken in clock ``t`` is on ``tx_word`` in clock ``t+1``. ``fifo_ready`` is
decoded from ``fifo_valid``, the kind bits ``fifo_data[83:80]`` and the framer state, in
the same clock. It is never high in reset or in the first clock after it.

.. list-table:: What each entry becomes
   :header-rows: 1
   :widths: 16 28 56

   * - Entry
     - Inside a frame
     - Outside a frame
   * - HEAD
     - Cuts the frame (see errors)
     - HDR word: ``0001``, the body's bits ``[79:16]`` and the CRC-16 of the word's bits
       ``[83:16]``. The entry waits while IDLE words are still owed.
   * - DATA
     - DATA word with the body unchanged
     - Dropped
   * - END
     - CRC word: ``0100``, the CRC-32 in ``[79:48]``, zero below. The frame ends.
     - Dropped
   * - SYMBOL_END
     - Taken, FILL sent in that clock. 160 IDLE words are owed after the frame.
     - Taken, IDLE sent in that clock, the first of 160 owed IDLE words
   * - SYMBOL_START
     - Counted as an error and discarded (see errors)
     - Taken, also while IDLE words are owed, and judged by the late rule. It sends
       nothing, so the IDLE word of that clock goes out as usual.
   * - none
     - FILL word
     - IDLE word

Every entry other than a waiting HEAD is taken in the clock in which it appears, so FILL
goes out only when the FIFO was empty in the clock before or the entry taken then was a
SYMBOL_END or a SYMBOL_START. A CRC word follows the last DATA word with no gap. After a CRC word exactly one IDLE word is owed, so a HEAD that is
already waiting gives its HDR two clocks after the CRC word. A frame therefore costs
three words besides its DATA words.

A HEAD waits while IDLE words are owed. The IDLE runs that the interface requires of a
transmitter are kept this way:

.. list-table:: IDLE words owed
   :header-rows: 1
   :widths: 30 70

   * - After
     - IDLE words before the next HDR
   * - Release of the tx reset
     - 6,144, after the IDLE 0 words shown during the reset and in the clock after it
   * - CRC word
     - 1
   * - SYMBOL_END taken outside a frame
     - 160, counting the IDLE word sent in the clock it is taken
   * - SYMBOL_END taken inside a frame
     - 160 after the frame's CRC word, or 160 from the IDLE word that cuts the frame
   * - End of PRBS send mode
     - 6,144, counting the IDLE word sent in the clock in which the mode ends

A SYMBOL_END never shortens an owed run, and the IDLE words owed at any time are at most
6,144. The 160 words after each SYMBOL_END give the far end's receiver one run per symbol
in which it can realign after a reset of its own. At 64QAM they take 160 of the 545 words
that the output link has to spare in each symbol period. When the next symbol's first
block is already waiting, its HDR leaves 2 us later than it would without the run.

IDLE words carry the pattern ``P(k)`` of the current index on all 12 lanes, and the
index advances after each IDLE word. The frame CRC-32 covers the HDR word as sent, with
its CRC-16, and each DATA word. It is kept in a register that runs one word behind
``tx_word``, and the CRC word takes the register combined with the last word sent. Both
checks use ``crc_par`` from the link receiver.

Late rule
^^^^^^^^^

The last LLR of a symbol must leave within 40 us (3,200 tx clocks) of the symbol's last
input sample (``T0``), and a symbol that cannot is dropped, never sent late. The framer
decides in the clock in which it takes the symbol's SYMBOL_START. The symbol's first HDR
can then leave no earlier than after the IDLE words still owed, and a full 64QAM symbol
needs 2,312 words from its first HDR on. The symbol is dropped when

.. math::

   \mathit{stale} \lor \left(\mathit{valid} \land
   \left((\mathit{time\_count} + \mathit{owed} - \mathit{stamp}) \bmod 2^{32}\right)
   > \mathit{LATE\_LIMIT}\right)

where ``owed`` is the number of IDLE words owed in that clock and ``stamp``, ``valid`` and
``stale`` are the fields of the entry. ``LATE_LIMIT`` is 3,200 - 2,312 - 8 = 880 tx
clocks. The margin of 8 words covers the steps that the count does not see:

.. list-table:: Margin of the late rule
   :header-rows: 1
   :widths: 76 24

   * - Step
     - tx clocks
   * - HEAD taken to HDR on ``tx_word``
     - 1
   * - ``tx_word`` to the last bit of a word at the pins: the PHY register, ODDR71B (one
       SCLK and half an ECLK period) and the word itself
     - 3
   * - The stamp is taken after ``T0``: the receive gearing, lane and framer registers
       put the stamp register about 6 rx clocks after the word's last bit is in, and the
       time count crossing shows the count 3 clocks late; one more covers a late
       synchronizer flop and the offset between the two link clocks over 40 us
     - 4
   * - Total
     - 8

Dropping means that every entry up to and including the symbol's SYMBOL_END is taken in
the clock in which it appears and discarded. Nothing of the symbol is sent, it owes no
IDLE words, no entry error is counted for it and SYMBOLS_OUT does not count it.
SYMBOLS_LATE counts it two clocks after its SYMBOL_START is taken, a clock later than the
decision, which keeps the arithmetic of the rule off the counter's enable. A count entry
(SYMBOL_START with ``[34]`` set, internal interfaces) is stale, so it is dropped with the
SYMBOL_END behind it and adds its count ``[31:0]`` instead of one. Taken in PRBS send mode,
it adds its count to TX_SYMBOLS_DISCARDED instead. The output link
keeps sending IDLE words, so an IDLE run that was owed before the symbol goes on. A
SYMBOL_START taken while a symbol is dropped ends that drop and is judged for its own
symbol, and a core reset (``flush``) ends it too. A symbol that is not dropped goes out
as usual.

A stamp is judged only while it can be compared with the count. The count restarts from
zero when either side of its crossing is reset, and a SYMBOL_START that waits in the
transmit FIFO at that moment carries a stamp from before the restart. The framer
therefore keeps a flag that its own reset and every clock with ``time_valid`` low set, and
that bit 16 of the count clears (65,536 clocks, 0.82 ms, after the restart). While the
flag is set, a stamp above ``time_count`` is not judged, and the symbol goes out. An
entry waits in the FIFO for at most about 28,000 clocks (512 entries, of which at most
171 HEADs can each wait 160 clocks for an IDLE run), so every stamp from before a
restart meets the flag. A stamp from an earlier restart that lies below the new count,
which needs two restarts within about 0.8 ms, is judged as if it were new.

The rule assumes that the symbol leaves at the full link rate once its first HDR is out.
FILL words inside its frames, which the readout causes when it falls behind the link,
delay it further and are not covered. A symbol smaller than a full 64QAM symbol is judged
as if it were full, so it may be dropped although it could still have made it.

After a tx reset the framer owes 6,144 IDLE words (76.8 us). The figure comes from the
receiver at the far end, which is of this design. After a loss of alignment it falls back
to an eye scan, and an unbroken run of about 5,540 IDLE words always lets that scan end:
the rest of a pass that began on frames (at most about 2,580 clocks) and a whole pass
with the alignment (about 2,965 clocks), as the link receiver's fallback section
derives. The 6,144 words leave 604 words (7.5 us) of margin, about 11 %.

The rule judges a symbol exactly only if its stamp is known when its SYMBOL_START is
taken. While ``start_hold`` is high the core holds back the SYMBOL_START of a symbol
still being received, so during a run of more than 640 words every SYMBOL_START that
reaches the framer either carries a valid stamp and is judged with the words then owed,
or is stale, or belongs to a lost symbol or one closed with drops, which carry no stamp.
A symbol whose last input sample came before or shortly after a tx reset is stale (core
section, readout). The core passes it over without entries and sends only its count, so it
takes neither readout nor output link time.

A symbol dropped by the rule itself still passes through the readout and the transmit
FIFO, at the rate at which it would have been sent, and owes no IDLE run. It leaves the
framer no later than its last word would have left, which the latency budget puts before
the next symbol's first output pair, so it does not delay the symbols behind it. This
needs its SYMBOL_START to be taken at about the time its output would have started. The
symbols ahead of a dropped symbol were passed over as stale or dropped themselves: one
sent ahead of it ended within 40 us of a ``T0`` at least 31.5 us earlier, so that the
first HDR of the symbol could leave 10.5 us after its own ``T0`` at the latest, within the
limit. The framer therefore takes the SYMBOL_START once the window has closed and the
symbol ahead has been discarded, both within the latency budget's timeline.

Latency measurement
^^^^^^^^^^^^^^^^^^^

The send time of a DATA word is the value of ``time_count`` in the clock in which the
word is on ``tx_word``. When a SYMBOL_END entry with its valid bit (``[32]``) set is
taken, the framer pulses ``latency_valid`` in the next clock with

.. math::

   \mathit{latency} = (\text{send time of the last DATA word} - \mathit{stamp}) \ \mathrm{mod}\ 2^{32}

where ``stamp`` is ``[31:0]`` of the entry. No pulse is given when the difference has
bit 31 set, which happens when a symbol's last block left before its last input sample
(a symbol whose later layers hold none of its users), when no DATA word has gone
out since the previous SYMBOL_END or the last reset, or when ``time_valid`` has been low
at any clock since the last DATA word went out. The count restarts from zero when either
side of the crossing is reset, so a send time from before the restart cannot be compared
with a stamp.

A stamp taken before a restart gives a wrong measurement if the symbol's last DATA word
leaves after the restart. The core must clear the valid bit of the stamps it holds when
either side of the crossing is reset. A SYMBOL_END already written into the transmit
FIFO keeps its valid bit, so this case is not covered.

Errors
^^^^^^

These entries are never written by a correct readout. Each counts once in
``entry_errors`` and raises an ``$error`` in simulation:

- a kind other than 1 to 5, which is dropped;
- DATA or END outside a frame, which is dropped;
- SYMBOL_START inside a frame, which is dropped without a judgement, so its symbol goes
  out;
- HEAD inside a frame. The frame is cut with an IDLE word in place of its CRC word, so
  the far end discards it, and the HEAD then starts its own frame in the next clock.

Entries of a symbol that is being dropped are never counted, whatever their kind.

Link test
^^^^^^^^^

The framer sends the PRBS pattern of the interface document (link test and status) while
``prbs_send`` is high, inverts the lanes chosen by ``polarity`` in every word, and
inverts the CRC-32 of one frame per injection request.

PRBS send mode begins in the first clock in which ``prbs_send`` is high and the framer is
outside a frame, so a frame being sent ends with its CRC word and the pattern follows in
the next word. No entry is taken in that clock. The mode ends in the first clock in which
``prbs_send`` is low, and the word of the next clock is IDLE.

.. list-table:: Mode changes, in clock ``t``
   :header-rows: 1
   :widths: 56 44

   * - Condition in clock ``t``
     - ``tx_word`` in clock ``t+1``
   * - ``prbs_send`` high, outside the mode and outside a frame
     - PRBS word 0
   * - ``prbs_send`` high in the mode
     - The next PRBS word
   * - ``prbs_send`` low in the mode
     - IDLE, the first of 6,144 owed

Each lane has a 15-bit generator that steps seven bits per clock by the recurrence of the
pattern, and the word is formed from its state. Outside the mode every generator holds
its seed, the state that precedes period word ``128·m`` for lane ``m``, so every mode
begins with word 0. The seeds are in
``link_tx_prbs_seeds.vh``, which ``rtl/link_tx/gen_prbs_seeds.py`` writes from the
reference model (``model/meagre_model/prbs.py``). The script also steps each seed through
one period and a word and compares every chunk with the model, and its ``--check`` option
fails when the committed file differs from what it would write.

In the mode, and in the clock in which it ends, every entry is taken in the clock in
which it appears and discarded, without an entry error or a late judgement. Each
SYMBOL_START taken then counts in ``symbols_discarded`` one clock later. A symbol whose
SYMBOL_START was taken before the entry and whose SYMBOL_END was not counts one clock
after the entry, unless the late rule is dropping it, so a symbol is counted in one
counter at most. After the exit a symbol still open is dropped up to its SYMBOL_END as by
the late rule, without a further count. The IDLE rotation stops during the mode and
resumes with the next index.

After the exit the framer owes 6,144 IDLE words, so a HEAD that is waiting is taken
6,144 clocks after the clock in which the mode ends. The late rule then judges every
SYMBOL_START with these owed words, as after a reset. ``start_hold`` is high through the
mode and the run, so a symbol whose input ends in the mode is discarded, and one whose
input ends later is judged with a valid stamp.

``tx_word`` takes the word with the chosen lanes inverted, so it stays a register output
and the pattern is inverted as well. The IDLE 0 that ``tx_word`` holds in reset is not
inverted. The frame CRC-32 covers the words as they were before the inversion. Its
register is fed from ``tx_word``, and because the CRC is linear the term of the inverted
lanes alone (``crc_par`` with a zero start value over the lane mask) is added back at
every step from a register. The latency measurement takes a register set by each DATA
word sent, not the type bits of ``tx_word``, which an inverted lane 11 or the pattern
would upset.

A ``crc_inject`` pulse sets a waiting flag from the next clock. The first HEAD taken in a
later clock takes the flag, and the CRC word of its frame has the CRC-32 field
(``[79:48]``) inverted. ``crcs_corrupted`` counts in the clock in which that CRC word is
on ``tx_word``. Pulses while the flag waits are merged, and a pulse in the clock in which
a HEAD is taken waits for the next frame. No HEAD is taken in the mode, so a request
waits for the first frame after it. The framer's reset copy clears the flag, so a pulse
during the tx reset or in the clock after it is lost and a waiting request is cancelled.
A frame that is cut before its CRC word loses the request that it took.

Reset
^^^^^

The framer runs on a local copy of the tx reset, a register that the reset sets
asynchronously and that falls one clock after the reset. While the copy is set,
``tx_word`` holds IDLE with index 0 and ``fifo_ready`` is low, so the link shows IDLE 0
for one clock more than the reset lasts. A frame in progress is cut without its CRC
word, and the far end discards it. From the first clock after the copy falls, which is the
second clock after the tx reset ends, the framer takes entries, sends 6,144 more IDLE
words (76.8 us) starting at index 1, and then the first HDR. An entry offered in the first
clock after the tx reset is therefore taken in the second, or, if it is a HEAD, when the
IDLE run is over. The counters and ``latency_valid`` are cleared. Only the control state,
the output word, the valid flags and the counters are reset. The CRC register, the
latency value and the last send time are not, because each is loaded before it is used.

The tx reset also ends PRBS send mode and clears the injection flag. If ``prbs_send``
is still high, the mode begins again in the first clock after the copy falls, and PRBS
word 0 is on ``tx_word`` in the third clock after the tx reset ends. The generators and
the CRC register's polarity term are not reset, because they load their values in every
clock in which they are not used.

The transmit FIFO (``cdc_async_fifo``) empties on both sides when either side is reset
and transfers nothing until both sides are out of reset, so entries queued before the
reset are lost. The readout may still write the rest of the frame that was cut. Until
the first HEAD after a reset the framer drops DATA and END entries without counting
them as errors.

Unit test
^^^^^^^^^

``sim/unit/run_link_tx.sh`` runs ``tb_link_tx`` in Icarus and Verilator on three traffic
streams, one stream of bad entries, one stream for the late rule, one for PRBS send mode
and one for CRC injection, and ``check_trace.py`` checks the traced words, counters and latencies against the entries.
For the IDLE runs it checks that the first HDR after every reset follows at least 6,144
IDLE words, that the HDR after every SYMBOL_END follows at least 160 consecutive IDLE
words sent after it, and that every HEAD is taken in the first clock that its owed IDLE
words allow. The streams include a SYMBOL_END inside a frame that a HEAD then cuts. They
also carry count entries. The traffic streams have one in the start-up run after each later
tx reset, and the bad-entry stream has one inside a frame, which counts as an entry error
and adds nothing.

The trace also carries ``start_hold``. The checker expects it high in every clock of a
reset and in the first clock after it. In every later clock it expects it high exactly
when, in the clock before, the mode was on or began, or more than 640 IDLE words were owed.
It counts the owed words of the long runs itself: 6,144 at the framer's first clock after a
reset and in the clock after the mode ends, less one for every IDLE word then seen on the
wire. The runs of 160 words never reach 640 and need no count. Every stream must show the
fall at 640 owed words, and the PRBS stream must show the mode entries and exits.

.. list-table:: ``start_hold`` events of the streams
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Stream
     - Resets
     - Mode entries
     - Mode exits
     - Falls at 640 owed words
   * - Traffic (each of three seeds)
     - 4
     - 0
     - 0
     - 4
   * - Bad entries
     - 2
     - 0
     - 0
     - 2
   * - Late rule
     - 3
     - 0
     - 0
     - 3
   * - PRBS
     - 2
     - 7
     - 6
     - 7
   * - CRC
     - 2
     - 1
     - 1
     - 3

The resets include the initial one. In the PRBS stream one entry comes at the release of a
tx reset with the mode held, and that reset cuts one mode short, so the run after that
reset ends in the mode and has no fall of its own.

The checker judges every SYMBOL_START by the late rule from the trace alone: the time
count of the clock in which it was taken, the IDLE words owed then as the checker's own
model of the framer gives them, and the flag of the count restart. It then expects the
symbol either on the wire or absent, with every entry of a dropped symbol taken in the
clock in which it appears, and SYMBOLS_LATE higher two clocks later by one, or by the
count ``[31:0]`` of a count entry. The checker also requires every count entry of a stream
to be stale, without a stamp and followed by its SYMBOL_END. The late stream has these
cases, and the checker fails when one of them is not reached:

.. list-table:: Cases of the late stream
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Expected
   * - Stale symbol whose SYMBOL_START is offered in the first clock after the initial
       reset, and a stale one offered in the first clock after a later tx reset
     - Taken in the second clock, dropped while the start-up IDLE words are owed
   * - Valid stamp, in time when the symbol arrives, but behind the start-up IDLE run
     - Dropped while IDLE words are owed
   * - Age exactly 880 with five IDLE words owed, and exactly 880 with none owed
     - Sent, its first HDR right after the start-up run, which a dropped symbol does not
       lengthen
   * - Age 881 with 60 IDLE words owed
     - Dropped
   * - No stamp
     - Sent
   * - Stale symbol without its SYMBOL_END, followed by a SYMBOL_START in time
     - First dropped, second sent
   * - Stamp from before a restart of the count, and a new stamp 1,000 clocks old
     - First sent without a judgement, second dropped
   * - Count of one with nothing owed and a HEAD right behind it
     - Dropped, the HEAD taken in the first clock in which it is shown
   * - Count of 7 in the IDLE run of a symbol end, with a HEAD waiting
     - The HEAD taken when the run of the symbol end is over
   * - Count of 3 taken in the clock after a stale SYMBOL_START without its end, and a
       late symbol right behind it
     - SYMBOLS_LATE higher by 1, 3 and 1, each two clocks after its SYMBOL_START
   * - Count of 2^32 - 3
     - SYMBOLS_LATE wraps
   * - tx reset with a count of 5 offered in the first clock after the release, and a
       count of 1 in the start-up run
     - Taken in the second clock, dropped and counted

The first clock after every reset is checked in every stream: ``fifo_ready`` stays low,
an entry shown then is taken in the next clock unless it is a HEAD, and the link shows
IDLE 0 in both clocks.

The traffic, bad-entry and late streams keep ``polarity``, ``prbs_send`` and
``crc_inject`` at zero, and their traces are those of the framer without the link test
logic. The PRBS stream inverts lanes 0, 2, 5 and 11 and the CRC stream lanes 0, 1, 5, 7, 8
and 10. The checker reads every word with these lanes inverted back, except the IDLE 0
of the reset. It finds the clocks of entry and exit from ``prbs_send`` and its own
reading of the wire by the rule above, expects PRBS word ``k`` exactly in the clocks of
the mode, compares it with ``prbs.word(k)`` of the model, and expects no entry taken in
the clock of the entry and every entry taken in the clocks of the mode. It keeps its own
waiting flag for the injection requests, decodes every CRC word as good or as the whole
CRC-32 inverted, and expects the inversion exactly on the frames whose HEAD took the
flag. Both new counters, SYMBOLS_LATE and SYMBOLS_OUT are checked in every clock, modulo
2^32. Independently of this model, each stream states the number of symbols discarded, of
symbols dropped late or of frames corrupted that it was written for, and the totals must
match.

.. list-table:: Cases of the PRBS and CRC streams
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Expected
   * - Mode asked for in the middle of a slow frame
     - Pattern from the word after the CRC word, the symbol counted at the entry
   * - Mode on for 5,042 words with four symbols arriving
     - Pattern across the period of 4,681 words, each symbol counted
   * - Exit while a symbol is open, then a symbol with a recent stamp and one without
     - Rest of the open symbol dropped, the next one late, the one without a stamp
       sent right after the 6,144 IDLE words
   * - Entry while the late rule drops a stale symbol
     - Not counted again
   * - tx reset in the mode with ``prbs_send`` held
     - PRBS word 0 in the third clock after the reset
   * - Entry while a HEAD waits for the IDLE run of a symbol end
     - HEAD discarded, the symbol counted at the entry
   * - Mode for one clock, asked for in the clock in which a SYMBOL_START is shown
     - One PRBS word; the SYMBOL_START is held in that clock, discarded and counted in
       the next, and the rest of its symbol dropped
   * - Mode asked for inside a frame and withdrawn before its CRC word
     - No entry
   * - Requests in the initial reset and in the clock after it, and during a later reset
     - Lost
   * - One request between symbols, two merged, one inside a frame
     - One frame corrupted each, the one inside a frame on the next frame
   * - Request followed by a tx reset before a HEAD
     - Cancelled
   * - Request in the mode
     - The first frame after the exit corrupted
   * - Mode asked for in the clock after a count of 9 is taken
     - Counted in SYMBOLS_LATE, not counted at the entry
   * - Counts of 4, 2^32 - 2 and 1 in the mode
     - Added to TX_SYMBOLS_DISCARDED a clock after each is taken, which wraps
   * - Mode for one clock, asked for in the clock in which a count of 6 is shown
     - Taken as the mode ends, 6 discarded, its SYMBOL_END dropped after the exit

The checker's self-test damages a trace in 18 ways on the traffic stream, 8 on the late
stream, 21 on the PRBS stream and 9 on the CRC stream, among them an HDR two words early
after a reset and one word early after a SYMBOL_END, and a symbol without a stamp turned
stale, so that the trace shows a symbol sent that the rule drops. On the late stream it
moves the stamp of a symbol sent at the limit one clock older, so that the trace shows a
late symbol sent, and lowers SYMBOLS_LATE by one. On the PRBS stream it flips a bit of
the pattern, repeats a word, restarts the pattern wrongly after the reset, puts the
pattern in place of the CRC word, delays the request by a clock, moves the HDR after the
exit one word early, lowers the discarded count at an entry and at a SYMBOL_START, takes
out the inversion of a lane in a PRBS word and in a DATA word, takes an entry in the
clock of the entry, holds one in the mode, ignores the polarity and asks for one more
discarded symbol. On the CRC stream it restores an inverted CRC, lowers the corrupted
count, inverts the CRC of the frame after a merged request, moves a corruption onto the
frame in which its request arrived, restores the frame after the mode, moves a request
from the clock after the reset into the next clock and one from before a reset to after
it, ignores the polarity and asks for one more corrupted frame. On the traffic and PRBS
streams it also makes ``start_hold`` fall one clock early and one clock late at the end of
the start-up run, and on the PRBS stream it drops ``start_hold`` in the clock after a mode
entry and in the clock after the mode ends. On the traffic and late streams it also counts
a count entry as one symbol, shows its count a clock early and counts the SYMBOL_END behind
it in SYMBOLS_OUT. On the late stream it also clears the stale bit of a count entry and
asks for one more late symbol. On the PRBS stream it counts a discarded count entry as
one, adds it to SYMBOLS_LATE as well and counts a count entry being dropped at a mode
entry. Each damage must be detected, those with a
named check by that check. Framers built with a limit of 879 and
of 881 must fail the late stream, and framers built with one planted fault must fail
the PRBS or CRC stream: two lanes' seeds swapped, no lane inversion, no polarity term in
the CRC, an injection flag that the HDR does not clear, entry inside a frame, the rest of
an open symbol sent after the exit, 6,143 IDLE words after the exit, no count at entry,
a count at entry for a symbol that the late rule drops, and an entry taken in the clock
in which the mode begins. Framers built with a ``HOLD_LIMIT`` of 639 and of 641 must fail
the bad-entry stream at the fall of ``start_hold``, and framers whose ``start_hold`` leaves
out the mode's last clock or the clock in which it begins must fail the PRBS stream.
Framers built with one fault in the handling of count entries must fail as well. The late
stream catches a count added as one, a count cut to 16 bits, the stale bit read as the
count flag, a count entry not taken as stale, a dropped SYMBOL_END that owes an IDLE run
and one counted in SYMBOLS_OUT. The PRBS stream catches bit 34 ignored, a discarded count
entry counted as one and one counted as late as well. The bad-entry stream catches a
SYMBOL_START inside a frame counted as late. The seed file must match its generator, and a copy with one seed changed must fail the generator's check.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Out of context on the LFE5U-85F at a target of 107 MHz (a third above tx_clk), with
registers standing in for the FIFO output, the time count crossing and the link test
inputs (``flow/ooc/link_tx/run.sh SEED GRADE``). The column without the link test logic is
the framer of commit 540d78b run again with the same tools, which give it other figures
than run 6 of ``runs/ooc_link_tx.md`` (137.1, 137.2 and 114.8 MHz).

.. list-table:: link_tx framer
   :header-rows: 1

   * - Item
     - Without link test
     - With link test
   * - Logic cells (TRELLIS_COMB)
     - 1,381
     - 1,739
   * - Registers, with the wrapper's
     - 485 (119)
     - 780 (133)
   * - Registers on the framer's reset copy
     - 269
     - 338
   * - EBR, MULT18X18D
     - 0, 0
     - 0, 0
   * - Fmax, grade 7 seeds 1, 2 and 3
     - 117.5, 115.3 and 118.1 MHz
     - 117.1, 113.3 and 112.9 MHz
   * - Fmax, grade 8 seeds 1 and 2
     - 133.4 and 136.9 MHz
     - 135.1 and 133.7 MHz

The link test logic adds 358 logic cells and 295 registers: 180 in the generators, 64 in
the two counters, 32 for the CRC's polarity term, 14 in the wrapper and five flags. On
grade 7 the limit is the CRC-32 network into the CRC word of ``tx_word`` for seeds 1 and
2 (2.1 ns of logic, 6.4 to 6.7 ns of routing) and the late rule into the drop state for
seed 3 (3.9 ns of logic, 5.0 ns of routing). The late rule's compare leaves its carry
chains late, and the drop state's other terms are therefore kept apart (``keep``) so
that the compare meets them in the last LUT. Before the late rule the framer reached
158.5 MHz on grade 8 and 144.2 MHz on grade 7, limited by the CRC networks into
``tx_word``. The link_tx unit budget of 2,000 logic cells also covers the transmit
FIFO's pointers and synchronizers, which leaves about 260 cells for them.
