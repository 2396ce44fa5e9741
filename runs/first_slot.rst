A run after a run with fewer tiles
==================================

Release 1.2 computed a run wrongly when it followed a completed run with
fewer tiles and no reset between. This record covers the cause, the fix
in the bank's positions, the tests that failed before it, and the new
layout of every level (build S1).

Cause
-----

``stb_bank_position`` counts a stage's raster position in issued slots. It
runs on ``s_clk``, which gives its first edge of a run only at the end of
the S cycle of the run's first issued slot, the slot in which ``start`` is
high. Until then each of the six positions still held the end of the run
before (``started`` 1, ``countdown`` 0), so ``valid`` was 1 in that slot.
In its V cycle the bank popped the new-velocity queue at
``stress_lead_keep`` (empty at that point), wrote the stress and coefficient
rings at the old run's addresses, and judged the keep and in-run flags from
the old tile index against the new run's tile count. The old tile index
passes ``tile <= tiles`` only when the new run has more tiles, which is why
only those runs gave wrong results. The ring writes at old addresses
happened after every run.

Fix
---

``valid`` is held low while ``start`` is high (``stb_bank_position.sv``),
so no position acts before the run's own start reaches it. We then went
through every register of the bank that keeps a run's end and is read in
the first issued slot:

- the ring read selects and the export flags are loaded from ``valid``
  and so are 0 from the first slot on. The export flags, last loaded when
  the lead was past the run's tiles, are 0 at a run's end;
- ``present_v_keep`` is 0 at a run's end, because the velocity assembly is
  past its kept range by the slots that the stress assembly trails it (23
  at nine operators);
- the new-velocity and pair queues are empty at a run's end, since each
  takes exactly as many pushes as pops over a run;
- the tap stores and ``taps_primed`` restart with ``start`` already;
- delay-line words that enter in the first slot are masked at the
  assembly as words of positions before the run, as they are after a
  reset with random contents.

The new assertion ``first_slot_quiet`` (``stb_bank.sv``) checks that in
the first issued slot of every run no ring sees a request, no queue a
push or pop, no set is presented and no tap is exported.

Tests
-----

``+test=more_tiles`` runs ``smoke`` (depth 4, one tile), ``workload``
(depth 4, two tiles), ``deep`` (depth 6, one tile) and ``workload`` with no
reset between, every output beat compared with the model. It runs in
``make directed`` at nine operators in both simulators, and in
``make own`` at three operators. On the RTL of release 1.2:

::

    nine operators, Verilator:
    [3279000] %Error: stb_bank_fifo.sv:81: Assertion failed in tinamou_stb_tb.dut.u_bank0.u_velocity_queue.no_underflow
    nine operators, four-state simulator (then the same in u_bank1 to u_bank3):
    ERROR: rtl/bank/stb_bank.sv:1083: [ProcAssertFail] concurrent assertion failed
           Time: 3278771  Scope: tinamou_stb_tb.dut.u_bank0.velocity_in_time
    ERROR cycle 5766: case workload output beat 19 (sweep 0, beat 19 of the sweep, row 1) differs from the model
    three operators, four-state simulator:
    ERROR cycle 16478: case workload output beat 0 (sweep 0, beat 0 of the sweep, row 0) differs from the model

With the fix all four cases pass at nine operators in both simulators
and at three operators (``CASE workload passed: 5120 beats in, 5120 beats
out``). ``first_slot_quiet`` was seen to fail on a scratch copy with the
old position module, in a run of ``smoke`` after ``smoke``, whose results
were right but whose rings were written at old addresses::

    [3279000] %Error: stb_bank.sv:1096: Assertion failed in tinamou_stb_tb.dut.u_bank0.first_slot_quiet

The twelve bench runs, the seven directed runs and the function sign-off
of every level (``make function``, at ``6679165``) passed on the mended
RTL. The bank's
mutants drew one new survivor, which a new test kills (runs/mutants.rst,
round S).

Layout
------

The RTL change reaches only the bank, which was laid out again from
synthesis with the flow of release 1.2 (build S1), and then the top over
the new bank views. The stream unit's layout is release 1.2's: its
figures came out as build R1's (+10.3 / +3.1 ps, no router violation).
The flow's final figures (setup at SS / hold at FF):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - cells after placement
     - final setup / hold (ps)
     - router violations
   * - ``stb_bank``
     - 79,149
     - 90,113 (R1: 90,127)
     - +11.9 / +5.3
     - 0
   * - ``stb_stream``
     - 43,220 (as R1)
     - 52,308 (as R1)
     - +10.3 / +3.1
     - 0
   * - ``tinamou_stb``
     - 5,566
     - 14,598 (R1: 14,671)
     - +29.9 / +2.0
     - 0

The bank's ECO stage found nothing to repair. The top's route changed
with the new bank views as before (runs/closure.rst), and its final
figures met timing with no router violation.
