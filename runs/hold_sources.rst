Stream unit area by source
==========================

The stream unit's floor plan was sized for 68% of its 14,932 um2 of free
core, about 10,150 um2 of cells. Build P11 (release 1.1) routed 10,381 um2
(69.5%). We counted where the area goes with ``make hold-sources``, which
runs ``scripts/hold_sources.tcl`` on the final database and SPEF at the
fast corner (the flow's own constraints, scan_en free, as the repair saw
them) and ``scripts/hold_table.py`` on its output. Every hold and delay
cell is classed by the worst hold path through it:

- ``axis_input`` and ``other_input``: the path starts at an input port,
  which the port's early budget asks for.
- ``scan_shift``: the path ends at a scan input.
- ``reg_to_reg``: register to register, by the pair of clock-gate branches
  that the path joins.
- ``output``: the path ends at an output port.

The full generated tables are `hold_table_p11.rst <hold_table_p11.rst>`_
(build P11) and `hold_table_r1.rst <hold_table_r1.rst>`_ (build R1).

Build P11
---------

.. list-table:: Hold and delay cells by source, build P11
   :header-rows: 1

   * - source
     - cells
     - um2
     - mean hold slack (ps)
     - what asks for them
   * - AXI4-Stream inputs
     - 2,668
     - 233.6
     - 28.9
     - the -40 ps minimum set by hand in round N (s_axis_tdata 2,390
       cells, m_axis_tready 274)
   * - other inputs
     - 1,035
     - 87.1
     - 26.4
     - res0_data to res3_data (940 cells), cfg_* (95)
   * - scan shift
     - 186
     - 11.3
     - 19.5
     - skew within a branch, 15 ps after CRPR
   * - register to register
     - 3,995
     - 254.8
     - 25.3
     - 27 ps of skew after CRPR between gated branches, of which the tree
       itself gives 5 ps
   * - outputs
     - 35
     - 2.0
     - 20.9
     - m_axis_tdata, -min 0
   * - all
     - 7,919
     - 588.8
     -
     -

Three readings decided the fixes:

- Every gate hangs off the root tree and its flops span nearly the whole
  374 um width, but each branch's flops sit within 20 ps of one another
  and the branch means only 12 ps apart (197 to 209 ps at FF). The skew
  that the hold checks see comes from the 5% derates on the long clock
  paths that two registers of different branches do not share, plus the
  8 ps of uncertainty. A gate standing far from its flops is not the
  cause.
- In 3,133 of the 3,995 register-to-register cells (195 um2) the hold
  slack exceeds the 5 ps margin by more than the cell's own delay, and
  already at the clock tree stage (1,883 of 2,918). The repair also pads
  ends that meet the margin, to keep slack in hand.
- Flat timing of P11 read 22 ps of hold to spare on the AXI4-Stream
  inputs, whose -40 ps minimum dates from before the top's port buffers,
  and 12 to 33 ps on cfg_*, res0_*, res2_* and the seq inputs.

Other area over the plan, not hold cells: the hold multiplexers of the 576
output data registers with their own logic (107 um2), the m_axis_tready
select tree (10.8 um2), the BUFx12f port buffers of the 616 cell-word
ports that cross a lower bank (161.7 um2, 107.8 um2 more than BUFx3), and
the reserved bits' registers and port buffers (41.8 um2). These close the
top's slew or follow the frozen RTL, and stay.

Build R1
--------

Build R1 (commits ``b4c769b`` to ``6a11e02``) changed three things in the
unit, each at one of the causes above (runs/closure.rst, round R):

- the input minimums from P11's flat timing by the rule of the other ports
  (s_axis_tdata -30, s_axis_tlast -28, s_axis_tvalid -23, m_axis_tready
  -27 ps, and the cfg, res0, res2 and seq inputs), in both modes;
- hold repair at the tree and the global route pads only the ends that
  miss the margin (``hold_missed_only``);
- the global route's estimate on the layer values fitted to sign-off's
  extraction (runs/clock_estimate.rst), which had read the unit's clock
  22.6 ps late.

.. list-table:: Hold and delay cells by source, before and after
   :header-rows: 1

   * - source
     - P11 cells
     - P11 um2
     - R1 cells
     - R1 um2
   * - AXI4-Stream inputs
     - 2,668
     - 233.6
     - 2,094
     - 188.4
   * - other inputs
     - 1,035
     - 87.1
     - 842
     - 71.2
   * - scan shift
     - 186
     - 11.3
     - 131
     - 8.4
   * - register to register
     - 3,995
     - 254.8
     - 1,716
     - 126.0
   * - outputs
     - 35
     - 2.0
     - 0
     - 0
   * - all
     - 7,919
     - 588.8
     - 4,783
     - 394.0

.. list-table:: Cell area by kind (um2), before and after
   :header-rows: 1

   * - kind
     - P11
     - R1
   * - flops (16,911)
     - 6,164.1
     - 6,164.1
   * - clock gates and lockup latches
     - 15.8
     - 15.8
   * - clock tree buffers
     - 266.6 (1,143)
     - 279.7 (1,199)
   * - port buffers
     - 395.4 (3,692)
     - 395.8 (3,692)
   * - rebuffer cells
     - 259.9 (3,883)
     - 198.3 (3,029)
   * - hold cells named hold<N>
     - 582.4 (7,817)
     - 389.7 (4,715)
   * - logic from synthesis
     - 2,374.3
     - 2,388.3
   * - logic from repair
     - 283.9
     - 245.5
   * - taps
     - 39.2
     - 39.2
   * - total
     - 10,381.5
     - 10,116.4
   * - utilization of 14,932 um2 (own check)
     - 69.5%
     - 67.7%

The rebuffer and repair logic fell with the estimate, which reads the
unit's wires closer to extraction and so asks for fewer slew and setup
buffers. The AXI4-Stream inputs' cells still sit on paths with 34 ps of mean hold
slack at FF in R1, against the 5 ps margin. The path from
``s_axis_tdata[116]``, through its port buffer and three hold cells (an
HB1 and two HB4), reads 29.1 ps of hold slack at FF and 96.8 ps at SS, so
neither corner needs all three. The budgets count from one reference
register, which sign-off and the flow each pick near the mean arrival
when the constraints are read; at FF it arrives 26 ps before the input
registers in R1. We did not find why the repair padded these paths so
far, and did not try to take the cells out; it is the first place to look
for more area. The table reads hold at FF only.
