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


Route margin
------------

The top's router violations moved between 4, 8, 166 and 191 with small
changes of the supply shapes (the closure record, rounds L and M), so we
measured the room left in each cross-section of the cut table, and in the
gap above the stream unit and the strip under it. ``make cut-table`` runs
``scripts/cut_table.py`` on the top's global-route guides
(``5_1_grt.guide``), its DEF after the clock tree and the partitions'
abstracts, and writes ``build/layout/tinamou_stb/cut_table.csv``.

- A vertical cut counts M2, M4 and M6, a horizontal one M3, M5 and M7.
- Usable tracks are those that no supply shape, routing blockage or
  partition obstruction covers where they cross the cut.
- Used tracks are the nets whose guides cross the cut from one GCell to the
  next.
- A channel is cut at every GCell edge along its length, and the fullest
  cut is kept.
- The peak is the fullest single GCell along the cut, which is what the
  global router weighs. The router keeps 10% of each layer back
  (``layer_adjustment``), so a peak of 90% fills its capacity.

Before, from the global route of the build at ``060d390`` (every layout
stamp matches that commit). Each cell is used over usable tracks, with the
load and the peak GCell's load:

.. list-table::
   :header-rows: 1

   * - cross-section
     - cut (um)
     - M2 or M3
     - M4 or M5
     - M6 or M7
     - all
   * - band beside the keep-out
     - x = 220.59, 191.46 to 237.492
     - 77 / 359 (21%, 87%)
     - 91 / 332 (27%, 75%)
     - 76 / 224 (34%, 89%)
     - 244 / 915 (27%)
   * - hub, east-west
     - x = 282.15, 191.46 to 237.492
     - 149 / 1026 (15%, 85%)
     - 276 / 957 (29%, 83%)
     - 144 / 631 (23%, 89%)
     - 563 / 2614 (22%)
   * - hub, north-south
     - y = 202.35, 246.012 to 282.672
     - 256 / 1018 (25%, 56%)
     - 160 / 729 (22%, 58%)
     - 107 / 506 (21%, 56%)
     - 511 / 2253 (23%)
   * - mouth of the east gap
     - x = 295.83, 191.46 to 203.46
     - 101 / 269 (38%, 80%)
     - 152 / 248 (61%, 75%)
     - 94 / 155 (61%, 89%)
     - 347 / 672 (52%)
   * - east gap
     - x = 300.39, 191.46 to 203.46
     - 53 / 269 (20%, 69%)
     - 105 / 248 (42%, 67%)
     - 62 / 155 (40%, 78%)
     - 220 / 672 (33%)
   * - column channel north
     - y = 238.83, 282.672 to 294.648
     - 84 / 333 (25%, 75%)
     - 55 / 240 (23%, 67%)
     - 46 / 169 (27%, 67%)
     - 185 / 742 (25%)
   * - column channel south
     - y = 190.95, 282.672 to 294.648
     - 240 / 333 (72%, 88%)
     - 162 / 240 (68%, 83%)
     - 116 / 169 (69%, 89%)
     - 518 / 742 (70%)
   * - gap above the stream unit, east-west
     - x = 282.15, 41.04 to 45.12
     - 38 / 93 (41%, 64%)
     - 41 / 84 (49%, 58%)
     - 28 / 54 (52%, 78%)
     - 107 / 231 (46%)
   * - gap above the stream unit, north-south under u_bank0
     - y = 43.32, 101.52 to 282.672
     - 166 / 5032 (3%, 31%)
     - 281 / 3672 (8%, 27%)
     - 452 / 2543 (18%, 44%)
     - 899 / 11247 (8%)
   * - gap above the stream unit, north-south in the column
     - y = 43.32, 282.672 to 294.648
     - 54 / 333 (16%, 31%)
     - 38 / 240 (16%, 42%)
     - 31 / 169 (18%, 38%)
     - 123 / 742 (17%)
   * - gap above the stream unit, north-south under u_bank1
     - y = 43.32, 294.648 to 475.2
     - 77 / 5015 (2%, 12%)
     - 304 / 3659 (8%, 27%)
     - 452 / 2532 (18%, 44%)
     - 833 / 11206 (7%)
   * - strip under the stream unit
     - x = 270.18, 0 to 1.08
     - 0 / 27 (0%)
     - 1 / 22 (5%, 8%)
     - 1 / 7 (14%, 17%)
     - 2 / 56 (4%)

No cross-section as a whole is over 90%. The fullest is the south column
channel where it meets the hub (70%, M3 at 72%), then the mouth of the east
gap (52%, M4 and M6 at 61%).

At the GCell level four cross-sections are at about 90% of their usable
tracks, which is 97 to 99% of the router's capacity:

- the band beside the keep-out, M6 89% and M2 87%, along the north edge of
  ``u_bank0`` (y = 191.5 to 192.1 um);
- the hub, east-west, M6 89% at y = 192.09 um;
- the mouth of the east gap, M6 89% at y = 201.78 um, under the south edge
  of ``u_bank3``;
- the south column channel at the hub, M7 89% and M3 88%, at x = 283.29 um
  beside the east edge of ``u_bank0``.

These GCells lie along the banks' inner ends, where one or two tracks
decide, which fits the swings of the violation count, though we have not
traced those violations to them. The global route's only
overflow lies there too, in the band (x = 220.02 to 220.59 um, y = 193.80
to 194.37 um, capacity 16 against 17 nets, first pass). The gap above the
stream unit is at 46% across (M6 peak 78%), and the strip under the unit
carries two nets. The 4 M5 shorts of the final layout lie at y = 40.95 to
41.04 um on the stream unit's north edge, so they come from pin access at
that edge, which the table does not weigh. The table counts guides, not
detailed wires, and takes no via or spacing rules into account.

After a change to the top's floorplan or grid, ``make cut-table`` gives
the new table from the new global route.

After round N, from the global route of build N11 (commit ``6553dc8``'s
layouts, with the port buffers in the strip under the stream unit; made by
``make cut-table`` on that build):

.. list-table::
   :header-rows: 1

   * - cross-section
     - cut (um)
     - M2 or M3
     - M4 or M5
     - M6 or M7
     - all
   * - band beside the keep-out
     - x = 217.74, 191.46 to 237.492
     - 82 / 359 (23%, 87%)
     - 111 / 332 (33%, 83%)
     - 64 / 224 (29%, 89%)
     - 257 / 915 (28%)
   * - hub, east-west
     - x = 252.51, 191.46 to 237.492
     - 88 / 1026 (9%, 47%)
     - 225 / 957 (24%, 67%)
     - 112 / 631 (18%, 56%)
     - 412 / 2614 (16%)
   * - hub, north-south
     - y = 198.93, 246.012 to 282.672
     - 264 / 1018 (26%, 62%)
     - 140 / 729 (19%, 50%)
     - 71 / 506 (14%, 56%)
     - 466 / 2253 (21%)
   * - mouth of the east gap
     - x = 295.83, 191.46 to 203.46
     - 114 / 269 (42%, 83%)
     - 151 / 248 (61%, 75%)
     - 92 / 155 (59%, 78%)
     - 357 / 672 (53%)
   * - east gap
     - x = 302.67, 191.46 to 203.46
     - 46 / 269 (17%, 54%)
     - 119 / 248 (48%, 67%)
     - 62 / 155 (40%, 78%)
     - 226 / 672 (34%)
   * - column channel north
     - y = 238.26, 282.672 to 294.648
     - 82 / 333 (25%, 80%)
     - 56 / 240 (23%, 67%)
     - 48 / 169 (28%, 62%)
     - 186 / 742 (25%)
   * - column channel south
     - y = 190.95, 282.672 to 294.648
     - 228 / 333 (68%, 88%)
     - 152 / 240 (63%, 83%)
     - 106 / 169 (63%, 89%)
     - 486 / 742 (65%)
   * - gap above the stream unit, east-west
     - x = 361.95, 41.04 to 45.12
     - 19 / 93 (20%, 38%)
     - 36 / 84 (43%, 58%)
     - 22 / 54 (41%, 56%)
     - 77 / 231 (33%)
   * - gap above the stream unit, north-south under u_bank0
     - y = 43.32, 101.52 to 282.672
     - 109 / 5032 (2%, 19%)
     - 280 / 3672 (8%, 33%)
     - 448 / 2543 (18%, 38%)
     - 837 / 11247 (7%)
   * - gap above the stream unit, north-south in the column
     - y = 43.32, 282.672 to 294.648
     - 37 / 333 (11%, 27%)
     - 29 / 240 (12%, 33%)
     - 21 / 169 (12%, 33%)
     - 87 / 742 (12%)
   * - gap above the stream unit, north-south under u_bank1
     - y = 43.32, 294.648 to 475.2
     - 78 / 5015 (2%, 12%)
     - 286 / 3659 (8%, 33%)
     - 456 / 2532 (18%, 44%)
     - 819 / 11206 (7%)
   * - strip under the stream unit
     - x = 144.21, 0.0 to 1.08
     - 12 / 25 (48%, 75%)
     - 12 / 22 (55%, 67%)
     - 1 / 7 (14%, 17%)
     - 25 / 54 (46%)


The strip under the stream unit now holds the 2,054 port buffers' wires
(from 4% before to the figures above), and the gap above the unit and the
cross-sections of the band, hub, mouth and channels stay within a few
points of the table before. Every cross-section is under 90% of its usable
tracks as a whole; the fullest GCells of the band, hub, mouth and column
channel south stay at 87 to 89%, where no change of this round reached.
This top routed with no violation, but the count is not stable: the same
flow gave 0 to 221 violations with other stream-unit netlists, and 118 to
45 when one M6 strap pair moved by one track (runs/closure.rst, round N).

