Releases
========

Release 1.3
-----------

Release 1.3 is commit ``bd8ec59``. It mends the bank's position counters:
a run that followed a completed run with fewer tiles, with no reset
between, acted on the previous run's end positions in its first issued
slot and gave wrong results from its first output beat (runs/first_slot.rst).
Each position now reads as not valid while ``start`` is high. The bank was
laid out again from synthesis with the flow of release 1.2, and the top
over the bank's new views (build S1); the stream unit's layout is release
1.2's. Its release run, ``make signoff`` from a clean clone beside the
locked limits with an empty build folder (``-j 2 THREADS=6
SIGNOFF_CORES=8``, 2026-12-27, 03:13 to 05:08 UTC), is recorded in
runs/release.rst. It signed off every level:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
   * - ``stb_bank``
     - **SIGNOFF PASS** (27 passed)
     - +20.6 / +5.2
     - 15,452
     - 150.2
   * - ``stb_stream``
     - **SIGNOFF PASS** (26 passed)
     - +14.8 / +1.0
     - 10,077
     - 45.3
   * - ``tinamou_stb``
     - **SIGNOFF PASS** (29 passed)
     - +11.2 / +6.7
     - 1,401 of its own
     - 655.1 with the partitions

Flat timing passed in both modes at both corners (func slow +12.4 ps
setup, shift fast +1.3 ps hold), the AXI4-Stream ports at +18.0 ps setup
on ``m_axis_tready``, and every own check passed, the bank's utilization at
61.8% against the specification's 62%.

What changed since release 1.2:

- Bank positions: not valid while ``start`` is high; the assertion
  ``first_slot_quiet`` checks that a run's first issued slot moves no
  state of the run before.
- Testbench: ``+test=more_tiles`` (runs with more tiles than the run
  before, no reset between) in the directed runs and at three operators
  in the own runs, and a run of 31 tiles followed by the smoke case in
  the saturation run, for the bank's new mutant survivor.
- Documents: the interface and integration notes on the ports around
  resets and requests and on the output's lag behind the input, the
  output store as built, and figures that no longer matched the design.
- Flat timing also writes the worst slack of each top-level AXI4-Stream
  port.

Release 1.2
-----------

Release 1.2 is commit ``2959ddb``: the flow and constraints of build R1
(commit ``6a11e02``) with the stream unit's sign-off port table brought
to its SDC and the records of round R. Its release run, ``make signoff``
from a clean clone beside the locked limits with an empty build folder
(``-j 2 THREADS=6 SIGNOFF_CORES=8``, 2026-12-26, 14:58 to 16:41
UTC), is recorded in runs/release.rst. It signed off every level:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
   * - ``stb_bank``
     - **SIGNOFF PASS** (27 passed)
     - +14.3 / +7.0
     - 15,380
     - 150.0
   * - ``stb_stream``
     - **SIGNOFF PASS** (26 passed)
     - +14.8 / +1.0
     - 10,077
     - 45.3
   * - ``tinamou_stb``
     - **SIGNOFF PASS** (29 passed)
     - +12.8 / +9.9
     - 1,372 of its own
     - 653.7 with the partitions

Flat timing passed in both modes at both corners (func slow +8.9 ps
setup on ``m_axis_tready``, func fast +3.1 ps hold), and every own check
passed, the stream unit's utilization at 67.7% against the
specification's 68%.

What changed since release 1.1 (runs/closure.rst, round R):

- The stream unit's input minimums follow the flat timing of release 1.1
  by the rule of the other ports, the AXI4-Stream inputs' among them
  (-30 ps for s_axis_tdata, where -40 ps was set by hand before the top's
  port buffers).
- The stream unit's hold repair pads only the ends that miss its margin.
- The global route estimates wires on layer values fitted to sign-off's
  extraction, at the top and in the stream unit; the top still repairs
  slew and setup on the platform's values.
- The top sizes the stream unit's clock lag buffer on the routed clock.
- The ECO routes again the nets of a violation that the mend leaves.

The bank's layout is the same as in release 1.1. The stream unit's hold
margin at sign-off fell from 3.7 to 1.0 ps and the top's setup margin from
20.7 to 12.8 ps; m_axis_tready's flat setup rose from 5.9 to 8.9 ps, still
under the 10 ps aimed for (README, Known weaknesses).

Release 1.1
-----------

Release 1.1 is commit ``ae388c8``: the flow and constraints of build P11
(commit ``0e5150a``) with the records up to the top's whole run in the
working copy. Its release run, ``make signoff`` from a clean clone with an
empty build folder (``-j 2 THREADS=6 SIGNOFF_CORES=8``, 2026-12-26, 06:27
to 08:07 UTC), is recorded in runs/release.rst. It signed off every level:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
   * - ``stb_bank``
     - **SIGNOFF PASS** (26 passed)
     - +14.3 / +7.0
     - 15,380
     - 150.0
   * - ``stb_stream``
     - **SIGNOFF PASS** (25 passed)
     - +10.6 / +3.7
     - 10,342
     - 45.5
   * - ``tinamou_stb``
     - **SIGNOFF PASS** (28 passed)
     - +20.7 / +9.7
     - 1,382 of its own
     - 654.0 with the partitions

Flat timing passed in both modes at both corners (func slow +5.9 ps
setup, func fast +3.3 ps hold), and the project's own checks passed except
the one that the pending list names.

What changed since release 1.0 (runs/closure.rst, rounds N to P):

- SRAMs are streamed into every GDS as empty cells, which sign-off takes
  as black boxes drawn from their LEF pins; the routed wires onto their
  pins are kept.
- The stream unit's AXI4-Stream boundary is registered (RTL change, with
  its review findings and tests in the design review), its output
  registers stand over their pins, and its output budgets come from flat
  timing.
- Every AXI4-Stream port has its own buffer at the top, in two rows under
  the stream unit; the stream unit's north control pins are long enough
  for the top's via.
- The nets between partitions that cross a lower bank have stronger
  drivers (the bank's results at 120 ps at the pin, BUFx12f port buffers
  on the stream unit's crossing cell words, BUFx12f at the top's
  partition-net drivers).
- The top balances its port registers once more on the routed clock.

What is open: the stream unit's utilization, 69.5% against the
specification's 68% (signoff/pending, with its attempts), and the flat
setup of ``m_axis_tready`` at +5.9 ps, under the 10 ps aimed for on the
AXI4-Stream paths (README, Known weaknesses).

Release 1.0
-----------

Release 1.0 is commit ``ab1ca36``: the frozen RTL, the constraints, the
floorplan and flow of the closure pass, and the records up to it. Its
release run, ``make signoff`` from a clean clone with an empty build
folder, is recorded in runs/release.rst (2026-12-25, 01:23 to 03:13 UTC).

What it contains
~~~~~~~~~~~~~~~~

- RTL of the bank ``stb_bank``, the stream unit ``stb_stream`` and the top
  ``tinamou_stb`` (crossbar, control block, sequencer, clock divider, reset
  synchronisers), frozen since commit ``9d42a57`` with the changes that
  reports, review findings or failing tests gave reasons for (each named
  in its commit).
- Constraints of every level by mode (``func``, ``shift``), with the port
  budgets from flat timing and the stream ports' budgets set by hand,
  and the sign-off configurations and their locked limits.
- The flow of every level from synthesis to GDS and views (``make
  layout``), the hand-off views (``make handoff``), flat timing
  (``make flat``), and the project's own checks.
- The bench, the directed runs of the review findings and reset crossings,
  and the model.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
   * - ``stb_bank``
     - SIGNOFF OPEN: the SRAM abstracts' own M4 classes (``tool:`` row)
     - +4.2 / +7.6
     - 15,393
     - 150.1
   * - ``stb_stream``
     - SIGNOFF PASS
     - +3.3 / +4.5
     - 10,054
     - 43.9
   * - ``tinamou_stb``
     - SIGNOFF FAIL
     - -18.3 (func) / -57.6 (shift)
     - 1,231 of its own
     - 652.2 with the partitions

Flat timing: func setup -62.6 ps (slow) and hold +5.2 ps (fast); shift
hold -57.9 ps (slow) and -42.7 ps (fast). The project's layout checks and
own runs passed at every level.

What is open
~~~~~~~~~~~~

Everything in signoff/pending: the SRAM abstracts' DRC classes in the bank
and the top (``tool:``), and at the top the 4 M5 shorts, the port buffers
of the 2,054 stream ports and the slew of 18 stream-to-bank nets, setup on
``s_axis_tvalid`` and the shift-mode hold of the ``clk_ctl`` to ``clk``
paths, the divider register's port skew, the static IR drop in the column
channel, and the bank's open row that the top's ``levels`` item carries.
Two of the top's failures in the release run (a net that kept a port's
name, and the partitions' minimum periods) were fixed after it, at commit
``9505ee7``; that commit is not a new release.
