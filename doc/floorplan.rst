Floorplan and power grid
========================

The engine is a rectangle of 557.28 x 371.52 um (3:2) with its origin at the
south-west corner. Four copies of the bank stand in two rows of two, with the
36 um band between the west pair. The stream unit lies along the south edge
under the lower banks. The band holds the monitor keep-out, the control block
and the sequencer, and the crossbar sits at its east end next to the channel
between the bank columns. All sizes below come from ``flow/common/sizes.tcl``,
which derives them from two area figures, so that a refit is a change of one
line there.

Sizes
-----

Utilization is the placed standard-cell area (taps, scan, clock tree and
repair buffers included, fill excluded) over the core area less the macro
footprints and their halos. With rows cut round the macros, this is the
cell area over the row area, which the placement report prints.

The bank area is its cell area over 0.62, plus 14,747 um2 of SRAM and
1,230 um2 of core that takes no rows round the wall (halos and cut row
ends, as measured on the first placed bank). The die follows from
the bank, because the die width is two banks, the 12 um column channel and a
1 um margin on each side, and the die height (width over 1.5) must hold two
banks, the band, the stream unit, at least 2 um above it and the margins. For
a bank width w this gives

.. math::

   w \left( \frac{2w + 14}{1.5} - 70.24 \right) / 2 = A_{bank}

which sizes.tcl solves and snaps to the placement and track grids. The stream
unit keeps a height of 30.24 um (112 rows) and takes its width from its area
at 0.68.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - bank cell area
     - 15,400 um2
     - 14,660 um2 placed, plus 5% for tree and hold buffers
   * - stream unit cell area
     - 9,430 um2
     - 8,980 um2 placed, plus 5% for tree and hold buffers
   * - bank
     - 271.296 x 150.120 um
     - solved from the bank area
   * - stream unit
     - 458.784 x 30.240 um
     - area at 0.68
   * - die
     - 557.280 x 371.520 um
     - two banks, channel and margins, then 3:2
   * - band between the west banks
     - 36 um
     - keep-out plus margins for the band's cells
   * - column channel, east channel
     - 11.976 um, 12 um
     - limit for a plain channel, less half a track (see below)
   * - keep-out
     - (207.912, 189.336) to (237.912, 219.336)
     - 30 um square centred at 0.4 W, 0.55 H

Partitions
----------

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - north edge of its own frame faces
   * - ``u_bank0``
     - (1.008, 34.210)
     - R0
     - the band
   * - ``u_bank1``
     - (284.280, 34.210)
     - MY
     - the east channel
   * - ``u_bank2``
     - (1.008, 220.330)
     - MX
     - the band
   * - ``u_bank3``
     - (284.280, 196.330)
     - R180
     - the east channel
   * - ``u_stream``
     - (49.248, 1.000)
     - R0
     - the lower banks

``u_bank3`` sits 24 um lower than ``u_bank2``, so the gap between the east
banks is 12 um and the rest of the band height is left as a strip along the
north edge, where no partition faces another. Every gap between partitions is
at most 12 um. The gap above the stream unit takes what height is left
(2.97 um here), so that the band is as close to centred on the keep-out as
the die allows. The east banks stand half an M5 track (24 nm) off the west
ones, because a mirrored copy's pins land on the top's tracks only then,
which makes the column channel 11.976 um.

Bank
----

The 13 SRAMs stand as a wall of columns along the bank's south edge, flush
with it and with the west edge. Columns go in facing pairs, MY then R0, so
that both macros of a pair have their pins (all on the left edge of the
macro, on M4) in one 14.472 um channel. The eight 256x128 macros make four
pairs, four 256x64 macros stand two high as the fifth pair, and the last
256x64 faces the 15 um row strip at the east end. Backs of neighbouring pairs
touch. The macros block only M1 to M4, so the bank's own signals cross them
on M5 and M6. The channels are meant for pin access, hold buffers and the
SRAM port registers, and the rows between the wall and the north edge for
the rest of the logic. The placer is not fenced, and it also fills the
channels with other logic where that shortens wires.

Rows are cut with a 1 um halo round each macro. The tap cell also serves as
end cap, so every row piece, including the 12.5 um rows in the channels,
begins and ends with a tap. The wall sizes itself from the macro count, and
the floorplan stops if the netlist has another number of SRAMs than the
sizes assume.

All pins are on the north edge, on M5, and avoid the keep-out's x range,
because ``u_bank0`` and ``u_bank2`` keep their x axis. The ranges below are
in the bank's own frame.

.. list-table::
   :header-rows: 1

   * - pins
     - x range (um)
     - reason
   * - ``xo_*``, ``xi_*``
     - 237.904 to 270.296
     - inner end of the edge, next to the crossbar
   * - ``cw_*``, ``res_*``
     - 48.240 to 205.904
     - over the stream unit's half that serves the bank
   * - ``clk``
     - 135.648
     - middle of the edge
   * - ``seq_*``, ``cfg_*``, ``sts_*``, ``rst_n``, test
     - 10.000 to 47.240
     - west of the cell words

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
half, and the handshakes sit between them. Reserved input bits and zero
output bits fill the two ends.

On the north edge, the cell-word and result pins of banks 0 and 2 take the
west half, those of banks 1 and 3 the east half, and the clock sits in the
middle, under the column channel, with the sequencer, configuration, status,
reset and test pins within 8 um of it.

The grid has M1 and M2 rails and M5 straps, which are the supply pins. M4
straps were tried and dropped: a strap over a rail blocks that rail's via
stack to M5, and M4 carries the unit's horizontal signals.

Top
---

The keep-out gets a placement blockage and routing obstructions on M1 to M7.
The rows through it are cut, so that no tap lands in it, and the grid's
straps stop at its edge.

Each top-level stream pin stands on the south edge straight under the
stream unit's pin of the same name, on M5. The AXI4-Lite, ``clk``,
``rst_n``, ``ctl_phase`` and test pins take the west edge on M4 and M6,
between y = 184.33 and 220.33 um, the height of the band. North and east
have no pins.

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

Placement
---------

Each level runs three stages, each saving a database and a DEF in
``build/layout/LEVEL``:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``1_floorplan``
     - die, macros or partitions, rows and taps, grid, pins, scan flop swap
   * - ``2_global_place``
     - timing-driven and routability-driven global placement, scan stitching
   * - ``3_place``
     - electrical repair, timing repair, detailed placement, reports

Placement is timed in the functional mode at the slow corner, with the
level's functional SDC and its 5% derates. The flow leaves ``scan_en`` free
of case analysis, so that the shift paths are timed and repaired too, and
does not time the paths from ``scan_en`` itself, which changes only at the
shift clock. Global placement aims at a density of 0.70 in the bank, 0.75
in the stream unit and 0.60 at the top. The
partitions then write their abstract and a timing view for each corner
(slow, fast, typical), each in a session of its own and without the clock
port's driving cell. The top reads one bank abstract for all four copies.

Results
-------

Placement of the current synthesized netlists, with estimated wires and
ideal clocks, at the slow corner. The cell count includes taps, the scan
lockup latches and the buffers of the repair. The SRAM views are typical
only, so the bank's figures are estimates. A trial global route of the
placed bank (not part of the flow) found 233 gcell edges over the adjusted
capacity, all with free tracks left.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - scan chains
   * - ``stb_bank``
     - 78,613
     - 88,598
     - 59.4%
     - 39.7
     - 0
     - 3 x 8,797 flops, 34 lockup latches
   * - ``stb_stream``
     - 42,028
     - 47,425
     - 64.7%
     - 16.5
     - 0
     - 5,632 to 5,633 flops, 34 lockup latches
   * - ``tinamou_stb``
     - 5,403
     - 17,971
     - 7.3% of the top's own rows
     - -137.9
     - -1,489
     - 1 x 1,725 flops, 3 lockup latches

The bank and the stream unit hold more flip-flops than three chains of
5,000 can take (26,391 and 16,898), so the bank has six chains and the stream
unit four. The top's worst paths run from a partition's
``scan_out`` to its port on the west edge, which the functional mode times
under the port budget.
