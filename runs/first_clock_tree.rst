First clock tree and global route (partitions)
==============================================

Both partitions went through the clock tree, repair after the tree and
global routing with the scripts of ``flow/route.mk``, run stage by stage.
Neither met the bar for detailed routing, so none was started.

.. list-table::
   :header-rows: 1

   * - 
     - stb_bank
     - stb_stream
   * - insertion delay, slow (mean)
     - 316 ps
     - 376 ps
   * - skew by the timer, derates in
     - 73.9 ps
     - 98.9 ps
   * - setup after the tree, WNS / TNS
     - -37.9 / -677 ps
     - -74.6 / -136 ps
   * - hold after the tree, fast
     - +4.1 ps
     - +3.3 ps
   * - hold buffers
     - 8,402
     - 15,471
   * - global-route overflow
     - 304 (302 on M6)
     - 23,343 (M2 and M4)
   * - setup at global route, WNS
     - -230.6 ps
     - -449.7 ps

Diagnosis
---------

- Every registered input has a minimum input delay of 0 against the mean
  clock arrival, and the tree's spread then leaves thousands of inputs 30 to
  40 ps short of hold. The stream unit's hold buffers overfilled its 30 um
  rows, which gave the overflow. Scan shift paths (QN to SI) in the bank
  missed hold by up to 80 ps.
- The bank's worst routed path is the high-fanout select of the old-stress
  delay line; no repair after global route exists yet.

Next: decide the partitions' minimum input delays from the top's clock
arrivals, add repair after global route, and give the stream unit room
before routing again. The lockup-latch setup exception in
``flow/common/shift_paths.tcl`` belongs in the constraint files once it is
reviewed. Not done: detailed routing, pictures of these stages.
