Mutation survivors
==================

The function sign-off of the release run (``signoff run signoff/LEVEL.toml``,
mutants check) left seven survivors over the three levels. Every level passed
its bars, but survivors are answered with better tests, so we wrote one
test for each survivor that a test can reach, from the interface, stream
unit, control and arithmetic notes. The new tests go into existing runs,
because each level's bench already has the twelve runs that it may have.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - what it changes
     - test (run)
     - result
   * - stb_bank
     - ``stb_bank_position.sv:32``, ``countdown == '0`` stuck at 1 in
       ``u_assembly.valid``
     - the assembly position reads as valid during its start countdown
     - none
     - survives, no test can reach it (below)
   * - stb_bank
     - ``stb_sram_256x64.sv:41``, ``~test_mode`` stuck at 1 in ``read_last``
     - in test mode a read selects the disabled macro's output instead of the
       held word
     - none
     - survives, no test can reach it (below)
   * - stb_stream
     - ``stb_sweep_count.sv:32``, bit 9 of ``plane + 1`` stuck at 0 in
       ``u_dealer.u_position.tail``
     - in a tile of more than 512 planes the second-last input sweep no
       longer counts as ignored stress
     - ``long_tile`` (``test=saturation``): a run of one tile of 513 planes,
       all zero but for infinite stress in the last two input sweeps; it must
       end with ``done`` alone and zero output
     - killed
   * - stb_stream
     - ``stb_stream_input.sv:62``, ``quiesce & s_axis_tvalid & run_open``
       stuck at 0 in ``input_open``
     - a beat on offer during the quiesce step at a sweep end does not open
       the sweep, so it is not dropped after the reset
     - ``soft reset, first beat of a sweep offered while quiescing``
       (``test=soft_reset``)
     - killed
   * - tinamou_stb
     - ``stb_align_shift.sv:70``, ``to_max | to_min`` stuck at 0 in
       ``u_bank2.u_math.g_align[0]``
     - a saturated aligned term keeps its round bit
     - case ``sum_limits`` (``test=round_corner``)
     - killed
   * - tinamou_stb
     - ``stb_ctrl.sv:505``, ``ctl_high`` inverted for ``status_soft_ack``
     - the soft-reset answer is handed over on the ``clk`` edges at which
       ``clk_ctl`` rises
     - none
     - survives, no test can reach it in RTL simulation (below)
   * - tinamou_stb
     - ``stb_bank_fifo.sv:48``, reset and clear value of ``count`` inverted
       in ``u_bank2.u_stress_taps``
     - the one-entry stress tap store starts each run full, so the run's
       first tap set is not stored and the first pop returns the old entry
     - none
     - survives, no test can reach it (below)

How the kills were checked
--------------------------

Each mutant was applied by hand to a scratch copy of the worktree at
``42b2296``, outside the repository, and the bench was built there with
``tests/bench/run.sh -m verilator``. The copy carries all seven mutants at
once, each switched on by its own plusarg and, where the survivor names one
instance, only in that instance (``u_bank2.u_math.g_align[0]``,
``u_stream.u_dealer.u_position``, ``u_bank2.u_stress_taps``). With no
mutant switched on, all twelve runs of the sign-off bench passed. The
unchanged RTL passed the three changed runs in the worktree itself
(``tests/bench/run.sh -m verilator +test=round_corner +test=soft_reset
+test=saturation``, at ``42b2296``). The lines below are from the failing
runs.

::

    test=saturation, bit 9 stuck:
    ERROR cycle 301210: case long_tile: STATUS 0x00001100 at the end, expected 0x00000100
    test=soft_reset, quiesce term stuck:
    ERROR cycle 20203: soft reset, first beat of a sweep offered while quiescing: the engine
    took input beats only up to 1536 of the sweep ending at 2048
    test=round_corner, round bit kept in u_bank2.u_math.g_align[0] alone:
    ERROR cycle 5747: case sum_limits output beat 1 (sweep 0, beat 1 of the sweep, row 0) differs from the model

The other four mutants, each switched on alone, passed all twelve runs with
the new tests.

Survivors that no test reaches
------------------------------

- ``stb_bank_position.sv:32``. ``assembly_valid`` is read only by
  ``assembly_keep``, together with ``assembly_in_run`` or the tile after the
  run. During the countdown the counter stands at tile 0, and
  ``assembly_in_run`` is 0 because the update counter is in tile 0 as well,
  and after a reset or a whole run the flag was last loaded as 0. A position
  that is valid too early is therefore never kept, and no output can change.
- ``stb_sram_256x64.sv:41``. The change acts only while ``test_mode`` is 1.
  The specification holds ``test_mode`` at 0 in the functional mode and
  defines no result for the functional ports in test mode, and the bench
  may not reach inside the design.
- ``stb_ctrl.sv:505``. The soft-reset answer then changes on the ``clk``
  edges at which ``clk_ctl`` rises. As the control note says (control
  clock), a ``clk_ctl`` register in simulation triggers after the ``clk``
  registers of the same edge have updated, so it sees the answer on the same
  ``clk_ctl`` edge as before and every AXI4-Lite output keeps its cycle.
  Only a simulation with the flops' real sampling order would show it.
- ``stb_bank_fifo.sv:48``. With nine operators the store has one entry.
  Starting full after reset or ``seq_start`` blocks only the first push of a
  run, and the first pop then returns the entry left from before. That pop
  serves positions of input sweep -2, whose taps are masked because their
  centre plane is not in the run, and whose sets are not kept (plane store
  note, zeros, results and order). A soft reset in the middle of a run, which
  leaves a real tap in the entry, is followed by a whole run in
  ``test=soft_reset``, and the mutant passes it.

Cost
----

The tile of 513 planes takes 264,824 cycles from START to the last output
beat, so the saturation run grew from about 37,000 to 301,246 cycles and
from 2.2 s to 17.6 s in the simulator. The twelve runs together take about
28 s, under the bench's 40 s. The bench's watchdog stops a run at 400,000
cycles. That holds at nine operators, the built size, but a build with fewer
than eight operators would need a longer watchdog for this run.

Sign-off command
----------------

At ``42b2296`` we ran
``signoff run signoff/LEVEL.toml --only bench,mutants -j 4`` for each level.
The runs drew the same mutants as the release run. The three former
survivors that the new tests reach were caught, and the four others
survived as expected:

::

    stb_stream  6,all,caught,test=saturation,"rtl/stream/stb_sweep_count.sv:32: bit 9 of 'plane + 1'b1' stuck at 0, ..."
    stb_stream  96,control,caught,test=soft_reset,"rtl/stream/stb_stream_input.sv:62: 'quiesce & s_axis_tvalid & run_open' stuck at 0, ..."
    tinamou_stb 5,all,caught,test=round_corner,"rtl/bank/stb_align_shift.sv:70: 'to_max | to_min' stuck at 0, ..."
    tinamou_stb 7,all,survived,,"rtl/top/stb_ctrl.sv:505: u_clock_div.ctl_high inverted ..."
    tinamou_stb 102,control,survived,,"rtl/bank/stb_bank_fifo.sv:48: bit 0 of a constant inverted in 'if (!rst_n || clear) begin', ..."
    stb_bank    11,all,survived,,"rtl/bank/stb_bank_position.sv:32: 'countdown == '0' stuck at 1, ..."
    stb_bank    90,control,survived,,"rtl/common/stb_sram_256x64.sv:41: '~test_mode' stuck at 1 ..."

Every bench run passed at every level.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
     - bench simulation (s), before
     - after
   * - stb_bank
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 11.6
     - 24.6
   * - stb_stream
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20
     - 11.1
     - 25.7
   * - tinamou_stb
     - 28 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 12.0
     - 25.8

Not run
-------

The four-state simulator was not run on the changed runs.

Round N
-------

The stream unit's registered boundary (runs/closure.rst, round N) moved and
replaced the lines above. Its whole sign-off run on build N11 passed the
mutants item and named two survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - state
   * - ``stb_stream_output.sv:169`` (constant bit in ``read_entry_next``
       under reset)
     - the output store's read pointer after a reset
     - survived the sign-off run, killed by the test below
   * - ``stb_stream_input.sv:309`` (``~(accept & input_tlast)`` stuck at 1
       in ``dropping_next``)
     - ``s_axis_tready`` in the cycle after the ``tlast`` that ends a drop
     - survived the sign-off run, killed by the test below

Both survivors are answered by one more soft reset in ``test=soft_reset``,
ahead of the run's final case. The run's output is held until the output
store is full, with an input sweep open, and the soft reset is written. The
output then drains until the quiesce step stops it, and ``m_axis_tready`` is
held low from four idle cycles on until after the release, so the store's
pointers leave reset on the next state for a held beat. After the release
the host finishes the dropped sweep and offers the first beat of the next
run in the cycle after the ``tlast`` that ends the drop. That beat must wait
for the START (interface, stream handshakes). The final case then starts
with that beat on offer and runs with the output stalled 40% of the time, so
that its beats pass through the store and are compared with the model.

.. list-table::
   :header-rows: 1

   * - survivor
     - test (run)
     - result
     - command
   * - ``stb_stream_output.sv:169``, reset value of ``read_entry_next`` for
       a held beat
     - ``soft reset with the output store full and an input sweep open``,
       then the final case with output stalls (``test=soft_reset``)
     - killed: the store reads from entry 1 while it wrote entry 0, and the
       final case's beats differ from the model from beat 5 on
     - ``tests/bench/run.sh -m verilator -o OUT +test=soft_reset`` in a
       mutated copy
   * - ``stb_stream_input.sv:309``, ``~(accept & input_tlast)`` stuck at 1
       in ``dropping_next``
     - same soft reset, with the next run's first beat offered right behind
       the drop's ``tlast`` (``test=soft_reset``)
     - killed: ``s_axis_tready`` rises in the cycle after that ``tlast``, and
       the beat is taken with no run open
     - as above

Each mutant was applied by hand to its own scratch copy of the worktree
outside the repository, one copy per mutant. The mutant of the output store
changes only the reset value taken while ``m_axis_tready`` is low (the
``$mux`` that the mutants list names is the held-beat branch of the loop),
so the copy sets ``read_entry_next[0]`` to 1 under reset and leaves
``read_entry_next[1]`` at 0. The lines below are from the failing runs.

::

    output store, read_entry_next[0] reset to 1:
    ERROR cycle 25169: case smoke output beat 5 (sweep 0, beat 5 of the sweep, row 0) differs from the model
    input drop, dropping_next stuck:
    ERROR cycle 23795: s_axis_tready is 1 while no run is open for input (input beats taken 0)
    %Error: stb_stream_input.sv:358: Assertion failed in tinamou_stb_tb.dut.u_stream.u_input: input beat taken outside the run window

The unchanged RTL passes the changed run in both simulators, with
``make bench``'s environment (``tests/bench/run.sh -m verilator
+test=soft_reset``, then ``-m fourstate``). The run now takes 32,372 cycles,
1.2 s in Verilator and 1.0 s in the four-state simulator. All twelve runs of
the sign-off bench pass in Verilator on the same build, about 25 s together,
with the saturation run at 16 s of it, and all twelve pass in the
four-state simulator as well. On the same mutated copies with the bench of
the previous commit, ``test=soft_reset`` passes with either mutant, so the
new soft reset is what kills them.

Not run: the whole sign-off of the stream unit and of the top with the new
bench, and the mutants against the other eleven runs.

With the new soft reset in the bench, the stream unit's mutation run
(``signoff run signoff/stb_stream.toml --only bench,mutants`` at
``5b4a2c7``) caught 30 of 30 mutants and 20 of 20 control mutants, and the
top's the same 29 of 30 and 19 of 20 as before, whose survivors
(``stb_ctrl.sv:505`` and ``stb_bank_fifo.sv:48``) are those listed above.

Round S
-------

The mended bank positions (runs/first_slot.rst) moved the lines of
``stb_bank_position.sv``, so the bank's mutant 11 became another change.
The function sign-off at ``6679165`` (``make function``) passed the
mutants item at every level and named these survivors:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - state
   * - stb_bank
     - 11: ``stb_bank_position.sv:47``, bit 5 of the value after
       ``else if (start)`` stuck at 0 in ``u_assembly.tile``
     - new; killed by the test below
   * - stb_bank
     - 90: ``stb_sram_256x64.sv:41``, ``~test_mode`` stuck at 1
     - listed above, no test can reach it
   * - tinamou_stb
     - 7: ``stb_ctrl.sv:505``, ``ctl_high`` inverted
     - listed above, no test can reach it in RTL simulation
   * - tinamou_stb
     - 102: ``stb_bank_fifo.sv:48``, reset and clear value of ``count``
       in ``u_bank2.u_stress_taps``
     - listed above, no test can reach it

Bit 5 of a position's tile index is set only in a run of 31 tiles or
more, where the assembly reaches the tile after the run (``TILE_COUNT +
1``). With the bit held at 0 the assembly keeps no result of the last two
output sweeps, and the stress lead then pops the empty new-velocity queue
512 times, which leaves the queue's pointers out of step until a reset.
The saturation run now ends with a run of 31 tiles of depth 4 whose beats
the testbench generates, as for the tile of 513 planes (64,512 beats each
way, 65,657 cycles), followed by the smoke case with no reset between.

The first form of the test had no smoke case after the long run. On a
scratch copy whose ``u_assembly`` holds tile bit 5 at 0 it stopped at the
queue's assertion::

    [259469000] %Error: stb_bank_fifo.sv:81: Assertion failed in tinamou_stb_tb.dut.u_bank0.u_velocity_queue.no_underflow: 'assert' failed.

but sign-off simulates its mutants without assertions, and the first
release run of this round (``b4460c2``) still named survivor 11: with zero
data the out-of-step queue leaves no mark on the output. With the smoke
case after it, the same scratch copy built without assertions
(``-DSYNTHESIS``) fails::

    ERROR cycle 368400: case smoke output beat 15 (sweep 0, beat 15 of the sweep, row 0) differs from the model

and the design passes (``CASE smoke passed``). The saturation run grew to
371,504 cycles, against the watchdog's 400,000.
