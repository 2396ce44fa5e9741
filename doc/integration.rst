Integration notes
=================

The engine is delivered as one hard block, ``tinamou_stb``, for the chip to
place sixteen times. It is a 577.530 x 385.020 um rectangle with its origin
at the south-west corner, routed on M1 to M7, with supply pins on M7 and
nothing on M8 or M9. Inside it stand four copies of the bank ``stb_bank`` and
one stream unit ``stb_stream``. The chip team takes the engine's netlist, its
merged GDS, its constraints and its parasitics, and the partitions' abstracts
and timing views where it wants to time or check below the engine's boundary.

These notes are written from the layouts of release 1.3 (build S1, made
in the working copy and again, identical, by the release run of commit
``bd8ec59``; runs/release.rst), in which the stream unit's AXI4-Stream
boundary is registered and every AXI4-Stream port has its own buffer.
Every level signed off in that run (see Sign-off state). The stream
unit's layout is the same as in release 1.2.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 577.530 x 385.020 um (3:2, 222,361 um2), origin (0, 0) at the
       south-west corner, frozen with the RTL
   * - routing layers
     - M1 to M7, with M8 and M9 left to the chip grid
   * - bank ``stb_bank``
     - 281.664 x 146.340 um, routed on M1 to M6
   * - stream unit ``stb_stream``
     - 373.680 x 39.960 um, routed on M1 to M5
   * - keep-out
     - (216.012, 196.761) to (246.012, 226.761) um

.. list-table:: Partitions in the engine
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
   * - ``u_bank0``
     - (1.008, 45.120)
     - R0
   * - ``u_bank1``
     - (294.648, 45.120)
     - MY
   * - ``u_bank2``
     - (1.008, 237.492)
     - MX
   * - ``u_bank3``
     - (294.648, 203.460)
     - R180
   * - ``u_stream``
     - (101.520, 1.080)
     - R0

The derivation of these sizes is in the floorplan note.

Pins
----

The engine has 2,229 signal pins, all on the south and west edges. The north
and east edges face other engines and carry no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
   * - south
     - ``s_axis_*`` and ``m_axis_*`` (2,054 pins)
     - M5
     - x 101.580 to 475.116
   * - west
     - ``s_axil_*``, ``clk``, ``rst_n``, ``ctl_phase``, ``test_mode``,
       ``scan_en``, ``scan_in[28:0]``, ``scan_out[28:0]`` (175 pins)
     - M4 and M6
     - y 191.436 to 237.420
   * - north, east
     - none
     - 
     - 

Each south pin stands straight under the stream unit's pin of the same name.
Its buffer stands over the pin in the two rows between the die edge and
the stream unit, so the load that a neighbour sees and the drive that it
gets are that buffer's. Repair sized them: in build S1 they are 1,933
``BUFx2``, 109 ``BUFx3``, 9 ``BUFx4`` and 3 ``BUFx6f``, and none is a
delay cell. The stream unit registers its
side of both streams (the interface note, Stream handshakes). The order
follows the data. From west to east:

- ``m_axis_tdata[576]`` to ``[799]``, bits that are always zero;
- the first cell of each beat, with input bit ``s_axis_tdata[32f + i]`` next
  to output bit ``m_axis_tdata[32f + i]`` for field f and bit i, then the
  coefficient bits ``s_axis_tdata[288]`` to ``[415]``;
- the handshakes ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``,
  ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready`` (x 270.588 to
  271.404 um);
- the second cell in the reverse order;
- the reserved input bits ``s_axis_tdata[832]`` to ``[1023]`` and the zero
  output bits ``m_axis_tdata[800]`` to ``[1023]``.

The west pins lie at the height of the band between the west banks, where
the control block and the sequencer sit. The pin placer has set their order
by the cells that they serve. The hand-off has no abstract of the whole
engine, so their positions are taken from the pin labels of the GDS. For
reference, ``clk`` is on M4 at y 202.284 um, ``rst_n`` on M6 at y 196.880 um
and ``ctl_phase`` on M6 at y 194.320 um.

Partition pins
~~~~~~~~~~~~~~

The partitions' pins matter only to a team that times or checks inside the
engine. Positions are in each partition's own frame.

.. list-table::
   :header-rows: 1

   * - partition
     - pins
     - edge and layer
     - span (um)
   * - ``stb_bank``
     - ``cw_*``, ``res_*``
     - north, M5
     - x 102.204 to 213.900, each pin straight above its stream-unit pin
   * - 
     - ``clk``
     - north, M5
     - x 143.484
   * - 
     - ``xi_data[179:120]``, ``seq_*``, ``cfg_*``, ``sts_*``, ``rst_n``,
       test pins
     - north, M5
     - x 246.0 to 280.7, the inner end next to the crossbar, every other
       track
   * - 
     - ``xo_*``, ``xi_data[119:0]``
     - east, M4
     - y 119.5 to 145.3, every third track from the north end
   * - ``stb_stream``
     - ``s_axis_*``, ``m_axis_*``
     - south, M5
     - x 0.060 to 373.596
   * - 
     - ``cw0_*`` to ``cw3_*``, ``res0_*`` to ``res3_*``
     - north, M5
     - x 1.692 to 113.484 (banks 0 and 2), 260.796 to 372.588 (banks 1
       and 3)
   * - 
     - ``clk``, ``seq_*``, ``cfg_*``, ``sts_*``, resets, test pins
     - north, M5
     - x 178.860 to 194.508, under the column channel

The banks stand where the east-edge pins land on the top's M4 tracks in
every orientation (the lower banks on a multiple of 48 nm, the flipped ones
with their north edge half a pitch off one).

Keep-out
--------

The chip team's thermal and process monitor takes the 30 x 30 um square
centred at 40% of the width and 55% of the height, (216.012, 196.761) to
(246.012, 226.761) um. The engine has a placement blockage and routing
obstructions on M1 to M7 there, the top's rows are cut round it and its M7
straps stop at its edge. The layout check of the final design found no cell
and no wire inside it. The square lies in the top-level band, so no
partition covers it, and no bank pin lies in its x range. M8 and M9 over it
are the chip's.

Power
-----

The engine has one supply, VDD and VSS, on straps of M7 that run north and
south over the whole die. They are the engine's supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres (um)
     - width
     - count
   * - VSS
     - x = 1.000 + 10.8 k, k = 0 to 53
     - 0.544 um
     - 54 positions, the three over the keep-out cut in two
   * - VDD
     - x = 1.672 + 10.8 k, k = 0 to 53
     - 0.544 um
     - 54 positions, the three over the keep-out cut in two

Below the pins, the M7 straps drop onto the banks' M6 supply straps and, by
M6 straps where no bank is, onto the stream unit's M5 straps and the top's
own M5 straps and rails. The V6 arrays onto the banks' M6 pins take a cut
pitch of 80 nm both ways (21 cuts a crossing), and an M6 pair crosses the
stream unit at half its height (VSS at y 20.580 um, VDD at y 20.964 um,
0.288 um wide, from x 101.520 to 475.200 um), where analysis draws each
block's current. The chip grid joins the engine from above: its M8
straps run east and west across the M7 straps and take V7 vias at the
crossings, and M9 feeds M8. The engine draws nothing on M8 or M9 and needs
no opening in the chip grid. A strap of M7 that the chip grid does not reach
is fed only through the engine's lower layers, which the drop figures below
do not allow for.

Static IR drop is limited to 3% of 0.63 V (18.9 mV) per rail across the
engine. Because the drops of the levels add, it is shared out:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured (release 1.3 run, build S1)
   * - each partition
     - 2.0% (12.6 mV)
     - bank 1.00% on VDD, stream unit 0.42% on VSS
   * - top
     - 1.0% (6.3 mV)
     - 0.88% on VSS, 6.13 mV at the stream unit's node
   * - chip grid above M7
     - not part of the engine's 3%
     - 

Sign-off feeds each level over every strap of its supply pins, so each
figure assumes that the level above holds all of them at the rail.

In the release 1.3 run (workload run, TT) the bank drew 150.2 mW, of which
70.7 mW in its SRAMs, the stream unit 45.3 mW, and the engine 655.1 mW
with its partitions. The SRAM figures count
4 mW per 256x64 and 6 mW per 256x128 macro at full rate, as the
specification sets for analysis, and are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``clk``
     - pin ``clk``, west edge
     - 709 ps
     - everything except the AXI4-Lite slave and the control registers
   * - ``clk_ctl``
     - ``clk`` divided by two inside the engine
     - 1,418 ps
     - AXI4-Lite slave, control and status registers

``clk`` enters at the west edge in the band, runs along the band to the
crossbar and from there to each partition's clock pin, and each partition
builds its own tree. After the clock tree of the first routed pass, the
top's registers saw the clock 607 to 620 ps after the ``clk`` pin at the
slow corner (610 ps mean) and 368 to 384 ps after it at the fast corner.

``clk_ctl`` is made inside the engine. Its divider register loads
``ctl_phase`` on every ``clk`` edge, so ``clk_ctl`` rises on the same ``clk``
edges as the chip's AXI4-Lite clock. The chip must drive ``ctl_phase`` high
in the ``clk`` cycle before each rising edge of its AXI4-Lite clock, toggling
it every cycle, in reset too. ``clk_ctl`` keeps running while ``rst_n`` is
low. In test mode a clock mux bypasses the divider and every register runs
on ``clk``. There are no asynchronous clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum length
     - release
   * - ``rst_n``
     - pin, active low, asserted asynchronously, resets both clock domains
       and both streams
     - 16 ``clk`` cycles, with ``clk`` and ``ctl_phase`` running
     - ``clk`` domain 2 ``clk`` edges after ``rst_n`` rises, ``clk_ctl``
       domain at edge 6 or 7, AXI4-Lite ready one ``clk_ctl`` edge later
   * - SOFT_RESET
     - bit of the CONTROL register, resets the ``clk`` domain except the
       stream packet state
     - timed by the engine, 16 ``clk`` cycles once the streams are quiet
     - ``STATUS.resetting`` falls

The chip resets its side of both streams with ``rst_n``, and its AXI4-Lite
side as well. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first
``clk`` edge at which ``rst_n`` is low until the logic behind them is out of
reset. The soft-reset sequence, and what the host must
do after it, is in the interface note.

Scan
----

The engine has full scan with 29 chains. Every chain inverts, because the kit's scan
flip-flops have an inverted output only. Shift runs at 100 MHz with
``test_mode`` and ``scan_en`` at 1. The SRAMs are not scanned, and
``test_mode`` holds their chip enables low.

.. list-table::
   :header-rows: 1

   * - ports
     - chains in
     - flip-flops per chain (layout check of the final design)
   * - ``scan_in[6b]`` to ``[6b + 5]``, ``scan_out`` alike
     - bank b (0 to 3)
     - 4,405 to 4,406
   * - ``scan_in[24]`` to ``[27]``, ``scan_out`` alike
     - stream unit
     - 4,224 to 4,225
   * - ``scan_in[28]``, ``scan_out[28]``
     - top
     - 1,725

A full load takes 4,406 shift cycles, 44 us at 100 MHz. Lockup latches join
flip-flops on different clock branches, and each chain ends on the flip-flop
nearest its ``scan_out`` pin.

Timing at the ports
-------------------

The engine expects its neighbours to meet the budgets below. Every input
delay and output delay counts from the mean clock arrival at the engine's
own registers, not from the ``clk`` pin, so the chip's clock must reach the
neighbour's registers in step with the engine's. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the engine, functional mode
     - shift mode
   * - ``s_axis_*``, ``m_axis_tready``
     - ``clk``
     - 320 ps input delay
     - 5,000 ps
   * - ``s_axis_tready``, ``m_axis_*``
     - ``clk``
     - 320 ps output delay
     - 5,000 ps
   * - ``s_axil_*`` inputs
     - ``clk_ctl``
     - 710 ps input delay
     - 5,000 ps on ``clk``
   * - ``s_axil_*`` outputs
     - ``clk_ctl``
     - 710 ps output delay
     - 5,000 ps on ``clk``
   * - ``ctl_phase``, ``test_mode``, ``scan_en``, ``scan_in``
     - ``clk``
     - 354.5 ps input delay (``scan_in`` hold only)
     - 5,000 ps
   * - ``scan_out``
     - ``clk``
     - hold only
     - 5,000 ps
   * - ``rst_n``
     - none
     - at most 709 ps to the reset synchronizer, no hold check
     - 709 ps

The constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF
on every output. Between the pins and the stream unit stand the port
buffers and 1.08 um of wire. The unit's own AXI4-Stream inputs are
constrained at 340 ps late and early at -30 ps (``s_axis_tdata``), -28 ps
(``s_axis_tlast``), -23 ps (``s_axis_tvalid``) and -27 ps
(``m_axis_tready``). Its outputs are constrained at 451 to 468 ps late and
0 ps early (derived from flat timing in round O).
In the functional mode ``test_mode`` and ``scan_en`` are held at 0, and the
setup paths from ``scan_in`` and to ``scan_out`` are cut, because scan data
moves only with ``scan_en`` high. The constraints give the reason next to
each exception.

Hand-off views
--------------

``make handoff`` collects the views of the last ``make layout`` and
``make flat`` into ``build/handoff`` and reads each one back in the tool
that consumes it. It builds no layout, and it stops if a view no longer
matches the inputs that made it. It ends by writing ``MANIFEST.sha256``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made by
     - read back by
   * - bank abstract
     - ``stb_bank/stb_bank.lef``
     - ``make layout``
     - the timer, with the top netlist linked
   * - bank timing views, slow and fast
     - ``stb_bank/stb_bank.slow.lib``, ``.fast.lib``
     - ``make layout``
     - the timer, linking the top netlist
   * - stream-unit abstract and timing views
     - ``stb_stream/stb_stream.lef``, ``.slow.lib``, ``.fast.lib``
     - ``make layout``
     - the timer, linking the top netlist
   * - netlist of each level
     - ``LEVEL/LEVEL.v``
     - ``make layout``
     - the timer
   * - parasitics of each level
     - ``LEVEL/LEVEL.spef``
     - ``make layout``
     - the timer, at each corner
   * - constraints of each level by mode
     - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - ``constraints/``
     - the timer, at each corner
   * - merged GDS of the engine
     - ``tinamou_stb/tinamou_stb.gds``
     - ``make layout``
     - KLayout
   * - flat timing report
     - ``flat/MODE.CORNER.rpt``, ``flat/MODE.CORNER.paths.rpt``
     - ``make flat``
     - 
   * - bank budget table
     - ``flat/budgets.rst``
     - ``make flat``
     - 

The top netlist holds the four banks and the stream unit as instances of
``stb_bank`` and ``stb_stream``. One bank abstract and one bank constraint
set serve all four copies. The functional constraints of each level are its
own functional SDC followed by the lockup-latch exception. The port delays
in every SDC are set by the sign-off command's helper ``at_mean_arrival``,
which the SDC sources, so a timer without it must set them from the mean
clock arrival as above.

The kit's extraction rules hold one RC model, so each level has one SPEF,
extracted once, which serves both corners. A SPEF for each corner is not
available. The corners differ in their cell and SRAM timing only.

The read-back runs one timer session for every level, mode and corner. Each
session reads the abstracts and Liberty views, links the netlist, reads the
SDC and the SPEF. It fails if any read fails, if a loaded net has no
parasitics, if a partition's abstract, timing view and netlist do not name
the same pins, or if a copy in the top netlist leaves an input unconnected. KLayout then opens
the GDS, which must have ``tinamou_stb`` as its only top cell, with four
placements of ``stb_bank`` and one of ``stb_stream``, each holding its own
layout. The read-back is run once more on a copy with a cut-off bank timing
view and a cut-off GDS, and must fail on both.

SRAM cells in the GDS
---------------------

The kit has no layout for the 52 SRAMs (``fakeram_256x128`` and
``fakeram_256x64``), so the GDS holds each of them as an empty cell of its
own name, placed where the DEF places it. The wires and vias that reach its
pins stand in the parent cell. Chip assembly must replace these cells with
the memories' own layout before the chip's DRC and LVS.

The block's DRC took each SRAM as a black box drawn from its LEF pins. It
checked the routed metal onto and around those pins, and nothing inside the
memory's outline, so the memory's own shapes and its supply bars against
the routed pins are not covered. LVS traced the metal and vias to every
SRAM pin and compared no device inside.

Sign-off state
--------------

The release 1.3 run (commit ``bd8ec59``, runs/release.rst), from a clean
clone:

.. list-table::
   :header-rows: 1

   * - level
     - verdict and figures
   * - ``stb_bank``
     - SIGNOFF PASS (27 passed). Setup +20.6 ps, hold +5.2 ps, static IR
       1.00%, 150.2 mW.
   * - ``stb_stream``
     - SIGNOFF PASS (26 passed). Setup +14.8 ps, hold +1.0 ps,
       static IR 0.42%, 45.3 mW.
   * - ``tinamou_stb``
     - SIGNOFF PASS (29 passed). Setup +11.2 ps, hold +6.7 ps, worst
       slew 309.3 ps, port skew 9.9 ps, static IR 0.88%, 655.1 mW with the
       partitions; routing, DRC and LVS pass.

Flat timing of the whole engine (``make check-flat`` on the same layouts)
passes in both modes at both corners: functional setup +12.4 ps at the
slow corner and hold +3.1 ps at the fast corner, and shift-mode hold
+1.3 ps at the fast corner. The AXI4-Stream ports keep +18.0 ps of setup
(``m_axis_tready``) and +11.4 ps of hold in flat timing, above the 10 ps
aimed for on those paths, so the chip's stream adapter should take no more
than the specification's 320 ps outside. These timing figures are
estimates, because the SRAMs' timing views are typical only. The stream unit stands at 67.7% utilization against the
specification's 68%.
