Stream unit and sequencer
=========================

The stream unit ``stb_stream`` sits between the two 1024-bit streams and the
four banks. On the way in it converts the FP32 fields of each input beat to
20-bit samples, collects two beats into the four cell words of a slot and
hands them to the banks. On the way out it pairs the velocity and stress
results of the four banks, converts them to FP32 and packs two cells into each
output beat. The tile sequencer ``stb_seq`` in the top level drives the slot
command and holds ``run`` low whenever the stream unit lacks a slot of input
or room for output. The conversions themselves follow the arithmetic note bit
by bit, and the ports, stream format and resets are those of the interface
note.

Input path
----------

A beat is accepted when ``s_axis_tvalid`` and the registered ``s_axis_tready``
are both high. Every stream input lands in a flip-flop first (see the stream
boundary below), and the unit acts on an accepted beat in the cycle after its
handshake. The 832 used bits land in the input register, the reserved bits
are dropped. Eighteen converters (two cells of nine fields) turn the FP32
fields into samples in three further register stages, while the coefficients
travel beside them in a three-register delay. The first stage compares the
exponent with static limits derived from the field exponent, the second
shifts and rounds, and the third negates and saturates. The cell words are
written into the slot buffer from the last converter stage, so a beat reaches
the buffer four cycles after its handshake.

The slot buffer holds four slots of two beats. Beat ``2i`` of a sweep fills
the half for banks 0 and 1, beat ``2i + 1`` the half for banks 2 and 3, and
every whole slot is taken at once. A converted beat carries two extra bits
that record whether any of its velocity or any of its stress fields
saturated.

Each accepted beat reserves a place in the buffer from its handshake on.
``s_axis_tready`` is a register computed from the registered copies of the
stream, so it is latched on an edge whose own beat the unit judges only in
the next cycle. That beat is counted as if it were taken whenever
``s_axis_tready`` is high, and ``s_axis_tready`` falls while one more beat
still fits beside it.

Input is taken only inside a run. The input side opens when it sees the run
start (see the sequencer command below) and closes after the last beat of the
run's last input sweep, counted as ``(TILE_DEPTH * TILE_COUNT + 2) * 512``
beats. Beats that arrive earlier wait on the stream, because they must be
converted with the field exponents of their own run, which the engine takes
at START.

Cell words
----------

The stream unit loads its cell-word registers at the end of the V cycle of an
issued slot, as its own command input register shows it. That is one run cycle
after the V cycle, so each bank's ``cw_`` input register captures the word two
run cycles after its own command register captured the V cycle. The slot comes
from the head of the slot buffer, and ``cw_valid`` is 1 for all four banks
together. ``cw_valid`` is reloaded in every V run cycle, so it is 0 in slots
that are not issued and in the issued slots after the run's last input sweep.

The unit counts the issued slots from ``seq_start``, with ``seq_start`` marking
slot 0 of input sweep -2, and keeps the position as slot, lead sweep, plane and
tile. No multiplier is needed for ``T * D``.

Output path
-----------

Every register of the results path holds while ``run`` is low, like the bank
output registers that feed it, so a result is taken exactly once however long
the hold lasts. The banks give their results in the same cycles, so the valid
bit of bank 0 stands for all four, and an assertion checks that they agree.

Results alternate velocity and stress. The velocity results of the four banks
are held until the stress results arrive. In that cycle the first beat (banks
0 and 1) enters the converters and the stress of banks 2 and 3 is held, and the
second beat follows in the next run cycle. The fixed-to-FP32 conversion takes
two register stages, the second of which is the beat register.

Beats leave the results path into a store of seven entries followed by the
output register that drives ``m_axis_*``. A beat goes straight to the output
register when the store is empty and the register is free. The sweep position
is counted as beats leave the results path, so ``tlast`` and the end of the
run travel with each beat through the store. ``tlast`` is set on beat 511 of
every output sweep, and ``sts_done`` pulses for one cycle when the last beat of
the run is taken.

Flow control
------------

The stream unit and the sequencer form a loop of five registers:

.. list-table::
   :header-rows: 1

   * - step
     - register
   * - 1
     - stream unit flag register (``seq_slots_ready``, ``seq_room``)
   * - 2
     - sequencer input register
   * - 3
     - sequencer command register (``seq_run`` and the rest)
   * - 4
     - command stage in the top level
   * - 5
     - command input register of each unit

``run`` changes only where a slot ends, so a decision can wait one more cycle
when the command register holds a V cycle.

.. list-table:: Flow-control signals
   :header-rows: 1

   * - signal
     - kind
     - meaning
   * - ``seq_slots_ready``
     - pulse
     - one cycle for each slot whose second beat was accepted; the sequencer
       counts these as input credits
   * - ``seq_room``
     - level
     - the store and the output register can take every beat that the
       results path can still deliver before ``run`` falls

The credit is given in the cycle after the handshake, from the boundary
register, and not when the slot reaches the buffer. The earliest use of a
credit is the cell-word load at the end of step 5, six cycles after the
handshake of the second beat. The slot is written into the buffer four cycles
after that handshake, so it is there two cycles before its use. An assertion
checks that no slot is taken before it is written.

Input buffer size
~~~~~~~~~~~~~~~~~

At one beat per cycle the second beat of a slot is accepted on the edge that
ends cycle ``c``, its credit reaches the sequencer input register in
``c + 3``, and the slot leaves the buffer at the end of ``c + 6``, or ``c + 7``
when the sequencer is in the middle of a slot. When the sequencer's slots are
in step with the credits, the count from which ``s_axis_tready`` is computed
(the places held after the current edge, with the beat of that edge) reaches
seven, and ``s_axis_tready`` stays high because one more place is free. The
buffer of eight beats, which is four slots, is therefore just enough. When
the credits arrive in the middle of a slot the count reaches eight, and
``s_axis_tready`` is low for one cycle, which moves the following credits back
into step. The full-rate run of the unit testbench has three input stall
cycles in 6144 beats. We saw three slots lose about 12% of the input rate in
the unit testbench.

Output store size
~~~~~~~~~~~~~~~~~

``seq_room`` is computed in cycle ``t`` from the beats held in the store and the
output register, plus a beat arriving from the results path and an abort beat
being loaded. The beat leaving in that cycle is not counted off, which keeps
``m_axis_tready`` out of the path. When the flag falls at ``t + 1``, the
sequencer sees it in ``t + 3``. If its command register then holds a V cycle,
the S cycle must follow, so ``run`` is low at the units from ``t + 7`` at the
latest. Run cycles ``t + 1`` to ``t + 6`` can each move one beat out of the
results path, and every other result is frozen where it stands. The store
therefore covers six beats of broadcast latency beyond the count at which the
flag falls.

At full rate the count holds two beats (the one on offer and the one
arriving), so the flag stays high only if the total capacity is at least
``6 + 2 = 8`` beats: seven store entries and the output register. With six
entries the unit testbench ran at about half rate.

Sequencer
---------

The sequencer decides at every slot end whether the next slot runs. A slot
runs when a run is busy, the stream unit has not reported the end of the run,
``seq_room`` is high and, if the slot is issued and the run's input sweeps are
not yet all issued, an input credit is there (a credit pulse in the same cycle
counts). A running V cycle is always followed by its S cycle.

With ``DERIV_OPS`` below nine, ``DERIV_OPS`` of every nine run slots are
issued, spread evenly: a counter adds ``DERIV_OPS`` per run slot and the slot
is issued when the sum reaches nine. The counter starts at ``9 - DERIV_OPS``,
so the first slot of a run is issued. Throughput is then ``2 * DERIV_OPS / 9``
cell-updates per cycle, and non-issued slots need no input credit.

After the last input sweep the sequencer keeps issuing slots, which carry no
cell word, until ``sts_done`` arrives. ``busy`` then falls and ``done`` pulses
for one cycle.

``seq_start`` is 1 during the first issued slot of a run, as the interface
note states. It is also 1 for one cycle with ``seq_run`` low when the run is
accepted, before its first slot. The stream unit opens its input on this pulse,
because the first slot cannot be issued before input has arrived. A unit that
takes ``seq_start`` only in an issued V cycle, or only in its run-gated
registers, never sees the extra pulse.

.. list-table:: ``stb_seq`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock; partition reset, hard or soft
   * - ``start``
     - in
     - 1
     - one-cycle pulse, only while idle
   * - ``cfg_depth``, ``cfg_tiles``
     - in
     - 10 each
     - TILE_DEPTH and TILE_COUNT of the run, stable from ``start`` until
       ``busy`` falls
   * - ``seq_slots_ready``, ``seq_room``, ``sts_done``
     - in
     - 1 each
     - from the stream unit, with no register in between
   * - ``seq_run``, ``seq_phase``, ``seq_issue``, ``seq_start``
     - out
     - 1 each
     - sequencer command, from its own register
   * - ``busy``
     - out
     - 1
     - a run is in progress
   * - ``done``
     - out
     - 1
     - one-cycle pulse when the run ends

Resets
------

The stream unit registers ``rst_n`` once, so that the reset tree has a whole
cycle. The ``s_axis_tready`` and ``m_axis_tvalid`` registers also take the port
directly, so that they are low from the first cycle of a reset and rise with
the logic behind them.

The packet state is two bits on ``hard_rst_n`` alone:

- the input sweep is open after a beat without ``tlast`` is accepted, or when
  a beat is on offer while ``seq_quiesce`` is high and the input side is open
  for a run (a beat on offer between runs belongs to the next run and stays
  on the stream);
- the output sweep is open after a beat without ``tlast`` is taken.

While ``seq_quiesce`` is high, ``s_axis_tready`` is low and no new beat is
loaded into the output register, but a beat already on offer stays valid
until it is taken. ``sts_quiet`` rises once ``seq_quiesce`` has been seen,
``s_axis_tready`` is low and no beat is on offer. The top level must keep
``seq_quiesce`` high until the reset proper starts.

After a reset the output register starts with zero data. If the output sweep
was open, the abort beat (bit 1023 and ``tlast``) is offered before any other
beat. If the input sweep was open, beats are accepted and dropped up to and
including the next beat with ``tlast``, also before the next START.

Stream boundary
---------------

Every AXI4-Stream input of the unit lands in a flip-flop, and every
AXI4-Stream output comes straight from one, so that the unit's ports see no
logic beyond one multiplexer and no input reaches an output without a
register. The wide registers are those the unit had already: the input
register and the output data register. The boundary adds two one-bit
registers.

.. list-table:: Boundary registers
   :header-rows: 1

   * - register
     - width
     - D
     - enable
   * - input register
     - 832
     - ``s_axis_tdata[831:0]``
     - clock gate on ``s_axis_tready``
   * - ``input_tlast``
     - 1
     - ``s_axis_tlast``
     - clock gate on ``s_axis_tready``
   * - ``boundary_valid``
     - 1
     - ``s_axis_tvalid``
     - every cycle
   * - ``boundary_ready``
     - 1
     - ``s_axis_tready``
     - every cycle
   * - ``s_axis_tready``
     - 1
     - from the registers above and the buffer count
     - every cycle, port reset
   * - output data register
     - 576
     - store head or incoming beat
     - every cycle, load enable picked by ``m_axis_tready``
   * - ``m_axis_tvalid``, ``m_axis_tlast``, abort and end-of-run bits
     - 4
     - picked by ``m_axis_tready``
     - every cycle

On the input side the input register and ``input_tlast`` capture on every
edge at which ``s_axis_tready`` is high, whether a beat is offered or not.
In the next cycle ``boundary_valid`` and ``boundary_ready`` together tell
whether that edge carried a handshake, and the packet state, the drop, the
run window, the beat count, the framing check, the buffer count and the first
converter stage act on it then. The conversion starts on the edge after the
handshake, a beat reaches the slot buffer four cycles after its handshake,
and the slot credit follows two cycles after the handshake of the slot's
second beat.

``s_axis_tready`` for an edge is latched on the edge before, whose own beat
is not known yet. It is therefore high only if every outcome of that beat
leaves the next one acceptable:

- the buffer count includes the unknown beat;
- it is low after any edge whose beat could be the last of the run, so that a
  beat of the next run is never accepted;
- while a sweep is dropped and no run is open for input, it is high at most
  in every other cycle, because the unknown beat could carry the ``tlast``
  that ends the drop, after which the next beat must wait for its run.

On the output side the boundary adds no cycle. A beat is taken on the edge
at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high, and the next
beat is on offer from that edge on. Every register that the handshake moves has
two next states computed from registers, one for a taken beat and one for a
held beat, and ``m_axis_tready`` picks one in the last multiplexer before the
flip-flop, with the resets folded into both. These are ``m_axis_tvalid``,
``m_axis_tlast``, the abort and end-of-run bits, the store's read and write
pointers and count, the output packet state and ``sts_done``. The data
register has no clock gate, and ``m_axis_tready`` picks its load enable in
the same way, so that each of its 576 flops has a hold multiplexer in front
of it. A clock gate's enable is timed at the gate's own clock pin, which the
tree puts about 250 ps ahead of the unit's mean, and there the enable from
``m_axis_tready`` missed setup. The two next states are kept wires in the
RTL, because synthesis otherwise moves the select back into the logic that
computes them.

Boundary cases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``s_axis_tready`` falls with a beat in the boundary register
     - The beat was accepted on the last edge with ``s_axis_tready`` high and
       is counted and converted in the next cycle. It was counted in the
       buffer before ``s_axis_tready`` was raised for its edge, so it has a
       place. The host holds its next beat, and no beat is lost or repeated.
   * - a beat on offer while ``s_axis_tready`` is low
     - ``boundary_valid`` is high and ``boundary_ready`` low, so no handshake
       is counted. While quiescing it marks the input sweep open as a beat
       on offer does in the interface note.
   * - ``tlast`` in the boundary register
     - In the cycle after its handshake it closes the input sweep, ends a
       drop if one is running, and is checked against the beat count.
   * - the last beat of a run in the boundary register
     - ``s_axis_tready`` is already low on the edge after it, so the first
       beat of the next run stays on the stream until the next START.
   * - back-to-back sweeps
     - Beat 511 with ``tlast`` and beat 0 of the next sweep follow on
       consecutive edges with ``s_axis_tready`` high throughout. The beat
       count wraps, and the drop, if one is running, ends with the first of
       them.
   * - soft reset with a beat in the boundary register
     - Cannot occur in the sequence: ``s_axis_tready`` is low from the second
       cycle after ``seq_quiesce`` reaches the unit, ``sts_quiet`` follows
       one cycle later, and the unit's logic enters reset at least two
       cycles after that, when the boundary register has been empty for
       two cycles. If a beat were there, ``boundary_valid`` and
       ``boundary_ready`` have no reset, so the packet state (kept through
       the soft reset) still takes it and its ``tlast``, and the datapath
       reset discards its data.
   * - soft reset with a beat in the input register only
     - The input register captured without a handshake. It carries no valid
       state, so nothing follows.
   * - soft reset with a beat in the output register
     - Cannot occur in the sequence: the beat stays on offer while
       quiescing, and ``sts_quiet`` waits until it is taken. The output
       packet state records whether it closed its sweep, and the abort beat
       follows after the reset if it did not.
   * - hard reset with a beat in the boundary register
     - ``hard_rst_n`` clears the packet state, and the registered ``rst_n``
       clears the rest one cycle later, so the beat is discarded. The host
       resets its side of the stream with ``rst_n`` and does not expect it.
   * - hard reset with a beat in the output register
     - ``m_axis_tvalid`` falls on the first edge of the reset and the beat is
       discarded with the output packet state.
   * - a handshake on the edge at which ``rst_n`` falls
     - ``s_axis_tready`` falls on that edge. The beat sits in the boundary
       register in the first cycle of the reset and is handled as in the
       two reset cases above.
   * - the first cycles after a reset
     - ``s_axis_tready`` rises at the earliest on the second edge after
       ``rst_n`` rises, when the logic behind the boundary register is out of
       reset, so a beat accepted then is judged by logic out of reset.
   * - ``m_axis_tready`` falls with a beat on offer
     - The held next state is picked: ``m_axis_tvalid``, the data and the
       store stay as they are, and the beat is taken on a later edge exactly
       once.

Status
------

.. list-table::
   :header-rows: 1

   * - output
     - set when
   * - ``sts_input_saturated``
     - a slot is dealt in which a used FP32 field saturated, was infinite or
       was NaN
   * - ``sts_framing_error``
     - an accepted beat has ``tlast`` where beat 511 of a sweep is not, or
       lacks it there

Both are levels held until the next reset. Fields that the run ignores do not
set ``sts_input_saturated``: velocity in input sweeps -2 and -1, and stress in
the last two input sweeps. This is what the reference model does. The beat
count of the framing check runs modulo 512 from the last reset and is not
resynchronized by ``tlast``. Dropped beats are not checked.

Bank results
------------

The stream unit relies on two properties of the bank output register:

- it is loaded in every run cycle, so ``res_valid`` is 1 for exactly one run
  cycle per result;
- results come in pairs, velocity first, in output order, with all four banks
  in the same cycles.

Verification
------------

The unit testbenches are in ``tests/unit/stream`` and run with
``make -C tests/unit/stream``. A small Python golden written from the
arithmetic note produces the vectors, and it agrees with the reference model
on all of them.

- ``tb_convert`` checks both converters on about 36,000 vectors: ties of both
  parities, the edges of the sample range, NaN, infinities, zeros of both
  signs, subnormals, the largest finite value, every biased exponent around
  the shift window of each field, and field exponents from -128 to 127.
- ``tb_stream`` connects the sequencer, the command stage, the stream unit and
  an echo bank that returns each cell word as its results 600 issued slots
  later. It runs three runs with random gaps on both streams, a second run at
  full rate, and a soft reset in the middle of a run followed by the abort beat,
  the dropped sweep and the run again. Every cell word and every output beat is
  compared, and so are ``sts_input_saturated``, ``sts_framing_error`` and the
  stream handshakes during reset. A second soft reset falls at the end of an
  input sweep while the first beat of the next sweep is on offer, so that the
  whole next sweep is dropped.

Both testbenches also run in Verilator.

The full-rate run gives 6144 output beats in 6144 cycles with nine operators.
With ``DERIV_OPS`` of 8, 6 and 3 the same run takes 6912, 9216 and 18,428
cycles, which is ``9 / DERIV_OPS`` times the beat count.

Synthesis
---------

At the slow corner with the project's synthesis script the stream unit has
about 42,000 cells, of which about 16,900 are flip-flops, against an estimate of
38,000. The 36 converters and the 9,000 bits of the two buffers make up most
of it. At the script's default effort the worst path misses the 709 ps
period by 28 ps, and with high effort it meets it with 3 ps to spare (41,200
cells). The worst paths run through the converter stages and start at
single-drive flip-flops with a fanout of 20 to 40, which the layout is
expected to buffer. These figures come from synthesis alone and are not yet
confirmed by placement and routing.
