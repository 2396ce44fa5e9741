First placement
===============

All three levels were placed on their floorplans at 709 ps with scan
flops, clock gates and derates in. The partitions met timing after repair
(bank +39.7 ps, stream unit +16.5 ps). The top missed by 137.9 ps
(TNS -1,489 ps), and ``signoff run --early`` on the top failed on 455
unconstrained endpoints.

Paths
-----

The worst top paths ran between the west-edge scan pins and the partitions
across the die, timed in func mode under the 50% port budget::

    Startpoint: scan_in[23] (input port clocked by clk)
    Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
            -220.08   slack (VIOLATED)
    Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[18] (output port clocked by clk)
            -144.52   slack (VIOLATED)

The unconstrained endpoints were ``m_axis_tdata[1022:576]``, the reserved
bits of the output beat. The stream unit tied them low, so its timing view
had no arc to them.

Fix
---

- With ``scan_en`` held at 0 in func mode, a ``scan_in`` bit reaches only
  scan-flop SI pins behind a closed select, and ``scan_out`` carries no
  function. The func SDC of the top cuts setup on these ports and keeps
  hold; the shift mode times them at 10 ns.
- The reserved bits now come from one register in the stream unit's output
  stage, so every partition output has a clocked source.

.. list-table::
   :header-rows: 1

   * - top
     - WNS (ps)
     - TNS (ps)
     - early
   * - before
     - -137.9
     - -1,489
     - FAIL (constrained)
   * - after
     - +49.6
     - 0
     - PARTIAL, no failure

Not checked: hold, since no level has a clock tree yet; the flow's
placement reads the func SDC only, so shift-mode hold is not repaired.
