Release 1.0
===========

Release 1.1 was planned to follow rounds N to P (runs/closure.rst): SRAMs
in the GDS as black boxes, the registered stream boundary with its output
registers at their pins, port buffers at every AXI4-Stream port, the stream
unit's long north pins, and stronger drivers on the nets between
partitions. Its release run, ``make signoff`` from a clean clone of commit
``4a172bd`` (runs/release.rst), signed off the bank and the stream unit,
but the top failed its ``clocks`` item on the skew of one port register
(52.3 ps against 35.45 ps). Commit ``0e5150a`` fixes that in the top's
flow; its layouts of the bank and the stream unit are the release run's,
and the top's whole run on it is recorded in runs/closure.rst (round P).
No clean release run of ``0e5150a`` was made, so release 1.1 is not made,
and release 1.0 below stays the last release.

Release 1.0 is commit ``ab1ca36``: the frozen RTL, the constraints, the
floorplan and flow of the closure pass, and the records up to it. Its
release run, ``make signoff`` from a clean clone with an empty build
folder, is recorded in runs/release.rst (2026-12-25, 01:23 to 03:13 UTC).

What it contains
----------------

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
--------------------------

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
------------

Everything in signoff/pending: the SRAM abstracts' DRC classes in the bank
and the top (``tool:``), and at the top the 4 M5 shorts, the port buffers
of the 2,054 stream ports and the slew of 18 stream-to-bank nets, setup on
``s_axis_tvalid`` and the shift-mode hold of the ``clk_ctl`` to ``clk``
paths, the divider register's port skew, the static IR drop in the column
channel, and the bank's open row that the top's ``levels`` item carries.
Two of the top's failures in the release run (a net that kept a port's
name, and the partitions' minimum periods) were fixed after it, at commit
``9505ee7``; that commit is not a new release.
