Specification
=============

``tinamou_stb`` advances one 32 x 32-column tile of a 3D elastic wavefield by
one leapfrog time step, streaming through depth. Three velocity and six stress
components sit on staggered grids and are differentiated with fourth-order
differences. The engine takes one input beat and gives one output beat in
every cycle of the 709 ps core clock, which is two cell-updates per cycle
(2.82 G cell-updates per second) with the planned nine derivative operators
per bank.

The engine is built in ASAP7 as one top level over four copies of a hardened
bank and one hardened stream unit. What is seen at the ports and registers is
in the interface note, and every result is defined bit by bit in the
arithmetic note. This note gives the structure, the settled rules that the
two notes rest on, the floorplan, the clocking and the timing budgets. Numbers
marked *(refit)* are first estimates that we refit from the first synthesis
and freeze with the outline at RTL freeze.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
     - routing layers
   * - top
     - ``tinamou_stb``
     - 1
     - 16,000
     - 0
     - M1-M7
   * - bank partition
     - ``stb_bank``
     - ``u_bank0`` .. ``u_bank3``
     - 59,000
     - 13
     - M1-M6
   * - stream-unit partition
     - ``stb_stream``
     - ``u_stream``
     - 38,000
     - 0
     - M1-M5

The top holds the crossbar ``stb_xbar``, the tile sequencer ``stb_seq``, the
AXI4-Lite slave and registers ``stb_ctrl``, the clock divider
``stb_clock_div`` and the reset synchronizers. SRAMs, clock gates and
synchronizers sit behind wrappers: ``stb_sram_256x64``,
``stb_sram_256x128``, ``stb_clock_gate`` and ``stb_sync``. M8 and M9 belong
to the chip grid.

The locked cell figure of each level is twice its estimate. It is a ceiling,
because synthesis settings alone move the count by half. The working bar is
the estimate, and no level may pass about 110,000 synthesized cells, which is
what sign-off fits in one level on our machine. If a level passes that, we
lower ``DERIV_OPS``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``clk``
     - port ``clk``
     - 709 ps
     - everything except the AXI4-Lite slave and the control registers
   * - ``clk_ctl``
     - ``clk`` divided by two in ``stb_clock_div``
     - 1,418 ps
     - AXI4-Lite slave, configuration and status registers, counters

The divider register loads ``ctl_phase`` on every ``clk`` edge. ``clk_ctl``
therefore rises on the same ``clk`` edges as the chip's AXI4-Lite clock, so
the AXI4-Lite ports see their own clock's phase at the boundary, and
``clk_ctl`` keeps running while ``rst_n`` is low. Partitions see ``clk``
only.

There are two modes. In ``func`` both clocks run as above. In ``shift``,
``test_mode`` and ``scan_en`` are 1, ``clk`` runs at 10 ns (100 MHz) and a
test-mode clock mux bypasses the divider, so every register, those on
``clk_ctl`` included, shifts on ``clk``. There are no asynchronous clocks.

Data flow
---------

Slots and phases
~~~~~~~~~~~~~~~~

Bank ``b`` owns the columns ``x`` with ``x mod 4 = b``, which is eight
columns by 32 rows, or 256 cells of each plane. A slot is two cycles, a
velocity cycle (V) followed by a stress cycle (S). In every slot each bank
updates the velocity of one cell on plane ``p`` and the stress of one cell on
plane ``p - 2``. Four banks therefore give four cells per slot, which is two
cell-updates per cycle. All banks work on the same row and column group in
lockstep, and a sweep over one plane takes 256 slots (512 cycles).

The stream unit converts each input beat (two cells of nine FP32 fields and
eight 16-bit coefficients) into bank format and sends each bank one 308-bit
cell word per slot. Each bank returns 120 bits per cycle: the three new
velocity samples in one cycle and the six new stress samples in the next. The
stream unit converts them back to FP32 and packs two cells per output beat.

Sweeps, planes and tiles
~~~~~~~~~~~~~~~~~~~~~~~~

A run of ``T`` tiles of ``D`` planes processes ``N = T * D`` planes, numbered
globally. The stream carries the skew between the two phases, so the engine
holds no plane-sized buffer. Input sweep ``s`` carries the stress of plane
``s + 2`` and the velocity and coefficients of plane ``s``. Output sweep
``s`` carries the new velocity of plane ``s`` and the new stress of plane
``s - 2``. The exact numbering and the ignored and zero fields are in the
interface note.

The sequencer issues ``N + 4`` sweeps per run, numbered -2 to ``N + 1``. In
sweep ``s`` the banks update the velocity of plane ``s`` and the stress of
plane ``s - 2``:

- sweeps -2 and -1 load the stress of planes 0 and 1 and give no output;
- sweeps 0 to ``N - 1`` take input and give output;
- sweeps ``N`` and ``N + 1`` take no input and finish the stress of the
  last two planes.

Tiles of one run follow each other with no gap. The next tile's two
stress-only sweeps ride in the current tile's last two velocity sweeps, which
is what the global plane numbering gives. A tile boundary costs nothing, and
``D`` can be as small as 4. Taps that fall in another tile read as zero, so
each tile is computed as if alone. The host overlaps tiles in space to form
halos.

The last two sweeps of a run have no input. The sequencer issues them without
waiting for input beats (``seq_slots_ready`` is not needed for slots whose
``cw_valid`` is 0), so a run that no other run follows drains completely and
its last output beat is sent. A new run starts with its own sweeps -2 and -1
after the previous run's last sweep.

The run's issue time follows from this, in ``clk`` cycles and not counting
the pipeline's fill latency:

.. math::

   C = 2 \left( 9 \left\lfloor \frac{256 (N + 4)}{n} \right\rfloor
       + \left( 256 (N + 4) \bmod n \right) \right)

where ``n`` is ``DERIV_OPS``. For ``n = 9`` this is ``512 (N + 4)``, so a
run of two tiles of depth 4 takes 6,144 issue cycles. Across a tile boundary,
whole planes take exactly ``9 * 512 / n`` cycles each.

Plane rings
~~~~~~~~~~~

Each bank holds 13 single-port macros. The depth of each ring follows from
the five-plane stencil and the two-plane lag of the stress phase:

.. list-table::
   :header-rows: 1

   * - ring
     - macros
     - word
     - planes held in sweep ``p``
     - read in
     - written in
   * - velocity
     - V0-V4, ``fakeram_256x64``
     - 60 of 64 bits (vx, vy, vz)
     - ``p - 4`` .. ``p``
     - S
     - V
   * - stress
     - S0-S4, ``fakeram_256x128``
     - 120 of 128 bits (six components)
     - ``p - 2`` .. ``p + 2``
     - V
     - S

The coefficient ring C0-C2 (``fakeram_256x128``, eight 16-bit coefficients)
holds planes ``p - 2`` to ``p``. The stress update of plane ``p - 2`` needs
the coefficients that arrived two sweeps earlier, which sets three planes. It
is written with plane ``p`` and read for plane ``p - 2``, which are always
different macros. Plane roles rotate through each ring by pointer at the end
of every sweep. Every macro does at most
one access per cycle. A value that an update needs later than the read that
fetched it (old stress, old velocity, buoyancy) travels in a flip-flop delay
line, because no macro has a spare port for a second read. The cycle-by-cycle
access table and the lag of the stress pointer behind the velocity pointer are
in the plane-store note, and an RTL assertion in the SRAM wrapper checks one
access per macro per cycle.

Taps and the leading row
~~~~~~~~~~~~~~~~~~~~~~~~

A derivative takes four taps along its axis, forward (offsets -1 to +2) or
backward (-2 to +1). Along x and y the stagger is set per field and axis by
``STAGGER``. Along depth it is fixed by where each differentiated field sits
on the grid:

.. list-table::
   :header-rows: 1

   * - differentiated field
     - grid position in depth
     - depth stagger
   * - szz, vx, vy
     - ``k``
     - forward
   * - sxz, syz, vz
     - ``k + 1/2``
     - backward

Note that this rule is per differentiated field, not per phase. The shear
stresses sxz and syz sit on the half planes, as vz does, so their depth
derivatives are backward while szz, in the same phase, is forward.

The update row is the row whose cells are updated in a slot. The leading row
lies two rows ahead, and is the row that completes the y window. In the
leading row the velocity update reads stress planes ``p`` and ``p + 1`` from
the ring and takes plane ``p + 2`` from the cell word. The stress update,
whose centre is plane ``p - 2``, reads velocity planes ``p - 2`` and
``p - 1`` in the same way and takes plane ``p`` from the velocity results of
the sweep. The two planes behind each centre are read at the update row. The
leading-row values travel two rows in delay lines to meet the update. The
plane-store note gives the row lags between the two phases.

The centre-plane read feeds the row window (four rows of flip-flops for every
component with a y difference, including the centre z tap of the stress
update) and the x export. Reading ``p + 1`` at the leading row rather than at
the update row matters at the plane change. In the first two rows of a sweep
the leading row reads the new centre plane, which is the old ``p + 1``, while
the update rows still belong to the old plane. Had ``p + 1`` been read at the
update row, that macro would be read twice in one cycle.

The x taps cross banks through the crossbar in exactly five cycles, E0 to E5
(see the interface note). The receiving bank keeps a window of three column
groups so that the taps at offsets -2 to +2 line up, and holds its x
derivatives in short delay lines until their cell's update.

Derivative operators and DERIV_OPS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each operator computes ``73728 (c - b) - 2731 (d - a)`` and rounds off eight
bits. 73728 is two shifted copies and 2731 is seven, so the operator is a
carry-save tree of nine rows with a parallel-prefix final adder, pipelined to
the clock. The carry-save reduction and the prefix adder follow
*Low-power modified shift-add multiplier design using a parallel prefix
adder*, section 4. The digit-serial schemes of *Low-latency online
multipliers for inner-product arrays*, section 2, need several cycles per
product and miss the rate.

Each phase needs nine derivatives and at most nine products, so nine
operators and nine 20 x 16 multipliers serve both phases. ``DERIV_OPS``
(``n``) sets the operators per bank, planned 9 and accepted 3 to 9. With
fewer than nine, the sequencer asserts ``seq_issue`` in ``n`` of every nine
slot times, and each phase's nine derivative jobs wait with their taps in a
short job queue for a free operator. Throughput is then exactly
``2 n / 9`` cell-updates per cycle. Results do not depend on ``n``.

.. list-table::
   :header-rows: 1

   * - ``DERIV_OPS``
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - cell-updates per cycle
     - 0.667
     - 0.889
     - 1.111
     - 1.333
     - 1.556
     - 1.778
     - 2.000

Hold by run
~~~~~~~~~~~

The sequencer drives one ``seq_run`` signal to every bank, the crossbar and
the stream unit through the same number of register stages, so all units see
it in the same cycle. It changes only at slot boundaries. While it is low,
every pipeline register, window, delay line and counter holds through
``stb_clock_gate``, and no SRAM is accessed. The SRAM wrappers capture read
data in the cycle after each read, so a read in flight is never lost. No
bubble ever enters the pipeline, which is why backpressure cannot change a
result.

``seq_run`` drops when the stream unit lacks the next slot's input or its
output store lacks room for what the pipeline can still deliver before the
hold reaches it. The store is sized from that loop. Because every register
of the results path holds with ``run``, only the beats that leave the
results path before the hold arrives need room, and the store holds seven
entries ahead of the output register, eight beats in all. The stream-unit
note derives that size (output store size), and the backpressure and
full-rate stall runs check it.

Arithmetic
----------

Samples are 20-bit two's complement with a host-set exponent per field,
coefficients are 16-bit with an exponent per kind, and each derivative sum
has its own exponent. Derivatives are shifted to the sum's exponent before
they are added, and every product is rescaled to the exponent of the field it
updates, with rounding and saturation. The arithmetic note gives every step,
and the numerics note gives the error that results against a double-precision
step.

Resets
------

``rst_n`` resets both clock domains and both stream interfaces. A soft reset
(``CONTROL.SOFT_RESET``) resets the ``clk`` domain except the stream packet
state and keeps the ``clk_ctl`` registers. Their visible behaviour, the soft
reset sequence and the abort beat are in the interface note. The rules below
are those that the design rests on.

- All flip-flops use synchronous reset or none, because the kit's scan
  flip-flops have no asynchronous reset.
- Every clock gate that ``seq_run`` controls is forced open while its
  partition is in reset. Otherwise a register whose clock stopped with
  ``run`` low would never see the synchronous reset.
- A soft reset first drops ``s_axis_tready`` and keeps an offered output
  beat valid until it is taken. After the release the engine sends one abort
  beat if an output sweep was open, and drops input beats up to and including
  the next ``tlast`` if an input sweep was open. The host and the engine
  therefore agree on sweep boundaries without a hard reset.

The minimum lengths follow from the stages that each reset must cross:

.. list-table::
   :header-rows: 1

   * - reset
     - stages to clear
     - minimum
   * - ``rst_n``
     - two-flop synchronizer on ``clk`` (2 cycles), the ``clk_ctl`` reset
       stage (two ``clk_ctl`` edges, 4 cycles), reset distribution registers
       to the partitions (2 cycles), with a factor of two on the sum
     - 16 ``clk`` cycles
   * - soft reset
     - reset distribution (2 cycles), the longest pipeline that must be
       emptied once the gates are open (SRAM wrapper capture stage and the
       E0 to E5 tap path, 6 cycles), with a factor of two on the sum
     - 16 ``clk`` cycles, timed by the engine once quiet

Floorplan
---------

Sizes
~~~~~

We size each partition from 0.13 um2 per synthesized cell plus 30% for scan,
SRAM hold buffers, clock tree and repair growth. Utilization is placed
standard-cell area (taps, scan, tree and repair buffers included, fill
excluded) over the core area less the macro footprints and their halos.
Local density is held at 70% or less wherever cells are placed.

.. list-table::
   :header-rows: 1

   * - item
     - bank
     - stream unit
   * - cells *(refit)*
     - 59,000
     - 38,000
   * - cell area with 30% growth
     - 9,970 um2
     - 6,420 um2
   * - row area at 62% / 68%
     - 16,080 um2
     - 9,440 um2
   * - SRAM (5 x 16.72 x 42 + 8 x 16.72 x 84 um)
     - 14,750 um2
     - 0
   * - macro halos
     - 2,300 um2
     - 0
   * - total
     - 33,130 um2
     - 9,440 um2
   * - outline *(refit)*
     - 247 x 134 um
     - 315 x 30 um

Arrangement
~~~~~~~~~~~

The keep-out (30 x 30 um, centred at 40% of the width and 55% of the height)
decides the arrangement. The banks stand in two rows of two. A 36 um
top-level band runs between the west pair and contains the keep-out, the
control block and the sequencer. The stream unit sits on the south edge,
centred. The die is then 247 + 12 + 247 = 506 um wide, rounded to 508 um, and
30 + 4 + 134 + 36 + 134 = 338 um tall, which is 3:2. The first synthesis
refitted these figures from the placed cell areas: the bank is now
271.3 x 150.1 um, the stream unit 458.8 x 30.2 um and the die
557.28 x 371.52 um (207,040 um2). The floorplan note derives them.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - pin edge
   * - ``u_stream``
     - (96.5, 0)
     - R0
     - south (streams), north (cell words, results, clock)
   * - ``u_bank0``
     - (0, 34)
     - R0
     - north, facing the band
   * - ``u_bank1``
     - (259, 34)
     - MY
     - north
   * - ``u_bank2``
     - (0, 204)
     - MX
     - south, facing the band
   * - ``u_bank3``
     - (259, 180)
     - R180
     - south

The keep-out then spans x 188.2 to 218.2 um and y 170.9 to 200.9 um, inside
the band (y 168 to 204 um). ``u_bank3`` sits 24 um lower than ``u_bank2``, so
the gap between the east pair is a 12 um channel, and the 24 um strip it
leaves lies along the north edge rather than between partitions. The channel
between the west and east columns is 12 um wide and the gap above the stream
unit is 4 um. No plain channel between partitions is wider than 12 um. The
four placements differ, so one bank budget must cover the worst of them.

The keep-out has a placement blockage and routing blockages on M1-M7. The top's
supply straps stop at its edge.

Pins
~~~~

- The stream unit carries all 2,054 stream pins on its south edge, directly
  above the die's own stream pins. At three M5 tracks (0.144 um) per pin they
  take 296 um of the 315 um edge.
- AXI4-Lite, ``clk``, ``rst_n``, ``ctl_phase`` and the test pins are on the
  west edge at the height of the band. North and east carry no pins.
- All bank pins are on the bank's band-facing edge. The tap pins sit at the
  inner end of that edge, next to the crossbar. Cell-word and result pins sit
  above the half of the stream unit that serves that bank. No bank pin lies
  in the x range of the keep-out. A bank has about 720 pins, which take about
  104 um of its 247 um edge at three M5 tracks each. The run configuration
  enters through a 36-pin write port rather than 200 parallel pins.

Inside a bank
~~~~~~~~~~~~~

The 13 macros stand as a wall along the bank's outer edge, 84 um deep, in
facing pairs whose pin edges (M4, on the long side) share a narrow channel.
They take 13 x 16.72 = 217 um of the 247 um edge, which leaves 30 um for the
channels between pairs.
The macros obstruct M1-M4 only, so the bank's own signals cross them on M5
and M6, and the channels need only pin access and the SRAM port registers.
Port registers, row windows, operators and update logic fill the rows between
the wall and the band, and the space above the shorter 256x64 macros.

Band and channels
~~~~~~~~~~~~~~~~~

The crossbar (the hub) sits just east of the keep-out at the die centre. The
control block and the sequencer sit in the band's west part, next to the
AXI4-Lite pins. Cell words and results run from the stream unit's north edge
on M7 over the lower banks, whose own routing ends at M6.

Clock, power and scan
---------------------

Clock
~~~~~

``clk`` enters on the west edge at the band. A buffered trunk runs along the
band to the hub, which drives the four bank clock pins (in the middle of each
bank's band-facing edge), a branch down the 12 um channel to the stream unit's
clock pin (middle of its north edge), and the top's own registers. Each
partition builds its own tree, SRAM clock pins included. The top tree is
balanced against each partition's insertion delay, and flat timing confirms
it. Clock gating uses ``stb_clock_gate``, with its test enable on
``scan_en``.

Power
~~~~~

Banks have M1/M2 rails and M5/M6 straps, with M5 straps over the SRAMs to
reach their M4 supply pins. Their supply pins are the M6 straps. The stream
unit ends at M5, with M4/M5 straps and M5 supply pins. The top adds M6 straps
over the stream unit, because M5 and M7 are both vertical and cannot join
directly, and M7 straps over the whole die, joined to the bank M6 and stream
M5 pins. Its supply pins are the M7 straps, which the chip grid on M8-M9
feeds.

Static IR drop is limited to 3% per rail, 18.9 mV at 0.63 V. Because the
drops of the levels add, we share it out: 2.0% (12.6 mV) inside each
partition and 1.0% (6.3 mV) in the top. The SRAMs count 4 mW per 256x64 and
6 mW per 256x128 at full rate, 68 mW per bank and 272 mW for the engine, so
the SRAMs alone draw 108 mA per bank. Sign-off adds these figures to a
macro's own Liberty power, so the power analysis reads a run-time copy of each
SRAM Liberty without its internal-power tables, made by a committed script.

Scan
~~~~

Full scan uses the kit's scan flip-flops, which have QN only, so chains
invert. Chains are stitched by location after global placement. There are
29 chains: six per bank, four in the stream unit and one in the top, each at
most 5,000 flip-flops and balanced within 10% inside a level. The plan had
three chains per partition, sixteen in all. The first synthesis gave 26,400
flip-flops per bank (delay lines, row windows and the x-tap window) and
16,900 in the stream unit, over 8,800 and 5,600 per chain, so we raised the
chain count rather than lengthen the chains. At 100 MHz a full chain
shifts in 50 us. Lockup latches go where a chain crosses clock-tree branches.
SRAMs are not scanned, and ``test_mode`` holds their chip enables low.

Timing budgets
--------------

The core period is 709 ps with 21 ps of setup uncertainty, so 688 ps is
usable in every register-to-register path. Every partition output is driven by
a flip-flop and every partition input lands on one, so each crossing is a
register-to-register path with one budget.

.. list-table:: First budgets, before the flat rebudget
   :header-rows: 1

   * - path
     - outside
     - inside
   * - bank or stream unit input
     - input delay 496 ps (70%)
     - 213 ps (30%) to the first flip-flop
   * - bank or stream unit output
     - output delay 496 ps (70%)
     - 213 ps (30%) from the last flip-flop
   * - top wire between partitions
     - 
     - 284 ps (40%)
   * - stream ports of ``u_stream``
     - 340 ps (320 ps outside the engine, 20 ps of top wire)
     - 369 ps
   * - AXI4-Lite ports
     - 710 ps of the 1,418 ps ``clk_ctl`` period
     - 708 ps

One bank SDC and one bank abstract serve all four copies. After the first
flat timing with extracted parasitics we rebudget each bank and stream-unit
port once and close again. The budget table lists each bank port with its
budget and the worst flat figure over the four placements, before and after
the rebudget.

Tap path
~~~~~~~~

The x-tap exchange runs from the SRAM read to the neighbour's tap register in
exactly five cycles. The phase alternation fixes the count, so no stage can
be added.

.. list-table::
   :header-rows: 1

   * - stage
     - path into the stage's register
     - level
     - first budget
   * - E1
     - SRAM access (218 ps, 240 ps with 10% derate), plane-select mux, short
       wire to the export register at the macro wall
     - bank
     - 688 ps, about 350 ps used *(refit)*
   * - E2
     - export register, wire across the bank to the tap pins, top wire to the
       crossbar input register at the hub
     - bank output and top
     - 213 ps in the bank, 284 ps in the top
   * - E3
     - 4:1 rotate and stagger select, plus wire, to the crossbar output
       register
     - top
     - 688 ps
   * - E4
     - top wire to the bank import register at the tap pins
     - top and bank input
     - 284 ps in the top, 213 ps in the bank
   * - E5
     - three-group window select to the tap register
     - bank
     - 688 ps

E1 is the longest fixed stage. The SRAM takes 240 ps with derate, and we
allow about 60 ps for the five-way plane select, 30 ps for the wire and 20 ps
for setup, which leaves about 340 ps of margin. Its register sits at the
macros, so the wire from the wall to the tap pins belongs to E2. The SRAM figure comes from a
typical-only model and is an estimate. E2 and E4 cross the widest distance in
``u_bank3``, whose tap pins are furthest from the hub, and flat timing over
the four placements decides their final split.

Verification
------------

The reference model (``model/``) computes the output beats and sticky status
bits of a run from its register settings and input beats, bit for bit as the
arithmetic note defines them. Its generator writes the cases in
``tests/cases``, and the self-checking top-level testbench compares every
output beat of the RTL with them. One bench run is a sustained workload over
two back-to-back tiles that measures cell-updates per cycle across the tile
boundary. The design review note lists each review finding with the test or
run that covers it.
