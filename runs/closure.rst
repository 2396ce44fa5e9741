Closure pass
============

The layout of every level was rebuilt from an empty build folder on a new
machine (15 cores, 47 GB), at commit ``232e723`` first, and then again after
each change below. Slacks are the flow's own (slow corner setup, fast
corner hold, extraction of the routed design, with 3 ps margins in the ECO
stage from round E on); router violations are the detailed
router's count after its last check. Sign-off figures are in the last
section. Trials ran from a copy of a saved stage with a changed script and
are named T1 to T9; their folders were scratch and are not kept.

Round D: the rebuild at 232e723
-------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - router violations
     - note
   * - stb_bank
     - +8.3
     - +0.8
     - 0
     - as in the previous routed pass (the flow repeats exactly)
   * - stb_stream
     - -9.7
     - -0.0
     - 1 (V3 cut spacing)
     - ECO stage skipped on the violation; the miss is ``m_axis_tdata[26]``,
       an output port buffer at 155 ps on a 170 um wire
   * - tinamou_stb
     - -45.2
     - +8.1
     - 168
     - global route -78.6 ps on the stream unit's AXI4-Stream inputs

Top clock: the crossbar's gated registers
-----------------------------------------

Report lines (global route, ``s_axis_tvalid`` to ``u_stream``)::

    636.9 clock network delay (propagated)    launch: the port reference,
                                              u_xbar.xi_data[360]/CLK, behind
                                              u_xbar.u_gate.u_cell (ICG) and
                                              three more buffers
    288.5 clock network delay (propagated)    capture: u_stream/clk
    slack -78.57

Diagnosis: the top's port budgets follow the mean arrival of its registers,
and 960 of its 1,464 registers hang below the crossbar's one clock gate,
whose subtree came 120 ps after the ungated leaves. The tree builder had
put the partitions' clock pins where their inner insertion (275 to 298 ps,
from the views' clock-tree-path tables) brings their flops in line with
the ungated leaves, so the crossbar stood 47 ps (after the tree) to 74 ps
(after global routing) after the partitions' flops.

Fix (``f6d52a7``): ``balance_gated_clocks`` moves the gate's clock pin up
the tree until its registers meet the partitions' flops, after the tree and
again on the global route. Global route of the top: -78.6 to -13.2 ps.

Stream unit outputs
-------------------

The stream unit alone missed 9.7 ps on ``m_axis_tdata[26]``, and the top
read the same output 30 ps short, since the top's port reference and the
unit's clock pin share only the first levels of the top's tree (5% derate
on 600 ps, with no reconvergence credit at a port reference). Fix
(``7d8f6aa``): the AXI4-Stream outputs take 365 ps outside the unit (was
340). The unit then routed with 0 violations, +7.9 ps and +5.5 ps.

Top route
---------

After the clock fix the top left 183 router violations: 68 M5 spacing
faults under the stream unit's south edge, 61 M7 shorts over the lower
banks, and the rest at the lower banks' north-east corners. The cut over
each lower bank holds 860 nets against 4,401 M7 tracks, and global routing
left no overflow there (M7 at 10.5% of its resource), so the shorts were
not a shortage of tracks. Trials from the routed or globally routed top:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - router violations
     - finding
   * - T1
     - detailed route without its time bound
     - 183
     - the router stops on its own: DRT-9984, "fewer wires over blocks
       (most over u_stream)"
   * - T2
     - ``-spread_off_track``
     - 183
     - no effect
   * - T4
     - global-route adjustment 0.5 on M7
     - 185
     - no effect: not a capacity fault
   * - T5
     - second call on the violating nets with another seed
     - 183
     - the router put its first wiring back
   * - T7
     - the router's own repair on the routed design (round D route)
     - 87
     - the 61 M7 shorts went; the 67 M5 faults stayed
   * - T3
     - AXI4-Stream ports without port buffers
     - 212
     - global route +11.5 ps; the M5 faults stayed: they lie between the
       top's wires and the unit's obstruction, 42 nm past its south edge
   * - T8
     - T3 with the south-edge notches
     - 136, 74 after the ECO
     - M5 faults gone; 57 M7 shorts stayed after the ECO's routes; hold
       -30.6 ps (slow) and -18.5 ps (fast) on the stream inputs, and the
       ECO's hold buffers did not fit in the strip under the unit
   * - T6
     - T8 with the stream unit 2.16 um lower (gap to the lower banks 1.92 to
       4.08 um)
     - 109, 4 after the ECO
     - the 1,720 stream-to-bank nets climb from M5 to M7 in that gap; the
       ECO was rejected on 0.4 ps of setup (handshake ports, below)
   * - T9
     - T6 with the handshake ports' buffers kept for the top's own loads
     - 4
     - 4 M5 shorts at pins inside the unit's north edge; -15.9 ps on
       ``m_axis_tready``, where repair had put a buffer between port and
       unit pin

Fixes taken into the flow: the abstract's obstruction is notched over the
pins on both the north and the south edge, also where a pin straddles the
edge (4,038 notches in the stream unit, 115 before); a port that reaches a
partition pin takes that pin on its own net, its buffer stays at the port
for the top's other loads only, and the port net is kept from repair; the
stream unit stands 2.16 um lower in the margin under it; the ECO stage uses
the router's repair on the routed design; the stream unit's AXI4-Stream
inputs keep 40 ps of hold margin inside (``-min -40``), since the top's
hold buffers do not fit under the unit.

An earlier attempt to mend the route by routing the violating nets again
(previous session) took the top from 135 to 2,030 violations and was
dropped; it is the third of the route attempts above with T5 and T7.

Round E
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - router violations
     - note
   * - stb_bank
     - +3.5
     - +7.3
     - 0
     - ECO with a 3 ps hold margin: 411 delay cells
   * - stb_stream
     - +3.7
     - +5.2
     - 0
     - ECO mended the route's one violation
   * - tinamou_stb
     - +2.1
     - +8.0
     - 4
     - global route -23.4 ps (stream inputs); the routed extraction and the
       ECO read +2.1 ps. The 4 M5 shorts are at pins that the pin placer put
       inside the stream unit's north edge (7 nm into its obstruction)

Attempt: those pins were drawn across the edge like the word pins. The
stream unit's layout then came out with 14 router violations and -27.8 ps
on ``m_axis_tready`` to the enable of the output registers' clock gate
(``u_output.u_data_gate``), whose clock arrives 254 ps before the unit's
mean (83.6 against 337.5 ps), so that an input with 340 ps outside leaves
41 ps for the logic to the gate's enable; the same path met in round E by
3.7 ps. The change was taken back. That enable path, and the like one from
``s_axis_tvalid`` to ``u_input.u_input_gate``, are the unit's narrowest.

Two more attempts at those four shorts, from the round-E route:

- T10: the top's detailed route with vias kept inside M5 pins
  (``-via_in_pin_bottom_layer M5 -via_in_pin_top_layer M5``): the same 4
  shorts.
- Round I: M6 blocked over the last 0.3 um of the unit under its control
  pins, so that they would be reached on M5 from the gap: 4 M5 and 4 M6
  shorts, and the crossbar's gate came out 55 ps late at global route
  (-67.5 ps there). Taken back.

The four shorts stay open (signoff/pending) with these three attempts.

Round H (the flow as committed, the same figures as round E)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - router violations
     - hold buffers after the tree
   * - stb_bank
     - +3.5
     - +7.3
     - 0
     - 2,783, and 411 delay cells in the ECO
   * - stb_stream
     - +3.7
     - +5.2
     - 0
     - 6,819
   * - tinamou_stb
     - +2.1
     - +8.0
     - 4 (M5 shorts, above)
     - 229

Flat timing of round H
----------------------

``make check-flat`` in the release run (below), every level's final
netlist and extracted SPEF in one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func, slow
     - -62.6 / -116.9
     - +21.3 / 0
   * - func, fast
     - +141.6 / 0
     - +5.2 / 0
   * - shift, slow
     - +99.7 / 0
     - -57.9
   * - shift, fast
     - +362.6 / 0
     - -42.7 / -6,031.2

Func, slow: the stream unit's handshake outputs ``m_axis_tvalid`` and
``s_axis_tready``, which the top's own logic reads too. Wired straight to
the port, the unit's pin now drives the port, the top's buffer for its
other loads and the wire to it, 24.7 fF, through a delay cell of the unit's
hold repair (HB2xp67, 229 ps, 450 ps of slew); the unit was built for
5 fF there. The top alone, timed on the unit's view, read +19.2 ps on them:
there the output arrives at 876.1 ps against 963.2 ps in the flat session,
so the view's arc, made at the unit's 5 fF budget, gives 87 ps less than
the delay cell takes into 24.7 fF, and the port references of the two
sessions differ by about 12 ps. One attempt (round J): a load of 30 fF on
those two outputs in the unit's constraints. The unit came out at +3.7 ps
and +4.1 ps with a clean route, and the top at +9.3 ps and +8.3 ps, but its
route left 106 violations, 62 of them M7 shorts over the lower banks again
(DRT-9984: "the count falls too little from its peak"), and the ECO stage,
with timing met, made no change that would route them again. The change
was taken back; the flat setup miss stays open. Other fixes not tried: the
top's buffer for those outputs kept at the unit's pin, which needs rows
there.

The M7 shorts over the lower banks come and go with small changes (4 in
round H, 106 in round J, with the same floorplan): where the ECO stage made
changes, its routes removed them (T6, T7), where it had none to make, they
stayed.

Shift, both corners: ``u_ctrl``'s ``clk_ctl`` registers to their ``clk``
copies (``sum_exp`` to ``cfg_sum_exp`` and the like). In test mode the clock
mux's bypass input carries ``clk_ctl``; placed after the tree on placement
estimates, it gives those registers their clock 100 ps before the ``clk``
registers once routed (265.6 against 368.2 ps at the fast corner), and the
flow times the functional mode only. The top's own shift-mode timing shows
the same -42.7 ps. Three attempts:

1. Previous pass (``805de51``): the bypass input moved up the tree on its
   own target; flat shift hold then read -70 ps the other way (``clk_ctl``
   registers late).
2. T11: divider register and bypass input placed again after global
   routing, anywhere in the tree (not only above their pins): shift hold
   -21.7 ps (fast) and -35.4 ps (slow); func setup -2.9 ps and hold -3.9 ps
   on the stream inputs.
3. T12 (on T11): the ECO stage also reads the shift mode and repairs its
   hold on the routed design: +4.2 ps (fast) and +12.1 ps (slow) with 175
   delay cells, but the stream inputs' setup in func fell to -15.7 ps (the
   routes round the new cells moved the clock wires), and the stage
   rejected its own result.

Neither change is in the flow; the shift-mode hold stays open
(signoff/pending).

After the release run
---------------------

The release run's top report (runs/release.rst) found three more faults of
the direct port wiring and the views: a net that kept a port's name
(structure, equivalence), the lockup paths in the views' minimum periods,
and the missing port buffers. The first two were fixed (``9505ee7``); flat
timing then read -5.0 ps of setup (func, slow), on ``s_axis_tvalid`` to the
stream unit's input clock gate, in place of -62.6 ps.

T13: the port buffers back (``direct_partition_ports 0``) with the stream
unit lowered: global route -69.2 ps and the routed top -64.3 ps (TNS
-25.6 ns) on every stream input, since the buffers stood beyond the unit,
and 70 router violations (24 M7 and 20 M6 shorts). Not taken; the port
buffers stay open in signoff/pending.

Round L: the top's clocks, supply grid and partition nets
----------------------------------------------------------

We read the reports of the top's whole run after ``9505ee7`` and found a
cause for each timing, clock, IR and slew item:

- Port skew: the ``clk_ctl`` divider register, which samples ``ctl_phase``,
  had been moved up the tree to take 95 ps out of the ``clk_ctl`` arrival.
  That arrival was long because the tree builder had moved the clock mux
  80 um away from the divider register and the inverter on its output,
  next to the divided tree's root: the wire put 80 ps into every ``clk_ctl``
  arrival (``clock: divided clock 325 ps after its peers``).
- Shift-mode hold: the mux's bypass input sat on ``clkbuf_7_0_0_clk``
  (315 ps at SS), 124 ps before the target, because its target had counted
  that wire and the search went only up the tree from its pin.
- Stream inputs (-18.3 ps): the input budget counts from the reference
  register's late edge (618 ps at SS), and the stream unit captures on its
  own early edge, so the 5% derates at the top's depth cost 25 ps.
- IR (2.13%): static analysis draws each bank's current at the middle of
  each of its M6 supply pins. The west banks' middle lies under an M7 pair,
  the east banks' 2.2 um from one, so their current ran through 2 um of M6
  (13.8 mV against 5.4 mV). In the hub the rails ran 8.6 um past the last M5
  strap to the east banks' edge (14.9 mV at x 294 um).
- Slew: the nets between partitions are kept from repair (see the global
  placement script) and cross a bank on M7, so the partition's output
  driver alone drives about 45 fF of wire.

Fixes, in the flow from ``69fff10`` and ``7cd0e53``: the divider register
and its inverter move next to the mux once the tree is built, and the
register moves up the tree no further than 15 ps before the clk mean; the
bypass input goes to the tree net, anywhere in the tree, that brings the
``clk_ctl`` registers to their ``u_ctrl`` peers, and is placed again after
global routing; registers on port paths over 15 ps from the mean move to
it; the stream unit's clock pin gets one clock buffer (useful skew);
shift-mode hold is repaired at the tree and global-route stages in its own
constraints and judged in the ECO stage; slew is repaired with a 30%
margin; an M7 pair stands over the east bank column's middle and M5 straps
at half pitch over the hub and column channel; partition nets whose slew at
global route is over 200 ps get a buffer at the driver and one at each load
over 170 um away.

Runs L1 to L9 (the flow's slow-corner setup and fast-corner hold on the
extracted route; sign-off figures from ``signoff run --only`` on that
layout):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ps)
     - router violations
     - sign-off
   * - L1
     - bounded divider, bypass anywhere, one lag buffer set by an offset,
       shift-mode hold repair, grid
     - -20.0 / +3.9, shift hold -55.8
     - 4
     - not run
   * - L2
     - bypass target from the mux's B2 pin
     - -53.3 at global route
     - not routed
     - ``clk_ctl`` to ``clk`` crossings -108 ps at the tree: divider 80 um
       from the mux
   * - L3
     - divider and inverter next to the mux
     - +0.8 / +10.0, shift hold +17.4
     - 4
     - not run
   * - L4, L5
     - stream flops 30 ps after the top's mean (three lag buffers); L5
       places the bypass again after global routing (no change)
     - -27.4 / +10.3 (stream outputs)
     - 4
     - inputs' setup +60 ps, their hold -29.6 ps, handshake outputs
       -9.5 ps; port skew passes; IR: VDD not in one piece (M3 pads of
       the cut straps left behind)
   * - L6
     - one lag buffer; the cut straps' M3 and M4 pads go too
     - -6.9 / +9.3 (the flow's reading of the stream outputs)
     - 4
     - slack passes (setup +36.1 ps, hold +9.7 ps, shift hold +27.9 ps
       at SS), port skew 25.5 ps, IR 0.64%, slew 7 pins, 376 ps
   * - L7
     - a buffer at the driver of 339 partition nets
     - -17.9 / +10.3
     - 4
     - slack passes (+24.5 / +8.2 ps), slew 2 pins, 365 ps
   * - L8
     - and a buffer at 165 far loads
     - -19.0 / +10.1
     - 4
     - slack passes (+28.0 / +8.5 ps), slew 4 pins, 359 ps (SS only)
   * - L9
     - buffers on every net with a far load (604 nets, 430 loads)
     - -6.2 / +9.7
     - 239 (M7 shorts over the lower banks; ECO rejected)
     - not run
   * - L10
     - L8 with a bound of 170 ps (817 nets, 356 loads)
     - as L8
     - 4
     - slew 7 pins, 347 ps, at the far-load buffers' inputs
   * - L11
     - L8 with 0.16 um wide M7 on the buffered nets
     - +11.1 / +8.9 (one session per corner)
     - 186 (M2 to M7, at pins)
     - not run

Two more runs on the supply grid, from L8, neither taken:

- L12: a second M7 pair beside the first over the east banks' middle. The
  node of ``u_bank1`` stayed at 7.65 mV (VSS), and the rebuilt layout read
  -10.4 ps in the flow.
- L13: an M6 pair across the die at the stream unit's middle height, where
  analysis draws its current. The unit's node fell from 10.7 to 5.1 mV and
  the top's worst drop to 1.09% (``u_bank1``), but the rebuilt layout read
  -78.3 ps on the stream outputs and -22.7 ps of shift-mode hold in the
  flow, and its ECO was rejected.

L8 is the flow as committed. Its nets between partitions keep up to
359 ps of slew at SS: the far end of 150 to 196 um of M7 over a bank is set
by the wire's own resistance, and neither more buffers at the ends nor a
wider wire routed (signoff/pending).

The flow read the stream unit's outputs at the top 40 to 70 ps worse than
sign-off and its inputs about 20 ps better: the port budgets take a
reference register near the mean, and the flow's session, with both
corners loaded, took another one. The top's final figures now come from
one session per corner, as sign-off's do (L8: +7.5 ps against +28.0 ps in
sign-off, where the two-corner session read -19.0 ps). The partitions keep
the two-corner session, which came within 1 ps of sign-off there (the
stream unit +3.7 against +3.3 ps), while one session per corner read
-4.8 ps. The ECO stage still judges on the two-corner figures, which is
why it rejected its repairs in L9 and T14c.

Port buffers, third attempt (T14, T14b, T14c, not taken): the port buffers
back, with rows completed under the stream unit at one row's clearance.
T14 (rows cut again by the tap placer): the legaliser put buffers up to
50 um from their ports, sign-off -27.9 ps on the inputs and -40.1 ps on the
outputs, but the port buffer check passed. T14b: buffers held at their
ports, same rows. T14c: rows added after the tap placer with their own
taps: the flow read -2.7 ps, but the route left 178 violations (106 M7
shorts over the west part of ``u_bank0``), and the ECO was rejected on the
flow's output figures.

Whole runs of round L
---------------------

At ``4a14e52`` (the L8 layout; the partitions' layouts are the release
run's):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - tinamou_stb
     - SIGNOFF FAIL, 24 passed; ir failed; routing, drc, electrical and
       levels open
     - setup +28.0 ps, hold +8.5 ps, port skew 25.5 ps, IR 1.09% (VSS,
       ``u_bank1``), slew 4 pins at 359 ps, 4 M5 shorts, DRC 1,008 M4.S.2
       and 504 M4.W.5 markers on the SRAM abstracts
   * - stb_stream
     - SIGNOFF PASS, 26 passed
     - setup +3.3 ps, hold +4.5 ps, 43.9 mW
   * - stb_bank
     - drc only: 302 M4.S.2 and 16 M4.W.5 markers, as in the release run
     - 

The top's run took the stream unit's power from Liberty alone, because the
unit's own run had not yet judged its GDS, which the flow had written
again. With that run done, ``signoff run --only ir`` on the same layout
read 1.65% (VDD) and 1.53% (VSS) at the stream unit's node.

Own checks on the same build: ``make check`` and ``make own`` pass (scan
shift through every chain, four-state reset, layout equivalence of all
three levels). ``make check-flat`` fails on one path: func slow -0.9 ps on
the output ``m_axis_tvalid`` (the stream unit's hold delay cells drive the
port and the top's loads, and its clock pin is one buffer late); the
other sessions pass (func fast +154.5 / +5.2 ps, shift slow +94.2 /
+21.3 ps, shift fast +352.3 / +5.2 ps).

After the IR row went into the pending list, the top's whole run at
``7b32af4`` (same layout) gave SIGNOFF OPEN with 24 passed: routing, ir
(1.65% VDD and 1.53% VSS at the stream unit's node, now with its own run
counted), drc, electrical and levels open, each on its pending row; levels
passes for the stream unit and stays open on the bank's DRC row.

Excerpt of that run (``signoff run signoff/tinamou_stb.toml -j 12 --record``), one line a check:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  rtl          6 of 6 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  gatesim      24 of 24 items passed, 182 s
   PASS  crossings    6 of 6 items passed, 195 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 365 s
   OPEN  electrical   10 of 13 items passed, 369 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  corners      11 of 11 items passed, 379 s
   PASS  power        3 of 3 items passed, 386 s
   PASS  grid         7 of 7 items passed, 402 s
   PASS  clocks       13 of 13 items passed, 673 s
   PASS  exceptions   3 of 3 items passed, 676 s
   PASS  constrained  19 of 19 items passed, 681 s
   PASS  sdc          20 of 20 items passed, 692 s
   PASS  macros       11 of 11 items passed, 753 s
   OPEN  ir           0 of 2 items passed, 824 s
   OPEN  routing      5 of 6 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1002 s
   PASS  lvs          7 of 7 items passed, 1072 s
   OPEN  drc          3 of 5 items passed, 1957 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.c
   SIGNOFF OPEN tinamou_stb (not signed off): 24 passed; open: routing, ir, drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Round M: the top's supply grid and the flat miss
------------------------------------------------

Two faults were left after round L besides those with three attempts: the
top's static IR (1.65% at the stream unit's node, 1.09% at ``u_bank1``)
and flat timing's -0.9 ps on ``m_axis_tvalid``. Each run below rebuilt
the layouts from the flow of its worktree; the partitions' layouts are the
release run's unless a run says otherwise.

IR, the causes read from the report of the whole run at ``7b32af4``:

- The stream unit's current is drawn at the middle of each of its 0.12 um
  M5 supply pins, half-way up the unit (y = 21.06 um). The nearest M6
  straps crossed them 1.05 um (VDD) and 1.44 um (VSS) away: 5.4 ohm of pin
  for 1.8 mA a pin, 10 to 11.5 mV.
- A bank's current is drawn at the middle of each of its 0.288 um M6 supply
  pins, under the M7 pair added in round L. The V6 array of that crossing
  had 6 cuts (cut pitch 0.34 um across the strap, 0.08 um along it): 1.4 ohm
  at 8.2 ohm a cut, 7.65 mV at 5.8 mA.

Runs (router violations after the ECO stage; the flow's setup and hold at
the slow and fast corner, one session per corner):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations
     - flow setup / hold (ps)
     - verdict
   * - M2
     - V6 arrays at 80 nm both ways everywhere (21 cuts), an M6 pair across
       the die at the unit's middle height
     - 485, 276 after the ECO (hub: the larger arrays under the top's own
       straps took the signal vias' room)
     - +2.0 / +5.8
     - not taken
   * - M2b
     - 80 nm only onto the banks' pins (the banks' macro grid)
     - 191 (95 M7 shorts over the lower banks, 67 in the hub's mouth)
     - +4.9 / +10.0
     - not taken
   * - M2c
     - the M6 pair cut back to the unit's width, with its vias
     - 8: the 4 M5 shorts of round E, and 4 supply pins that pdngen had drawn
       at the pair's ends, now bare
     - -15.4 / +10.1 (stream ports, on the views)
     - sign-off ``--only slack,ir``: slack passes (+18.7 / +9.8 ps); IR
       stops, VDD and VSS "not in one piece" (the bare pins)
   * - M2d
     - those pins dropped in the floorplan
     - 450, 166 after the ECO (the hub's mouth, 282 to 286 um, 190 to
       195 um: "more nets than tracks")
     - +11.1 / +8.8
     - not taken
   * - M2e
     - the pair's ends kept 3 um long, to the first strap of each net
     - 4
     - -40.1 / -3.9: the tree came out otherwise (stream flops 14 ps after
       the top's mean), stream outputs and hold missed
     - not taken
   * - M2f
     - M2c, and the bare supply pins dropped in the final stage
       (``drop_bare_supply_pins``), where the router's check runs again
     - 4 (the M5 shorts)
     - -15.4 / +10.1 (on the views)
     - taken (``195189b``)

The layout is deterministic: M2c built twice from the same files gave the
same route and figures. Its route is still sensitive to small changes of
the floorplan's supply shapes (M2c, M2d and M2e differ only there).

Sign-off ``--only slack,ir,grid,routing,electrical`` on M2f: slack 36 of
36 (setup +18.7 ps, hold +9.8 ps), IR 0.73% (VDD) and 0.85% (VSS), worst at
the stream unit's node (5.94 mV, was 10.7); ``u_bank1`` 4.75 mV (was
7.65), grid passes, routing the 4 M5 shorts, electrical the port buffers
and slew at 9 pins up to 346 ps (round L8: 4 pins, 359 ps). The IR row
left the pending list.

Flat timing on M2f (``make check-flat``) passes in both modes at both
corners: func slow +0.9 / +21.3 ps, func fast +152.2 / +5.2 ps, shift slow
+104.2 / +21.3 ps, shift fast +375.4 / +5.2 ps. The worst setup endpoint
is the stream unit's input clock gate's enable (+0.9 ps);
``s_axis_tready`` reads +2.9 ps and ``m_axis_tvalid`` +10.0 ps. The margin
is thin and moves with the top's tree (see the known weaknesses in the
README).

The flat miss of round L, before M2f, had three attempts that changed the
stream unit, none taken:

1. Round J: 30 fF on ``m_axis_tvalid`` and ``s_axis_tready`` in the unit's
   constraints (above).
2. M1: 15 fF on those two outputs (13.7 fF in the top's extraction: the
   port and a 40 um branch over the unit to the top's buffer for the
   control block's loads), in the unit's SDC and its sign-off port entry.
   The unit closed (+4.3 / +4.5 ps, no violation) and flat timing read
   ``m_axis_tvalid`` at +62.5 ps, but synthesis reads the constraints, and
   the unit's new netlist placed ``m_axis_tdata[29]``'s register far from
   its output buffer: -9.8 ps flat (func slow), +4.9 ps in the unit alone.
   The top's flow read -3.8 ps with 4 violations.
3. M1b: M1 with the AXI4-Stream outputs' maximum at 385 ps, 20 ps more,
   for the top's lag buffer on the unit's clock. The unit missed (-2.6 ps,
   TNS -166.7 ps, 44 router violations); the top left 140 violations and
   -43.1 ps; flat -31.8 / -13.2 ps.

The flow's own reading of the top on the partitions' views (-15.4 ps on
``s_axis_tready``) is 18 ps under flat timing's +2.9 ps and 53 ps under
sign-off's +37.7 ps for that output on the same layout. Flat timing reads
the arrival within 3 ps of the flow (895.5 against 898.7 ps) and the
required time 15 ps later, since its mean clock arrival and port reference
count the partitions' flops. Sign-off reads the arrival 18.5 ps later and
the required time about 72 ps later: its extraction (OpenROAD) gives the
top's clock tree more delay than the flow's, and the port reference lies
deeper in the tree than the unit's clock pin. So ``make check-route`` now takes a negative figure of the top that the pending list
does not name to flat timing over the hierarchy at the same corner, and
fails unless flat timing meets it there (a third bad-input run shows it
failing).

The bank's DRC item was run again with sign-off 1.6d (``--only drc``): 302
M4.S.2 and 16 M4.W.5 markers, as before.

The machine's corrected closing notes ask that a partition's timing views
be written one corner to a session, and from constraints without the clock
port's driving cell. The flow already does both: the views rule of
flow/layout.mk runs flow/common/abstract.tcl once for each corner with one
corner's libraries loaded, and that script reads the constraints with
``VIEW_SDC`` set, which leaves the clock's driving cell out.

Whole run of round M
--------------------

At ``ec726a8`` (the M2f layout, the same DEF and GDS as the build of
``0ff8280``; the partitions' layouts are the release run's),
``signoff run signoff/tinamou_stb.toml -j 12 --record``: SIGNOFF
OPEN with 25 passed. IR now passes (0.85% on VSS, 5.94 mV at the stream
unit's node); setup +18.7 ps and hold +9.8 ps in both modes at every
corner, port skew 30.2 ps (limit 35.45 ps; 25.5 ps in round L), power
653.1 mW. Open, each on its pending row: routing (the 4 M5 shorts), drc
(990 M4.S.2 and 504 M4.W.5 markers on the SRAM abstracts' shapes in the
sampled windows, ``tool:``), electrical (the port buffers, and slew at
9 pins up to 346 ps at SS) and levels (the bank's DRC row).

Own checks on the same build: ``make check`` and ``make own`` pass (scan
shift through every chain, four-state reset, layout equivalence of all
three levels; the route check reads the top's -15.4 ps on the views
against flat timing's +0.9 ps), and ``make check-flat`` passes in both
modes at both corners (figures above). The top's SLVT share is 5.9%.

Excerpt of that run, one line a check:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  rtl          6 of 6 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  crossings    6 of 6 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 205 s
   PASS  placement    4 of 4 items passed, 413 s
   PASS  parasitics   3 of 3 items passed, 414 s
   OPEN  electrical   10 of 13 items passed, 417 s
   PASS  slack        36 of 36 items passed, 421 s
   PASS  corners      11 of 11 items passed, 429 s
   PASS  power        3 of 3 items passed, 441 s
   PASS  grid         7 of 7 items passed, 454 s
   PASS  clocks       13 of 13 items passed, 815 s
   PASS  exceptions   3 of 3 items passed, 822 s
   PASS  constrained  19 of 19 items passed, 826 s
   PASS  sdc          20 of 20 items passed, 839 s
   PASS  macros       11 of 11 items passed, 842 s
   PASS  ir           2 of 2 items passed, 992 s
   OPEN  routing      5 of 6 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  lvs          7 of 7 items passed, 1276 s
   OPEN  drc          3 of 5 items passed, 2280 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tinamou_stb (not signed off): 25 passed; open: routing, drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Clean rerun of make signoff at a581b65
--------------------------------------

``make -j 2 THREADS=6 SIGNOFF_CORES=8 signoff`` ran once, start to finish,
from a fresh clone of commit ``a581b65`` with an empty build folder and an
empty HOME folder of its own, on the same 15-core machine, from 12:55 to
14:29 UTC: synthesis and layout of every level, the layout and route
checks, the project's own runs, flat timing, and the whole sign-off of each
level, one after the other (the bank's run ended at 13:23, the stream
unit's at 13:48, the top's at 14:28). The command ended with status 0: every
own check passed, and each level's verdict was PASS or OPEN.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures and open items
   * - ``stb_bank``
     - SIGNOFF OPEN: 25 passed, 1 open
     - setup +4.2 ps, hold +7.6 ps, IR 1.03%, 150.1 mW; drc: 302 M4.S.2
       and 16 M4.W.5 markers on the SRAM abstracts' shapes (``tool:``)
   * - ``stb_stream``
     - **SIGNOFF PASS**: 25 passed
     - setup +3.3 ps, hold +4.5 ps, IR 0.58%, 43.9 mW
   * - ``tinamou_stb``
     - SIGNOFF OPEN: 24 passed, 4 open
     - setup +18.7 ps, hold +9.8 ps, port skew 30.2 ps, IR 0.85%,
       653.1 mW; open: routing (4 M5 shorts), drc (990 M4.S.2 and 504
       M4.W.5 in the sampled windows, ``tool:``), electrical (port buffers,
       slew 346 ps at 9 pins), levels (the bank's run)

The clone stood in a folder of its own, where the sign-off command found no
locked limits to compare, so ``lock`` is not applicable there (it passed in
the working copy's top run above, same limits files); the stream unit's and
bank's counts are one lower than in the working copy for that reason. The
layouts' DEF files came out the same as the working copy's build, and flat
timing read the same figures (func slow +0.9 / +21.3 ps, func fast +152.2 /
+5.2 ps, shift slow +104.2 / +21.3 ps, shift fast +375.4 / +5.2 ps).

ECO judged one corner a session
-------------------------------

The ECO stage judged its repair on a session with both corners loaded,
while the top's final figures come from one session per corner, as
sign-off's do. With both corners loaded, a divided or generated clock takes
the slow latency at the fast corner too, so the two readings part. Round L
gives that as the reason why the stage rejected the repairs of L9 and
T14c.

The stage now judges on the figures that the level's final report gives.
At the top (``final_corner_sessions``) a session per corner reads the
routed design before the repair and the repaired one after it, slow and
fast each loaded alone with the SPEF of the repair's session, as the final
timing reads final.tcl's SPEF. Those four figure files decide whether a
repair is needed and whether it is taken, and the two-corner figures stay in
the report (``both_``) for comparison. The partitions keep the two-corner
figures of their final reports. The repair itself still runs with both
corners loaded.

``make -j 2 THREADS=6 layout`` on the build of ``060d390`` reran the ECO
stage of every level and nothing else. Each ``5_3_eco.odb`` came out byte
for byte as before, so no final stage ran, and every ``final.def`` keeps its
sha256. ``make check`` passes.

.. list-table::
   :header-rows: 1

   * - level
     - judged on
     - decision
     - setup / hold before and after the repair (ps)
     - final.rpt, before and after
   * - ``stb_bank``
     - both corners
     - taken, as before (479 cells)
     - +8.3 / +0.8 to +3.5 / +7.3
     - unchanged: +3.5 / +7.3, 0 violations
   * - ``stb_stream``
     - both corners
     - taken, as before (1,064 cells)
     - -2.5 / +3.3 to +3.7 / +5.2, violations 1 to 0
     - unchanged: +3.7 / +5.2, 0 violations
   * - ``tinamou_stb``
     - one corner a session
     - taken, as before (8 cells)
     - -17.0 / +10.1 to -15.4 / +10.1 (both corners: -16.9 to -14.6),
       violations 8 to 8
     - unchanged: -15.4 / +10.1, 4 violations

The top's judged figures after the repair now equal its final report
(slow TNS -24.1 ps, fast setup +149.9 ps, slow hold +14.2 ps).

A trial with one corner a session at every level, on copies of the scripts
in a folder of its own, took the bank's repair with the same database (the
bank read -1.7 ps of fast hold before the repair there, +0.8 ps with both
corners). It rejected the stream unit's: setup at the slow corner went from
-3.2 to -4.8 ps on ``s_axis_tlast`` to ``u_input.input_tlast``, while the two
corners together read +3.7 ps and sign-off +3.3 ps on that layout. The
stream unit would have gone back to its unrepaired route with one M4
spacing violation, so the partitions keep the figures that their final
reports give. Sign-off and flat timing were not run again, since no layout
changed.

Round N: SRAMs in the GDS, the registered stream boundary and port buffers
--------------------------------------------------------------------------

**SRAMs in the GDS.** The GDS merge wrote each SRAM with its LEF geometry,
so the deck checked the abstract's own 24 nm pins against its own supply
bars. The SRAM masters are now streamed as empty cells at every level, with
the routed wires onto their pins kept in the parent cells, and sign-off
takes them as black boxes drawn from their LEF pins. On the unchanged
layouts (``signoff run ... --only drc,lvs``):

.. list-table::
   :header-rows: 1

   * - level
     - drc before
     - drc after
     - lvs after
   * - ``stb_bank``
     - 302 M4.S.2, 16 M4.W.5
     - 3 of 3 passed (753 s)
     - 7 of 7 passed
   * - ``tinamou_stb`` (round M layout)
     - 990 M4.S.2, 504 M4.W.5
     - 3 of 3 passed (2,680 s; 185,371 markers in stock-block rules not judged)
     - 7 of 7 passed

Both ``drc`` rows left the pending list.

**The stream unit's boundary.** The AXI4-Stream inputs now land in
registers (the input register captures whenever the registered
``s_axis_tready`` is high), every AXI4-Stream output leaves a register, and
``m_axis_tready`` picks between two next states precomputed from registers
(doc/stream_unit.rst, Stream boundary). A review of the change worked the
boundary through its cases (doc/design_review.rst, B1 to B3): B1, an unknown
``m_axis_tready`` through a hard reset left ``m_axis_tvalid`` unknown in a
four-state simulation, was fixed in the RTL; B2 and B3 below. The bench
(12 runs), the directed runs (6) and the unit bench pass in both
simulators, and the workload still measures 2.000 cell-updates per cycle.

**The stream unit's north pins.** The control pins on the unit's north edge
are drawn 0.192 um long, so that the top's V5 via and its 27 nm M5
enclosure lie on the pin at one M6 track at least. A cut of the abstract's
obstruction round each pin to 0.246 um, with M5 blockages in the unit round
the cut, broke the unit's own M5 rules at its pins (829 router violations:
the router takes a blockage as a wide shape, 0.072 um spacing, and the
end-of-line keep-out at the pin's end) and was taken back. With the long
pins alone, no top layout of this round shows the 4 M5 shorts.

Layouts of the stream unit (router violations, utilization, the flow's final
setup and hold):

.. list-table::
   :header-rows: 1

   * - build
     - change
     - violations
     - utilization
     - setup / hold (ps)
   * - N1
     - registered boundary, north pins cut into the obstruction
     - 829
     - 
     - -5.0 / +4.6
   * - N2
     - cut taken back, long pins only
     - 0
     - 68.3%
     - 
   * - N3
     - B1 fix, inputs' minimum -20 ps, outputs' maximum 340 ps
     - 0
     - 68.3%
     - 
   * - N4
     - minimums -5 (inputs) and -15 ps (outputs)
     - 38 (M4 at the strap stacks, x 100 to 160 um)
     - 67.7%
     - +5.1 / +4.2
   * - N5
     - placement density 0.70 (the congestion map had 2,000 of 3,900
       congested edges in x 100 to 160 um)
     - 0
     - 66.8%
     - +4.9 / +3.8
   * - N6
     - hand-set budgets back (-40, -30, 365 ps)
     - 0
     - 68.0%
     - -10.8 (``m_axis_tready`` to the data register's clock-gate enable)
       / +5.0
   * - N7
     - a clock gate for each 64 data bits
     - 1
     - 
     - -38.9 at the gates' enables / +4.6
   * - N8
     - no clock gate on the data register (hold multiplexers)
     - 0
     - 68.2%
     - +3.6 / +3.1 (sign-off -2.8 ps on the ``m_axis_tready`` select tree)
   * - N9
     - the ECO repairs setup to 10 ps in the unit
     - 0
     - 
     - +3.7 / +3.1
   * - N10
     - a reserved-bit register for each 32 bits, outputs' maximum 395 ps
     - 0
     - 
     - -19.1 (``s_axis_tdata``) and -16.8 (``m_axis_tdata``) / +3.5
   * - N11
     - the reserved-bit registers, outputs' maximum back at 365 ps
     - 0
     - 69.0%
     - +11.8 / +5.6
   * - N12
     - N11 with the ECO's hold margin at 10 ps (not taken)
     - 0
     - 
     - +11.7 / +9.9

N5's budgets were taken back because flat timing of its top missed hold by
43.6 ps (slow) and 33.7 ps (fast) on ``s_axis_tdata`` into the input
register, where the port buffer adds only 10 ps at the fast corner, and
setup by 30.7 ps on ``m_axis_tdata``, whose 365 ps budget covers the top's
clock tree and not the output store's logic. The gate's enable (B2) is
timed at the gate's own clock pin, which the tree put 240 to 285 ps ahead
of the unit's mean, so it could not meet the 340 ps input budget; the data
register has no gate since N8. N11 is the unit of this round: 0
violations, but 69.0% utilization against 68% (pending, with its attempts).
With the outputs' maximum at 395 ps (N10) the unit missed both its outputs
and its inputs inside, so the budget went back to 365 ps. Sign-off of N11's unit
reads -0.3 ps of hold at the fast corner on ``res0_data[0]`` (the flow
+5.6 ps); N12 repaired it in the unit's ECO, but its changed views took the
top from 0 to 121 router violations and from -47.2 to -84.5 ps of flat
setup, so N11 stays the layout of this round and the hold miss stays open.

**Port buffers and the top's route.** Every AXI4-Stream port has its buffer
again, held over its port in two rows that the floorplan draws under the
stream unit after the tap placer (2,054 buffers, at most 0.47 um from their
ports). The top's router count followed the stream unit's views rather
than the buffers:

.. list-table::
   :header-rows: 1

   * - top layout
     - stream unit
     - ports
     - router violations
     - setup / hold on the views (ps)
   * - rows only
     - N2
     - straight to the unit, rows drawn
     - 0
     - +0.3 / 
   * - N2
     - N2
     - buffers held in the rows
     - 141 (74 M7 shorts over the lower banks)
     - -14.8 / +8.3
   * - late
     - N2
     - buffers placed after the clock tree
     - 114 (77 M7 shorts)
     - 
   * - N3, N4, N5
     - N3, N4, N5
     - buffers held in the rows
     - 0, 0, 0
     - -7.6, +1.8, -11.8 / -22.7 (N5)
   * - N7
     - N7
     - buffers held in the rows
     - 101
     - 
   * - N8
     - N8
     - buffers held in the rows
     - 118 (83 M7 shorts, 14 V6, 9 M6)
     - -39.9 / +8.9
   * - N8, direct
     - N8
     - straight to the unit, with and without the rows
     - 104, 116
     - -34.9, -19.1
   * - N9, N10
     - N9, N10
     - buffers held in the rows
     - 1, 221
     - -88.4 / -8.9 (N9), -34.8 / +1.9 (N10)
   * - N11
     - N11
     - buffers held in the rows
     - 0
     - -66.1 / -4.8
   * - N12
     - N12
     - buffers held in the rows
     - 121
     - -108.2 / +9.6 (flat -84.5 on ``m_axis_tvalid``)

The M7 shorts are two nets on one M7 track over a lower bank's full height.
Where the top reads the unit's outputs 35 to 40 ps short on its views, its
repair adds hold and timing buffers in the band and the gap (1,347 hold
cells against 906 in the rows-only layout), and the nets that climb to M7
there lose their tracks. With the ports straight to the unit and N8, the
count stays over 100, so the buffers are not its cause.

**Flat timing of N11** (``make check-flat``, the layout of this round):
func slow setup -47.2 ps (``m_axis_tvalid``; ``m_axis_tdata`` -32.8,
``s_axis_tready`` -12.5, the reserved bits -7.5 ps), hold +13.8; func fast
+94.1 / +5.6; shift slow +58.5 / +13.3; shift fast +362.5 / +5.6. The
AXI4-Stream inputs keep 23.0 ps or more of setup (``m_axis_tready``), and
their hold passes.

**Flat timing of N8**: func slow setup -50.1 ps
(``u_output.reserved`` through its 447-port buffer tree to
``m_axis_tdata[804]``), hold +14.0; func fast +95.6 / +3.1; shift slow
+135.6 / +15.0; shift fast +371.6 / +3.1. Flat timing derives AXI4-Stream
budgets again (runs/rebudget_round_n.rst): inputs 370 to 378 ps late and
-48 to -52 ps early, outputs 449 to 531 ps late and +16 to +54 ps early,
against the unit's 340/-40 and 365/-30 ps. The unit was not rebuilt to them
in this round.

**Route margin after** (``make cut-table`` on N8's global route): the
strip under the stream unit went from 4% to 70% of its usable tracks (M4
68%, peak 75%) with the port buffers; the other cross-sections stay within
a few points of the before table (runs/top_route.rst), the fullest GCells
of the band, hub, mouth and column channel south again at 87 to 89%.

**One small change** (section of the route margin): on the N8 partitions,
the M6 pair across the stream unit moved down by one M6 track (64 nm), and
nothing else. The top's route went from 118 to 45 violations, so the count
does not hold under a change of one track; the layout stays deterministic
(the same inputs give the same DEF).

Whole runs of round N
---------------------

Stream unit, build N11 (``signoff run signoff/stb_stream.toml -j 10
--record`` at commit ``e4a900d``, 27 minutes): SIGNOFF OPEN with 25 passed.
Setup +16.6 ps, hold -0.3 ps (fast corner, ``res0_data[0]`` into
``u_results.result[0]``, pending), 45.2 mW. The mutants item passed and
named two survivors (runs/mutants.rst). One line a check::

    N/A rebuilt no [[rebuilt]] view is listed
    PASS lock 2 of 2 items passed, 0 s
    N/A frozen the configuration freezes nothing
    N/A macros the layout holds no macro
    N/A antenna the kit has no antenna rules
    PASS placement 4 of 4 items passed, 25 s
    PASS size 2 of 2 items passed, 28 s
    PASS structure 7 of 7 items passed, 40 s
    PASS design 14 of 14 items passed, 42 s
    PASS grid 7 of 7 items passed, 98 s
    PASS crossings 2 of 2 items passed, 108 s
    PASS lvs 7 of 7 items passed, 228 s
    PASS parasitics 3 of 3 items passed, 288 s
    PASS electrical 13 of 13 items passed, 288 s
    PASS corners 11 of 11 items passed, 289 s
    OPEN slack 28 of 30 items passed, 289 s
    PASS equiv 5 of 5 items passed, 295 s
    PASS coverage 3 of 3 items passed, 499 s
    PASS rtl 5 of 5 items passed, 554 s
    PASS bench 15 of 15 items passed, 606 s
    PASS power 3 of 3 items passed, 672 s
    PASS drc 3 of 3 items passed, 696 s
    PASS gatesim 24 of 24 items passed, 712 s
    PASS routing 6 of 6 items passed, 735 s
    PASS ir 2 of 2 items passed, 761 s
    PASS mutants 2 of 2 items passed, 786 s
    PASS exceptions 3 of 3 items passed, 1628 s
    PASS constrained 19 of 19 items passed, 1628 s
    PASS clocks 10 of 10 items passed, 1628 s
    PASS sdc 20 of 20 items passed, 1633 s
    N/A levels no macro is a hardened block with a gds and no netlist
    N/A goals no [[goal]] has a bound
    N/A faults no [[fault]] is listed for this run
    N/A record 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stb_stream (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

