Output lag behind input
=======================

The interface note gives how far output sweep ``s`` lags input sweep
``s + 1``. We measured it with a probe of the top-level testbench on the
RTL of commit ``74efa1c``, at every operator count from 3 to 9
(``tests/own/deriv_ops.py N --tests probe_lag``, one run each in the
four-state simulator). The probe was a task added to a scratch copy of the
testbench and is not kept in the tree. It loads the ``deep`` case (one
tile of six planes, eight sweeps each way), starts the run with
``m_axis_tready`` high, offers the input one sweep at a time, and after
each sweep waits 3,000 cycles with no output beat before it notes where
the output stopped. It then offers the rest and compares every output beat
with the model, which passed in every run.

With the input stopped after input sweep ``s``, output sweep ``s`` stopped
at the same beat in every sweep from 0 to 4:

.. list-table::
   :header-rows: 1

   * - operators
     - output sweep ``s`` stops at beat
     - beats short
     - slots of input sweep ``s + 1`` needed
   * - 9
     - 416
     - 96
     - 48
   * - 8
     - 408
     - 104
     - 52
   * - 7
     - 406
     - 106
     - 53
   * - 6
     - 404
     - 108
     - 54
   * - 5
     - 402
     - 110
     - 55
   * - 4
     - 400
     - 112
     - 56
   * - 3
     - 398
     - 114
     - 57

A slot carries two beats, so output sweep ``s`` completes after 48 slots of
input sweep ``s + 1`` with nine operators and after ``60 - n`` slots with
``n`` operators from 3 to 8. Lines of the nine-operator run::

    LAG input through sweep 2 (in_next 1536): output stops at beat 416, sweep 0 beat 416, short 1120 beats
    LAG input through sweep 3 (in_next 2048): output stops at beat 928, sweep 1 beat 416, short 1120 beats
    CASE deep passed: 4096 beats in, 4096 beats out, 25256 cycles from START to the last output beat

Input sweeps are numbered from -2, so the probe's third sweep is input
sweep 0. Not measured: tile boundaries inside a run, and a stalled output
stream, which only lengthens the lag.
