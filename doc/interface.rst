Interface
=========

This note gives what is seen at the ports and registers of ``tinamou_stb``
and at the ports of its two hardened partitions. The arithmetic behind the
results is in the arithmetic note, and the order of work inside a bank is in
the plane-store note.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - -
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - -
     - hard reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ctl_phase``
     - in
     - 1
     - ``clk``
     - 1 in the ``clk`` cycle before each rising edge of the chip's AXI4-Lite clock, toggling every cycle, in reset too
   * - ``s_axis_tdata``
     - in
     - 1024
     - ``clk``
     - input stream data
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1 each
     - ``clk``
     - input stream handshake and end of sweep
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input stream ready
   * - ``m_axis_tdata``
     - out
     - 1024
     - ``clk``
     - output stream data
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1 each
     - ``clk``
     - output stream handshake and end of sweep
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output stream ready
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12 each
     - ``clk_ctl``
     - byte addresses
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1 each
     - ``clk_ctl``
     - AXI4-Lite handshakes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1 each
     - ``clk_ctl``
     - AXI4-Lite handshakes
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - in
     - 3 each
     - ``clk_ctl``
     - ignored
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``clk_ctl``
     - write data and byte strobes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2 each
     - ``clk_ctl``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_ctl``
     - read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - ``clk``
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 29 each
     - ``clk``
     - scan chains: bits 6b to 6b + 5 for bank b, 24 to 27 for the stream unit, 28 for the top

``clk_ctl`` is ``clk`` divided by two inside the engine. The divider register
loads ``ctl_phase`` on every ``clk`` edge, so ``clk_ctl`` rises on the same
``clk`` edges as the chip's AXI4-Lite clock, and it keeps running while
``rst_n`` is low. In test mode the divider is bypassed and every register
runs on ``clk``.

Stream format
-------------

A run processes ``TILE_COUNT`` tiles of ``TILE_DEPTH`` planes each (``D`` and
``T`` below). Planes are numbered globally: plane ``P = t * D + k`` is plane
``k`` of tile ``t``. A sweep is one pass over the 32 x 32 columns of a plane
and takes 256 slots, a slot being two ``clk`` cycles. Inside a sweep the
columns come in raster order: for row ``y`` from 0 to 31, for column group
``g`` from 0 to 7, the four columns ``x = 4g + b`` of banks ``b`` = 0 to 3.

Every sweep is one packet of 512 beats in each direction, and its last beat
carries ``tlast``. Beat ``2i`` of a sweep carries columns ``4g`` and ``4g + 1``
of slot ``i``, and beat ``2i + 1`` carries ``4g + 2`` and ``4g + 3``.

Input sweeps are numbered ``s = -2`` to ``T * D - 1``. The input cell for
column ``(x, y)`` in sweep ``s`` carries:

- stress of plane ``s + 2`` (ignored where ``s + 2 >= T * D``);
- velocity and coefficients of plane ``s`` (ignored where ``s < 0``).

Output sweeps are numbered ``s = 0`` to ``T * D + 1``. The output cell for
``(x, y)`` in sweep ``s`` carries the new velocity of plane ``s`` (zero where
``s >= T * D``) and the new stress of plane ``s - 2`` (zero where ``s < 2``).
A run therefore takes ``T * D + 2`` sweeps in and gives ``T * D + 2`` sweeps
out. Tiles follow each other with no gap: the stress that starts tile
``t + 1`` rides in the last two velocity sweeps of tile ``t``.

Taps that fall outside the tile read as zero: columns or rows outside 0 to 31,
and planes of another tile or outside the run.

.. list-table:: Input beat
   :header-rows: 1

   * - bits
     - content
   * - ``[415:0]``
     - first cell
   * - ``[831:416]``
     - second cell
   * - ``[1023:832]``
     - reserved, ignored

.. list-table:: Input cell (416 bits)
   :header-rows: 1

   * - bits
     - content
   * - ``[32i+31:32i]``, i = 0 to 8
     - FP32 fields in the order vx, vy, vz, sxx, syy, szz, sxy, sxz, syz
   * - ``[16j+303:16j+288]``, j = 0 to 7
     - 16-bit coefficients in the order b_x, b_y, b_z, lambda + 2 mu, lambda, mu_xy, mu_xz, mu_yz

.. list-table:: Output beat
   :header-rows: 1

   * - bits
     - content
   * - ``[287:0]``
     - first cell, nine FP32 fields in the input order
   * - ``[575:288]``
     - second cell
   * - ``[1022:576]``
     - zero
   * - ``[1023]``
     - abort marker, 1 only in the abort beat (see resets)

The FP32 conversions are given in the arithmetic note.

Stream handshakes
~~~~~~~~~~~~~~~~~

A beat moves on a ``clk`` edge at which ``tvalid`` and ``tready`` are both
high. The engine registers its side of both streams: ``s_axis_tdata``,
``s_axis_tvalid`` and ``s_axis_tlast`` land in flip-flops, ``m_axis_tready``
is the select of the last multiplexer in front of flip-flops, and
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdata``
come straight from flip-flops. No input port reaches an output port without
a register.

The engine acts on an accepted input beat in the cycle after its handshake.
It sets ``s_axis_tready`` one edge ahead, on an edge whose own beat it judges
only in the next cycle, so ``s_axis_tready`` is low on the edge after any beat
that can be the last of the run. While an input sweep is dropped after a soft
reset and no run is open for input, ``s_axis_tready`` is high in at most every
other cycle, so that the beat after the ``tlast`` that ends the drop waits
for its run.

On the output side the next beat is on offer from the edge on which the
previous one is taken, so output runs at one beat per cycle while
``m_axis_tready`` is high.

Output lags input by part of a sweep. Output sweep ``s`` completes only as
input sweep ``s + 1`` arrives, after its first 48 slots with nine
derivative operators and its first ``60 - n`` slots with ``n`` operators
from 3 to 8. From output sweep ``T * D - 1`` on, no further input is
needed. The host therefore offers a run's input without waiting for its
output.

Registers
---------

The AXI4-Lite slave runs on ``clk_ctl``. Addresses are byte addresses of
32-bit registers, decoded over all 12 bits, so no register has an alias. A
read of an unmapped or unaligned address returns SLVERR with data 0. A write
to an unmapped or unaligned address, or to a read-only register, returns
SLVERR and changes nothing.

The slave takes one write and one read at a time, and the two are
independent. AW and W may arrive in either order or together, and each is
held until the other arrives. The next AW and W are accepted only after the
B handshake of the write before. AXI4-Lite ready signals are low from the
first ``clk_ctl`` edge at which ``rst_n`` is low until the domain is out of
reset.

.. list-table::
   :header-rows: 1

   * - access
     - takes effect
     - response
   * - write
     - on the ``clk_ctl`` edge after the later of its AW and W handshakes
     - ``bvalid`` from that edge
   * - write of CONTROL with START or SOFT_RESET
     - the request is passed to the ``clk`` domain on that edge, which
       decides it two ``clk`` cycles later
     - ``bvalid`` three ``clk_ctl`` edges after the write takes effect, once
       the ``clk`` domain has answered, with STATUS already showing the
       outcome
   * - read
     - the register is sampled on the ``clk_ctl`` edge after the AR
       handshake
     - ``rvalid`` from that edge

Byte strobes select what a write changes. TILE_DEPTH, TILE_COUNT and
STAGGER take bytes 0 and 1, the exponent registers byte 0. CONTROL acts only
with ``wstrb[0]`` set, and STATUS clears sticky bits only with ``wstrb[1]``
set. A write with those strobes clear responds OKAY and changes nothing.
Such a write is an ordinary write, with ``bvalid`` from the edge on which it
takes effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x53544231
     - identification
   * - 0x004
     - ``BUILD``
     - RO
     - DERIV_OPS
     - ``[3:0]`` derivative operators per bank
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - ``[0]`` START, ``[1]`` SOFT_RESET; writing 1 acts once, reads as 0
   * - 0x00C
     - ``STATUS``
     - RO, W1C on sticky bits
     - 0
     - see below
   * - 0x010
     - ``TILE_DEPTH``
     - RW
     - 32
     - ``[9:0]`` planes per tile, 4 to 1023
   * - 0x014
     - ``TILE_COUNT``
     - RW
     - 1
     - ``[9:0]`` tiles per run, 1 to 1023
   * - 0x018
     - ``STAGGER``
     - RW
     - 0x54E
     - ``[5:0]`` x stagger of sxx, sxy, sxz, vx, vy, vz; ``[11:6]`` y stagger of sxy, syy, syz, vx, vy, vz; 0 forward, 1 backward
   * - 0x020 + 4i
     - ``FIELD_EXP[i]``
     - RW
     - 0
     - ``[7:0]`` signed exponent of field i (vx, vy, vz, sxx, syy, szz, sxy, sxz, syz)
   * - 0x060 + 4i
     - ``SUM_EXP[i]``
     - RW
     - 0
     - ``[7:0]`` signed exponent of the derivative sums that update field i
   * - 0x0A0 + 4k
     - ``COEF_EXP[k]``
     - RW
     - 0
     - ``[7:0]`` signed exponent of coefficient kind k: buoyancy, normal moduli, shear moduli
   * - 0x0C0
     - ``CYCLES``
     - RO
     - 0
     - ``clk`` cycles since the last START, saturating
   * - 0x0C4
     - ``BEATS_IN``
     - RO
     - 0
     - input beats accepted since the last START
   * - 0x0C8
     - ``BEATS_OUT``
     - RO
     - 0
     - output beats sent since the last START

Unused register bits read as 0 and ignore writes. Exponents are 8-bit two's
complement values (-3 is written as 0x000000FD).

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``busy``
     - a run is in progress
   * - 1
     - ``resetting``
     - the soft reset sequence is in progress
   * - 8
     - ``done``
     - sticky: a run ended with its last output beat taken
   * - 9
     - ``aborted``
     - sticky: a soft reset ended a run
   * - 10
     - ``start_ignored``
     - sticky: START was written while busy or resetting
   * - 11
     - ``config_error``
     - sticky: START was refused because TILE_DEPTH or TILE_COUNT was out of range
   * - 12
     - ``input_saturated``
     - sticky: an FP32 input was out of range or NaN
   * - 13
     - ``update_saturated``
     - sticky: an update saturated in a bank
   * - 14
     - ``framing_error``
     - sticky: ``s_axis_tlast`` did not match the end of a sweep

Where requests meet
~~~~~~~~~~~~~~~~~~~

Requests that meet on one register or on the engine's run state have the
outcomes below. A START or SOFT_RESET is decided in one ``clk`` cycle, two
``clk`` cycles after its write takes effect.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read and a write of one register
     - The read returns the value before the write if its AR handshake is
       on or before the edge of the later of the write's AW and W
       handshakes, and the new value if it is later.
   * - a read of STATUS while a write of START or SOFT_RESET waits for its
       response
     - ``busy`` (for START) or ``resetting`` (for SOFT_RESET) reads 1. By
       the response, STATUS shows the outcome, and ``busy`` of an ignored or
       refused START is back at its value before the request. A read
       sampled on or after the edge at which ``bvalid`` rises returns the
       outcome.
   * - a W1C of a sticky bit and the event that sets it, on one edge
     - The bit stays set.
   * - a W1C of ``input_saturated``, ``update_saturated`` or
       ``framing_error`` while the partition still reports the condition
     - The bit is cleared. It is set again only by a new report after the
       partition has been reset (hard or soft), because the partitions hold
       these flags as levels until then.
   * - START while busy, including the ``clk`` cycle in which a run ends, or
       while resetting
     - The START is ignored and sets ``start_ignored``, whatever the
       configuration holds. ``config_error`` is not set.
   * - START and SOFT_RESET in one write
     - The soft reset acts, and the START is ignored and sets
       ``start_ignored``. While it waits, the write counts as a SOFT_RESET
       alone, so ``resetting`` reads 1 and ``busy`` keeps its value.
   * - START with TILE_DEPTH below 4 or TILE_COUNT 0, while idle
     - The START is refused and sets ``config_error``. No run starts, and
       the counters keep their values.
   * - a write of a configuration register while busy
     - The register is written at once, and the value takes effect at the
       next START, because every run works from a copy taken when its START
       is accepted. Every write whose response came before a START's
       response is in that copy, and no later one.
   * - SOFT_RESET while the soft-reset sequence runs
     - It is ignored. The sequence is not lengthened, and STATUS does not
       record it.
   * - SOFT_RESET while idle
     - The sequence runs as in a run, and ``aborted`` is not set.
   * - SOFT_RESET while the last output beat of a run is on offer
     - The run completes, no abort beat follows, and ``done`` is set.
       ``aborted`` is set as well unless the beat is taken by the first
       cycle of the sequence.
   * - SOFT_RESET while an output beat is on offer and ``m_axis_tready``
       stays low
     - The sequence waits in its quiesce step until the beat is taken, and
       ``resetting`` stays 1.
   * - ``rst_n`` during the soft-reset sequence
     - The hard reset ends the sequence. A SOFT_RESET written just before
       ``rst_n`` falls is lost.
   * - START while input beats are dropped after a soft reset
     - The run starts, and its input opens only after the beat with
       ``tlast`` that ends the drop. No dropped beat enters the run.
   * - an input beat on offer between runs
     - It is not accepted until a run opens the input, and it is then the
       run's first beat. A soft reset while it waits leaves it on the
       stream (step 1 of the soft reset sequence).
   * - ``s_axis_tlast`` on the wrong beat
     - ``framing_error`` is set. Beats are still placed by their count from
       the start of the run, which ``tlast`` does not correct.
   * - ``m_axis_tready`` low
     - The engine holds its pipeline through ``seq_run``, and no result is
       lost or repeated.
   * - a read of CYCLES, BEATS_IN or BEATS_OUT
     - The counter is sampled on the ``clk`` edge halfway between the AR
       handshake and the loading of ``rdata``, so the value is at most two
       ``clk`` cycles old.
   * - a stream handshake in the ``clk`` cycle in which a START is accepted
     - The counters are cleared in that cycle, and the handshake is counted
       in the new run. Dropped beats and abort beats are counted too.

CYCLES keeps counting after the run ends, so it does not hold the run's
length once the run is over.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` low
     - everything, both clock domains, both stream interfaces
     - nothing
     - 16 ``clk`` cycles
   * - SOFT_RESET
     - sequencer, banks, crossbar, stream unit datapath
     - the registers and STATUS, the counters, the run configuration, the stream packet state
     - timed by the engine: 16 ``clk`` cycles once quiet

``rst_n`` is the reset of both stream interfaces as well. ``s_axis_tready``
and ``m_axis_tvalid`` are low from the first ``clk`` edge at which ``rst_n``
is low until the end of its release sequence, and the host resets its side
of the streams and of the AXI4-Lite slave with it. The ``clk`` domain leaves
reset two ``clk`` edges after ``rst_n`` rises; the ``clk_ctl`` domain leaves
it at least two ``clk_ctl`` edges after that. AXI4-Lite ready signals are low
from the first ``clk_ctl`` edge at which ``rst_n`` is low until the ``clk_ctl``
domain is out of reset. Every clock gate that ``run``
controls is forced open while its partition is in reset, so the synchronous
reset reaches every register.

The soft reset runs as a sequence:

1. ``s_axis_tready`` falls, and the engine notes whether an input sweep is
   open. It is open if a beat of it was accepted without its ``tlast``, or if
   a beat is on offer while a run is open for input, which is from the
   accepted START to the run's last input beat. A beat on offer while no run
   is open for input belongs to the next run and stays on the stream. A
   beat already on offer when SOFT_RESET is written is judged in this step.
   The host offers no new input beat from the write until
   ``STATUS.resetting`` reads 0.
2. No new output beat is offered. A beat already on offer stays valid until
   it is taken.
3. The ``clk`` domain except the packet state is reset for 16 cycles, and
   ``STATUS.aborted`` is set if a run was in progress.
4. After the release, if an output sweep was open, the engine sends one abort
   beat (only bit 1023 set, with ``tlast``) before anything else. If an input
   sweep was open, the engine accepts and drops input beats up to and
   including the next beat with ``tlast``.

After a soft reset the host finishes the input sweep that step 1 found
open, and starts the next run with a new START.
The ready and valid signals are registers, so on the first edge of a hard
reset they still show their values from before it. A transfer handshaken on
that edge is lost: the engine's side of it is in reset, and the host, which
resets its side with ``rst_n``, does not expect it. From the next edge of the
port's clock no port takes a transfer until the logic behind it is out of
reset. A soft reset starts its reset only once ``s_axis_tready`` is low and
no output beat is on offer (steps 1 and 2).

Partition ports
---------------

Every partition output is driven by a flip-flop and every partition input
lands on a flip-flop, ``m_axis_tready`` through one multiplexer (see stream
handshakes). Partitions see ``clk`` only. The sequencer's signals
reach every bank, the crossbar and the stream unit through the same number of
register stages, so every unit sees them in the same cycle.

.. list-table:: ``stb_bank``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset, already synchronized (hard or soft)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - test
   * - ``seq_run``, ``seq_phase``, ``seq_issue``, ``seq_start``
     - in
     - 1 each
     - sequencer command, see below
   * - ``cw_valid``, ``cw_data``
     - in
     - 1, 308
     - cell word
   * - ``res_valid``, ``res_data``
     - out
     - 1, 120
     - results
   * - ``xo_data``
     - out
     - 60
     - x taps exported
   * - ``xi_data``
     - in
     - 180
     - x taps imported
   * - ``cfg_write``, ``cfg_address``, ``cfg_data``
     - in
     - 1, 3, 32
     - configuration write port, see below
   * - ``cfg_bank``
     - in
     - 2
     - the copy's bank index b, tied at the top (0 to 3)
   * - ``sts_saturated``
     - out
     - 1
     - an update saturated (level, held until reset)

.. list-table:: ``stb_stream``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``hard_rst_n``
     - in
     - 1 each
     - clock; synchronous reset (hard or soft); hard reset alone, for the packet state
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test
   * - ``s_axis_*``, ``m_axis_*``
     - 
     - 
     - the top-level streams, passed straight through the top
   * - ``cw0_valid`` .. ``cw3_valid``, ``cw0_data`` .. ``cw3_data``
     - out
     - 1, 308 each
     - one cell word port per bank
   * - ``res0_valid`` .. ``res3_valid``, ``res0_data`` .. ``res3_data``
     - in
     - 1, 120 each
     - one result port per bank
   * - ``seq_run``, ``seq_phase``, ``seq_issue``, ``seq_start``
     - in
     - 1 each
     - sequencer command
   * - ``seq_slots_ready``
     - out
     - 1
     - one-cycle credit for each slot of input (two beats) taken into the input buffer,
       two cycles after the handshake of its second beat
   * - ``seq_room``
     - out
     - 1
     - the output store can take what the pipeline can still deliver
   * - ``seq_quiesce``
     - in
     - 1
     - soft reset step 1 and 2: stop accepting input and offering new output
   * - ``sts_quiet``, ``sts_done``
     - out
     - 1 each
     - no output beat on offer; the last output beat of the run was taken
   * - ``cfg_field_exp``, ``cfg_depth``, ``cfg_tiles``
     - in
     - 72, 10, 10
     - of the run
   * - ``sts_input_saturated``, ``sts_framing_error``
     - out
     - 1 each
     - levels, held until reset

Sequencer command
~~~~~~~~~~~~~~~~~

``seq_run`` advances the engine. It changes only at slot boundaries, so it
is constant over the two cycles of a slot. While it is low every pipeline
register, window, delay line and counter holds, and no SRAM is accessed.
``seq_phase`` is 0 in the velocity cycle (V) and 1 in the stress cycle (S) of
each slot; it toggles in every cycle in which ``seq_run`` is 1. ``seq_issue``
is 1 for a slot that starts a new column; with nine derivative operators it
equals ``seq_run``, and with fewer it is 1 in ``DERIV_OPS`` of every nine
slot times. ``seq_start`` is 1 for one cycle with ``seq_run`` low when a run
starts, which opens the stream unit's input for the run, and again during the
first issued slot of the run. Units
count issued slots from ``seq_start`` and derive sweep, row and column group
from the count: slot ``n`` is sweep ``n div 256 - 2``, row ``(n mod 256) div 8``
and group ``n mod 8``.

The cell word of issued slot ``n`` is captured by the bank's ``cw_`` input
register two run cycles after the bank's ``seq_`` input register captured the
V cycle of slot ``n``. ``cw_valid`` is 0 for slots after the last input
sweep.

.. list-table:: Cell word (``cw_data``)
   :header-rows: 1

   * - bits
     - content
   * - ``[119:0]``
     - stress of plane s + 2, 20 bits each: sxx, syy, szz, sxy, sxz, syz
   * - ``[179:120]``
     - velocity of plane s: vx, vy, vz
   * - ``[307:180]``
     - coefficients of plane s, 16 bits each, in the input order

Results (``res_data``) come in pairs for one column ``(x, y)`` and one output
sweep, in output order: the velocity result (``[59:0]`` vx, vy, vz, the rest
zero) in one cycle with ``res_valid``, then the stress result (``[119:0]`` sxx,
syy, szz, sxy, sxz, syz) in the next cycle with ``res_valid``. Held cycles may
fall between them. A bank gives results only for output sweeps 0 to
``T * D + 1``.

The x-tap exchange takes exactly five cycles from the SRAM read (E0) to the
neighbour's tap register (E5). The stages and what they hold:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - holds stress during
   * - E1
     - bank export (``xo_data``)
     - S cycles
   * - E2
     - crossbar input
     - V cycles
   * - E3
     - crossbar output
     - S cycles
   * - E4
     - bank import (``xi_data``)
     - V cycles
   * - E5
     - bank tap register
     - S cycles

and velocity in the other phase. ``xo_data`` carries three samples of the
bank's leading column in the centre plane: sxx, sxy, sxz with stress, vx, vy,
vz with velocity, at ``[19:0]``, ``[39:20]``, ``[59:40]``. ``xi_data`` carries,
for field j of those three and tap t = 0 to 2, the sample at
``[60j + 20t + 19 : 60j + 20t]``. With forward x stagger the taps are the
columns at offsets -1, +1, +2 from the receiving bank; with backward stagger
-2, -1, +1. The crossbar takes the sample at offset ``o`` from bank
``(b + o) mod 4``, which exports the same column group as bank ``b``; the
receiving bank keeps a window of three column groups to line the groups up.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

Each bank keeps the run configuration in its own registers, which the
control block writes through the bank's configuration port. In every cycle in
which ``cfg_write`` is 1, the bank's input register takes ``cfg_address`` and
``cfg_data``, and the word is written into the configuration registers on the
next edge. Bits that a word does not use are ignored. The registers reset
with the bank to the reset values of the matching configuration registers.

.. list-table::
   :header-rows: 1

   * - ``cfg_address``
     - ``cfg_data``
     - content
   * - 0
     - ``[9:0]``, ``[19:10]``, ``[31:20]``
     - TILE_DEPTH, TILE_COUNT, STAGGER
   * - 1, 2, 3
     - ``[31:0]``, ``[31:0]``, ``[7:0]``
     - FIELD_EXP entries 0 to 3, 4 to 7 and 8, entry i at ``[8j+7:8j]`` with j = i mod 4
   * - 4, 5, 6
     - ``[31:0]``, ``[31:0]``, ``[7:0]``
     - SUM_EXP entries in the same way
   * - 7
     - ``[23:0]``
     - COEF_EXP entries 0 to 2, entry k at ``[8k+7:8k]``

After each accepted START the control block sends the eight words, in
address order, to all four banks on eight consecutive cycles, and
``seq_start`` leaves the control block in the cycle after the last word. A
bank's ``seq_`` input register therefore takes ``seq_start`` three cycles
after its configuration input register took word 7, and the configuration
registers hold the new run two cycles before the bank sees the start.
``cfg_write`` is 1 only between runs, so the configuration is static while
``seq_run`` is 1.

A soft reset request during the sequence stops it. No ``seq_start`` follows,
the banks keep a partly written configuration until the soft reset clears
them, and the run ends as aborted.
