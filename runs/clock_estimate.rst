Clock estimate at the top's global route
========================================

The top (``tinamou_stb``, clock ``clk`` at 709 ps) builds its tree at 4_cts
and balances the crossbar's clock gate, the divided clock's bypass and the
port registers again at global route, on ``estimate_parasitics
-global_routing``. Hold is repaired there too, with a 5 ps margin. The
partitions' clock pins (``u_bank0`` to ``u_bank3``, ``u_stream``) are
placed in the tree so that their flops come in line with the top's own.
Sign-off's extraction read the top's clock earlier than that estimate did,
so the stage balanced and bought hold cells against a clock that is not the
one that is signed off.

We compared the two with ``scripts/clock_estimate.tcl``, one corner a
session, on build P11 (release 1.1). It reads ``5_1_grt.odb`` with the estimate of the global route
stage (the platform's wire values, the constraints' ``set_wire_rc -clock
-layer M5``), or ``final.odb`` with sign-off's SPEF. It prints the mean
arrival over the top's own flops, the arrival at each partition's ``clk``
pin, and each partition's flops (pin arrival plus the middle of the
view's clock tree paths at that corner). It stops when a clock tree driver
has no parasitics.

Results
-------

Estimate minus sign-off's extraction, in ps, on build P11. Sign-off's
figures are from its SS and FF files on the final layout. "Before" is the
stage as it stood, "after" the same ``5_1_grt.odb`` with the layer values
below.

.. list-table::
   :header-rows: 1

   * - figure
     - SS, sign-off
     - SS, before
     - SS, after
     - FF, sign-off
     - FF, before
     - FF, after
   * - top's mean arrival
     - 607.6
     - +42.8
     - +0.2
     - 375.6
     - +24.0
     - -2.1
   * - ``u_stream/clk``
     - 295.6
     - +17.8
     - -5.0
     - 189.0
     - +8.2
     - -6.4
   * - ``u_bank0/clk``
     - 346.4
     - +29.2
     - +0.4
     - 217.7
     - +16.7
     - -1.3
   * - ``u_bank1/clk``
     - 328.5
     - +25.5
     - +1.5
     - 206.6
     - +14.3
     - -0.6
   * - ``u_bank2/clk``
     - 350.1
     - +28.1
     - -0.7
     - 221.5
     - +15.6
     - -2.6
   * - ``u_bank3/clk``
     - 328.6
     - +25.4
     - +1.4
     - 206.7
     - +14.2
     - -0.7
   * - ``u_stream`` flops
     - 625.6
     - +17.9
     - -5.0
     - 387.4
     - +8.2
     - -6.5
   * - ``u_bank0`` flops
     - 615.1
     - +29.2
     - +0.4
     - 379.7
     - +16.7
     - -1.3
   * - ``u_bank1`` flops
     - 597.0
     - +25.4
     - +1.4
     - 368.5
     - +14.3
     - -0.7
   * - ``u_bank2`` flops
     - 618.9
     - +28.0
     - -0.8
     - 383.6
     - +15.6
     - -2.7
   * - ``u_bank3`` flops
     - 597.1
     - +25.3
     - +1.3
     - 368.6
     - +14.2
     - -0.8

Before the change, the estimate put the stream unit's flops 6.9 ps ahead
of the top's mean at SS, where sign-off reads them 18.0 ps after it. The
lower banks' flops were 28.0 ps ahead, against 10.7 ps. After it the offsets
are 12.8 and 9.4 ps.

Under the same estimate, ``final.odb`` gives exactly the figures of
``5_1_grt.odb`` at both corners, so the ECO and detailed route changed
nothing on the clock that the estimate can see. The estimate reads the
stored global routes, not the routed wires, so what the detailed route did
differently (it took the trunks up to M6 and M7) counts in the estimate's
share.

Cause
-----

The platform's per-layer values, a fit to other designs, are higher than
what sign-off's extraction gives on this layout, in capacitance most. On
the 101 nets of the top's clock tree the estimate read 682 fF and
163 kohm (sums over the nets), against 542 fF and 145 kohm in sign-off's
SPEF. Every buffer of the tree is slower by its larger load, and the
difference adds up from stage to stage down to the flops.

We fitted resistance and capacitance per um by layer to sign-off's SPEF
over the 5,508 top-level nets of 5 um or more in the final layout, taking
the routed length per layer from the final DEF and the via resistance as
sign-off sets it.

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - sign-off R
     - platform C (fF/um)
     - sign-off C
     - proposed C
   * - M2
     - 46.2
     - 30.8
     - 0.1845
     - 0.1648
     - 0.1533
   * - M3
     - 36.3
     - 32.2
     - 0.1540
     - 0.1242
     - 0.1155
   * - M4
     - 20.3
     - 18.5
     - 0.1894
     - 0.1579
     - 0.1468
   * - M5
     - 19.3
     - 19.4
     - 0.1716
     - 0.1626
     - 0.1512
   * - M6
     - 11.9
     - 12.1
     - 0.1761
     - 0.1613
     - 0.1500
   * - M7
     - 12.5
     - 12.6
     - 0.1470
     - 0.1312
     - 0.1220

The other suspects were ruled out:

- ``set_wire_rc -clock -layer M5`` has no effect on this estimate. With
  ``-layer M2`` in its place every figure stayed the same, because the
  global-route estimate prices clock trunks by the layers that they are
  routed on.
- The platform's via resistances are sign-off's cut resistances (17.2,
  11.8 and 8.2 ohm), so vias are not the cause.
- Coupling is 41% of the clock nets' capacitance in sign-off's SPEF
  (221 fF), counted as ground by the timer. The platform's values are
  higher still, so no coupling is missing from the estimate.

The sign-off values alone left the mean 15.9 ps late at SS. The estimate
prices more metal than the route segments hold: on the clock nets it
counts 635 um of M2 where the segments have 450 um, which is pin access.
The capacitance was therefore lowered by 7% on every layer, which brought
the mean within 1 ps. The routed clock nets also sit higher than their
global routes.

.. list-table::
   :header-rows: 1

   * - clock nets, um
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - global route segments
     - 450
     - 734
     - 539
     - 213
     - 1,061
     - 601
   * - final routes
     - 424
     - 522
     - 342
     - 189
     - 1,436
     - 784

Fix
---

The top's settings give the values above as ``routed_layer_rc``, and the
global route stage applies them with ``set_layer_rc`` before each of its
estimates (``estimate_routed``), because every reading of the constraints
sources the platform's values again:

.. code-block:: tcl

   set_layer_rc -layer M2 -resistance 3.079E-02 -capacitance 1.533E-01
   set_layer_rc -layer M3 -resistance 3.220E-02 -capacitance 1.155E-01
   set_layer_rc -layer M4 -resistance 1.845E-02 -capacitance 1.468E-01
   set_layer_rc -layer M5 -resistance 1.941E-02 -capacitance 1.512E-01
   set_layer_rc -layer M6 -resistance 1.212E-02 -capacitance 1.500E-01
   set_layer_rc -layer M7 -resistance 1.259E-02 -capacitance 1.220E-01
   estimate_parasitics -global_routing

The same values (M2 to M5) serve the stream unit's global route, whose
estimate they bring from 22.6 ps late to within 1 ps of sign-off's mean.
The bank keeps the platform's values, so that its layout stays as it is.

Applied to every step of the top's global route (trial T1 with the P11
unit, and trial R0 with the unit of build R1), the fitted values also read
the long nets between partitions a third faster (271 against 413 ps of
slew at the worst partition input), so the partition nets' buffering gave
only 24 nets their buffers, against 133, and the detailed route kept 140
and 142 violations, most of them M7 shorts over the lower banks. The top
therefore repairs slew and setup on the platform's values
(``platform_rc_for_slew``), on which its slew margin and buffering were
set, and everything that follows the clock on the fitted ones: the gated
clock's and the divided clock's balance, the port registers, the stream
unit's clock lag and the hold repair.

Build R1
--------

Estimate at the global route of build R1 (``5_1_grt.odb``) against
sign-off's extraction of its final layout (``signoff --only
slack,electrical,clocks``), in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - SS, sign-off
     - SS, estimate less sign-off
     - FF, sign-off
     - FF, estimate less sign-off
   * - top's mean arrival
     - 621.3
     - -1.2
     - 388.2
     - -3.0
   * - ``u_stream/clk``
     - 274.4
     - -10.8
     - 174.7
     - -8.9
   * - ``u_bank0/clk``
     - 350.0
     - -4.8
     - 223.4
     - -5.0
   * - ``u_bank1/clk``
     - 337.4
     - -9.6
     - 210.8
     - -9.0
   * - ``u_bank2/clk``
     - 354.0
     - -5.5
     - 227.4
     - -5.8
   * - ``u_bank3/clk``
     - 339.2
     - -9.6
     - 212.6
     - -9.0
   * - ``u_stream`` flops after the mean
     - -0.3
     - -9.5
     - -5.6
     - -6.0

Every figure is within 11 ps, against 18 to 43 ps at SS before. The
estimate now reads the partitions' clock pins slightly early, where it
read them late; the top's mean is within 3 ps. The top's global route in
R1 bought 991 hold cells on this estimate (P11: 443), the detailed route
left 4 violations, which the ECO mended, and the top ended at +29.4 /
+4.7 ps in the flow and +12.8 / +9.9 ps at sign-off.

Not checked
-----------

- The 7% lowering of capacitance is fitted on build P11's clock figures.
  It held on build R1 (above), and needs a new fit when the top's floor
  plan or tree changes.
- Sign-off's SS, FF and typical SPEF files are the same extraction, so the
  FF comparison differs from SS only in the cells.
- The flow's own extraction, which the ECO and the final stage use, puts
  the top's mean at 576.1 ps at SS in build P11, 31.5 ps before sign-off's.
  Sign-off sets cut resistances that the flow's extraction does not, which
  is the likely cause; it was not checked, and the ECO still works on the
  flow's extraction.
- The closure record's gap for build P11 (49 ps on the mean, 37 ps on
  ``u_stream/clk``) was not reproduced: against sign-off's extraction this
  script reads 42.8 and 17.8 ps, and against the flow's own 74.3 and
  41.1 ps.
