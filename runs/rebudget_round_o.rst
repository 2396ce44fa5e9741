Rebudget, round O: the stream unit's AXI4-Stream outputs
========================================================

Written by hand from the flat timing of build N11 (layouts from commit
``6553dc8``, ``make check-flat``, build/flat/budgets.rst) and of build O1b
(commit ``998a6fe``). The rule is the rebudget's (scripts/rebudget.py):
a late budget is the worst flat figure plus 35 ps, an early budget the
earliest less 10 ps. Only the four AXI4-Stream outputs change, in the
functional mode; the early budget is held at 0 ps, the specification's
AXI4-Stream minimum, which a unit's constraints may not exceed (the rule
gives 21 to 29 ps). The inputs keep their hand-set budgets (340 ps late,
-40 ps early): flat timing of build N11 passed on them by 23 ps, and the
flat-derived input budgets of round N left the unit 96.4 ps short.

Figures in ps: "flat" is the time that flat timing reads outside the unit
(late: the largest; early: the smallest), "after" the same reading on build
O1b.

.. list-table::
   :header-rows: 1

   * - port
     - max before
     - max flat N11
     - max after
     - max flat O1b
     - min before
     - min flat N11
     - min after
     - min flat O1b
   * - ``m_axis_tdata``
     - 365
     - 432
     - 468
     - 417
     - -30
     - 31
     - 0
     - 31
   * - ``m_axis_tlast``
     - 365
     - 416
     - 451
     - 414
     - -30
     - 34
     - 0
     - 31
   * - ``m_axis_tvalid``
     - 365
     - 430
     - 466
     - 415
     - -30
     - 38
     - 0
     - 32
   * - ``s_axis_tready``
     - 365
     - 433
     - 468
     - 416
     - -30
     - 39
     - 0
     - 32

On build O1b every AXI4-Stream path has at least 22.0 ps of flat setup
slack (``s_axis_tdata[488]``, func, slow) and 11.5 ps of hold slack
(``m_axis_tready``, func, fast; 11.7 ps in the shift mode).
