Demapper RTL
^^^^^^^^^^^^

Each engine drives one ``demap`` instance (``rtl/demap/demap.v``) in core_clk. It takes
one sample per clock with no stall and gives the LLR group defined above exactly five
clocks later. The sample, the allocation's modulation and scale, and the zero-force flag
all travel with ``in_valid``, so the instance holds no allocation state and a change of
allocation between two samples costs nothing.

.. list-table:: demap ports, all in core_clk
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - core_clk and the core reset (asserted asynchronously, released on a clock edge).
       The demapper runs on its own copy of the reset, released one clock later.
   * - ``in_valid``
     - in
     - 1
     - A sample is presented
   * - ``in_y``
     - in
     - 36
     - Engine output, I in ``[35:18]`` and Q in ``[17:0]``, 18-bit two's complement
   * - ``in_modulation``
     - in
     - 2
     - 0 QPSK, 1 16QAM, 2 64QAM
   * - ``in_scale``
     - in
     - 16
     - LLR scale, unsigned
   * - ``in_zero``
     - in
     - 1
     - The allocation is dropped, and the group is all zero
   * - ``out_valid``
     - out
     - 1
     - ``in_valid`` of five clocks before
   * - ``out_llr``
     - out
     - 36
     - LLR group, ``b0`` in ``[35:30]`` to ``b5`` in ``[5:0]``, valid with ``out_valid``

Pipeline
""""""""

.. list-table:: Stages, one register each
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Input register for ``y``, scale, modulation and zero-force.
   * - 2
     - ``zI = yI·scale`` and ``zQ = yQ·scale`` in two MULT18X18D. The scale enters as an
       18-bit signed operand with two zero bits on top, and the 34-bit products are
       exact.
   * - 3
     - Rounded ``b0`` and ``b1`` as ``z[33:16] + z[15]``, which equals
       ``floor((z + 2^15)/2^16)`` because adding ``2^15`` carries into bit 16 exactly
       when bit 15 is set. Magnitudes ``|z|``, below ``2^33``.
   * - 4
     - ``b2`` and ``b3`` as bits ``[34:16]`` of ``T + 2^15 - |z|``. ``b4`` and ``b5``
       with one adder each: ``T/2 - ||z| - T|`` is ``|z| - T/2`` below ``T`` and
       ``3T/2 - |z|`` from ``T`` up, so bits ``[34:16]`` of that plus ``2^15`` are
       taken. Both branches give ``T/2`` at ``|z| = T``. ``b0`` and ``b1`` are limited to
       -31 to +31.
   * - 5
     - ``b2`` to ``b5`` are limited, fields that the modulation does not use are set to
       zero, and the whole group is zero when ``in_zero`` was set. Output register.

Every intermediate value fits its 35-bit signed register, so nothing wraps before the
limit. The rounded metric of ``b2`` and ``b3`` cannot exceed 16, and that of ``b4`` and
``b5`` cannot exceed 8, so these fields only ever saturate at -31.

Modulation 3 is refused by the table check and never reaches the demapper. If it did,
the group would carry ``b0`` and ``b1`` only, as for QPSK.

Reset
"""""

The demapper runs on a local copy of the core reset, a register that the reset sets
asynchronously and that falls one clock after it. The copy clears the five valid stages.
Samples in the pipeline when the reset asserts are lost, and ``out_valid`` stays low until
five clocks after the first sample taken after release. A sample presented in the first
clock after the core reset ends is dropped, and one presented in the second clock is
processed normally. The engine that feeds the demapper leaves reset in the same clock and
gives its first output hundreds of clocks later, so no sample is lost in service. The data
registers of every stage and ``out_llr`` are not reset, because ``out_valid`` qualifies
them. The unit test presents a sample in the first and in the second clock after each of
its six resets and expects only the second.

Resources and timing
""""""""""""""""""""

Out of context on the LFE5U-85F, grade 8, at a target of 120 MHz (a third above
core_clk), placed and routed on three seeds:

.. list-table:: demap, one instance
   :header-rows: 1

   * - Item
     - One instance
     - Two instances
     - Budget for two
   * - MULT18X18D
     - 2
     - 4
     - 8
   * - Logic cells (TRELLIS_COMB)
     - 868
     - 1,736
     - 5,000
   * - Registers
     - 367
     - 734
     -
   * - EBR
     - 0
     - 0
     - 0
   * - Fmax, seeds 1 to 3
     - 177.4, 177.9, 182.4 MHz
     -
     -

With the local reset copy the unit has one register more, and seed 1 reached 174.1 MHz
(commit 540d78b); the other seeds were not run again. The critical path is the
multiplier, from the scale register through a MULT18X18D without its internal registers
into the product register (5.6 ns). The other stages have
more than 2.7 ns of slack at 120 MHz.
