Runs
====

One row per run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 21 ps of setup uncertainty, ideal
clocks before the tree, and hold at the fast corner. Area is standard-cell
area with taps, without the SRAMs and fill. Overflow is in global-route
tracks, DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `first synthesis <first_synthesis.rst>`_
     - stb_bank
     - synthesis
     - -146 (internal)
     - 
     - 
     - 
     - 
     - 78,020
     - 
   * - 
     - stb_stream
     - synthesis
     - -60 (internal)
     - 
     - 
     - 
     - 
     - 34,366
     - 
   * - 
     - tinamou_stb
     - synthesis
     - +1.5
     - 
     - 
     - 
     - 
     - 5,403
     - 
   * - `first placement <first_placement.rst>`_
     - stb_bank
     - placement
     - +39.7
     - 0
     - 
     - 
     - 
     - 88,598
     - 14,707
   * - 
     - stb_stream
     - placement
     - +16.5
     - 0
     - 
     - 
     - 
     - 47,425
     - 8,168
   * - 
     - tinamou_stb
     - placement
     - -137.9
     - -1,489
     - 
     - 
     - 
     - 17,971
     - 1,824
   * - `scan chains and scan ports <scan_chains.rst>`_
     - stb_bank
     - placement
     - -1.7
     - -1.7
     - 
     - 
     - 
     - 89,051
     - 14,730
   * - 
     - stb_stream
     - placement
     - +5.3
     - 0
     - 
     - 
     - 
     - 47,798
     - 8,992
   * - 
     - tinamou_stb
     - placement
     - +49.6
     - 0
     - 
     - 
     - 
     - 17,885
     - 1,896

   * - `first clock tree <first_clock_tree.rst>`_
     - stb_bank
     - global route
     - -230.6
     - 
     - +4.1
     - 304
     - 
     - 
     - 
   * - 
     - stb_stream
     - global route
     - -449.7
     - 
     - +3.3
     - 23,343
     - 
     - 
     - 
   * - `first routed pass <first_routed_pass.rst>`_
     - stb_bank
     - GDS
     - -39.2
     - -3,010
     - +2.7
     - 523
     - 0
     - 96,247
     - 15,461
   * - 
     - stb_stream
     - GDS
     - -10.7
     - -729
     - -1.3
     - 4,260
     - 1
     - 59,403
     - 10,050
   * - 
     - tinamou_stb
     - GDS
     - -23.4
     - -6,596
     - +1.7
     - 2,284
     - 19,072
     - 18,933
     - 1,716

Closure and release
-------------------

Later runs, each with its record: the top's route with its cut tables and
trials (`top route <top_route.rst>`_), the rebudget of every partition port
from flat timing (`rebudget <rebudget.rst>`_), the closure pass on the new
machine with rounds D to M and trials T1 to T14 (`closure <closure.rst>`_),
the stream unit's area by source (`hold sources <hold_sources.rst>`_), the
top's clock estimate against extraction (`clock estimate
<clock_estimate.rst>`_), and the release run of ``make signoff`` from a
clean checkout (`release runs <release.rst>`_: release 1.0, the run of
``4a172bd`` from which no release was made, and release 1.1 at
``ae388c8``; the clean
rerun of release 1.0 at ``a581b65`` is recorded at the end of the closure
run). Flow figures (slow-corner setup and
fast-corner hold on the extracted route, router violations):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stb_bank
     - stb_stream
     - tinamou_stb
   * - round D (rebuild)
     - ``232e723``
     - +8.3 / +0.8 / 0
     - -9.7 / -0.0 / 1
     - -45.2 / +8.1 / 168
   * - round E
     - before ``d7d144b``
     - +3.5 / +7.3 / 0
     - +3.7 / +5.2 / 0
     - +2.1 / +8.0 / 4
   * - round G (stream pins across the edge, taken back)
     - not committed
     - +3.5 / +7.3 / 0
     - -27.8 / +5.0 / 14
     - not run
   * - round I (M6 blocked over the unit's pins, taken back)
     - not committed
     - as E
     - as E
     - -67.5 at global route / 4 M5 and 4 M6 shorts
   * - round H, release 1.0
     - ``ab1ca36``
     - +3.5 / +7.3 / 0
     - +3.7 / +5.2 / 0
     - +2.1 / +8.0 / 4
   * - round J (30 fF on two stream outputs, taken back)
     - not committed
     - as H
     - +3.7 / +4.1 / 0
     - +9.3 / +8.3 / 106
   * - round L6 (clocking, shift hold, grid)
     - ``69fff10``
     - as H
     - as H
     - -6.9 / +9.3 / 4 (sign-off +36.1 / +9.7)
   * - round L8 (nets between partitions)
     - ``7cd0e53``, whole run at ``4a14e52``
     - as H
     - as H
     - +7.5 / +10.6 / 4 (one session per corner; sign-off +28.0 / +8.5)
   * - round L9 (every far net buffered, not taken)
     - not committed
     - as H
     - as H
     - -6.2 / +9.7 / 239
   * - T14c (port buffers in completed rows, not taken)
     - not committed
     - as H
     - as H
     - -2.7 / +9.9 / 178
   * - round M1 (15 fF on two stream outputs, not taken)
     - not committed
     - as H
     - +4.3 / +4.5 / 0
     - -3.8 / +9.9 / 4 (flat -9.8 on ``m_axis_tdata[29]``)
   * - round M1b (and 385 ps on the stream outputs, not taken)
     - not committed
     - as H
     - -2.6 / +4.2 / 44
     - -43.1 / +6.0 / 140
   * - round M2 to M2e (supply grid trials, not taken)
     - not committed
     - as H
     - as H
     - 276, 191, 8, 166 and 4 violations (records in the closure run)
   * - round M2f (supply grid)
     - ``195189b``, ``0ff8280``
     - as H
     - as H
     - -15.4 / +10.1 / 4 on the views (sign-off +18.7 / +9.8; flat +0.9 / +5.2)
   * - ECO judged one corner a session at the top
     - ``b88b361``
     - as H
     - as H
     - as M2f (same ECO databases at every level)
   * - `S1 <slew.rst>`_ (M7 three times as wide on partition nets, not taken)
     - not committed
     - as H
     - as H
     - -79.5 at global route / 530 at detailed route
   * - `S2 <slew.rst>`_ (M7 spaced on partition nets, not taken)
     - ``a67849f``
     - as H
     - as H
     - -10.2 / +10.0 / 63 (sign-off +30.2 / +5.7, slew 30 pins at 547 ps)
   * - `S3 <slew.rst>`_ (M7 spaced on 232 slow partition nets, not taken)
     - ``aade624``, taken back in ``b978613``
     - as H
     - as H
     - -1.8 / +10.1 / 145 (sign-off +32.1 / +9.8, slew 5 pins at 335 ps)
   * - round N1 to N8 (stream boundary, north pins, port buffers; `closure <closure.rst>`_)
     - ``49ce815`` to ``62d2560``
     - as H
     - N8: +3.6 / +3.1 / 0
     - N2 141, N3 to N5 0, N7 101, N8 118 violations
   * - round N9 (stream ECO to 10 ps)
     - ``5f97c20``
     - as H
     - +3.7 / +3.1 / 0
     - -88.4 / -8.9 / 1 (flat -46.6)
   * - round N10 (reserved-bit registers, 395 ps, not taken)
     - ``e1cc163``
     - as H
     - -19.1 / +3.5 / 0
     - -34.8 / +1.9 / 221
   * - round N11 (reserved-bit registers, 365 ps)
     - ``6553dc8``
     - as H
     - +11.8 / +5.6 / 0
     - -66.1 / -4.8 / 0 (flat -47.2 / +5.6)
   * - round N12 (stream ECO hold to 10 ps, not taken)
     - ``10aca67``
     - as H
     - +11.7 / +9.9 / 0
     - -108.2 / +9.6 / 121 (flat -84.5)
   * - round O1b (output registers at their pins, flat output budgets)
     - ``998a6fe``
     - as H
     - +10.4 / +4.2 / 0
     - +19.6 / +4.6 / 0 (flat +8.3 / +4.2)
   * - round O2 (no clock lag on the stream unit, not taken)
     - ``998a6fe`` and one setting
     - as H
     - as O1b
     - +16.3 / +7.3 / 0
   * - round P1 (120 ps at the ports crossing a bank, not taken)
     - ``3f4c3a5``
     - +12.7 / +5.9 / 0
     - +5.9 / +3.9 / 12
     - +8.6 / +6.9 / 0 (flat +4.1)
   * - round P3 (BUFx6f drivers by ECO, not taken)
     - ``3d2328e``
     - as P1
     - +10.3 / +3.3 / 0
     - +9.0 / +8.8 / 0 (flat -8.6)
   * - round P8 (BUFx12f port buffers from placement, not taken)
     - ``ee2fd8e``
     - as P1
     - +10.4 / +4.0 / 1
     - +9.1 / +3.4 / 0
   * - round P10a (BUFx12f at the top's partition-net drivers, registers from row 6)
     - ``61986af``; in main ``6913473``
     - as P1
     - +11.2 / +3.3 / 0
     - +6.5 / +10.2 / 0 (flat +4.8 / +3.3)
   * - round P10b (as P10a with density 0.66 in the unit, not taken)
     - ``2c2401b``
     - as P1
     - +11.1 / +4.0 / 0
     - +10.4 / +3.2 / 0 (flat -7.7)
   * - round P11 (port registers balanced again on the routed clock), release 1.1
     - ``0e5150a``
     - as P1
     - +11.2 / +3.3 / 0
     - +6.8 / +10.0 / 0 (flat +5.9 / +3.3; sign-off PASS at ``ae388c8``)
   * - round Q1 (stream unit refit to 10,450 um2, 384.912 um wide, not taken)
     - ``312d9e4``
     - as P1 (same DEF)
     - -6.5 / +3.7 / 0 (utilization 67.4%)
     - -7.0 / +5.2 / 107 (4,568 hold cells against 1,535)
   * - round R s1 to s8 (stream unit trials at the causes of its hold cells)
     - not committed
     - as P1
     - +10.2 to +11.2 / +3.0 to +4.6 / 0 or 1 (s3 -28.2); 67.75% to 69.3%
     - not run
   * - round R T1, R0 (fitted layer values in every step of the top's global route, not taken)
     - not committed
     - as P1 (same DEF)
     - as P11 (T1), as R1 (R0)
     - -10.5 / +10.1 / 140 and +26.3 / +10.9 / 142
   * - round R0b and R1a (platform's values at the top; fitted for clocks and hold only)
     - not committed
     - as P1 (same DEF)
     - as R1
     - +32.3 / -3.0 / 0 and +23.5 / +6.8 / 0 (flat +4.8)
   * - round R1 (unit at 67.7%, lag buffer sized on the routed clock)
     - ``6a11e02``
     - as P1 (same DEF)
     - +10.3 / +3.1 / 0 (utilization 67.7%; sign-off +14.8 / +1.0)
     - +29.4 / +4.7 / 0 (flat +8.9 / +3.1; sign-off +12.8 / +9.9)
   * - round S1 (bank positions mended, `a run after a run with fewer tiles <first_slot.rst>`_)
     - ``74efa1c``
     - +11.9 / +5.3 / 0 (sign-off +20.6 / +5.2)
     - as R1 (same DEF)
     - +29.9 / +2.0 / 0 (flat +12.4 / +1.3; sign-off +11.2 / +6.7)

Sign-off and flat timing
------------------------

The first whole sign-off run of each level is recorded in
`first sign-off runs <first_signoff.rst>`_ (all three FAIL, every miss in
signoff/pending), and the flat timing over the hierarchy with the bank's
budget table in `flat timing <flat_timing.rst>`_. ``signoff.csv`` holds the
figures of the top's run, written by the sign-off command (``--record``).

Area ledger
-----------

Cell area by stage in um2, taps included and SRAMs and fill left out. The
synthesis figures are from the first synthesis record, the others from the
databases of the first routed pass.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - route
     - growth after synthesis
     - plan allowance
   * - stb_bank
     - 11,994
     - 14,825
     - 15,252
     - 15,461
     - +29%
     - +30%
   * - stb_stream
     - 7,368
     - 9,214
     - 9,924
     - 10,050
     - +36%
     - +30%
   * - tinamou_stb
     - (partitions as views)
     - 1,381
     - 1,429
     - 1,716
     - 
     - 
