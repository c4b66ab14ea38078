Internal streams
~~~~~~~~~~~~~~~~

Receive FIFO
^^^^^^^^^^^^

The receiver passes everything the core needs through one asynchronous FIFO from rx_clk
to core_clk. Each entry is 72 bits: a 4-bit kind in ``[71:68]`` and a 68-bit payload.

.. list-table:: Receive FIFO entries
   :header-rows: 1
   :widths: 8 16 76

   * - Kind
     - Name
     - Payload
   * - 0
     - HEAD
     - A frame with a good header starts. ``[67:60]`` slot, ``[59:56]`` symbol,
       ``[55:54]`` layer, ``[53:43]`` first subcarrier, ``[42:35]`` count
   * - 1
     - DATA
     - Two samples, ``[63:32]`` the even one and ``[31:0]`` the odd one, each I in the
       upper 16 bits and Q in the lower 16 bits
   * - 2
     - GOOD
     - The frame's CRC-32 was good. ``[31:0]`` is the timestamp of the frame's last DATA
       word, ``[32]`` says the timestamp is valid
   * - 3
     - BAD
     - The frame's CRC-32 failed, or the frame was cut short
   * - 4
     - HEADER_BAD
     - A bad header was seen; its frame is skipped
   * - 5
     - LOST
     - Lane alignment or the word format was lost; frames are skipped until the link is
       aligned again
   * - 6
     - ALIVE
     - Sent every 64 rx_clk cycles (0.8 us) while the link is aligned and no frame is
       being received

A frame with a good header gives HEAD, its DATA entries, then GOOD or BAD. Entries of
other frames never come in between. The timestamp is the transmit-side time counter
(tx_clk, 12.5 ns) seen in rx_clk through a Gray-coded crossing.

Payload bits that the table does not name are undefined, and so is the whole payload of
kinds 3 to 6. The receiver loads its entry register from the held word without clearing
any field, so these bits carry whatever the word held.

Transmit FIFO
^^^^^^^^^^^^^

The readout passes finished words to the framer through one asynchronous FIFO from
core_clk to tx_clk. Each entry is 84 bits: a 4-bit kind in ``[83:80]`` and an 80-bit
body.

.. list-table:: Transmit FIFO entries
   :header-rows: 1
   :widths: 8 16 76

   * - Kind
     - Name
     - Body
   * - 1
     - HEAD
     - The output HDR word's body ``w[79:16]``, with ``w[15:0]`` zero. The framer adds the
       CRC-16, starts the frame CRC-32 and sends the HDR word.
   * - 2
     - DATA
     - An output DATA word's body
   * - 3
     - END
     - Close the frame: the framer sends the CRC word
   * - 4
     - SYMBOL_END
     - The symbol's last block has been queued. ``[31:0]`` is the receive timestamp of
       the symbol's last input word, ``[32]`` says it is valid.
   * - 5
     - SYMBOL_START
     - Written before the first HEAD of every symbol's output. ``[31:0]`` is the same
       timestamp as in the symbol's SYMBOL_END (``T0`` in tx time), ``[32]`` says it is
       valid, and ``[33]`` (stale) says that the symbol's input ended before, during or
       shortly after a tx reset, so that it cannot leave in time (core section, readout).
       With ``[34]`` set the entry is a count of stale symbols that the core passed over
       without entries: ``[33]`` is set, ``[32]`` clear, ``[31:0]`` holds the count, and a
       SYMBOL_END follows.

The framer sends FILL whenever it is inside a frame and the FIFO is empty. It measures a
symbol's latency when it takes SYMBOL_END, as the time counter at which the symbol's last
DATA word was sent, minus the timestamp. It judges each SYMBOL_START by the late rule of
the link transmitter and drops a symbol that cannot leave in time: every entry up to and
including the symbol's SYMBOL_END is then read and discarded.

The core writes SYMBOL_START for every symbol that it outputs, lost symbols included, and
sets the stale bit itself. A symbol that is stale before its output starts gets no entry of
its own and is counted in the next count entry instead. A symbol whose SYMBOL_START is missing is sent without being
judged. The core must clear the valid bit of a stamp taken before either side of the time
count crossing was last reset, as for SYMBOL_END. While the framer's ``start_hold`` is
high the core writes no SYMBOL_START for a symbol still being received.

Engine pair ports
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Port
     - Width
     - Meaning
   * - ``job_valid``, ``job_ready``
     - 1
     - Job handshake. ``job_ready`` is high in the clock in which the front can take the
       next job, so a job taken then follows the last one with no idle clock.
   * - ``job_size``
     - 6
     - Index of N in the list of 34 sizes (0 for 12, 33 for 1,200)
   * - ``job_plane``, ``job_first_rb``
     - 4, 7
     - Store plane slot and first resource block of the allocation
   * - ``job_tag``
     - 48
     - Carried unchanged to the output with the job
   * - ``rd_en``, ``rd_plane``, ``rd_first_rb``, ``rd_m``
     - 1, 4, 7, 10
     - Store read of ``x[m]`` and ``x[m+M]``
   * - ``rd_lo``, ``rd_hi``
     - 32, 32
     - ``x[m]`` and ``x[m+M]``, two clocks after ``rd_en``
   * - ``out_valid``, ``out_first``, ``out_last``
     - 1
     - One output pair per clock
   * - ``out_k``, ``out_size``, ``out_tag``
     - 10, 6, 48
     - Pair index ``k`` (0 to M-1), the job's size index and tag
   * - ``out_even``, ``out_odd``
     - 36, 36
     - ``X[2k]`` and ``X[2k+1]``, 18-bit I in the upper half and 18-bit Q in the lower
