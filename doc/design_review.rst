Design review
=============

The plan was reviewed before design work by reviewers who worked concrete
cases through it. Each row below is one fault with its failing case. R1 to
R15 come from that review, and B1 to B3 from the review of the registered
stream boundary. S1 to S6 are faults in the plan that were found
later, while the interface and arithmetic notes were written. Fourteen R
findings and all S findings changed the design, and the specification states
the corrected rules. Bench runs are named by their ``+test`` argument. Rows
marked *planned* name a check that is not in the project yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - In sweep 6 the velocity update reads stress plane 4 for one cell while
       the stress update needs the old stress of plane 4 for another, both in
       one V cycle. Old velocity and buoyancy hit macros that are busy in both
       phases, so no access table keeps one access per macro per cycle.
     - high
     - Old stress, old velocity and buoyancy travel in flip-flop delay lines
       from the read that fetched them. The plane-store note gives the access
       table.
     - RTL assertion (SRAM wrapper), *planned*. Every bench run.
   * - R2
     - A cell's x and z taps are ready long before its y taps, which need the
       row two ahead. By the time that row is read the x window has moved on.
     - medium
     - The centre plane is read at the leading row and feeds the row window
       and the x export. Off-centre planes are read at the update row, and x
       derivatives wait in short delay lines.
     - ``+test=smoke``, ``+test=stagger``. RTL assertion (x-tap path),
       *planned*.
   * - R3
     - sxx at exponent 4 and sxy at exponent 0, both rising 16 (in sxy
       units) per cell, give raw derivatives 1 and 16. Their sum, 17, is wrong
       at either scale, where 32 is right.
     - high
     - Each derivative is shifted to the sum's exponent before the add, each
       product is rescaled to the target field's exponent with rounding and
       saturation, and coefficients carry their own exponents.
     - ``+test=exponents``
   * - R4
     - At an interface between shear moduli of 10 and 30 GPa half a cell off
       the cell centre, sxy and sxz need 15 GPa and syz needs 10. One modulus
       per cell is 33% to 50% off.
     - medium
     - The coefficient word carries eight values: b_x, b_y, b_z,
       lambda + 2 mu, lambda, mu_xy, mu_xz, mu_yz. The host forms the
       averages at the staggered points.
     - ``+test=materials``
   * - R5
     - Tiles of depth 64 run one after another take 68 sweeps for 64 planes,
       1.88 cell-updates per cycle, which a steady-state measurement hides.
     - low
     - Tiles of one run overlap, so a tile boundary costs no sweep.
     - ``+test=workload``
   * - R6
     - With slot credits, ``m_axis_tready`` low for three cycles leaves about
       50 cycles of results in flight. That needs an 18 to 29 kbit store, and a
       16-beat store limits the rate to 0.64 cell-updates per cycle.
     - high
     - One ``run`` hold reaches every unit in the same cycle. The output store
       covers only the hold latency and the conversion stages.
     - ``+test=backpressure``
   * - R7
     - A divider held in reset gives ``clk_ctl`` no edge, so the AXI4-Lite
       slave starts from its power-up state. A divider that is never reset is
       unknown in four-state simulation.
     - high
     - The divider follows ``ctl_phase`` and runs during reset. The
       ``clk_ctl`` domain has its own reset stage, released at least two
       ``clk_ctl`` edges later. The minimum ``rst_n`` length is stated.
     - ``+test=hard_reset``. Four-state reset simulation, *planned*.
   * - R8
     - The engine's ``clk_ctl`` can rise on the other ``clk`` edge from the
       host's AXI4-Lite clock. A signal launched with the budgeted 710 ps
       then arrives 709 ps late, and zero-delay simulation passes in either
       phase.
     - high
     - The west-edge input ``ctl_phase`` is loaded by the divider register,
       so ``clk_ctl`` rises on the host's edges. The constraints time the
       AXI4-Lite ports against ``clk_ctl``.
     - ``+test=registers``, with the bench's AXI4-Lite clock formed from
       ``ctl_phase``
   * - R9
     - A soft reset while ``s_axis_tready`` is 1 drops the beat taken on
       that edge. An offered output beat is withdrawn without a handshake, and
       its sweep never ends.
     - high
     - The soft reset runs as a sequence. Input ready falls first, an
       offered output beat stays until taken, and the aborted run is
       reported in ``STATUS``. ``rst_n`` follows the same rule.
     - ``+test=soft_reset``, ``+test=hard_reset``, ``+test=reset_random``
   * - R10
     - With eight operators and one slot per ``ceil(9/N)`` slot times the
       rate is 1.0 cell-updates per cycle against 1.78. Only 3 and 9 would
       reach ``2N/9``.
     - medium
     - The sequencer issues N slots in every nine slot times, and a job
       queue with held taps feeds the operators.
     - Model runs for N = 3 to 9. RTL runs at DERIV_OPS 9 and two other
       values, *planned*.
   * - R11
     - In a bank of 232 x 125 um the 84 um macro wall leaves 9,512 um2 of
       rows for 8,800 um2 of cells, 92% utilization.
     - high
     - The bank is sized from where cells can go (247 x 134 um), with narrow
       pin channels, halos excluded from utilization and local density held
       at 70%.
     - Utilization check on the final bank, 61.2%
       (runs/first_routed_pass.rst); the density map picture is not made
       yet.
   * - R12
     - Hold buffers on 1,474 SRAM inputs alone add 7%, and scan plus growth
       to routing adds 20% to 40%. A 15% allowance puts banks at 65% to 75%
       at freeze.
     - medium
     - A 30% allowance split into scan, SRAM hold, tree and growth, refitted
       from the first synthesis before the outline is frozen.
     - Area ledger at synthesis, placement, tree and route in
       runs/first_routed_pass.rst: the bank grew 29% from synthesis, inside
       the allowance, and the stream unit 36%, over it.
   * - R13
     - The 36 um band runs on between the east banks with no cells in it, a
       plain channel three times the 12 um limit.
     - high
     - ``u_bank3`` sits 24 um lower, leaving a 12 um channel. The band's
       west part holds the control block and the sequencer.
     - Channel-width check of the layout check on the final top, passes
       (the band is now 46 um, finding L1).
   * - R14
     - Sign-off adds the stated macro power to the SRAM Liberty's own clock
       energy, so each macro is analysed at 7.8 or 9.8 mW against 4 or 6 mW.
     - medium
     - The power analysis reads a run-time copy of each SRAM Liberty without
       its internal-power tables, made by a committed script.
     - Bank power in the sign-off power check (runs/first_signoff.rst):
       149.1 mW, of which the SRAMs 70.8 mW, which is 8 x 6 + 5 x 4 mW and
       their leakage.
   * - R15
     - A locked cell ceiling of 118,000 lets a 150,000-cell bank pass while it
       no longer fits sign-off on our machine.
     - medium
     - Not changed. The ceiling stays at twice the estimate because
       synthesis settings alone move the count by half. We watch the fit at
       the first synthesis and lower DERIV_OPS if a level passes about
       110,000 cells.
     - Cell counts at first synthesis in runs/, *planned*.
   * - S1
     - The plan made every velocity field forward and every stress field
       backward in depth. sxz and syz sit on half planes like vz, so the vx
       update would take Dz(sxz) half a plane off centre, and the scheme
       would lose its order.
     - high
     - Depth stagger is set per differentiated field: szz, vx, vy forward,
       sxz, syz, vz backward.
     - ``+test=smoke``, ``+test=stagger``, ``+test=materials``
   * - S2
     - At the plane change the leading row reads the new centre plane, the
       old ``p + 1``, while the last update rows of the old plane still read
       ``p + 1`` as an off-centre plane. One single-port macro is read twice
       in one V cycle.
     - high
     - The leading row reads planes ``p`` and ``p + 1`` and takes ``p + 2``
       from the cell word. Only the two planes behind the centre are read at
       the update row.
     - RTL assertion (SRAM wrapper), *planned*. ``+test=smoke``,
       ``+test=workload``.
   * - S3
     - The plan overlapped the next tile's two stress-only sweeps with the
       current tile's two stress-finishing sweeps. The stream carries the
       next tile's first stress two sweeps earlier, so that overlap still
       costs two sweeps per tile.
     - medium
     - The next tile's stress-only sweeps ride in the current tile's last two
       velocity sweeps, which the global plane numbering gives.
     - ``+test=workload``
   * - S4
     - A soft reset in the middle of an input sweep leaves the rest of that
       sweep with the host. After the release the engine would take it as
       the start of the next run, and every later sweep would be shifted.
     - high
     - After the release the engine drops input beats up to and including
       the next ``tlast``, and sends one abort beat if an output sweep was
       open.
     - ``+test=soft_reset``, ``+test=reset_random``
   * - S5
     - The last two sweeps of a run carry no input. A sequencer that waits
       for input before each slot never issues them when no run follows, so
       the stress of the last two planes never leaves and ``done`` never
       sets.
     - high
     - The sequencer issues the last two sweeps of a run without waiting
       for input.
     - ``+test=smoke``, ``+test=workload``
   * - S6
     - A reset that arrives while ``run`` is low, under output backpressure
       for example, finds every gated register without a clock edge. The
       synchronous reset never reaches them, and they keep stale state.
     - high
     - Every clock gate that ``run`` controls is forced open while its
       partition is in reset.
     - ``+test=soft_reset``, ``+test=reset_random``. Four-state reset
       simulation, *planned*.

Second review of the specification
----------------------------------

A later reading of the specification and its notes against the
requirements found these cases. Rows without a fix stay open.

.. list-table::
   :header-rows: 1

   * - finding
     - severity
     - fix or reason for none
     - test or run
   * - D1: the specification's floorplan figures are the first plan's, the floorplan note has the refit
     - medium
     - specification now names the refit sizes; full alignment open
     - planned
   * - D2: first port budgets split 709 ps, not the 688 ps left after setup uncertainty
     - medium
     - no change: each partition's own run takes the 21 ps of setup
       uncertainty inside, so 496 ps port delays leave 192 ps in each
       partition and 305 ps of top wire (192 + 305 + 192 = 688 ps); the
       stream ports' 340 ps leave 348 ps inside
     - the flat budget table times every crossing once against 688 ps and
       lists each port's budget against its flat figure (``make flat``)
   * - D3: output store of eight beats may take nine when m_axis_tready falls at full rate
     - medium
     - no change: the store and output register hold eight beats at most,
       its full capacity
     - ``+test=stall_full_rate``: 48 stalls of 1 to 16 cycles at four
       offsets with both streams at full rate, every beat against the
       model, with the store-overrun assertion; passes, and fails on a copy
       whose store latency is one cycle short
   * - D4: a soft reset while idle with a beat on offer drops the next run's first sweep
     - medium
     - a beat on offer at a soft reset opens an input sweep only while a run is open for input
     - +test=soft_reset_idle_offer, passes
   * - D5: scan paths of the mirrored banks cross the die in func mode
     - medium
     - func SDC cuts setup on scan ports, hold kept
     - placement of the top (runs/)
   * - D6: no run showed the new chain count
     - low
     - placed with 6, 4 and 1 chains
     - layout check, scan shift simulation
   * - D7: bank utilization may pass 62% after tree and hold buffers
     - low
     - no change: a 60 ps skew bound for the tree cut the hold buffers
       from 3,041 to about 2,800, and the bank ends at 61.5%
     - utilization check of the layout check on the final bank (layout at
       ``805de51``)
   * - D8: tap pins do not fit their edge range at three tracks
     - low
     - the exported taps and imported tap bits 0 to 119 take the bank's
       east edge on M4 at every third track, the rest of the inner end
       every other track (layout finding L8)
     - pin-edge check of the layout check, top global route
   * - D9: s_axis_tready falls a few edges after rst_n falls
     - low
     - no change: both handshakes are low from the second edge of the reset
     - ``+test=reset_ready``: ``rst_n`` at full rate, with a held output
       beat, during a soft reset and while an open sweep is dropped, at
       both ``clk_ctl`` phases; passes, and fails on a copy whose ready and
       valid take only the registered reset
   * - D10: one rounding corner may set the saturation flag where the model does not
     - low
     - the shifter flags underflow on the rounded value, so -2^21 - 1 with its round bit gives -2^21 unflagged
     - +test=round_corner, passes, and the tb_align_shift unit bench
   * - D11: two notes gave different latency bounds below nine operators
     - low
     - RTL uses 46 - 4N
     - own runs at DERIV_OPS 5 and 7
   * - D12: the issue-time formula undercounts below nine operators
     - low
     - no RTL change: the rate that the formula sets holds below nine
       operators
     - own runs at DERIV_OPS 5 and 7 (``make own``) measure updates per
       cycle against 2N/9 within 1% and pass, and fail on a copy that
       reports nine operators; they measure the rate, not the issue times
       themselves
   * - D13: the floorplan note put the banks' configuration pins among the
       cell-word pins, which the first routed pass had tried and dropped
     - low
     - the note gives the pins as placed, and the configuration now comes
       through a 36-pin write port at the inner end (L10)
     - pin-edge check of the layout check
   * - D14: ``make model`` only printed that nothing was set up
     - low
     - it runs the model's self-checks (conversions, packing, issue rate
       for 3 to 9 operators, every case folder) and a compare that must
       fail on a broken copy of a case
     - ``make model``, first step of CI
   * - D15: ``make signoff`` ran neither flat timing nor the project's own
       checks
     - medium
     - it runs the layout and route checks, the own runs (four-state reset,
       scan shift through every chain, layout equivalence, operator
       counts) and the flat timing check, then each level's sign-off, and
       fails at the end if any failed
     - ``make signoff``; the flat check fails on a made-up report
   * - D16: 4,709 hold buffers in the stream unit and 3,041 in the bank
     - medium
     - counted by source after the tree: input ports 1,861 and 1,046,
       scan shift 148 and 715, register to register 2,700 and 1,145 (skew
       between clock-gate branches, about 33 ps at the fast corner). The
       bank's tree bound of 30 ps was below the 46 ps that the builder
       keeps back, so the tree fell back to its own balance; 60 ps gave
       a shorter tree. Port minimum delays come from flat timing in the
       rebudget
     - hold-buffer count by source (``scripts/hold_buffer_sources.tcl``)
       at each clock-tree stage. Since then the stream unit's inputs keep
       40 ps of hold margin and its outputs 30 ps inside (L13), which the
       top could not give, and the unit ends with 6,819 after the tree;
       the bank with 2,783, and 411 delay cells from the ECO stage's 3 ps
       hold margin (runs/closure.rst, round H). ``make hold-sources``
       counts the stream unit's cells by source on the final layout: 7,919
       (589 um2) in build P11 and 4,783 (394 um2) in build R1, after the
       input minimums and the hold repair's padding were set at their
       causes (runs/hold_sources.rst)
   * - D17: CI relied on the machine's Python having NumPy
     - low
     - ``.ci/run`` checks every Python module that CI imports in the
       interpreter that uses it, installs a missing one and stops if it
       still cannot be imported
     - seen to fail on a made-up package name
   * - D18: a run with more tiles than the completed run before it, with
       no reset between, pops the empty new-velocity queue in its first
       issued slot and gives wrong results from output beat 0
     - high
     - each bank position reads as not valid while ``start`` is high, so
       the previous run's end position no longer acts before the new
       run's start reaches it at the end of that slot
     - ``+test=more_tiles`` (1 then 2 tiles of depth 4, then 6 x 1 and
       4 x 2, every beat against the model) in ``make directed`` at nine
       operators and in ``make own`` at three; failed before the fix in
       both simulators and at both counts. The bank's assertion
       ``first_slot_quiet`` (no ring, queue, set or export activity in a
       run's first issued slot) fails on the old position module in a run
       of smoke after smoke

Layout findings
---------------

The first routed runs of every level changed the floorplan. These changes
touch the plan, so they are listed here with the run that showed each.

.. list-table::
   :header-rows: 1

   * - failing case
     - severity
     - fix
     - test or run
   * - L1: the 36 um band leaves 6 um of wiring past the keep-out for 422
       nets that cross its x range; the top's global route overflowed
       there
     - high
     - band of 46 um, die 577.53 x 385.02 um
     - top global route, runs/first_routed_pass.rst
   * - L2: the 112-row stream unit has too little horizontal wiring on M2
       and M4 for its length (23,343 tracks over)
     - high
     - 148 rows, the most that keeps the band on the keep-out
     - stream unit global route, runs/first_routed_pass.rst
   * - L3: word pins placed apart on the banks and the stream unit make
       each of about 1,700 top wires jog in the band or the east gap
     - high
     - both placed from one formula, stream pin right under the bank pin
     - top global route, runs/first_routed_pass.rst
   * - L4: the top buffers partition-to-partition nets in the channels,
       the only rows near them, and pulls the wires there
     - high
     - those nets left unbuffered at the top, partition outputs sized for
       45 fF
     - top global route, runs/first_routed_pass.rst
   * - L5: with no rows under the stream unit, the top's stream-port
       buffers stood far off and one output took 736 ps
     - high
     - 3.24 um of rows under the stream unit
     - top timing after the tree, runs/first_routed_pass.rst
   * - L6: SRAM clock pins hung on register leaves are clocked 75 ps late,
       which every read path pays
     - medium
     - each SRAM clock pin gets its own leaf buffer
     - bank timing after the tree, runs/first_routed_pass.rst
   * - L7: backs of neighbouring SRAM pairs that touch break the M4
       spacing rule
     - medium
     - pairs two sites apart
     - bank detailed route
   * - L8: the mouth of the east gap carried 645 nets against 732 tracks,
       the east banks' 480 tap pins among them, and the top did not route
     - high
     - the exported taps and imported tap bits 0 to 119 on the bank's east
       edge (M4), which faces the hub or the column channel in every copy;
       banks placed so that those pins land on the top's M4 tracks
     - cut table and top route, runs/top_route.rst
   * - L9: about 280 pins on every M5 track at a bank's inner end could not
       all turn up to M6 (5,300 router violations at the pins)
     - high
     - inner end on every other track, and fewer pins there (L10)
     - top detailed route, runs/top_route.rst
   * - L10: the configuration buses (200 bits to every bank) took about
       200 of the mouth's nets and most of the inner ends' pins
     - high
     - an eight-word write port into each bank (36 pins), written after
       START before the sequencer starts (RTL change, reason this report)
     - bank and control unit benches, top bench, top route
   * - L11: the crossbar's 960 registers hang below one clock gate and
       came 47 to 74 ps after the partitions' flops; the top's port budgets
       follow their mean, and the stream unit's AXI4-Stream inputs missed
       by 78 ps at global route
     - high
     - the gate moves up the tree until its registers meet the partitions'
       flops (pin arrival plus the views' inner insertion), after the tree
       and again on the global route
     - top global route, runs/closure.rst
   * - L12: the partitions' obstruction reaches 42 nm past their south
       edge too, and past straddling pins; 68 M5 faults under the stream
       unit
     - high
     - notches over every pin on the north and south edges
     - top detailed route, runs/closure.rst
   * - L13: the 1,536 AXI4-Stream port buffers crowded the rows under the
       stream unit and cost 17 ps on each input
     - high
     - ports wired straight to the unit's pins, their buffers kept only
       for the top's own loads; the unit takes 365 ps outside on its
       outputs and keeps 40 ps of hold margin inside on its inputs
       (supersedes L5). Sign-off asks for a buffer at every port, so every
       AXI4-Stream port has its buffer again, in two rows under the stream
       unit (2,054 buffers); closed
     - top route and timing, stream unit layout, runs/closure.rst; the
       release run's electrical item
   * - L14: the 1,720 stream-to-bank nets climb from M5 to M7 in the gap
       between the stream unit and the lower banks; at 1.92 um the router
       left 57 M7 shorts over the lower banks
     - high
     - the stream unit 2.16 um lower in the margin that L13 freed (gap
       4.08 um)
     - top detailed route and ECO, runs/closure.rst
   * - L15: four stream-unit control pins that the pin placer put inside
       the north edge; the top's via into each stands 7 nm past the pin
     - medium
     - the control pins on the unit's north edge drawn 0.192 um long, so
       that the top's via and its enclosure lie on the pin; no top layout
       since shows the shorts; closed
     - top detailed route, runs/closure.rst
   * - B1: the output side picks each next state as ``x[m_axis_tready]``.
       A host may drive ``m_axis_tready`` to any value in reset, and with it
       unknown through a hard reset the four-state simulation gives an
       unknown ``m_axis_tvalid`` in the reset and ever after, because
       ``output_open`` is loaded unknown even though both choices are 0
     - medium
     - each select is written as ``m_axis_tready ? x[1] : x[0]``, the
       same multiplexer, which the simulator resolves where both choices
       agree
     - last case of the ``tb_stream`` unit bench, which failed on the
       RTL before the fix in the four-state simulator and passes after it
   * - B2: ``m_axis_tready`` reaches the 576 data flops only through the
       enable of their clock gate (an inverter and one AO221 into the
       gate's latch). The input lands in a latch timed by a clock-gating
       check at the gate's clock pin, which is earlier in the tree than
       the leaf flops, so the port's budget depends on the clock tree. The
       interface note calls it the select of a multiplexer in front of
       flip-flops
     - low
     - the data register lost its clock gate: ``m_axis_tready`` picks its
       load enable, which selects between the new and the held beat in
       front of each flop and is timed against the flops' own clock. Kept
       at first for area, the gate's enable missed setup by 10.8 ps in the
       unit's layout (the gate clocked 240 ps ahead of the unit's mean), and
       by 38.9 ps with a gate for each 64 bits
     - the unit's final timing and sign-off; netlist trace of the
       synthesized unit (17 endpoints, at most an inverter and one gate)
   * - B3: the boundary's own hazards were not reached by any bench: the
       beat after the ``tlast`` that ends a drop, the first beat of the
       next run right behind the last beat of a run, a beat withdrawn or
       changed while ``m_axis_tready`` is low, and ``s_axis_tready`` in
       the cycle after a reset
     - low
     - no RTL change: the RTL meets each of them
     - ``tb_stream`` stream rules and directed cases, each shown failing
       on a copy of the RTL broken for it
