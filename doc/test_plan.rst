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
   * - ``short_ctrl_reset``
     - 41 ctrl resets in mid-traffic, each followed by a probe read stepped 6 ns later
       through the release; traffic stays bit-exact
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

CI runs the short cases (three to six symbols each, and 28 for the ctrl resets,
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
     - ``short_core_reset``, ``short_core_reset_first``
     - Symbols in flight are discarded without output; a first frame of layer 0 that
       arrives 16 words after the release opens its symbol.
   * - tx
     - ``short_tx_reset``, ``slot_tx_reset``, ``short_tx_reset_crc_lost``,
       ``short_tx_reset_crc_kept``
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

Not built yet: a ``reset_n`` pulse in mid-traffic, and a slow-clock (Icarus four-state)
run of the top level.
