Engine pair RTL
^^^^^^^^^^^^^^^

The front and both engines are one module, ``engine_pair`` (``rtl/engine/engine_pair.v``),
in core_clk. The two engines run the same job in the same clocks, so every control signal,
every lane address and every twiddle is made once and used by both. Each stage position is
one ``engine_stage`` holding the lane memory of both engines and one butterfly per engine.
The ports are those of the engine pair in the internal streams section. The parameters
``FRONT_TABLE`` and ``STAGE_TABLE`` name the two twiddle tables and default to the files in
``rtl/engine/generated/``, relative to the repository root.

Stage positions
"""""""""""""""

Every position has the same form, so that its lane memory is bounded by its fixed delay
alone and the small positions fit in LUT RAM. A position computes each output in the clock
in which it leaves, from the stored inputs of its group. Each input of group ``(q, l)`` is
written to a lane when it arrives, and every output of the group reads all lanes at the
group's address. A group takes the next address of a ring of ``DEPTH`` entries when its
first input arrives, so the read side finds it by counting blocks in the same order, and no
pointer travels with the data. Lane 0 never carries a twiddle and is stored as the 18-bit
input. The other lanes hold ``rot`` of the input, 19 bits per component, except in
position 6, which stores its input and applies the twiddle as the group is read.

.. list-table:: Stage positions
   :header-rows: 1
   :widths: 10 10 14 12 16 10 10 9 9

   * - Position
     - Radices
     - Twiddle
     - Lanes
     - Lane memory
     - Depth
     - Peak
     - Read
     - Pipeline
   * - 1
     - 1 to 5
     - none
     - 5 x 36
     - LUT RAM
     - 8
     - 6
     - 9
     - 10
   * - 2
     - 1 to 5
     - on arrival
     - 36 + 4 x 38
     - LUT RAM
     - 32
     - 22
     - 9
     - 14
   * - 3
     - 1 to 4
     - on arrival
     - 36 + 3 x 38
     - LUT RAM
     - 48
     - 34
     - 6
     - 11
   * - 4
     - 1 to 4
     - on arrival
     - 36 + 3 x 38
     - 9 EBR
     - 64
     - 56
     - 6
     - 11
   * - 5
     - 3, 4
     - on arrival
     - 36 + 3 x 38
     - 9 EBR
     - 256
     - 200
     - 6
     - 11
   * - 6
     - 2
     - on read
     - 2 x 36
     - 4 EBR
     - 512
     - 302
     - 8
     - 9

Lane widths are per engine in bits. Peak is the largest number of groups held at once in
the random run of the unit test. Read is the number of clocks from the lane read address to
the stage output register, and the write takes 4 clocks with a twiddle and none without.
The pipeline registers of a position are read clocks plus write clocks plus one, because
the last input of a group is written one clock before the first read of the plan whose
natural delay equals the stage delay.

In the EBR positions the lanes of both engines are packed into 9-bit bytes, a lane taking
whole bytes (8 for lane 0, 9 for a twiddled lane), and a lane write uses the byte enables of
the blocks it spans. One of the 36 bytes in positions 4 and 5 is unused. The lane read is
registered once more in the fabric before the butterfly, because the block RAM clock to
output is about 4.3 ns.

The digit of an input chooses its lane through the radix, so that a butterfly finds every
radix in the same lanes and needs no operand multiplexers. A lane that the radix leaves
unwritten holds an older group, and it is cleared by the synchronous reset of the register
after the lane read, which a decode one clock earlier drives.

.. list-table:: Lanes of the digits, and lanes cleared
   :header-rows: 1
   :widths: 10 22 18 22 18

   * - Radix
     - Positions 1, 2
     - Cleared
     - Positions 3 to 5
     - Cleared
   * - 5
     - 0, 1, 2, 3, 4
     - none
     -
     -
   * - 4
     - 0, 1, 3, 4
     - 2
     - 0, 1, 2, 3
     - none
   * - 3
     - 0, 1, 4
     - 2, 3
     - 0, 1, 3
     - 2
   * - 2
     - 0, 3
     - 1, 2, 4
     - 0, 1
     - 2, 3
   * - 1
     - 0
     - 1 to 4
     - 0
     - 1 to 3

Memory depth
""""""""""""

A group is held from the write of its lane 0 to the read of its last output. In any clock,
the held groups that are complete have their last inputs among the ``D + 2`` most recent
input samples, counting the write and read pipeline, and each incomplete group belongs to
the block now arriving, whose first inputs fall in the same window and are not last inputs
of any group. One sample enters per clock, so a position holds at most ``D + 2`` groups for
any plan and any sequence of jobs, which is 6, 22, 34, 56, 202 and 302 for positions 1 to
6. The depths above are chosen at or above these values. Every stage checks in simulation
that a new group never finds all entries in use, and reports its peak.

Butterflies
"""""""""""

Every output is made on its own, in the clock in which its digit is read. The lane data
and a per-digit decode, made once for both engines, reach a butterfly in the same clock,
and the multiplier constants are registered once more next to each engine's multipliers.
Each engine's first registers of the decode and its constant registers carry the ``keep``
attribute. Without it Yosys merges the equal registers of the two engines, so that one
register drives the logic and the multipliers of both engines across the die.
``flow/top/synth.sh`` checks the flattened netlist for such a merge with
``flow/top/engine_shared.py``. The synthesis fails when a register of one engine reaches,
through LUTs and carry chains, a register, multiplier or RAM of both engines of its stage.
It also fails when an engine of any of the six stages has fewer than 100 registers whose
names match, because a change of cell names would otherwise hide a merge.

Each output is the exact sum of its terms in units of 2\ :sup:`-16`, with the rounding
constant included, and it is scaled and saturated once. The saturation looks only at the
bits above the result, so it uses no carry chain.

Positions 1 and 2 use ``engine_butterfly5``, seven clocks long. From the lanes ``L0`` to
``L4`` it forms ``A1 = L1 + L4``, ``B1 = L1 - L4``, ``A2 = L2 + L3``, ``B2 = L2 - L3`` and
``S = A1 + A2`` in its first clock.
An output is ``K 16384 + P0 + P2 ± U``. ``K`` is ``4 t0`` with the rounding constant plus
one term chosen per digit. ``P0`` and ``P2`` come from two multiplier pairs per engine. The
first takes ``B1`` across the parts (``j c B1``) or ``A1`` in the same part (``c A1``), and
the second takes ``B2`` or ``A2`` in the same way. The real part takes every product with
the opposite sign, so a constant across is the same in both parts. On digit 0 of radix 5
the pairs make ``U = c1 A1 + c2 A2``, with ``c1`` and ``c2`` the real parts of
``W(1, 5)`` and ``W(2, 5)``. ``U`` is left out of ``X0`` and kept in a store of one entry
per ``l`` for the other digits of the group. Digits 2 and 3 subtract it and add ``-2 S``,
because ``c2 A1 + c1 A2 = -32768 S - U``. ``s1`` and ``s2`` are the imaginary parts of
``W(1, 5)`` and ``W(2, 5)``.

.. list-table:: Terms of positions 1 and 2
   :header-rows: 1
   :widths: 10 10 14 22 22 12

   * - Radix
     - Digit
     - Term of K
     - First pair
     - Second pair
     - U
   * - 5
     - 0
     - ``4 S``
     - ``c1 A1``
     - ``c2 A2``
     - kept
   * - 5
     - 1
     - none
     - ``j s1 B1``
     - ``j s2 B2``
     - added
   * - 5
     - 2
     - ``-2 S``
     - ``j s2 B1``
     - ``-j s1 B2``
     - subtracted
   * - 5
     - 3
     - ``-2 S``
     - ``-j s2 B1``
     - ``j s1 B2``
     - subtracted
   * - 5
     - 4
     - none
     - ``-j s1 B1``
     - ``-j s2 B2``
     - added
   * - 4
     - 0, 2
     - ``4 S``, none
     - none, ``-A1``
     - none, ``A2``
     -
   * - 4
     - 1, 3
     - ``4 B2``
     - ``j B1``, ``-j B1``
     - none
     -
   * - 3
     - 0
     - ``4 S``
     - none
     - none
     -
   * - 3
     - 1, 2
     - ``-2 S``
     - ``j 56756 B1``, ``-j 56756 B1``
     - none
     -
   * - 2
     - 0, 1
     - ``4 S``, ``4 B2``
     - none
     - none
     -
   * - 1
     - 0
     - ``4 S``
     - none
     - none
     -

A product written without a constant is taken with 65,536. The kept sum is written at the
end of the clock in which digit 0's pair sum is registered, and each later digit reads it
in the same clock of its own pipeline, at least one clock later, so a group of span 1 needs
no bypass.

Positions 3 to 5 use ``engine_butterfly4``, four clocks long. It forms ``A1 = L1 + L3``,
``B1 = L1 - L3`` and ``E = t0 ± t2``, with ``t2`` negated on the odd digits of radix 4, and
``B1`` goes to the multipliers from that first register. In halves it forms
``Y = 2 E + H + 1`` with ``H`` one of ``2 A1``, ``-2 A1``, ``-A1`` or nothing. The +1 is
the low bit of ``2 E`` and the +1 of each negation is the carry. Two multipliers give
``j c B1`` with ``c`` one of ±65,536 (odd digits of radix 4) or ±56,756 (radix 3). Because
``32768 Y`` has no low bits, the total in units of 32,768 is ``Y + q / 32768``, rounded
down, plus the shift, which completes the rounding constant, and only the product's bits
from 15 up are added.

Position 6 uses ``engine_butterfly2``, six clocks long, which rotates input 1 as the group
is read and adds or subtracts it from input 0. Input 0 takes the rounding constant during
the rotation, so that the sum is one carry chain with the sign in its carry.

The twiddle rotation of positions 2 to 6 takes four clocks. Its operands are registered
inside the MULT18X18D and its sum before the rounding, because the routes into and out of
the multiplier columns, added to the multiplier's own delay or to two carry chains, exceed
a grade-7 clock. The front's rotation takes two clocks.

A multiplier operand wider than 18 bits (``A`` and ``B`` have 19 bits in position 1 and 20
in positions 2 to 5) is split: the top 18 bits go to the MULT18X18D, and the low bits times the constant are
added in the fabric. Every product is registered inside the MULT18X18D
(``engine_multiplier``), because the routes into and out of the multiplier columns would
otherwise set the clock.

Making each output when it leaves, rather than every output of a group when its last input
arrives, keeps one memory per position whose depth follows from the stage delay alone.
Computing a group at once would need ``r - 1`` input banks and ``r`` output banks per
position, seven block RAMs for each of positions 3 to 5 and each engine.

Twiddle tables
""""""""""""""

Every size divides one of the ten sizes that divide no larger one (648, 720, 768, 864,
900, 960, 972, 1080, 1152 and 1200), and a twiddle depends only on its reduced fraction, so
one table per such size serves every size that divides it. A table holds the first octant,
``W(n, G)`` for ``n`` from 0 to ``G/8``, as the cosine in bits ``[32:16]`` and the sine in
``[15:0]``.

.. list-table:: Twiddle tables
   :header-rows: 1
   :widths: 16 30 14 40

   * - Table
     - Grid ``G`` of a class with largest size ``Nc``
     - Rows
     - Readers
   * - front
     - ``Nc``
     - 1,167
     - front, index ``m Nc / N``
   * - stage
     - ``Nc / 2`` if 8 divides ``Nc``, else ``Nc``
     - 704
     - three copies, read by positions 2 and 3, 4 and 5, and 6

A stage twiddle ``W(i l, r L)`` is read at index ``i l G / (r L)``, which is an integer on
the stage grid. ``rtl/engine/gen_rom.py`` writes both tables and ``engine_plan.vh`` from
``model/meagre_model/plans.py``, and fails unless the folded value equals the model's
twiddle for all 20,558 twiddles that the front and the stages use. The fold registers the
class constants, finds the quadrant by comparing the index with the three quadrant
starts, mirrors the angle into the first octant, and on the way out exchanges the parts on
odd quadrants and negates the real part in quadrants 1 and 2 and the imaginary part in
quadrants 2 and 3. The lookup takes six clocks, so the counters run
that far ahead of the data.

Sequencing
""""""""""

The front takes a job in a clock in which ``job_valid`` and ``job_ready`` are high, and its
first store read leaves three clocks later. ``rd_m`` is the digit reversal of the plan,
kept as one partial sum per digit. Position 1 sees sample 0 of the job eight clocks after
the read: two for the store, one for the input register, one for the sum and difference,
two waiting for the twiddle of ``b`` and two for its rotation.

Each position has one counter, which walks digit, offset and group address as the samples
arrive and starts one clock before the first sample that it describes. It runs ahead of the
data by the six clocks of the twiddle lookup in positions 2 to 5 and by one clock
elsewhere, which gives the registered lane write enables their clock. Every position is a
constant delay, so the read side walks the same groups a fixed time later, and it takes the
counter's fields from a delay line instead of counting again. The same line carries the
flags of the job's first and last samples and its size, which start the next position's
counter and end it, and the front starts position 1 in the same way. The output counter,
which drives ``out_k``, ``out_first``, ``out_last`` and ``out_size``, starts from the line
of position 6, and ``out_tag`` comes from a queue of 512 tags in two EBR, written in the
clock after the front takes a job. The front's digits load the offered job's plan in every
clock in which a job can be taken, so that the take itself reaches only a few registers.

.. list-table:: Delay lines
   :header-rows: 1
   :widths: 12 12 12 40

   * - Position
     - Delay
     - Width
     - Kind
   * - 1
     - 6
     - 19
     - registers
   * - 2
     - 31
     - 24
     - LUT RAM
   * - 3
     - 43
     - 22
     - 32 entries of LUT RAM and 11 registers
   * - 4
     - 65
     - 22
     - EBR
   * - 5
     - 211
     - 24
     - EBR
   * - 6
     - 298
     - 35
     - EBR

The delay is in core clocks from the counter to the read side, and the width in bits. The
last two clocks of every line are registers, and the next position's start is taken
before them, delayed by 3, 3, 0, 0, 5 and 12 clocks for positions 1 to 6, the last being
the output counter. Every counter, the output counter included, registers its start, last
flag and size once more, and a position counter registers the plan that it looks up for
the size with them, so that the lookup has a clock of its own. A block RAM line is read
two clocks ahead, because its output is registered once more in the fabric. Position 6 is
always radix 2, so its line carries one bit of digit and the twiddle index of the read
side.

The engine delay is ``D_engine = 610 + P`` with ``P = 66``, the sum of the pipeline column
above, so the first output pair of a job leaves 684 clocks after its first store read and
687 clocks after the clock in which the job is taken. The unit test checks the first figure
for every job.

Reset
"""""

The pair runs on nine local copies of ``rst``: one each for the front, the start line,
the six stage positions and the output. Each copy is set asynchronously with ``rst`` and
falls one clock after it, and the logic samples its copy on the clock. While a copy is
high ``job_ready`` and ``out_valid`` are low, and one clock of reset clears every counter,
register line and valid flag, so the jobs in flight are lost. Lane contents are not
cleared, because a group is always written before it is read. A delay line in LUT RAM or
EBR still holds entries written before the reset, so its valid, first and last bits read
as zero until it has been filled again. A job offered from the first clock after ``rst``
falls is refused in that clock and taken in the second, and its output follows
``D_engine`` clocks after its first read as usual. The unit test offers a job throughout a
reset in mid-traffic and checks that it is taken in exactly that clock.

Resources
"""""""""

.. list-table:: Multipliers
   :header-rows: 1
   :widths: 40 20 20

   * - Use
     - Each
     - Total
   * - Front rotation of ``b``
     - 4
     - 4
   * - Twiddle rotation, positions 2 to 6, per engine
     - 4
     - 40
   * - Radix-5 products, positions 1 and 2, per engine
     - 4
     - 16
   * - Radix-3 products, positions 3 to 5, per engine
     - 2
     - 12
   * - Total
     -
     - 72

.. list-table:: Resources after place and route (grade 8, seed 1)
   :header-rows: 1
   :widths: 30 20 20

   * - Resource
     - Used
     - Budget
   * - LUT4 (TRELLIS_COMB)
     - 18,563
     - about 19,000
   * - LUT RAM cells (TRELLIS_RAMW)
     - 567
     -
   * - FF
     - 15,170
     -
   * - EBR (DP16KD)
     - 36
     - 36
   * - MULT18X18D
     - 72
     - 72

The block RAMs are 9 for each of positions 4 and 5, 4 for position 6, 6 for the three
copies of the stage table, 3 for the front table, 2 for the tag queue and one for each of
the delay lines of positions 4 to 6. Every LUT RAM cell holds 16 words of 4 bits in four
LUT4s and uses two more for its write port, and nextpnr adds four LUT4s to every carry
chain, one CCU2C at each end. The largest users, both engines together, are the four
radix-5 butterflies (about 1,250 each with their multipliers' fabric part), the LUT RAM of
positions 1 to 3 with its read multiplexers (about 4,000), the six radix-4 butterflies
(about 570 each), the six twiddle folds (about 240 each), the six counters (about 190
each) and the eight twiddle rotations of positions 2 to 5 (128 each).
