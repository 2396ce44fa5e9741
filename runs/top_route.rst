Top route: the mouth of the east gap
====================================

The first routed pass left the top with 2,284 tracks of global-route
overflow and 19,072 router violations, almost all in the hub and the 12 um
mouth of the east gap, and sign-off's extraction of that route stopped every
timing and power check of the top. These runs find the cause with a cut
table and remove it step by step. Trial runs used the committed flow with
the router at eight threads, in folders of their own under ``build/``.

Cut table
---------

``scripts/cut_table.py`` counts, for each cross-section, the nets whose
global-route guides cross it against the usable tracks on the layers that
run across it (tracks less the straps). A vertical cut counts M2, M4 and
M6, a horizontal one M3, M5 and M7. M2 and M3 carry the rows' pin access in
the channels, so in practice the load on M4 to M7 decides.

Before, at ``a5b0d14`` (the first routed pass):

.. list-table::
   :header-rows: 1

   * - cross-section
     - cut (um)
     - M2 or M3
     - M4 or M5
     - M6 or M7
     - all
     - load
   * - band beside the keep-out
     - x = 231, 191.46 to 237.492
     - 74 / 1194
     - 82 / 959
     - 58 / 693
     - 192 / 2846
     - 7%
   * - hub, east-west
     - x = 264, 191.46 to 237.492
     - 202 / 1194
     - 232 / 959
     - 140 / 647
     - 517 / 2800
     - 18%
   * - hub, north-south
     - y = 214, 246.012 to 282.672
     - 226 / 1018
     - 166 / 746
     - 111 / 573
     - 481 / 2337
     - 21%
   * - mouth of the east gap
     - x = 296, 191.46 to 203.46
     - 256 / 311
     - 253 / 250
     - 192 / 171
     - 645 / 732
     - 88%
   * - east gap
     - x = 400, 191.46 to 203.46
     - 0 / 311
     - 24 / 250
     - 19 / 171
     - 42 / 732
     - 6%
   * - column channel north
     - y = 260, 282.672 to 294.648
     - 0 / 333
     - 0 / 244
     - 0 / 187
     - 0 / 764
     - 0%
   * - column channel south
     - y = 190.8, 282.672 to 294.648
     - 233 / 333
     - 161 / 244
     - 108 / 187
     - 469 / 764
     - 61%

The mouth carried 645 nets against 732 tracks, 88%, with M4 and M6 over
their tracks. Tracing its nets through buffers to their pins gave the two
east banks' 480 tap pins, the configuration bus (200 bits, one net for
both east banks) and the sequencer, status, reset and scan nets. The bank
put all of them at the inner end of its north edge, which in ``u_bank1``
and ``u_bank3`` faces the east gap.

Taps on the bank's east edge
----------------------------

The bank's east edge, next to the inner end, faces the column channel in
every copy. In ``u_bank3`` it faces the hub straight across the channel,
and in ``u_bank1`` its wires climb the column channel to the hub.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at 5_1_grt (tracks)
     - mouth
     - column channel south
     - router violations
   * - first routed pass
     - 
     - 2,284
     - 645 / 732
     - 469 / 764
     - 19,072
   * - t1
     - ``xi_data[119:0]`` on the east edge, M4
     - 92, then 138 after repair
     - 501 / 732
     - 
     - not routed
   * - t2
     - and ``xo_data`` on the east edge
     - 5
     - 383 / 732
     - 487 / 764
     - 10,464
   * - t3
     - and the inner end every other track
     - 6
     - 378 / 732
     - 494 / 764
     - 5,304
   * - t5
     - and the configuration write port (36 bank pins for 200)
     - 1
     - 215 / 732
     - 603 / 764
     - 2,598
   * - layout at ``ee84883``
     - and the pins spread (inner end five tracks apart, stream unit's
       control pins over 48 um)
     - 
     - 
     - 
     - 953
   * - t6
     - and M6, M7 blocked 0.5 um outside the inner pin ends
     - 
     - 
     - 
     - 653
   * - t7
     - and the abstract notched over each edge pin
     - 
     - 218 / 732
     - 565 / 764
     - 178

In t1 the mouth still carried the crossbar's export stage, which the placer
put next to the east banks' export pins, so t2 moved the exported taps to
the east edge too. The banks' origins lie off the top's M4 grid, so the
east-edge pins first had three-track-high shapes; the bank's own router
then left 120 violations that showed only with the ports taken away. The
banks now stand where their own M4 tracks fall on the top's (the lower
banks on a multiple of 48 nm, the flipped ones with their north edge half a
pitch off), which moved them by 14 to 62 nm, and the pins are plain
one-track shapes.

With the global route clean, the router's violations in t2 sat almost all
at the inner ends of the north edges: 4,300 where ``u_bank0`` and
``u_bank2`` meet the band and 3,800 in the east gap where ``u_bank1`` and
``u_bank3`` face each other. They were M6 shorts with the banks' abstracts,
V5 and V6 cut spacing and M6 end-of-line rules: about 280 pins on every M5
track could not all turn up to M6 within the pin row. Every other track (t3)
halved them. The router's own report gave the cause as fixed shapes at pins
and straps, not congestion.

After t3, at the same cuts:

.. list-table::
   :header-rows: 1

   * - cross-section
     - cut (um)
     - M2 or M3
     - M4 or M5
     - M6 or M7
     - all
     - load
   * - band beside the keep-out
     - x = 231, 191.46 to 237.492
     - 73 / 1194
     - 79 / 959
     - 49 / 693
     - 184 / 2846
     - 6%
   * - hub, east-west
     - x = 264, 191.46 to 237.492
     - 149 / 1194
     - 184 / 959
     - 106 / 647
     - 385 / 2800
     - 14%
   * - hub, north-south
     - y = 214, 246.012 to 282.672
     - 180 / 1018
     - 110 / 746
     - 69 / 573
     - 347 / 2337
     - 15%
   * - mouth of the east gap
     - x = 296, 191.46 to 203.46
     - 135 / 311
     - 160 / 250
     - 106 / 171
     - 378 / 732
     - 52%
   * - east gap
     - x = 400, 191.46 to 203.46
     - 1 / 311
     - 15 / 250
     - 22 / 171
     - 38 / 732
     - 5%
   * - column channel north
     - y = 260, 282.672 to 294.648
     - 15 / 333
     - 10 / 244
     - 7 / 187
     - 31 / 764
     - 4%
   * - column channel south
     - y = 190.8, 282.672 to 294.648
     - 256 / 333
     - 168 / 244
     - 112 / 187
     - 494 / 764
     - 65%

Configuration write port
------------------------

In t3 about 200 of the mouth's 378 nets were the configuration buses, one
net for both east banks, and they made up most of the 280 pins at each
inner end. The RTL gained an eight-word write port into each bank
(``cfg_write``, ``cfg_address``, ``cfg_data``), written after START before
the sequencer starts, with this route report as its reason (commit
``ba868f7``; the bench and the unit benches pass in both simulators, and
the equivalence checker proves the netlists). In t5 the mouth fell to 215
nets (29%) and the router's violations to 2,598. The column channel south rose to 603 nets,
282 of them between crossbar cells that the placer put in the channel next
to the east-edge pins of ``u_bank0`` and ``u_bank1``.

The remaining violations were again at pins: 556 where the stream unit's
control pins, packed two tracks apart within 8 um of the channel, turn in
the 1.9 um gap over the stream unit, and about 1,500 at the banks' inner
ends, where the placer had packed the remaining 119 pins two tracks apart
at one end of the range. The next run spreads both: the inner end five
tracks apart, and the stream unit's control pins over 48 um, six tracks
apart, those under a lower bank reached on M7.

Divided clock
-------------

The write port gave the start signal more loads, and t5 showed the path
from the ``clk_ctl`` configuration registers through the START check to
the ``clk`` registers 111 ps short. The cause was the tree: ``clk_ctl``'s
registers came 332 to 465 ps after ``clk``'s, because the builder clocks the
divider register as an ordinary leaf and hangs the whole ``clk_ctl`` tree
below it. The clock-tree stage now moves the divider register and the
clock mux's bypass input up the ``clk`` tree to the buffer whose arrival
takes that difference back, as far as the ``ctl_phase`` input to the same
register allows (20 ps of its setup slack kept). In t5 that took the path
to -25 ps at global route; the ``ctl_phase`` input limits the move.

Pin access at the bank's edge
-----------------------------

With the pins spread, the router's violations fell to 953, and almost all
were shorts between the top's wires and a bank's own obstruction at the
inner-end pins. Two causes showed in the routed wires. First, a broadcast
net (``cfg_address[0]``, say) links ``u_bank0`` and ``u_bank2`` straight
across the band, since the mirrored copies keep their x, and the router
dropped from M7 onto the M6 track that lies 20 nm inside the bank's edge to
reach the pin: blocking M6 and M7 for 0.5 um outside the inner ends (t6)
removed those. Second, the abstract's obstruction on each layer reaches 42
nm past the bank's edge, while the inner-end pins, placed by the pin placer,
end at the edge, so every wire onto such a pin crossed the obstruction. The
word pins, placed one by one, reach to the obstruction's edge and had no
such faults. The abstract is now notched over each edge pin, 72 nm each
side: with only the spacing rule's width, the wires met the notch's walls
(944 spacing faults in a first try). In t7, 178 violations were left: 57
where the column channel meets the hub and about 100 along the 1.9 um gap
over the stream unit, where word wires drop from M7 to their pins.

After t7, at the same cuts:

.. list-table::
   :header-rows: 1

   * - cross-section
     - cut (um)
     - M2 or M3
     - M4 or M5
     - M6 or M7
     - all
     - load
   * - band beside the keep-out
     - x = 231, 191.46 to 237.492
     - 73 / 1194
     - 75 / 959
     - 54 / 693
     - 195 / 2846
     - 7%
   * - hub, east-west
     - x = 264, 191.46 to 237.492
     - 111 / 1194
     - 134 / 959
     - 82 / 647
     - 300 / 2800
     - 11%
   * - hub, north-south
     - y = 214, 246.012 to 282.672
     - 68 / 1018
     - 40 / 746
     - 26 / 506
     - 133 / 2270
     - 6%
   * - mouth of the east gap
     - x = 296, 191.46 to 203.46
     - 83 / 311
     - 110 / 250
     - 54 / 171
     - 218 / 732
     - 30%
   * - east gap
     - x = 400, 191.46 to 203.46
     - 1 / 311
     - 14 / 250
     - 24 / 171
     - 38 / 732
     - 5%
   * - column channel north
     - y = 260, 282.672 to 294.648
     - 17 / 333
     - 9 / 244
     - 5 / 186
     - 31 / 763
     - 4%
   * - column channel south
     - y = 190.8, 282.672 to 294.648
     - 277 / 333
     - 196 / 244
     - 139 / 187
     - 565 / 764
     - 74%

