First synthesis
===============

Every level was synthesized at the slow corner with LVT and SLVT cells, the
registers kept and flops mapped to DFFHQN for the scan swap. The RTL was the
first complete version of each level, before the scan change.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - SLVT
     - worst slack (ps)
     - plan estimate
   * - stb_bank
     - 78,020
     - 26,088
     - 9.9%
     - -181 (rst_n input), -146 internal (multiplier)
     - 59,000
   * - stb_stream
     - 34,366
     - 13,397
     - 14.0%
     - -165 (rst_n input), -60 internal
     - 38,000
   * - tinamou_stb
     - 5,403
     - 1,725
     - 1.6%
     - +1.5
     - 16,000

The whole engine comes to about 351,000 synthesized cells against the
mission's 290,000. The bank is 32% over its estimate. Its arithmetic unit
is 31,000 cells, and the rest is mostly flip-flops: 22,500 in the x-tap
delay lines, the row windows and the old-stress line that keep one access
per SRAM per cycle. Every level stays below the about 110,000 cells that
sign-off fits in one level, and below the locked ceilings.

DERIV_OPS decision
------------------

DERIV_OPS stays at 9. A smaller value does not bring the engine nearer
290,000 cells, because the job queue and the record store that hold the
worst-case burst cost more than the operators saved. The arithmetic unit
alone, synthesized the same way, measured:

.. list-table::
   :header-rows: 1

   * - DERIV_OPS
     - cells
     - flops
   * - 9
     - 31,044
     - 3,938
   * - 5
     - 41,374
     - 10,191
   * - 3
     - 37,934
     - 9,232

The planned sizes were corrected instead: the floorplan was refitted from
the placed cell areas (bank 271.3 x 150.1 um, stream unit 458.8 x 30.2 um,
die 557.28 x 371.52 um).

Reset input paths
-----------------

The worst slack of both partitions ran from the ``rst_n`` port, which fed
logic directly under its 70% input budget. The bank and the stream unit now
take ``rst_n`` into one flop first, as every partition input must.
