Floorplan and power grid
========================

The engine is a rectangle of 507.87 x 338.58 um (3:2) with its origin at the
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

The bank area is its cell area over 0.62, plus 14,747 um2 of SRAM and the
plan's 2,300 um2 allowance for halos and pin channels. The die follows from
the bank, because the die width is two banks, the 12 um column channel and a
1 um margin on each side, and the die height (width over 1.5) must hold two
banks, the band, the stream unit, the 2 um gap above it and the margins. For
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
     - 9,970 um2
     - plan estimate, not yet refit
   * - stream unit cell area
     - 8,200 um2
     - 7,800 um2 at its first placement, plus 5% for tree and hold buffers
   * - bank
     - 246.672 x 133.920 um
     - solved from the bank area
   * - stream unit
     - 399.168 x 30.240 um
     - area at 0.68
   * - die
     - 507.870 x 338.580 um
     - two banks, channel and margins, then 3:2
   * - band between the west banks
     - 36 um
     - keep-out plus margins for the band's cells
   * - column channel, east channel
     - 12 um each
     - limit for a plain channel
   * - keep-out
     - (188.148, 171.219) to (218.148, 201.219)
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
     - (1.000, 33.240)
     - R0
     - the band
   * - ``u_bank1``
     - (259.672, 33.240)
     - MY
     - the east channel
   * - ``u_bank2``
     - (1.000, 203.160)
     - MX
     - the band
   * - ``u_bank3``
     - (259.672, 179.160)
     - R180
     - the east channel
   * - ``u_stream``
     - (54.000, 1.000)
     - R0
     - the lower banks

``u_bank3`` sits 24 um lower than ``u_bank2``, so the gap between the east
banks is 12 um and the rest of the band height is left as a strip along the
north edge, where no partition faces another. Every gap between partitions is
at most 12 um: the column channel and the east channel are 12 um, and the gap
between the stream unit and the lower banks is 2 um.

Bank
----

The 13 SRAMs stand as a wall of columns along the bank's south edge, flush
with it and with the west edge. Columns go in facing pairs, MY then R0, so
that both macros of a pair have their pins (all on the left edge of the
macro, on M4) in one 9.504 um channel. The eight 256x128 macros make four
pairs, four 256x64 macros stand two high as the fifth pair, and the last
256x64 faces the 15 um row strip at the east end. Backs of neighbouring pairs
touch. The macros block only M1 to M4, so the bank's own signals cross them
on M5 and M6, and the channels hold only pin access, hold buffers and the
SRAM port registers. The rows between the wall and the north edge take the
rest of the logic.

Rows are cut with a 1 um halo round each macro. The tap cell also serves as
end cap, so every row piece, including those in the 7.5 um channel rows,
begins and ends with a tap.

All pins are on the north edge, on M5, and avoid the keep-out's x range,
because ``u_bank0`` and ``u_bank2`` keep their x axis. The ranges below are
in the bank's own frame.

.. list-table::
   :header-rows: 1

   * - pins
     - x range (um)
     - reason
   * - ``xo_*``, ``xi_*``
     - 218.148 to 245.672
     - inner end of the edge, next to the crossbar
   * - ``cw_*``, ``res_*``
     - 53.000 to 186.148
     - over the stream unit's half that serves the bank
   * - ``clk``
     - 123.336
     - middle of the edge
   * - ``seq_*``, ``cfg_*``, ``sts_*``, ``rst_n``, test
     - 10.000 to 52.000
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
between y = 167.16 and 203.16 um, the height of the band. North and east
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
- the walk is cut into equal chains, three in each partition and one at the
  top (``scan_in[15]`` to ``scan_out[15]``);
- a DLLx1 lockup latch, clocked by the launching flop's clock, joins two
  flops on different clock nets;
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
of case analysis, so that the shift paths are timed and repaired too. The
partitions then write their abstract and a timing view for each corner
(slow, fast, typical), each in a session of its own and without the clock
port's driving cell. The top reads one bank abstract for all four copies.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - cells placed
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - ``stb_stream``
     - first synthesis, 36,833 cells
     - 41,144
     - 64.7%
     - -137.8
     - -921,740

Figures are from placement with estimated wires and ideal clocks. The
stream unit's worst paths start at ``rst_n``, which has 70% of the period as
input delay and fans out to every flop, and its worst register path (-67 ps)
is in the result conversion.
