Release runs
============

Release run of commit ``bd8ec59`` (release 1.3)
------------------------------------------------

``make -j 2 THREADS=6 SIGNOFF_CORES=8 signoff`` ran once, start to finish,
from a fresh clone of commit ``bd8ec59`` (the mended bank RTL of build S1
with the testbench's run of 31 tiles and the smoke case after it) beside
the locked limits, with an empty build folder, on the 15-core machine. It
started at 03:13:51 and ended at 05:08:36 (UTC, 2026-12-27), 115 minutes,
with CI running beside it for the first 38 of them. Its layouts came out
identical to build S1's in the working copy (same DEF of every level; the
stream unit's the same as release 1.2's). The project's own checks
(``make check``, ``make own``) and flat timing (``make check-flat``)
passed, and every level signed off.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
     - static IR drop
   * - ``stb_bank``
     - **SIGNOFF PASS** (27 passed)
     - +20.6 / +5.2
     - 15,452
     - 150.2
     - 1.00% (VDD)
   * - ``stb_stream``
     - **SIGNOFF PASS** (26 passed)
     - +14.8 / +1.0
     - 10,077
     - 45.3
     - 0.42% (VSS)
   * - ``tinamou_stb``
     - **SIGNOFF PASS** (29 passed)
     - +11.2 / +6.7
     - 1,401 of its own
     - 655.1 with the partitions
     - 0.88% (VSS)

Other figures of the run: worst slew at SS 72.3 ps in the bank's
functional mode (245.5 ps in shift), 284.1 ps in the stream unit and
309.3 ps at the top (``u_stream/res0_data[34]``), against 320 ps; worst
port skew at SS 13.1 ps (bank), 25.1 ps (stream unit) and 9.9 ps on the
top's ``clk`` (22.1 ps on ``clk_ctl``, against 70.9 ps). Mutants: bank 30
of 30 and 19 of 20 (survivor 90), stream unit 30 of 30 and 20 of 20, top
29 of 30 and 19 of 20 (survivors 7 and 102), each listed with its reason
in runs/mutants.rst. Flat timing: func slow +12.4 / +17.4 ps, func fast
+139.0 / +3.1 ps, shift slow +59.5 / +17.4 ps, shift fast +356.0 / +1.3 ps
(setup / hold). The own layout check passed at every level, the bank at
61.8% and the stream unit at 67.7% utilization. The cell area in the
table is sign-off's, without taps. All setup, hold and flat figures are
estimates, because the SRAMs' timing views are typical only.

The top's run, one line a check::

    N/A frozen the configuration freezes nothing
    N/A rebuilt no [[rebuilt]] view is listed
    PASS lock 3 of 3 items passed, 0 s
    PASS size 2 of 2 items passed, 37 s
    PASS structure 7 of 7 items passed, 37 s
    PASS design 14 of 14 items passed, 44 s
    N/A antenna the kit has no antenna rules
    PASS rtl 6 of 6 items passed, 153 s
    PASS equiv 6 of 6 items passed, 157 s
    PASS placement 4 of 4 items passed, 173 s
    PASS crossings 6 of 6 items passed, 370 s
    PASS coverage 3 of 3 items passed, 371 s
    PASS bench 15 of 15 items passed, 394 s
    PASS gatesim 24 of 24 items passed, 460 s
    PASS grid 7 of 7 items passed, 512 s
    PASS parasitics 3 of 3 items passed, 602 s
    PASS electrical 13 of 13 items passed, 609 s
    PASS slack 36 of 36 items passed, 610 s
    PASS corners 11 of 11 items passed, 612 s
    PASS power 3 of 3 items passed, 618 s
    PASS routing 6 of 6 items passed, 658 s
    PASS macros 11 of 11 items passed, 991 s
    PASS lvs 7 of 7 items passed, 998 s
    PASS ir 2 of 2 items passed, 1011 s
    PASS clocks 13 of 13 items passed, 1025 s
    PASS exceptions 3 of 3 items passed, 1025 s
    PASS constrained 19 of 19 items passed, 1025 s
    PASS sdc 20 of 20 items passed, 1026 s
    PASS mutants 2 of 2 items passed, 1500 s
    PASS drc 3 of 3 items passed, 2813 s
    PASS levels 2 of 2 items passed, 0 s
    PASS goals 4 of 4 items passed, 0 s
    N/A faults no [[fault]] is listed for this run
    N/A record 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tinamou_stb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What the run did not check: the SRAMs' insides (black boxes in the GDS,
drawn from their LEF pins), antennas (the kit has no rules), and the
figures that rest on the SRAMs' abstract and typical-only power, which
are estimates.

Stopped release runs of this round
----------------------------------

Two earlier release runs of round S were stopped before their end, each
when a testbench change was to be part of the release:

- ``6679165``, from 01:38 UTC: stopped at 02:03 in the top's detailed
  route, when the run of 31 tiles went into the saturation run.
- ``b4460c2``, from 02:04 UTC: signed off the bank (27 passed, +20.6 /
  +5.2 ps, the same figures as above) but still named survivor 11, because
  sign-off simulates its mutants without assertions and the zero data of
  the run of 31 tiles hid the queue underflow (runs/mutants.rst, round S).
  It was stopped at 03:12 in the stream unit's sign-off, and ``bd8ec59``
  added the smoke case after the long run. CI on a clean clone of
  ``b4460c2`` with an empty HOME passed (02:04 to 02:57 UTC).

CI on a clean clone of ``bd8ec59`` with an empty HOME passed every step in
37.5 minutes (03:14 to 03:51 UTC), beside the release run, and on one of
``5301bc6`` (the release's records) in 42 minutes (05:18 to 06:00 UTC).

Release run of commit ``2959ddb`` (release 1.2)
------------------------------------------------

``make -j 2 THREADS=6 SIGNOFF_CORES=8 signoff`` ran once, start to finish,
from a fresh clone of commit ``2959ddb`` (build R1's flow and
constraints, with the stream unit's sign-off port table brought to its
SDC) beside the locked limits, with an empty build folder, on the 15-core
machine. It started at 14:58 and ended at 16:41 (UTC, 2026-12-26),
103 minutes. Its layouts came out identical to build R1's in the
working copy (same DEF of every level; the bank's also the same as build
P11's). The project's own checks (``make check``, ``make own``) and flat
timing (``make check-flat``) passed, and every level signed off.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
     - static IR drop
   * - ``stb_bank``
     - **SIGNOFF PASS** (27 passed)
     - +14.3 / +7.0
     - 15,380
     - 150.0
     - 1.16% (VSS)
   * - ``stb_stream``
     - **SIGNOFF PASS** (26 passed)
     - +14.8 / +1.0
     - 10,077
     - 45.3
     - 0.42% (VSS)
   * - ``tinamou_stb``
     - **SIGNOFF PASS** (29 passed)
     - +12.8 / +9.9
     - 1,372 of its own
     - 653.7 with the partitions
     - 0.88% (VSS)

Other figures of the run: worst slew at SS 283 ps in the bank, 284.1 ps
in the stream unit and 293.0 ps at the top (``u_bank2/cw_data[221]``),
against 320 ps; worst port skew at SS 11.7 ps (bank), 25.1 ps (stream
unit) and 17.1 ps (top), against 35.45 ps. Flat timing: func slow
+8.9 / +17.4 ps, func fast +134.7 / +3.1 ps, shift slow +103.9 / +17.4 ps,
shift fast +365.6 / +3.1 ps (setup / hold). The own layout check passed
at every level, the stream unit at 67.7% utilization against 68%. The
cell area in the table is sign-off's, without taps (the own check counts
them: 10,116 um2 in the stream unit).

The top's run, one line a check::

    PASS lock 3 of 3 items passed, 0 s
    N/A frozen the configuration freezes nothing
    N/A rebuilt no [[rebuilt]] view is listed
    PASS size 2 of 2 items passed, 34 s
    PASS structure 7 of 7 items passed, 35 s
    PASS design 14 of 14 items passed, 42 s
    N/A antenna the kit has no antenna rules
    PASS rtl 6 of 6 items passed, 103 s
    PASS bench 15 of 15 items passed, 286 s
    PASS equiv 6 of 6 items passed, 292 s
    PASS parasitics 3 of 3 items passed, 314 s
    PASS electrical 13 of 13 items passed, 318 s
    PASS placement 4 of 4 items passed, 318 s
    PASS slack 36 of 36 items passed, 318 s
    PASS corners 11 of 11 items passed, 330 s
    PASS coverage 3 of 3 items passed, 394 s
    PASS gatesim 24 of 24 items passed, 432 s
    PASS crossings 6 of 6 items passed, 608 s
    PASS power 3 of 3 items passed, 614 s
    PASS clocks 13 of 13 items passed, 673 s
    PASS constrained 19 of 19 items passed, 673 s
    PASS exceptions 3 of 3 items passed, 674 s
    PASS sdc 20 of 20 items passed, 680 s
    PASS grid 7 of 7 items passed, 693 s
    PASS routing 6 of 6 items passed, 766 s
    PASS macros 11 of 11 items passed, 786 s
    PASS ir 2 of 2 items passed, 960 s
    PASS lvs 7 of 7 items passed, 980 s
    PASS mutants 2 of 2 items passed, 1335 s
    PASS drc 3 of 3 items passed, 2356 s
    PASS levels 2 of 2 items passed, 0 s
    PASS goals 4 of 4 items passed, 0 s
    N/A faults no [[fault]] is listed for this run
    N/A record 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tinamou_stb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What the run did not check: the SRAMs' insides (black boxes in the GDS,
drawn from their LEF pins), antennas (the kit has no rules), and the
figures that rest on the SRAMs' abstract and typical-only power (the
specification's 4 and 6 mW a macro), which are estimates.

Release run of commit ``76ac9ec`` (no release made from it)
-----------------------------------------------------------

The first release run of build R1, from a fresh clone of ``76ac9ec``
beside the locked limits (13:29 to 15:11 UTC, 101 minutes), rebuilt build
R1's layouts exactly and signed off the bank (27 passed). The stream unit
failed one check, ``sdc``, on the budgets of its port table, which still
held the input minimums from before round R::

    FAIL  sdc          18 of 20 items passed, 1455 s
        fail input_delay/func: cfg_depth[0], cfg_depth[1], cfg_depth[2] and 7 more: [0.051, 0.32] ns
        against the mean clock arrival at SS (min at most 0.038, max at least 0.32); ...
    SIGNOFF FAIL stb_stream (not signed off): 25 passed; failed: sdc

The top then failed ``levels`` alone, on the stream unit's verdict (28
passed). Commit ``2959ddb`` brought the port table to the SDC's minimums
in both modes; ``signoff --only sdc`` on the same layouts then passed
(20 of 20).

Release run of commit ``ae388c8`` (release 1.1)
------------------------------------------------

``make -j 2 THREADS=6 SIGNOFF_CORES=8 signoff`` ran once, start to finish,
from a fresh clone of commit ``ae388c8`` (build P11's flow and
constraints; the commits after ``0e5150a`` change records only) with an
empty build folder, on the 15-core machine. It started at 06:27:33 and
ended at 08:06:57 (UTC, 2026-12-26), 99 minutes. Its layouts came out
identical to build P11's in the working copy (same DEF of every level).
The project's own checks (``make check``, ``make own``) and flat timing
(``make check-flat``) passed, and every level signed off. The clone stood
in a folder of its own, so the ``lock`` item is not applicable there; the
three configurations pass ``lock`` in the working copy (whole runs of
build P11, runs/closure.rst).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
     - static IR drop
   * - ``stb_bank``
     - **SIGNOFF PASS** (26 passed)
     - +14.3 / +7.0
     - 15,380
     - 150.0
     - 1.16% (VSS)
   * - ``stb_stream``
     - **SIGNOFF PASS** (25 passed)
     - +10.6 / +3.7
     - 10,342
     - 45.5
     - 0.43% (VSS)
   * - ``tinamou_stb``
     - **SIGNOFF PASS** (28 passed)
     - +20.7 / +9.7
     - 1,382 of its own
     - 654.0 with the partitions
     - 0.88% (VSS)

Other figures of the run: worst slew at SS 283 ps in the bank, 271.4 ps
in the stream unit and 304.7 ps at the top (``u_bank1/cw_data[12]``),
against 320 ps; worst port skew at SS 11.7 ps (bank), 25.8 ps (stream
unit) and 26.0 ps (top), against 35.45 ps. Flat timing: func slow
+5.9 / +19.4 ps, func fast +131.9 / +3.3 ps, shift slow +75.5 / +19.4 ps,
shift fast +342.5 / +3.3 ps (setup / hold). The own layout check reports
the stream unit's utilization open (69.5% against 68%), as the pending
list names it; every other own check passed.

The top's run, one line a check::

    N/A rebuilt no [[rebuilt]] view is listed
    N/A lock (the clone's folder holds no locked limits to compare)
    N/A frozen the configuration freezes nothing
    PASS size 2 of 2 items passed, 35 s
    PASS structure 7 of 7 items passed, 36 s
    PASS design 14 of 14 items passed, 37 s
    PASS equiv 6 of 6 items passed, 51 s
    N/A antenna the kit has no antenna rules
    PASS rtl 6 of 6 items passed, 114 s
    PASS bench 15 of 15 items passed, 308 s
    PASS placement 4 of 4 items passed, 326 s
    PASS crossings 6 of 6 items passed, 327 s
    PASS gatesim 24 of 24 items passed, 395 s
    PASS coverage 3 of 3 items passed, 399 s
    PASS grid 7 of 7 items passed, 620 s
    PASS parasitics 3 of 3 items passed, 623 s
    PASS electrical 13 of 13 items passed, 624 s
    PASS slack 36 of 36 items passed, 624 s
    PASS corners 11 of 11 items passed, 628 s
    PASS power 3 of 3 items passed, 630 s
    PASS routing 6 of 6 items passed, 865 s
    PASS clocks 13 of 13 items passed, 890 s
    PASS constrained 19 of 19 items passed, 890 s
    PASS exceptions 3 of 3 items passed, 890 s
    PASS sdc 20 of 20 items passed, 891 s
    PASS macros 11 of 11 items passed, 984 s
    PASS lvs 7 of 7 items passed, 1008 s
    PASS ir 2 of 2 items passed, 1148 s
    PASS mutants 2 of 2 items passed, 1438 s
    PASS drc 3 of 3 items passed, 2470 s
    PASS levels 2 of 2 items passed, 0 s
    PASS goals 4 of 4 items passed, 0 s
    N/A faults no [[fault]] is listed for this run
    N/A record 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tinamou_stb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

What the run did not check: the SRAMs' insides (black boxes in the GDS,
drawn from their LEF pins), antennas (the kit has no rules), and the
figures that rest on the SRAMs' abstract and typical-only power (the
specification's 4 and 6 mW a macro), which are estimates.

Release run of commit ``4a172bd`` (no release made from it)
------------------------------------------------------------

``make -j 2 THREADS=6 SIGNOFF_CORES=8 signoff`` ran once, start to finish,
from a fresh clone of commit ``4a172bd`` (build P10a's flow and
constraints) with an empty build folder, on the 15-core machine. It
started at 02:45:52 and ended at 04:22:02 (UTC, 2026-12-26), 96 minutes.
Its layouts came out identical to build P10a's in the working copy (same
DEF of every level). The own checks, the layout and route checks and flat
timing passed; the clone stood in a folder of its own, so the ``lock`` item
is not applicable there (the three configurations pass ``lock`` in the
working copy, ``signoff run ... --only lock``).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
     - static IR drop
   * - ``stb_bank``
     - **SIGNOFF PASS** (26 passed)
     - +14.3 / +7.0
     - 15,380
     - 150.0
     - 1.16% (VSS)
   * - ``stb_stream``
     - **SIGNOFF PASS** (25 passed)
     - +10.6 / +3.7
     - 10,342
     - 45.5
     - 0.43% (VSS)
   * - ``tinamou_stb``
     - SIGNOFF FAIL (27 passed; failed: clocks)
     - +36.7 / +6.7
     - 1,394 of its own
     - 654 with the partitions
     - 0.88% (VSS)

The top's ``clocks`` item failed on port skew alone: the port register
``u_clock_div.ctl_high`` (behind the ``ctl_phase`` input) stood 52.3 ps
after the mean arrival at SS (42.5 at TT, 36.8 at FF) against 35.45 ps.
The tree's balance had left it within 15 ps; the balance of the gated
clocks on the routed wires moved the mean and the routed leaves slowed it.
Commit ``0e5150a`` balances the port registers once more on the routed
clock (runs/closure.rst, round P, build P11). Release 1.1 was therefore not
made from this run.

The top's run, one line a check::

    N/A lock (the clone's folder holds no locked limits to compare)
    N/A frozen the configuration freezes nothing
    N/A rebuilt no [[rebuilt]] view is listed
    PASS size 2 of 2 items passed, 36 s
    PASS structure 7 of 7 items passed, 37 s
    PASS design 14 of 14 items passed, 39 s
    PASS equiv 6 of 6 items passed, 52 s
    N/A antenna the kit has no antenna rules
    PASS rtl 6 of 6 items passed, 111 s
    PASS bench 15 of 15 items passed, 271 s
    PASS gatesim 24 of 24 items passed, 364 s
    PASS parasitics 3 of 3 items passed, 652 s
    PASS placement 4 of 4 items passed, 652 s
    PASS crossings 6 of 6 items passed, 652 s
    PASS electrical 13 of 13 items passed, 653 s
    PASS slack 36 of 36 items passed, 653 s
    PASS coverage 3 of 3 items passed, 653 s
    PASS corners 11 of 11 items passed, 657 s
    PASS power 3 of 3 items passed, 660 s
    PASS grid 7 of 7 items passed, 687 s
    PASS macros 11 of 11 items passed, 884 s
    PASS lvs 7 of 7 items passed, 1013 s
    PASS ir 2 of 2 items passed, 1027 s
    PASS routing 6 of 6 items passed, 1097 s
    FAIL clocks 10 of 13 items passed, 1100 s
    PASS constrained 19 of 19 items passed, 1101 s
    PASS exceptions 3 of 3 items passed, 1101 s
    PASS sdc 20 of 20 items passed, 1102 s
    PASS mutants 2 of 2 items passed, 1412 s
    PASS drc 3 of 3 items passed, 2392 s
    PASS levels 2 of 2 items passed, 0 s
    PASS goals 4 of 4 items passed, 0 s
    N/A faults no [[fault]] is listed for this run
    N/A record 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tinamou_stb (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, fa

Release 1.0 run
---------------

``make -j 2 THREADS=6 SIGNOFF_CORES=8 signoff`` ran once, start to finish,
from a fresh clone of commit ``ab1ca36`` with an empty build folder, on the
15-core machine of the closure pass: synthesis and layout of every level,
the layout and route checks, the project's own runs, flat timing, and the
whole sign-off of each level, one after the other, each recording its
figures. It started at 01:23 and ended at 03:13 (UTC, 2026-12-25): 9 minutes
of layout, 1 of own checks, 35 of the bank's sign-off, 15 of the stream
unit's and 42 of the top's.
The clone stood in a folder of its own, where the sign-off command found
no locked limits to compare, so its ``lock`` item is not applicable there;
the same three configurations pass ``lock`` in the project's working copy
(``signoff run ... --only lock``, same commit of the limits files).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open or failed items
   * - ``stb_bank``
     - SIGNOFF OPEN: 25 passed, 1 open
     - drc: 302 M4.S.2 and 16 M4.W.5 markers on the SRAM abstracts' shapes
       (the pending row's reason starts with ``tool:``)
   * - ``stb_stream``
     - **SIGNOFF PASS**: 25 passed
     - none
   * - ``tinamou_stb``
     - SIGNOFF FAIL: 18 passed, 8 failed, 2 open
     - failed: structure, equiv, rtl, electrical, slack, clocks, ir, drc;
       open: routing (4 M5 shorts), levels (the bank's run)

Figures (runs/signoff.csv, written by the runs)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - stb_bank
     - stb_stream
     - tinamou_stb
   * - setup slack (ns)
     - +0.0042
     - +0.0033
     - -0.0183 (func, SS)
   * - hold slack (ns)
     - +0.0076
     - +0.0045
     - -0.0576 (shift, SS)
   * - cell area (um2)
     - 15,393
     - 10,054
     - 1,231 of its own
   * - power (mW)
     - 150.1
     - 43.9
     - 652.2 (with the partitions)
   * - wire length (um)
     - 647,312
     - 444,424
     - 454,250
   * - timed endpoints
     - 109,090
     - 72,241
     - 16,325
   * - bench cycles, updates per cycle
     - 6,264, 2
     - 6,264, 2
     - 6,258, 2

The project's own checks in the same run
----------------------------------------

- layout checks (utilization, pin edges, keep-out, channels, layers, Vt mix,
  scan chains, outline, lockup loads): PASS at all three levels, and each
  check fails on its broken copy; bank 61.6% of free core, stream 67.6%,
  SLVT 15.2%, 10.7% and 10.0%; widest channel 12.00 um.
- route check: the top's 4 router violations stand as the pending row
  ``tinamou_stb:routing``; bank and stream 0.
- own runs: PASS (operator counts 5 and 7 at 2N/9, four-state reset run,
  scan shift through all 39 chains, equivalence of each final layout
  netlist with its RTL); each fails on its broken copy.
- flat timing: FAIL. func, slow: setup -62.6 ps (the stream unit's
  handshake outputs ``m_axis_tvalid`` and ``s_axis_tready``); func, fast:
  hold +5.2 ps; shift: hold -57.9 ps (slow) and -42.7 ps (fast) on the
  ``clk_ctl`` to ``clk`` paths of ``u_ctrl``. See runs/closure.rst.

The top's failures
------------------

Excerpts of the top's report (``build/signoff/tinamou_stb``)::

    FAIL  structure  fail loop: 2 combinational loops ...: (output3768), (output3810)
                     fail drivers: 2 nets with drivers that can fight ...: m_axis_tvalid, s_axis_tready
    FAIL  equiv      fail outputs: 2 of 1068 outputs differ from the synthesised netlist: m_axis_tvalid, s_axis_tready
    FAIL  rtl        (the same two outputs, and u_ctrl.beat_in, u_ctrl.beat_out)
    FAIL  electrical fail slew/func/SS: 18 pins over; worst u_bank2/cw_data[209] 0.5041 ns (at most 0.3199)
                     fail port_buffers: 2054 ports meet logic with no buffer or pad between
    FAIL  slack      fail setup/func/SS: -0.018279 ns, s_axis_tvalid to u_stream/s_axis_tvalid
                     fail min_period/func/SS: -1.1302 ns, u_stream/clk (bank copies -0.4276 ns)
                     fail hold/shift/SS: -0.05762 ns, u_ctrl.sum_exp[60] to u_ctrl.cfg_sum_exp[60]
    FAIL  clocks     fail port_skew/func/SS/clk: 0.094524 ns (at most 0.03545), u_clock_div.divider
    FAIL  ir         fail drop/VDD: 1.8377 % (at most 1); fail drop/VSS: 2.125 % (at most 1)
    FAIL  drc        fail rule/M4.S.2: 982 ...; fail rule/M4.W.5: 504 ... (inside the banks)
    OPEN  routing    fail rules/Short/M5: 4 ... [open: 4 M5 shorts ...]
    OPEN  levels     fail stb_bank: ... says OPEN
    SIGNOFF FAIL tinamou_stb (not signed off): 18 passed; failed: equiv, rtl, structure,
      ir, drc, slack, clocks, electrical; open: routing, levels

Causes found from this report, and what followed (commit ``9505ee7``, the
working copy's run below):

- structure, equiv, rtl: the top net that had carried a handshake output's
  name kept it after the port moved onto the stream unit's pin, and a DEF
  reader joins a net to the port of its name. Renamed; all three pass.
- min_period: the partitions' views were written without the lockup-latch
  exception of the functional mode, and the model took the lockup paths
  for the minimum period. Written with it: 705 and 701 ps; the item passes.
- port_buffers: the ports wired straight to the stream unit's pins (a
  closure change) have no buffer at the top, which sign-off asks for. Open
  (signoff/pending), with the two arrangements that were tried.
- slew, setup, shift hold, port skew, IR drop, the banks' DRC classes and
  the 4 shorts: open, each with its cause in signoff/pending.

The top's whole run in the working copy after those fixes
----------------------------------------------------------

``signoff run signoff/tinamou_stb.toml -j 10 --record`` at commit
``9505ee7`` (the same bank and stream unit layouts; the top's layout
repeated round H's figures: +2.1 ps, +8.0 ps, 4 router violations), with
the partitions' reports of the release run beside it for ``levels``:

::

    FAIL  electrical   6 of 13 items passed, 381 s
            fail slew/func/SS: 18 pins over; worst u_bank2/cw_data[209] 0.5041 ns (at most 0.3199), u_bank2/cw_data[274] 0.4337 ns (at most 0.3199)
            fail slew/func/TT: 7 pins over; worst u_bank2/cw_data[209] 0.4549 ns (at most 0.3199), u_bank2/cw_data[274] 0.3896 ns (at most 0.3199)
            fail slew/func/FF: 4 pins over; worst u_bank2/cw_data[209] 0.4291 ns (at most 0.3199), u_bank2/cw_data[274] 0.3661 ns (at most 0.3199)
            fail slew/shift/SS: 18 pins over; worst u_bank2/cw_data[209] 0.5041 ns (at most 0.3199), u_bank2/cw_data[274] 0.4337 ns (at most 0.3199)
            fail slew/shift/TT: 7 pins over; worst u_bank2/cw_data[209] 0.4549 ns (at most 0.3199), u_bank2/cw_data[274] 0.3896 ns (at most 0.3199)
            fail slew/shift/FF: 4 pins over; worst u_bank2/cw_data[209] 0.4291 ns (at most 0.3199), u_bank2/cw_data[274] 0.3661 ns (at most 0.3199)
            fail port_buffers: 2054 ports meet logic with no buffer or pad between: m_axis_tdata[0], m_axis_tdata[1000], m_axis_tdata[1001], m_axis_tdata[1002], m_axis_tdata[1003] and 2049 more
    FAIL  slack        32 of 36 items passed, 381 s
            fail setup/func/SS: -0.018279 ns (at least 0), s_axis_tvalid to u_stream/s_axis_tvalid; 9 of 7064 endpoints miss, by 0.06721 ns in all
            fail hold/shift/SS: -0.05762 ns (at least 0), u_ctrl.sum_exp[60]$_SDFFE_PP0P_/QN to u_ctrl.cfg_sum_exp[60]$_SDFFE_PP0P_/D; 181 of 7095 endpoints miss, by 6.684 ns in all
            fail hold/shift/TT: -0.04775 ns (at least 0), u_ctrl.sum_exp[60]$_SDFFE_PP0P_/QN to u_ctrl.cfg_sum_exp[60]$_SDFFE_PP0P_/D; 184 of 7095 endpoints miss, by 6.116 ns in all
            fail hold/shift/FF: -0.042316 ns (at least 0), u_ctrl.sum_exp[60]$_SDFFE_PP0P_/QN to u_ctrl.cfg_sum_exp[60]$_SDFFE_PP0P_/D; 188 of 7095 endpoints miss, by 5.836 ns in all
    FAIL  clocks       10 of 13 items passed, 707 s
            fail port_skew/func/SS/clk: 0.094524 ns (at most 0.03545), u_clock_div.divider$_DFF_P_/CLK at 0.4817, mean 0.5762; 3 of 4 port registers over
            fail port_skew/func/TT/clk: 0.068911 ns (at most 0.03545), u_clock_div.divider$_DFF_P_/CLK at 0.3657, mean 0.4346; 1 of 4 port registers over
            fail port_skew/func/FF/clk: 0.054425 ns (at most 0.03545), u_clock_div.divider$_DFF_P_/CLK at 0.2989, mean 0.3534; 1 of 4 port registers over
    OPEN  routing      5 of 6 items passed, 888 s
            fail rules/Short/M5: 4 in /var/cache/tinamou-stb/build/signoff/tinamou_stb/routing/violations.txt: _03004_ and inst:u_stream at 274.476 40.953 um, inst:u_stream and net252 at 290.604 40.953 um, inst:u_stream and 
    FAIL  ir           0 of 2 items passed, 1008 s
            fail drop/VDD: 1.8377 % (at most 1), 12.9 mV at _07763_ (293.841, 220.05)
            fail drop/VSS: 2.125 % (at most 1), 14.9 mV at _07764_ (293.895, 220.32)
    FAIL  drc          3 of 5 items passed, 2262 s
            fail rule/M4.S.2: 982 of 'Min. horizontal spacing between M4 : 40nm' at (267.70, 45.18) in tinamou_stb, (267.72, 45.18) in tinamou_stb, (267.70, 46.33) in tinamou_stb and 979 more; stock blocks have none
            fail rule/M4.W.5: 504 of 'Min. horizontal width of M4 : 44nm' at (184.20, 81.18) in tinamou_stb, (184.18, 81.18) in tinamou_stb, (184.20, 81.76) in tinamou_stb and 501 more; stock blocks have none
    OPEN  levels       1 of 2 items passed, 0 s
            fail stb_bank: build/signoff/stb_bank/report.json says OPEN [open: the bank's whole run says FAIL on its open DRC row]
    SIGNOFF FAIL tinamou_stb (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical; open: routing, levels; not applicable: frozen, antenna, rebuilt, faults, record

The same layout figures as the release run (runs/signoff.csv holds them:
setup -18.3 ps, hold -57.6 ps in shift mode, 652.2 mW). Structure,
equivalence and RTL now pass, the minimum-period items of the slack check
pass, and ``lock`` passes; the rest stays as in signoff/pending. The
pending rows for ir, drc, slack, clocks and electrical were written while
this run went on, and it read the earlier list, so it names those items
failed rather than open.


What was not checked
--------------------

- ``lock`` in the release folder (see above).
- The deck DRC ran on the windows that the sign-off command draws, as in
  every run (its notes give the share).
