Slew on the nets between partitions
===================================

Every net between the stream unit and a bank crosses a lower bank on M7.
The bank's cell-word and result pins stand on its edge that faces the band,
so a net to ``u_bank0`` runs over ``u_bank0`` itself and a net to
``u_bank2`` runs over ``u_bank0`` and the band. The whole run of round M
(``ec726a8``, the layout of ``060d390``) read 9 partition pins over the
320 ps limit at SS, in both modes, and none at TT or FF. We took the two
worst nets apart to see what sets their slew, and tried a non-default rule
on M7.

Cause
-----

The figures below come from sign-off's own extraction of that layout (one
rule set, so the SS, TT and FF files are the same) and from openroad
sessions that read the final DEF, the SS views and that SPEF with the top's
functional SDC. Those sessions read the same 346.0 and 339.6 ps as
sign-off's ``max_slew.rpt``, so their other figures are the timer's own.

.. list-table::
   :header-rows: 1

   * - 
     - ``u_bank2/cw_data[96]`` (net ``_02481_``)
     - ``u_stream/res0_data[21]`` (net ``_03576_``)
   * - route (DEF)
     - M7 192.1 um, M5 4.4 um, M6 0.1 um
     - M7 149.3 um, M2 16.6 um, M6 10.7 um, M4 5.2 um, M5 2.0 um, M3 0.9 um
   * - wire R (SPEF)
     - 2,570 ohm (12.5 ohm/um on M7)
     - 3,053 ohm
   * - wire C (SPEF)
     - 47.0 fF: 5.1 fF to ground, 41.9 fF coupling (two M7 neighbours,
       20.7 and 18.2 fF)
     - 45.2 fF: 5.8 fF to ground, 39.4 fF coupling
   * - driver behind the pin
     - ``BUFx3_ASAP7_75t_L`` (``output8213`` in the stream unit)
     - ``BUFx3_ASAP7_75t_L`` (``output6009`` in the bank)
   * - view's transition at 46.08 fF, rise
     - 193.0 ps
     - 193.0 ps
   * - timer's pi model and Ceff, rise
     - C2 2.4 fF, R 2.20 kohm, C1 45.4 fF, Ceff 13.4 fF
     - C2 4.1 fF, R 2.34 kohm, C1 42.0 fF, Ceff 15.6 fF
   * - slew at the driver pin
     - 219.9 ps
     - 213.7 ps
   * - Elmore delay to the far pin
     - 99.7 ps
     - 98.8 ps
   * - wire's own slew, ln 9 x Elmore
     - 219 ps
     - 217 ps
   * - root sum of squares with the driver pin
     - 310 ps
     - 305 ps
   * - far-end slew in sign-off
     - 346.0 ps
     - 339.6 ps

The wire's own slew is as large as the driver's, and the estimate by root
sum of squares falls 35 ps short of the timer, which shapes the driver's
waveform through the pi model. Scaling the parasitics of all 1,431 nets
that join two partition pins in a copy of that SPEF gave, for
``u_bank2/cw_data[96]`` at SS:

.. list-table::
   :header-rows: 1

   * - copy of the SPEF
     - driver pin (ps)
     - far pin (ps)
   * - as extracted
     - 219.9
     - 346.0
   * - no wire resistance (the driver into 47.6 fF)
     - 199.8
     - 199.8
   * - a third of the resistance
     - 220.7
     - 237.1
   * - half the coupling
     - 126.2
     - 190.7
   * - a third of the resistance and half the coupling
     - 125.0
     - 133.5

The driver alone leaves 120 ps in hand. The units' SDCs give these outputs
45 fF (``set_load 45``, and ``load_ff`` 45 in their sign-off files), at
which the same cell reads 188.5 ps in its view, 131 ps under the limit.
The 2.6 kohm of minimum-width M7 then adds 146 ps. A stronger driver does
not remove that part: in round L7 a ``BUFx6f`` at the driver still left
365 ps. Nine tenths of the wire's capacitance is coupling to the
neighbouring M7 wires, so spacing lowers the product as well as width.

Before the trials, 23 of the 1,364 partition input pins on such nets read
over 280 ps at SS, 88 over 240 ps and 181 over 200 ps (the rest are
buffered nets, whose loads are the top's buffers).

Trials
------

Both trials put a non-default rule on every net between partitions whose
pins span over half a bank, found by query in the top's floorplan after the
partitions are placed (1,720 nets, every net between the stream unit and a
bank), with default widths and spacings below M7. The buffers at the
drivers and far loads of those nets were left out. Only the top's stages
ran again (``make -j 2 THREADS=6 layout``: floorplan to GDS of
``tinamou_stb``, no bank or stream-unit stage).

- S1: M7 at 0.096 um, three times the width, spaced 0.072 um as the
  technology asks of a wider wire. Twice the width (0.064 um) breaks the
  deck's M7.W.3, which sign-off does not count as a stock class. The router
  kept M7 at its least width on every such net and wrote it as taper,
  because 0.096 um is not in the layer's table of widths (0.032, 0.16,
  0.288 um and up), and left 530 violations at detailed route. Global
  route read -79.5 ps, since its estimate takes the layer's unit RC and
  not the rule. The run was stopped in the ECO stage, and sign-off was not
  run on it.
- S2 (``a67849f``): minimum width with 0.096 um spacing on M7, one free
  track each side. Where the router kept the spacing the rule works:
  ``_02481_`` fell to 13.4 fF of coupling and 22.6 fF in all, its Elmore
  delay to 42.5 ps and its far-end slew to 159 ps. But the 860 nets of the
  west column meet the bank and the stream unit between x = 102 and 215 um,
  about 1,760 M7 tracks less the supply straps, and the rule asks for two
  tracks a net. The router left 63 violations (29 shorts, 20 opens, 13 V6
  cut spacing), most of them M7 shorts over ``u_bank0`` between x = 127
  and 182 um and M6 shorts into its edge, and the nets that lost their
  tracks detoured: ``u_bank2/cw_data[276]`` came out at 4.8 kohm and
  63.9 fF, 547 ps.

Sign-off (``signoff run signoff/tinamou_stb.toml --only slack,electrical
-j 6``) on S2, against the whole run of round M:

.. list-table::
   :header-rows: 1

   * - figure
     - round M (``ec726a8``)
     - S2 (``a67849f``)
   * - slew, func and shift, SS
     - 9 pins, 346.0 ps (``u_bank2/cw_data[96]``)
     - 30 pins, 547.2 ps (``u_bank2/cw_data[276]``)
   * - slew, func and shift, TT
     - none over, 310.7 ps (``partition_buffer5517/A``)
     - 8 pins, 492.2 ps
   * - slew, func and shift, FF
     - none over, 299.1 ps (``partition_buffer5517/A``)
     - 5 pins, 462.8 ps
   * - setup, func SS / TT / FF (ps)
     - +18.7 / +110.3 / +160.9
     - +30.2 / +127.3 / +170.8
   * - hold, func SS / TT / FF (ps)
     - +16.2 / +14.2 / +9.8
     - +6.1 / +5.7 / +7.2
   * - setup and hold, shift SS (ps)
     - +103.5 / +31.3
     - +114.1 / +30.7
   * - router violations (final report)
     - 4
     - 63
   * - flow's final slow setup / fast hold (ps)
     - -15.4 / +10.1
     - -10.2 / +10.0

S2 is not taken, and the flow keeps the buffers of round L8. The electrical
row of the pending list stands as it was.

Trial S3: the spaced rule on the slow nets only
-----------------------------------------------

S3 gives the rule of S2 (minimum width, 0.096 um spacing on M7, defaults
below) only to the nets between partitions that still read slow after the
global route has placed their buffers. The top has its own global route
script (``flow/tinamou_stb/global_route.tcl``), which runs the common one
and then picks every net driven by a partition output or a partition
buffer whose far pin (a partition input or a partition buffer) reads over
``partition_rule_slew`` in the global route's estimate, gives it the rule,
and routes only those nets again in an incremental session. The common
scripts are unchanged, so no bank or stream-unit stage ran again (their
stamps and files kept their contents and dates). The top's placement and
its first global route came out the same as round M's.

The estimate has no coupling, so it reads these nets far under sign-off,
and it ranks them poorly. On round M's global route the 88 pins that
sign-off read over 240 ps read 109 to 331 ps, and no bound picks them out
without picking far more. A bound of 240 ps would have taken 11 nets, 10
of them buffered halves, and none of the 8 partition pins over the limit
(those read 164 to 207 ps at global route). We took
185 ps, the lowest bound at which the global route still expected the
detailed route to close:

.. list-table::
   :header-rows: 1

   * - bound (ps)
     - nets given the rule
     - global route after the reroute
   * - 220
     - 21
     - no warning
   * - 200
     - 48
     - no warning
   * - 190
     - 172
     - 10% of the die over what detailed routing can fill, up to 160%
   * - 185
     - 232
     - 12%, up to 161% at (169.9, 45.6) um, "most such dies close"
   * - 180
     - 325
     - 13%, up to 166%, "unlikely to close"

At 185 ps the 232 nets found their tracks at global route: the overflow
stayed at 1 track on one gcell edge in the band at (220.0, 195.5) um, as
in round M, and none on M7 over the banks. The crowding sits on the south
edge of ``u_bank0`` (y = 45.6 um), where the nets from the stream unit
climb to M7. The worst far-pin estimate of the 232 nets went from 330.7
to 332.9 ps and their median to 161.5 ps. The worst after is
``u_bank3/cw_data[164]``, which the reroute sent 120 um along M5.

The router did not keep the rule on 31 nets (6,178 um written as taper,
``DRT-9949`` and ``DRT-9919``). Its restart stalled at 3,588 to 3,603
markers and ended with 149 violations, and the ECO's repair was rejected
(slow WNS -1.7 to -16.3 ps), so the final report reads 145:

.. code-block:: text

   router_violations 145
       74 Short
       28 Lef58EolKeepOut
       21 Cut Spacing
       14 Lef58SpacingEndOfLine
        8 Metal Spacing

53 of them are on M7 and 14 on V6. 68 lie in the mouth of the east gap near (283, 192) um and most
of the rest along the south edges of the lower banks. Sign-off
(``--only slack,electrical,routing``) against round M and S2:

.. list-table::
   :header-rows: 1

   * - figure
     - round M (``ec726a8``)
     - S2 (``a67849f``)
     - S3 (``aade624``), bound 185 ps
   * - slew, func and shift, SS
     - 9 pins, 346.0 ps
     - 30 pins, 547.2 ps
     - 5 pins, 335.2 ps (``u_bank3/cw_data[293]``)
   * - slew, func and shift, TT
     - none over, 310.7 ps
     - 8 pins, 492.2 ps
     - none over, 300.9 ps (``partition_buffer5431/A``)
   * - slew, func and shift, FF
     - none over, 299.1 ps
     - 5 pins, 462.8 ps
     - none over, 290.1 ps (``partition_buffer5431/A``)
   * - setup, func SS / TT / FF (ps)
     - +18.7 / +110.3 / +160.9
     - +30.2 / +127.3 / +170.8
     - +32.1 / +118.8 / +163.5
   * - hold, func SS / TT / FF (ps)
     - +16.2 / +14.2 / +9.8
     - +6.1 / +5.7 / +7.2
     - +13.3 / +11.9 / +9.8
   * - setup and hold, shift SS (ps)
     - +103.5 / +31.3
     - +114.1 / +30.7
     - +101.5 / +31.6
   * - router violations (final report)
     - 4
     - 63
     - 145
   * - flow's final slow setup / fast hold (ps)
     - -15.4 / +10.1
     - -10.2 / +10.0
     - -1.8 / +10.1

The five pins over at SS are ``u_bank3/cw_data[293]`` (335.2 ps),
``u_stream/res0_data[8]`` (326.8), ``u_bank3/cw_data[18]`` (325.2),
``u_bank2/cw_data[172]`` (324.3) and ``partition_buffer5431/A`` (321.6).
None of their nets had the rule. ``u_bank3/cw_data[293]`` read 142.5 ps in
round M, so it is a net that the spaced ones pushed aside. Sign-off's
routing item failed 24 of its 28 rules with 263 markers (157 of them M7
shorts), where round M left the 4 M5 shorts of the pending list.

S3 is not taken: it takes the worst slew from 346 to 335 ps but does not
close it, and it leaves 145 router violations against 4. The setting went
back in its own commit. The top's global route script stays, and without
``partition_rule_slew`` it runs the common script alone. The build in this
worktree still holds S3's top layout, and DRC, LVS and the rest of
sign-off were not run on it.

What is left
------------

- The rule on the slow nets alone (S3) fails because the global route's
  estimate, without coupling, cannot tell which nets sign-off reads slow.
  A choice by the coupling that the global route foresees, or by
  sign-off's own figures from a previous run, was not tried.
- Spacing every such net needs the pins spread: the bank's 430 cell-word
  and result pins take 112 um of its 282 um edge. That rebuilds both
  partitions.
- A tighter max transition on the partitions' outputs that cross a bank
  would size the driver, whose part is 200 ps of 346 ps. Round L7's strong
  driver suggests that it would not close the worst routes alone, and no
  figure for it was measured here.
- The ECO stage, final figures and sign-off of S1 were not run. DRC and
  the rest of sign-off were not run on S2 or S3.

Round O and P: the partitions' drivers of the crossing nets
-----------------------------------------------------------

The last item above was measured in round O (runs/closure.rst, round O;
sign-off ``--only slack,electrical`` of the top on each build):

- Build O1b (the round's layout) reads 7 pins over at SS: 390.1 ps at
  ``partition_buffer4814/A``, whose net from a BUFx6f next to the stream
  unit is routed on 278 um for a span of 193 um, and 321.4 to 349.3 ps at
  six pins of unbuffered nets whose drivers are the partitions' BUFx3 port
  buffers (``u_stream/res2_data[59]``, ``res0_data[107]``,
  ``res2_data[30]``, ``u_bank2/cw_data[171]``, ``cw_data[195]``,
  ``cw_data[96]``).
- P1: 120 ps of slew at the crossing ports (the stream unit's
  ``cw2_data``, ``cw3_data`` and the bank's ``res_data``) in the
  partitions' SDCs. The top's slew passes, worst 317.7 ps at
  ``u_bank2/cw_data[43]``, and its slack too (+9.9 / +9.4 ps); but the
  stream unit's route kept 12 violations after its ECO.
- P2: the same limit for the stream unit's ECO repair alone sized 119 of
  the 616 drivers.
- P3: the ECO swaps all 616 to BUFx6f, legalises and routes again (0
  violations in the unit). The top, with P1's bank, reads 2 pins over
  (332.7 ps at ``u_bank2/cw_data[224]``) and -9.9 ps of setup.

So the drivers set most of the slew, as the arithmetic above said, but a
change to either partition moves the top's route, and no build of the
round closed slew, the top's slack and the unit's route at once. Not
done: the drivers' change with a top whose route holds still, for example
with the crossing nets' wiring kept from the previous route.
