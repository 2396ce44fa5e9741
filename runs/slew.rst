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

What is left
------------

- The rule fits only on the nets that need it. About 90 nets read over
  240 ps, and all 1,720 have the same span, so the choice has to come from
  the global route's slews (``flow/common/global_route.tcl``, where the
  partition buffers are chosen now). That script is an input of the
  partitions' global-route stages as well, so that was not tried in a run
  that rebuilds the top alone.
- Spacing every such net needs the pins spread: the bank's 430 cell-word
  and result pins take 112 um of its 282 um edge. That rebuilds both
  partitions.
- A tighter max transition on the partitions' outputs that cross a bank
  would size the driver, whose part is 200 ps of 346 ps. Round L7's strong
  driver suggests that it would not close the worst routes alone, and no
  figure for it was measured here.
- The ECO stage, final figures and sign-off of S1 were not run. DRC and
  the rest of sign-off were not run on S2.
