Reference model
~~~~~~~~~~~~~~~

The bit-exact model in ``model/meagre_model/`` is written in Python with NumPy. It maps the
input link words, the host's table writes and the reset events to the output link words
and the counters, and it defines every output bit. The RTL must match it word for word.
The same package generates the test traffic, and ``model/gen_cases.py`` expands a case
description from ``tests/cases/`` into the files that the top-level testbench reads.

.. list-table:: Model modules
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Content
   * - ``plans``
     - Sizes, radix plans, shifts, digit reversal and Q16 twiddles
   * - ``fixedpoint``
     - Front and engine arithmetic of the engine specification
   * - ``demap``
     - Demapper of the demapper specification, and the constellation mapping used for stimulus
   * - ``scaling``
     - Full-scale input, LLR scale rule and the SQNR measurement
   * - ``crc``
     - CRC-16 and CRC-32 of the interface, bitwise and table driven
   * - ``link``
     - Word layouts of both links and the input frame sequence
   * - ``table``
     - Allocation entries, register words and the commit rules
   * - ``core``
     - Receiver, symbol tracking, drops, table application, output frames and counters
   * - ``traffic``
     - Allocation sets, symbol contents, input streams, corruptions and host writes
   * - ``files``
     - Writers and readers of the testbench files, and a checker for captured output

.. list-table:: Commands, from the repository root
   :header-rows: 1
   :widths: 55 45

   * - Command
     - Result
   * - ``python3 -m pytest model/tests -q``
     - Every model test, in about 20 s on one core
   * - ``python3 model/gen_cases.py --out build/model/cases tests/cases/*.json``
     - One folder of testbench files per case
   * - ``python3 model/gen_tables.py``
     - Rewrites ``doc/spec/engine_plans.rst``, and with ``--check`` fails if it is stale
   * - ``PYTHONPATH=model python3 -m meagre_model.scaling``
     - The SQNR table below

Functions for unit tests
^^^^^^^^^^^^^^^^^^^^^^^^

Sample arrays are ``int64`` NumPy arrays. ``n`` is always the allocation size ``N``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Function
     - Returns
   * - ``fixedpoint.transform(x_re, x_im, n)``
     - ``(even_re, even_im, odd_re, odd_im)``, the outputs ``X[2k]`` of engine A and
       ``X[2k+1]`` of engine B, ``N/2`` each
   * - ``fixedpoint.front(x_re, x_im, n)``
     - ``(a_re, a_im, b_re, b_im)`` in natural order
   * - ``fixedpoint.engine(u_re, u_im, n)``
     - ``(re, im)`` for ``N/2`` inputs in natural order, the digit reversal applied inside
   * - ``fixedpoint.engine_stages(u_re, u_im, n)``
     - The six stage outputs ``(re, im)`` in the engine's stream order, a radix-1 position
       repeating its input
   * - ``fixedpoint.time_samples(x_re, x_im, n)``
     - ``X[0]`` to ``X[N-1]`` in time order
   * - ``demap.demap(y_re, y_im, modulation, scale)``
     - LLR groups as unsigned 36-bit integers
   * - ``core.allocation_groups(x_re, x_im, n, modulation, scale)``
     - LLR groups of one allocation in output order, from its input samples
   * - ``crc.crc16(bits)``, ``crc.header_crc16(word)``
     - CRC-16 of a bit list (first bit first), or of ``w[83:16]`` of a HDR word
   * - ``crc.crc32(words)``
     - Frame CRC-32 of a list of 84-bit words, ``w[83]`` of the first word first

The ``_batch`` forms of the ``fixedpoint`` functions take one allocation per row. Every
``fixedpoint`` function also takes a ``twiddle`` function, which the SQNR test uses to
inject a wrong twiddle.

The CRC tests use the standard check values of CRC-16/CCITT-FALSE (``0x29B1``) and
CRC-32/BZIP2 (``0xFC891918``) on the ASCII string ``123456789``. Both have the
interface's polynomial, initial value, final XOR and unreflected bit order, so the bytes
are fed most significant bit first. The 68-bit and 84-bit message forms are also checked
against a polynomial long division.

Full-scale input and SQNR
^^^^^^^^^^^^^^^^^^^^^^^^^

The full-scale input of size ``N`` is the DFT of ``N`` random 64QAM points of unit average
power, scaled so that the complex RMS of the samples is ``2^13``, then rounded to the
nearest integer and limited to 16 bits. The largest 16-bit value is then 15 dB above the
RMS of each component, which leaves room for the peaks of the transform.

The SQNR of a size is ``10·log10(P_s/P_e)``. ``P_s`` is the power of a double-precision
inverse DFT of the same integer input, scaled by ``2^-S(N)``, and ``P_e`` is the power of
the difference between the model's output and it, both summed over all allocations of the
size. Each size uses at least 20 allocations and at least 20,000 samples. The test fails
below 55 dB. It is also run with the stage and front twiddles conjugated, which gives
about -2 dB at every size and must fail.

.. list-table:: SQNR on full-scale random 64QAM, seed 1, commit 5d95be0
   :header-rows: 1

   * - N
     - Allocations
     - SQNR (dB)
   * - 12
     - 1667
     - 85.3
   * - 24
     - 834
     - 80.2
   * - 36
     - 556
     - 81.3
   * - 48
     - 417
     - 81.6
   * - 60
     - 334
     - 83.3
   * - 72
     - 278
     - 78.7
   * - 96
     - 209
     - 79.0
   * - 108
     - 186
     - 79.4
   * - 120
     - 167
     - 79.8
   * - 144
     - 139
     - 79.0
   * - 180
     - 112
     - 80.8
   * - 192
     - 105
     - 79.3
   * - 216
     - 93
     - 79.2
   * - 240
     - 84
     - 81.0
   * - 288
     - 70
     - 77.6
   * - 300
     - 67
     - 80.0
   * - 324
     - 62
     - 78.4
   * - 360
     - 56
     - 78.8
   * - 384
     - 53
     - 78.1
   * - 432
     - 47
     - 78.5
   * - 480
     - 42
     - 78.8
   * - 540
     - 38
     - 78.7
   * - 576
     - 35
     - 77.0
   * - 600
     - 34
     - 79.2
   * - 648
     - 31
     - 77.9
   * - 720
     - 28
     - 78.8
   * - 768
     - 27
     - 77.5
   * - 864
     - 24
     - 77.9
   * - 900
     - 23
     - 80.4
   * - 960
     - 21
     - 79.2
   * - 972
     - 21
     - 78.6
   * - 1080
     - 20
     - 77.6
   * - 1152
     - 20
     - 77.4
   * - 1200
     - 20
     - 78.3

The lowest value is 77.0 dB. The table is made with seed 1 by
``PYTHONPATH=model python3 -m meagre_model.scaling``, and ``model/tests/test_docs.py``
checks it against that command.

Receive rules
^^^^^^^^^^^^^

The model reads the input words as the receiver would. A frame is a HDR word with a good
header, its DATA words and a CRC word. Each frame is then applied to the core in order.

The core has at most one open symbol and knows the next frame it expects, given by layer
and first subcarrier. The count of a frame is free, provided the frames are contiguous. A
frame that continues the open symbol is written, and when its CRC-32 is good every
allocation whose samples have now all arrived becomes received. The symbol closes normally
after its frame that ends at subcarrier 1,199 of layer 3.

The open symbol closes with drops, and every allocation still receiving becomes dropped,
on any of:

* a frame with a bad CRC-32, or a frame cut short by IDLE or HDR,
* a bad header,
* a frame of another symbol, or a frame out of sequence,
* a link loss, an rx reset or a stop of the forwarded clock.

After a close with drops, frames are skipped until the first frame (layer 0, subcarrier 0)
of a symbol other than the one closed. A frame that causes the close and is itself such a
first frame opens its symbol at once. With no symbol open, a first frame opens its symbol
and any other frame is skipped.

When a symbol opens that is not the expected next one, and a symbol has been opened since
the last core reset, the expected symbol is first output as a lost symbol with every
allocation dropped. The further symbols of the gap only count as missing. Symbol numbers
run through 14 symbols of 256 slots, so the gap is counted modulo 3,584.

A core reset clears every symbol in flight and the expectation. Frames are then skipped
until the first frame of a symbol.

Where the interface specification is silent, the model chooses:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Behaviour
   * - Bad header or loss while no symbol is open
     - No effect beyond skipping
   * - ``FRAMES_SKIPPED``
     - Counts frames with a good header that are skipped, including the frame that caused
       the close. Bad headers are not counted there.
   * - ``SYMBOLS_DROPPED`` and a lost symbol
     - Counted only when its table has at least one allocation
   * - ``SYMBOLS_OUT`` and a symbol with no allocation
     - Counted, although the symbol sends no block
   * - Table at reset and after a core reset
     - The active table is empty after configuration until the first commit, and kept
       through ``reset_n`` and a core reset. A pending commit applies at the first symbol
       opened after the core reset.
   * - Shadow bank after a commit
     - Keeps its contents, so the host writes only the words that change
   * - Core timeout of 2 µs
     - Not modelled. ALIVE entries keep it from firing on a healthy link, and every
       unhealthy case also closes the symbol by a loss or reset event.
   * - A user block
     - Exactly one frame, as the interface states

Output
^^^^^^

Symbols are output in the order they were opened, lost symbols included. Each user of
the symbol's descriptor gets one frame, in ascending user order, with the LLRs of its
allocations in layer order. A dropped allocation gives zero LLRs and sets the lost flag and
its lost-layer bit. A lost symbol carries the slot and symbol numbers that were expected.

Timing that the words do not fix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model takes no clock, so it refuses a case (``core.AmbiguousCase``) whose outcome would
depend on timing. The generator places its events so that this never happens.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Refused when
     - Reason
   * - A non-IDLE word follows 16 to 7,999 IDLE words after the start, a link loss, an rx
       reset or a clock stop
     - The receiver may or may not be aligned. 8,000 words (100 µs) is the alignment time
       allowed.
   * - A slot starts within the SPI time of a commit plus 800 words (10 µs)
     - The table may or may not apply
   * - A table write or commit starts while a commit is pending, or less than 400 words
       after it applied
     - The write may be ignored
   * - An HDR arrives within 16 words either side of the end of a core reset
     - The frame may or may not reach the core
   * - The first frame of a symbol arrives within 16 words after a core reset starts
       while a commit is pending
     - The frame may open its symbol with either table
   * - A core reset starts within 32 words after a table was applied
     - The slot start may or may not have applied the table before the reset
   * - A symbol is still open at the end of the input
     - Its output would depend on the core timeout

SPI times assume ``spi_sck`` at 20 MHz or faster, four input words per SPI bit.

A core or tx reset cuts output whose timing the model does not know. Frames of every
symbol that was in flight when the reset started are marked optional. A symbol is taken to
be out of flight 3,200 words (40 µs, the latency limit) after its receive window closed, or
after the symbol before it was out, whichever is later. An optional frame may be missing or
cut, but the frames that arrive must keep their order, and every other frame must arrive.

Counters
^^^^^^^^

Every counter is predicted as a value, a range or not at all. Counters restart with their
own domain's reset (rx on an rx reset or a clock stop, core on a core reset, tx on a tx
reset).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counter
     - Prediction
   * - ``RX_FORMAT_ERRORS``
     - Frames cut short, or not predicted after a link loss
   * - ``RX_LINK_LOSSES``
     - The number of link losses, plus up to one after a clock stop
   * - ``SLOT_OVERFLOWS``
     - Zero. The model has no store or transpose capacity.
   * - ``SYMBOLS_OUT``, ``BLOCKS_OUT``, ``BLOCKS_LOST``
     - A range when frames are optional
   * - every other counter
     - Exact
