First routed pass
=================

Every level went from placement through the clock tree, routing, fill,
extraction and GDS with ``make layout`` at commit ``a5b0d14`` (flow) and
``9d42a57`` (RTL), with the router at four threads. The stages are described
in the floorplan note (Layout flow). Figures are from the stage reports in
``build/layout/LEVEL``: slow corner (SS) for setup, fast (FF) for hold, 5%
derates, extracted parasitics at ``final``.

.. list-table::
   :header-rows: 1

   * - 
     - stb_bank
     - stb_stream
     - tinamou_stb
   * - clock insertion, slow (min / mean / max)
     - 310 / 318 / 352 ps
     - 289 / 312 / 327 ps
     - 607 / 610 / 620 ps
   * - hold buffers after the tree
     - 3,041
     - 4,709
     - 265
   * - global-route overflow (tracks)
     - 523
     - 4,260
     - 2,284
   * - router violations
     - 0
     - 1 (a short on M2)
     - 19,072
   * - setup WNS / TNS, final
     - -39.2 / -3,010 ps
     - -10.7 / -729 ps
     - -23.4 / -6,596 ps
   * - hold WNS, final, fast
     - +2.7 ps
     - -1.3 ps
     - +1.7 ps
   * - utilization (own check)
     - 61.2% (target 62%)
     - 67.3% (target 68%)
     - 
   * - equivalence of the final netlist with the RTL
     - proved, 21 s
     - proved, 15 s
     - proved, 4 s

The top's 19,072 violations lie almost all (18,354) in the hub and the
mouth of the east gap (x 240 to 340 um, y 180 to 245 um); its setup figure
is not meaningful while those shorts stand.

Area ledger
-----------

Standard-cell area in um2 without taps, fill and SRAMs (cell count in
brackets). Synthesis counts cells only.

.. list-table::
   :header-rows: 1

   * - stage
     - stb_bank
     - stb_stream
     - tinamou_stb
   * - synthesis
     - (78,743)
     - (42,217)
     - (5,416)
   * - placement
     - 14,662 (84,717)
     - 9,175 (49,134)
     - 1,207 (8,703)
   * - clock tree and hold repair
     - 15,089 (87,431)
     - 9,885 (55,565)
     - 1,255 (9,008)
   * - global route and repair
     - 15,298 (90,660)
     - 10,010 (58,057)
     - 1,543 (12,983)
   * - final
     - 15,298 (90,660)
     - 10,010 (58,057)
     - 1,543 (12,983)

The whole engine holds 433,680 placed cells (362,605 synthesized) against
the mission's estimate of 290,000. From placement to the end the bank grew
by 4.3% and the stream unit by 9.1%, most of it hold repair.

Causes and fixes
----------------

The first trials of the clock tree and routing (runs/first_clock_tree.rst)
missed by far. Each run below changed one thing that a report had shown.

- Hold repair with buffers alone took 15,471 cells in the stream unit and
  overfilled its rows. With the kit's delay cells freed for hold repair and
  a 5 ps margin it took about 6,100.
- Setup read -230 ps after global routing in the bank, with no repair on the
  routed parasitics. Repair on the global routes with incremental routing
  brought it to -50 to -110 ps there, and extraction reads better still.
- SRAM clock pins hung on register leaves were clocked 75 ps after the
  registers that their read data feeds. Each now has its own leaf buffer.
- The stream unit at 112 rows overflowed on 23,343 tracks, almost all
  horizontal on M2 and M4; at 148 rows it overflowed on 1,351 and routed.
- The top overflowed on 63,915 to 78,938 tracks. The band left 6 um past the
  keep-out for 422 crossing nets (now 46 um); cell words jogged in the band
  and the east gap because the bank and stream pins were placed apart (now
  one formula); the top buffered partition-to-partition nets in the
  channels (now left alone, with the outputs sized for 45 fF). Overflow fell
  to 34,565, then 5,663.
- With no rows under the stream unit, its port buffers stood far off, and
  one output took 736 ps; 3.24 um of rows now take them.
- The stream unit came out at 69.0% utilization once its outputs were sized
  for 45 fF, and its area figure was refit (10,150 um2).

Tried and dropped:

- Bank configuration pins among the cell words instead of at the inner end:
  top overflow 13,217 tracks against 5,663.
- A stream-unit placement density of 0.72 against 0.75: routed clean, but
  setup fell to -46.6 ps from about -10 ps.
- A fence that put the crossbar stages of the east banks in the east gap,
  with their select logic: top overflow rose to 27,530 tracks, with
  horizontal wiring pulled over the banks.
- The stream unit's last short between two flop inputs stood through the
  router's mending, a second call with the nets first and another draw of
  the router's choices, and a trial that moved the cells and routed the
  nets again (which left opens).

Open
----

- Top routing: the hub and the 12 um mouth of the east gap carry the x-tap
  wiring of all four banks, the configuration bus of the east banks and the
  east banks' x-tap pins. The route does not close (19,072 violations). The
  next fix is to cut what crosses the mouth, for example by moving the
  east banks' sequencer, configuration and status pins off the inner end
  and splitting the crossbar by destination.
- Bank setup: the SRAM read paths to the x-tap export and the old-stress
  delay line (-39 ps); the five-cycle x-tap path leaves no spare stage.
- Stream unit: one short, and setup on the result inputs (-10.7 ps).
- Not run here: sign-off, which is recorded in runs/first_signoff.rst.
