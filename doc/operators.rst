Operators and update arithmetic
===============================

Every bank has one arithmetic unit, ``stb_math``. It takes a job set, that is
the nine derivatives that one phase needs at one cell together with the old
samples and the coefficients, and returns the new samples of that phase
exactly as the arithmetic note defines them. A velocity set arrives in a V
cycle and a stress set in the following S cycle, so the unit is fully busy
at one set per cycle. We built it as a pipeline of carry-save trees, each
closed by a parallel-prefix adder within the same stage.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous reset
   * - ``run``, ``scan_en``
     - in
     - 1 each
     - advance (the unit holds while low), test enable of the clock gates
   * - ``in_valid``, ``in_phase``
     - in
     - 1 each
     - a set is offered (only while ``run`` is high), 0 velocity, 1 stress
   * - ``in_taps``
     - in
     - 720
     - job ``j`` tap ``k`` (a, b, c, d) at ``[20 (4j + k) +: 20]``
   * - ``in_old``
     - in
     - 120
     - vx, vy, vz or sxx, syy, szz, sxy, sxz, syz, 20 bits each
   * - ``in_coef``
     - in
     - 128
     - the cell's eight coefficients in the input order
   * - ``in_tag``
     - in
     - ``TAG_BITS``
     - returned with the result
   * - ``cfg_field_exp``, ``cfg_sum_exp``, ``cfg_coef_exp``
     - in
     - 72, 72, 24
     - exponents, static during a run
   * - ``out_valid``, ``out_phase``, ``out_tag``
     - out
     - 1, 1, ``TAG_BITS``
     - a result, its phase and tag
   * - ``out_data``
     - out
     - 120
     - new samples in the order of ``in_old``, zero in entries 3 to 5 for velocity
   * - ``out_saturated``
     - out
     - 1
     - a saturation happened in this set's arithmetic

The jobs of a velocity set are Dx(sxx), Dy(sxy), Dz(sxz), Dx(sxy), Dy(syy),
Dz(syz), Dx(sxz), Dy(syz), Dz(szz). Those of a stress set are Dx(vx), Dy(vy),
Dz(vz), Dy(vx), Dx(vy), Dz(vx), Dx(vz), Dz(vy), Dy(vz).

Pipeline
--------

With nine operators (``DERIV_OPS`` = 9) every set walks the same eight stages.
A set offered in run cycle ``n`` appears at the outputs in run cycle
``n + 8``, so ``LATENCY`` in ``stb_math`` is 8. It is even, which keeps a
velocity result in a V cycle.

.. list-table::
   :header-rows: 1

   * - run cycle
     - stage
     - work
     - register at the end
   * - 0
     - entry
     - tap differences ``c - b`` and ``d - a`` (21-bit prefix adders), coefficient choice
     - job register, set record
   * - 1
     - operator
     - carry-save tree and final adder, giving ``D``
     - derivatives
   * - 2
     - alignment
     - 15 rounding shifters with saturation to 22 bits
     - aligned values and their round bits
   * - 3
     - sums
     - nine three-term adders with saturation to 20 bits
     - sums ``S``
   * - 4
     - multiply
     - radix-4 Booth rows and carry-save tree
     - product in carry-save form
   * - 5
     - multiply
     - 36-bit prefix adder
     - products
   * - 6
     - rescale
     - nine rounding shifters with saturation to 22 bits
     - scaled products and their round bits
   * - 7
     - update
     - six three-term adders with saturation to 20 bits
     - outputs

The set record (phase, tag, old samples and the five coefficients the phase
needs) travels beside the data. The coefficients leave it after the first
multiply stage. The entry stage has no register in front of it, so the bank's
tap logic and the two 21-bit subtractions share cycle 0.

Derivative operator
-------------------

The operator computes ``shr(73728 (c - b) - 2731 (d - a), 8)`` from the two
21-bit differences ``p = c - b`` and ``q = d - a``. With
``73728 = 2^16 + 2^13`` and ``2731 = 2^11 + 2^9 + 2^7 + 2^5 + 2^3 + 2^1 + 2^0``
the product becomes nine shifted rows: ``p`` at shifts 16 and 13 and ``-q``
at the seven shifts of 2731.

- Each row is the 21-bit field with its sign bit inverted, read as unsigned.
  The negated rows use ``~q``, whose missing ``+1`` moves into a constant.
- The rounding constant 128, the ``-2^(20+k)`` of every sign inversion and the
  ``+2^k`` of every negation sum to one constant (0x2D55500B2B modulo
  2^38). Its set bits all fall where some row holds a zero, except bit 20,
  which is absorbed by replacing the last row with that row plus ``2^20``
  (22 bits wide). The tree therefore has no constant row.
- Four levels of 3:2 compressors take the nine rows to two.
- ``D`` is bits 37 to 8 of the sum. A 9-bit prefix adder gives the carry out
  of the low byte, and a 30-bit prefix adder adds the high parts with that
  carry in.

The final adders follow the parallel-prefix scheme of *Low-power modified
shift-add multiplier design using a parallel prefix adder* (sections 4 and
4.1): the tree computes Ling pseudo-carries ``H_i`` from generate ``x_i y_i``
and transmit ``x_i + y_i``, and the true carry ``c_i = H_i t_i`` makes every
sum bit a plain XOR. We use a Sklansky tree of any width
(``stb_prefix_adder``) in place of the paper's fixed 8, 16 and 32-bit
arrangements, and we bring a carry in as an extra bit below bit 0. The
same module ends every adder of the unit, so synthesis is never given a
plain ``+`` on these stages.

Alignment and rescaling
-----------------------

Both shifts are ``sat(shr(x, s), 22)`` with ``s`` clamped to -16..40.
``stb_align_shift`` takes ``k = s + 16`` (0 to 56) and forms
``y = floor(x * 2^(1 - s))`` with one arithmetic right shift of ``x * 2^17``.
The result is ``floor(y / 2) + y[0]``, which is round half up for ``s >= 1``
and exact for ``s <= 0``. The increment is not done here. The shifter hands
``floor(y / 2)`` and the round bit to the adder of the next stage, which
takes the round bits as carries in free low positions. Saturation is known
without the increment:

- ``y`` fits in 24 bits exactly when ``x`` fits in ``k + 7`` bits, so a
  thermometer mask of ``k`` checks the high bits of ``x`` against its sign;
- otherwise the result overflows only if ``floor(y / 2)`` is above
  ``2^21 - 1``, or equal to it with the round bit set, and underflows only if
  it is below ``-2^21 - 1``, or equal to it without the round bit.

At ``floor(y / 2) = -2^21 - 1`` with the round bit set the result is exactly
``-2^21``, which is in range. The shifter then passes ``-2^21`` with a round
bit of 0 and does not flag saturation, because ``floor(y / 2)`` does not fit
the 22-bit base.

The shift codes come from the exponents alone, so they are computed in the
unit and reloaded every run cycle (24 alignment codes and 9 rescale codes of
6 bits). Each job set needs these alignments:

- velocity: job ``j`` once, to the sum of ``vx`` (jobs 0-2), ``vy`` (3-5) or
  ``vz`` (6-8);
- stress: every job once, to its first sum or its shear sum, and the three
  normal derivatives Dx(vx), Dy(vy), Dz(vz) twice more, once for each other
  normal stress, because ``SUM_EXP`` of sxx, syy and szz may differ.

That gives nine shifters with a per-phase code and six with a stress-only
code.

Products
--------

The nine 20 x 16 multipliers use radix-4 Booth digits of the coefficient:
eight rows of 21 bits with inverted sign bits, and a ninth row that holds the
``+1`` of every negative digit together with the sign correction
(0xAAAB00000). Four levels of 3:2 compressors feed a register, and a 36-bit
prefix adder finishes the product in the next cycle.

.. list-table::
   :header-rows: 1

   * - multipliers
     - velocity set
     - stress set
   * - 0, 1, 2
     - sums of vx, vy, vz times b_x, b_y, b_z
     - first sums of sxx, syy, szz times lambda + 2 mu
   * - 3, 4, 5
     - idle
     - second sums of sxx, syy, szz times lambda
   * - 6, 7, 8
     - idle
     - sums of sxy, sxz, syz times mu_xy, mu_xz, mu_yz

The entry stage keeps five coefficients per set: b_x, b_y, b_z or
lambda + 2 mu, lambda, mu_xy, then mu_xz and mu_yz for both phases.

Saturation and status
---------------------

Each stage ORs the saturation flags of the shifters and adders that the set's
phase uses into a flag that travels with the set, and ``out_saturated`` is
that flag. Idle units of a velocity set (the six cross-term shifters,
summers and multipliers 3 to 8 and their rescalers, and updates 3 to 5)
compute freely and their flags are masked. A velocity result has zeros in
entries 3 to 5.

Hold and reset
--------------

All pipeline registers are clocked through one ``stb_clock_gate`` with
enable ``run | ~rst_n``, so the unit holds while ``run`` is low and the
synchronous reset reaches it. Only valid bits, pointers and counters are
reset. A result stays on the outputs while ``run`` is low and counts once,
in the first run cycle in which it is seen. An assertion checks that no set
is offered while ``run`` is low.

Fewer operators
---------------

With ``N = DERIV_OPS`` below nine the sequencer issues ``N`` of every nine
slots, and the operators are shared through a job queue.

- The entry stage writes the nine jobs of a set (their differences ``p`` and
  ``q``, 42 bits each) into one entry of the queue, a ring of set entries
  with a clock gate per entry.
- Every cycle the ``N`` operators take the oldest ``N`` waiting jobs, which
  are the next jobs of the oldest set and, past job 8, the first jobs of the
  next set. Operator ``m`` takes job ``first + m``, and the issue register
  holds the jobs with ``first``, their count and the phase of the oldest set.
- A lane register follows the operators, so that the gather's column select
  does not sit on the operator stage.
- The gather keeps the latest result of each job index in a column register.
  When job 8 arrives, the whole set is copied into a closed-set register at
  the same edge: columns from ``first`` up take this cycle's results, and the
  lower ones still hold the set's earlier results, which the next set
  overwrites only at that edge. The alignment stage reads the closed set and
  its phase from registers, as it does with nine operators.
- The set records wait in a FIFO and leave it when their set is gathered.
  From the alignment stage on, the pipeline is the one above.

Sets therefore leave in order, and ``out_phase`` tells which set a result is.

Queue bound
~~~~~~~~~~~

We take the issue rule as frames of nine run slots, each with at most ``N``
issued slots in any positions, and ``in_valid`` low in both cycles of a slot
that is not issued. The longest run of issued slots is ``2N`` (a frame that
issues its last ``N`` slots, then one that issues its first ``N``). During
those ``4N`` cycles nine jobs arrive and ``N`` leave per cycle, so at most
``4N (9 - N)`` jobs wait after an issue and ``N (37 - 4N)`` right after a
write. An exhaustive search over every pattern (``queue_bound.py`` beside
the unit bench) gives the same maxima and the depths below. It works because
the state at a frame boundary is finite: waiting jobs, the offset in the
oldest set and the sets between issue and alignment.
Assertions in the queue and the record FIFO fire on overflow.

A set written with ``P`` jobs waiting has its last job issued
``ceil((P + 9) / N)`` cycles later and leaves nine cycles after that, so the
latency is at most ``46 - 4N`` run cycles. An empty queue gives
``ceil(9 / N) + 9``.

.. list-table::
   :header-rows: 1

   * - DERIV_OPS
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - jobs waiting after a write, at most
     - 75
     - 84
     - 85
     - 78
     - 63
     - 40
     - none
   * - queue depth in sets
     - 9
     - 10
     - 10
     - 9
     - 7
     - 5
     - none
   * - record FIFO depth
     - 10
     - 11
     - 12
     - 11
     - 10
     - 8
     - none
   * - least latency (run cycles)
     - 12
     - 12
     - 11
     - 11
     - 11
     - 11
     - 8
   * - greatest latency (run cycles)
     - 34
     - 30
     - 26
     - 22
     - 18
     - 14
     - 8

Throughput
~~~~~~~~~~

In every frame of nine slots a bank receives ``2N`` sets, which is ``18 N``
jobs, and its ``N`` operators can start exactly ``18 N`` jobs in the frame's
18 cycles. The queue is bounded, so the unit never needs ``run`` to drop, and
every issued cell leaves within the latency above. A bank therefore completes
``N`` cell updates per 18 cycles for as long as the sequencer issues, and the
four banks give ``2 N / 9`` cell updates per cycle. No higher rate is
possible, because the operators are then busy in every cycle.

Unit bench
----------

``tests/unit/math`` holds a bench of the unit alone. ``gen_vectors.py``
writes vectors for one ``DERIV_OPS`` value into a folder, and ``tb_math``
(parameter ``OPS``, plusarg ``+vectors=FOLDER``) replays them with random
holds of ``run`` and random issue patterns, including the bursts above, and
compares every result, its phase, tag and saturation flag with an
independent model of the arithmetic note (``math_golden.py``). It also checks
the latency: exact with nine operators, within the bound with fewer. The
configurations cover zero, small, typical and random exponents, shifts at and
beyond the clamp limits and left shifts, and the sets include full-swing
taps and sets in which each kind of saturation happens alone.

``tb_align_shift`` checks the shifter alone at both widths (``IN_BITS`` 30
and 36) against ``shr`` and ``sat`` of the reference model, and runs with
``make -C tests/unit/math align``. ``align_vectors.py`` writes, for every
shift code, inputs around both ends of the range at every rounding position,
around the 24-bit fit limit and at the input extremes, followed by 20,000
random vectors. The bench compares the base plus its round bit and the
saturation flag with the model, and fails on any difference or when no
vectors were read.
