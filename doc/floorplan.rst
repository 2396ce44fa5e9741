Floorplan and power grid
========================

The engine is a rectangle of 577.53 x 385.02 um (3:2, 222,361 um2) with its
origin at the south-west corner. Four copies of the bank stand in two rows
of two, with the 46 um band between the west pair. The stream unit lies
along the south edge under the lower banks. The band holds the monitor
keep-out, the control block and the sequencer, and the crossbar sits at its
east end next to the channel between the bank columns. All sizes below come
from ``flow/common/sizes.tcl``, which derives them from two area figures, so
that a refit is a change of one line there. This outline is frozen with the
RTL.

Sizes
-----

Utilization is the standard-cell area at the end of the flow (taps, scan,
port buffers, clock tree and repair buffers included, fill excluded) over
the core area less the macro footprints and their halos. With rows cut round
the macros, this is the cell area over the row area.

The bank area is its cell area over 0.62, plus 14,747 um2 of SRAM and
1,230 um2 of core that takes no rows round the wall (halos and cut row
ends). The die follows from the bank, because the die width is two banks,
the 12 um column channel and a 1 um margin on each side, and the die height
(width over 1.5) must hold two banks, the band, the stream unit with the
rows under it, at least 2 um above it and the north margin. For a bank
width w this gives

.. math::

   w \left( \frac{2w + 14}{1.5} - 92.2 \right) / 2 = A_{bank}

which sizes.tcl solves and snaps to the placement and track grids. The
stream unit is 39.96 um (148 rows) high, the most that still lets the band
cover the keep-out, and takes its width from its area at 0.68.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - bank cell area
     - 15,700 um2
     - 15,583 um2 at the end of the first routed run, plus 0.7%
   * - stream unit cell area
     - 10,150 um2
     - 10,090 um2 at the end of the routed run with 45 fF port loads, plus
       0.6%
   * - bank
     - 281.664 x 146.340 um
     - solved from the bank area
   * - stream unit
     - 373.680 x 39.960 um
     - area at 0.68
   * - die
     - 577.530 x 385.020 um
     - two banks, channel and margins, then 3:2
   * - band between the west banks
     - 46 um
     - keep-out plus 16 um of wiring past it (see below)
   * - margin under the stream unit
     - 3.24 um, of which the unit takes 2.16 um
     - the stream ports drop straight onto its pins (see below)
   * - column channel, east channel
     - 11.976 um, 12 um
     - limit for a plain channel, less half a track (see below)
   * - keep-out
     - (216.012, 196.761) to (246.012, 226.761)
     - 30 um square centred at 0.4 W, 0.55 H

The band was 36 um in the plan. The first top-level global route found 422
nets that cross the keep-out's x range in the band, against about 190
tracks in the 6 um that a 36 um band leaves, since the banks block M1 to M6
and M7 runs north and south. The 46 um band leaves 16 um, about 500 tracks.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - north edge of its own frame faces
   * - ``u_bank0``
     - (1.008, 45.120)
     - R0
     - the band
   * - ``u_bank1``
     - (294.648, 45.120)
     - MY
     - the east channel
   * - ``u_bank2``
     - (1.008, 237.492)
     - MX
     - the band
   * - ``u_bank3``
     - (294.648, 203.460)
     - R180
     - the east channel
   * - ``u_stream``
     - (101.520, 1.080)
     - R0
     - the lower banks

``u_bank3`` sits 34.032 um lower than ``u_bank2``, so the gap between the
east banks is 12 um and the rest of the band height is left as a strip
along the north edge, where no partition faces another. Every gap between
partitions is at most 12 um. The band is as close to centred on the
keep-out as the die allows with a gap of 1.92 um above the stream unit;
the unit then stands 2.16 um lower, in the margin under it, which its port
buffers no longer need, so that the gap is 4.08 um: the 1,720 nets between
the stream unit and the banks climb from M5 to M7 there, and at 1.92 um
the router left 57 M7 shorts over the lower banks (runs/closure.rst).
The east banks stand half an M5 track (24 nm) off the west ones, because a
mirrored copy's north pins land on the top's tracks only then, which makes
the column channel 11.976 um. In y, the lower banks stand on a multiple of
the M4 pitch (48 nm) and the flipped ones where their north edge falls
half a pitch off one, so that the east-edge pins of every copy land on the
top's M4 tracks. This moved the banks by 14 to 62 nm from the first
floorplan and made the band 46.032 um.

Bank
----

The 13 SRAMs stand as a wall of columns along the bank's south edge, flush
with it and with the west edge. Columns go in facing pairs, MY then R0, so
that both macros of a pair have their pins (all on the left edge of the
macro, on M4) in one narrow channel. The eight 256x128 macros make four
pairs, four 256x64 macros stand two high as the fifth pair, and the last
256x64 faces the 15 um row strip at the east end. Neighbouring pairs stand
two sites apart, because the macros' M4 obstructions reach their edges and
backs that touch break the M4 spacing rule. The macros block only M1 to M4,
so the bank's own signals cross them on M5 and M6. The channels are meant
for pin access, hold buffers and the SRAM port registers, and the rows
between the wall and the north edge for the rest of the logic.

Rows are cut with a 1 um halo round each macro. The tap cell also serves as
end cap, so every row piece, including the rows in the channels, begins and
ends with a tap. The wall sizes itself from the macro count, and the
floorplan stops if the netlist has another number of SRAMs than the sizes
assume.

Pins are on the north edge on M5, except the first 120 imported tap bits,
which take the east edge on M4. No pin lies in the keep-out's x range,
because ``u_bank0`` and ``u_bank2`` keep their x axis. The ranges below are
in the bank's own frame.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - range (um)
     - placement
   * - ``xi_data[119:0]``
     - east, M4
     - y 128.172 to 145.308
     - every third track from the north end, in bit order
   * - ``xo_*``, ``xi_data[179:120]``
     - north, M5
     - x 246.004 to 280.664
     - inner end of the edge, next to the crossbar
   * - ``seq_*``, ``cfg_*``, ``sts_*``, ``rst_n``, test
     - north, M5
     - x 246.004 to 280.664
     - free tracks of the inner end, among the taps
   * - ``cw_*``, ``res_*``
     - north, M5
     - x 100.512 to 214.004
     - fixed by formula, each right above its stream-unit pin
   * - ``clk``
     - north, M5
     - x 143.484
     - middle of the edge, halfway between two M5 strap pairs

The east copies' taps once all stood at the inner end of the north edge,
which faces the 12 um mouth of the east gap in ``u_bank1`` and
``u_bank3``. With them, the configuration bus and the sequencer pins, the
mouth carried 645 nets of the top's global route against 734 tracks, and
the top did not route. On the east edge, ``u_bank3``'s share faces the hub
straight across the column channel and ``u_bank1``'s share climbs the
column channel, which carried 176 nets against 764 tracks (see the cut
table in the run records). The banks stand where these pins land on the top's M4
tracks in every orientation (see Top). The configuration pins stay at
the inner end. Among the cell words they made the top's global route
overflow on 13,217 tracks against 5,663.

The cell-word and result pins are spread over the tracks of their range
that keep 0.1 um clear of the M5 straps of both the bank and the stream
unit, in the order of their fields (cell-word and result bits side by
side). The stream unit places its own pins from the same formula, so that
every wire between a lower bank and the stream unit is one straight M7
track. An upper bank's pin stands at the same x as the lower bank's, and
its stream pin two tracks nearer the middle.

The grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um),
both at a 5.4 um pitch. The M5 straps run on over the SRAMs and a macro grid
drops them onto the macros' M4 supply bars. The M6 straps are the bank's
supply pins.

Stream unit
-----------

The 2,054 stream pins take the south edge on M5, each on a free track clear
of the straps, spread evenly and ordered by the data. Input field k of a
cell stands next to output field k of the same cell, so that each converter
lies between its own pins. The first cell of a beat goes to banks 0 and 2
and takes the west half, the second goes to banks 1 and 3 and takes the east
half in reverse order, because those banks are mirrored and their word pins
run from east to west. The handshakes sit between the halves, and reserved
input bits and zero output bits fill the two ends.

On the north edge, the cell-word and result pins stand right under the
lower banks' pins (see Bank), and the clock sits in the middle, under the
column channel, with the sequencer, configuration, status, reset and test
pins within 8 um of it. These are placed again after the first global
placement, by the cells that they serve.

The grid has M1 and M2 rails and M5 straps, which are the supply pins. M4
straps were tried and dropped: a strap over a rail blocks that rail's via
stack to M5, and M4 carries the unit's horizontal signals. The unit routes
on M2 to M5 only, so its horizontal wiring has M2 and M4. At 112 rows
(30.24 um high) the first global route overflowed on 23,343 tracks, almost
all horizontal; at 148 rows it routes clean.

Top
---

The keep-out gets a placement blockage and routing obstructions on M1 to M7.
The rows through it are cut, so that no tap lands in it, and the grid's
straps stop at its edge.

Each top-level stream pin stands on the south edge straight under the
stream unit's pin of the same name, on M5. Every AXI4-Stream port has its
own buffer, held over the port in the two port-buffer rows drawn under the
stream unit (round N), so that both of its wires are short drops; the nets
on both sides are kept from repair. The stream unit keeps the hold margin of its AXI4-Stream inputs
(40 ps) inside. Its AXI4-Stream outputs leave registers that stand over
their pins, in rows 4 to 27 of the unit (round O), and take 451 to 468 ps
outside, from flat timing, with an early budget of 0 ps. The AXI4-Lite, ``clk``, ``rst_n``,
``ctl_phase`` and test pins take the west edge on M4 and M6 at the height of
the band. North and east have no pins.

The banks' east-edge tap pins reach the hub across or up the column channel
between the bank columns. A soft placement blockage keeps global placement
out of the channel between the lower banks, because the placer filled it
with crossbar cells whose nets took the channel's mouth at the hub to 74%
of its tracks. Along the inner end of each bank's north edge, M6 and M7 are
blocked for 0.5 um outside the bank, so that the router reaches those pins
on M5 and never through the M6 track that lies just inside the bank. The
partitions' abstracts are notched past their north and south edges over
each pin that ends at or straddles the edge (see Bank and the run records
of the top's route).

The crossbar's 960 registers hang below one clock gate, whose subtree came
47 to 74 ps after the partitions' flops; the top's port budgets follow the
mean arrival of its registers, which is the crossbar's. After the tree, and
again on the global route's wires, the gate's clock pin moves up the tree
until its registers meet the partitions' flops (each partition's clock-pin
arrival plus the inner insertion that its view gives).

``clk_ctl`` is made by the divider register and the clock mux in the band.
The tree builder clocks the divider as an ordinary leaf and hangs the whole
``clk_ctl`` tree below it, so its registers came 330 to 465 ps after the
``clk`` registers. After the tree, the divider register moves up the ``clk``
tree as far as its ``ctl_phase`` input allows (20 ps of setup kept), and
the mux's bypass input, which carries ``clk_ctl`` in test mode, moves up to
where ``clk_ctl``'s registers land on ``clk``'s mean. The divider register
is left out of the scan chains, because its output is the divided clock's
source and its shift path cannot take hold buffers.

A net that runs from one partition straight to others (cell words, results)
is left unbuffered by the top from global placement on. Its wire runs over
the banks on M7, where the top has no rows, and buffering it pulled it into
the channels, which overflowed. Each partition sizes such outputs for about
300 um of M7 (45 fF) instead.

The top's grid has M7 straps (0.544 um, 10.8 um pitch) over the whole die,
which are its supply pins and join the banks' M6 pins. M6 straps run where
no bank is, over the stream unit too, and join its M5 pins, because M5 and
M7 are both vertical. M5 straps and the M1 and M2 rails serve the top's own
rows, with the M5 straps lined up with the stream unit's, so that the
stream pins keep clear of both. Vias between M6 and M7 use a cut pitch of
0.34 x 0.08 um, because the default arrays break the V6 spacing rule.

Static IR drop is shared out as 2.0% inside each partition and 1.0% in the
top. The strap pitches are the platform's defaults and are checked by the
sign-off power analysis, not derived here.

Scan
----

Synthesis maps every flip-flop to DFFHQN. After the floorplan each DFFHQNxN
is swapped for SDFHxN of the same Vt by an odb script, with SE on
``scan_en``. SDFH has QN only, so the chains invert. After global placement
the flops are stitched by location:

- flops are grouped by the net on their clock pin, and the groups are taken
  in the order of their centres along a serpentine over 5.4 um stripes;
- inside a group the flops follow the same serpentine;
- the walk is cut into equal chains, six in a bank, four in the stream unit
  and one at the top (``scan_in[28]`` to ``scan_out[28]``);
- a DLLx1 lockup latch, clocked by the launching flop's clock, joins two
  flops on different clock nets;
- each chain is turned round its flop nearest the ``scan_out`` pin, so that
  it ends there, because that flop drives the port under the functional
  port budget, and the two ends of the walk then join by one long hop that
  only the shift mode uses;
- no chain ends on a synchronizer's first stage.

Before the tree exists, the clock nets behind the clock gates and the root
net are the only branches that can be told apart, so a chain may still cross
tree branches that the tree builder makes later. This is judged again after
the tree. The scan enable gets a buffer tree from the placement repair.

Layout flow
-----------

Each level runs these stages, each saving a database in
``build/layout/LEVEL``. A stage runs again only when the content of one of
its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``1_floorplan``
     - die, macros or partitions, rows and taps, grid, pins, scan flop swap
   * - ``2_global_place``
     - timing-driven and routability-driven global placement, scan stitching
   * - ``3_place``
     - port buffers, electrical and timing repair, detailed placement
   * - ``4_cts``
     - clock tree, SRAM clock pins on their own leaf buffers, constraints
       read again with the tree, repair of slew, setup and hold
   * - ``5_1_grt``
     - global route, repair on the routed parasitics, incremental route
   * - ``5_2_route``
     - detailed route, with up to two more calls that move the cells of
       unreachable pins and route the nets involved again
   * - ``5_3_eco``
     - on the extracted route, setup and hold repair by sizing, Vt swap and
       buffering, with the changed nets routed again. A route with
       violations or no negative slack goes on unchanged, and so does the
       routed database when the repair leaves violations or makes any slack
       worse (the report names the faults). Slack is judged as the final
       report reads it, one corner a session at the top
   * - ``final``
     - fill, DEF, netlist, extraction, SPEF, timing report
   * - GDS
     - KLayout streams the DEF out and merges the cells' and the
       partitions' GDS

The flow times the functional mode at the slow and fast corners together.
It leaves ``scan_en`` free of case analysis, so that the shift paths are
timed and repaired too, and does not time the paths from ``scan_en``
itself, which changes only at the shift clock. Global placement aims at a
density of 0.70 in the bank, 0.75 in the stream unit and 0.60 at the top.

The clock tree is built from BUFx12 cells with a 30 ps skew bound and no
non-default rules, with clock wires estimated on M5. The SRAM clock pins
are taken off before the tree is built, because the builder would give them
a tree of their own that clocks them well before the registers. Each is then
driven by its own copy of the nearest register leaf's buffer, on the same
parent net. Hung on the register leaf itself, the pin's load and wire
clocked the macro 75 ps after the registers that it feeds.

Hold repair may use the kit's delay cells, which one run showed to need
6,100 cells in the stream unit where buffers alone took 15,500, and keeps
5 ps of margin, because flat timing reads hold inside a block a few ps worse
than the block alone.

The partitions then write their abstract and a timing view for each corner
(slow, fast, typical) from the final database and its SPEF, each in a
session of its own and without the clock port's driving cell. The top reads
one bank abstract for all four copies.

Results
-------

See the run records under ``runs/`` for the figures of each run.
