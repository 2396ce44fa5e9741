Control block, clocking and resets
==================================

The top level holds a small amount of glue around the four banks and the
stream unit. This note describes that glue as built. What the host sees at
the ports and registers is defined in the interface note, and this note only
adds the timing that the implementation gives it.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``stb_clock_div``
     - ``clk``
     - divider register, test-mode clock mux, phase copy
   * - ``stb_reset``
     - ``clk``, ``clk_ctl``
     - reset synchronizer, ``clk_ctl`` reset stage, soft-reset sequence
   * - ``stb_ctrl``
     - ``clk_ctl``, ``clk``
     - AXI4-Lite slave, configuration and status registers, run
       configuration, bank configuration writes, counters
   * - ``stb_seq``
     - ``clk``
     - tile sequencer (described in the stream-unit note)
   * - ``tinamou_stb``
     - ``clk``
     - one command register stage per destination, wiring
   * - ``stb_xbar``
     - ``clk``, gated
     - x-tap crossbar, stages E2 and E3

Control clock
-------------

The divider register loads ``ctl_phase`` on every ``clk`` edge and is never
reset, so ``clk_ctl`` runs during reset. Its output goes through the test
mode clock mux ``u_clock_div.u_clock_mux``, a kit AND-OR cell with a fixed
instance name, and the constraints define ``clk_ctl`` on that cell's output.
In test mode the mux passes ``clk`` and every ``clk_ctl`` register runs on
``clk``. A second register, ``ctl_high``, also loads ``ctl_phase``. It is 1 in
the ``clk`` cycles in which ``clk_ctl`` is high, and the ``clk`` logic uses it
as data so that no data load sits on the clock net.

Both clocks are timed together, and no signal between them goes through a
synchronizer. In simulation, however, a ``clk_ctl`` register triggers after
the ``clk`` registers of the same edge have updated, while in silicon it
samples their old values. We therefore keep one rule: a ``clk`` register that
``clk_ctl`` logic reads changes only on the ``clk`` edges at which ``clk_ctl``
falls (enable ``ctl_high``). Those registers are the status handover, the
counter view and the ``clk_ctl`` reset handover. Signals from ``clk_ctl`` into
``clk`` need no such care, because a ``clk`` register samples them before they
change in both cases.

A request from ``clk_ctl`` (START, SOFT_RESET) is a toggle. The ``clk`` side
turns each change into a one-cycle pulse and answers with a toggle of its own,
which returns in the status handover together with the state that the request
produced.

AXI4-Lite slave
---------------

The slave takes one write and one read at a time, and AW and W in either
order. Every output is a register, and the ready and valid outputs are low
from the first ``clk_ctl`` edge at which ``rst_n`` is low until the domain is
out of reset (interface note, Registers and Resets). Timing in ``clk_ctl``
cycles:

.. list-table::
   :header-rows: 1

   * - transfer
     - edge 0
     - edge 1
     - response
   * - write
     - the later of AW and W is taken
     - the register is written
     - ``bvalid`` from edge 1
   * - write of START or SOFT_RESET
     - the later of AW and W is taken
     - the request toggle changes
     - ``bvalid`` from edge 4, once the ``clk`` domain has answered
   * - read
     - AR is taken
     - ``rdata`` is loaded
     - ``rvalid`` from edge 1

A write and a read that take effect on the same edge see each other in the
order the interface note gives, because the read data are loaded from the
values before that edge. The response of a CONTROL write waits for the answer
of the ``clk`` domain, so a read issued after it sees the new ``busy`` or
``resetting`` and any ``start_ignored`` or ``config_error`` bit that it caused.
While the answer is on its way, STATUS already shows ``busy`` (or
``resetting``) for the request.

Byte strobes:

- CONTROL acts only when ``wstrb[0]`` is set.
- STATUS clears sticky bits only when ``wstrb[1]`` is set, because they sit in
  byte 1.
- TILE_DEPTH, TILE_COUNT and STAGGER take bytes 0 and 1, the exponent
  registers byte 0.

The sticky bits take the events from the ``clk`` domain and the W1C mask on
the same edge, and the event wins. ``done``, ``aborted``, ``start_ignored`` and
``config_error`` are events of the control block itself. The three flags of
the partitions (``sts_input_saturated``, any bank's ``sts_saturated``,
``sts_framing_error``) are levels held until the partition is reset, so each
sets its STATUS bit on its rising edge. A flag therefore reports the first
event after each reset of its partition, and a W1C clears the bit even while
the flag is still high.

Run start and counters
----------------------

START is decided in the ``clk`` domain. It is ignored (``start_ignored``) while
a run is in progress, while the soft-reset sequence runs, or when it arrives
together with SOFT_RESET. Otherwise it is refused (``config_error``) when
TILE_DEPTH is below 4 or TILE_COUNT is 0, and accepted in all other cases. On
acceptance the ``clk`` domain copies every configuration register into the run
configuration, which the stream unit, the crossbar and the sequencer read, and
clears the counters. It then writes the run configuration into the banks as
the interface note gives, from a word counter and a registered word select.
The first word is on the bank port two cycles after the cycle of acceptance,
and the sequencer's one-cycle ``start`` follows ten cycles after that cycle. The run ends with
the sequencer's ``done`` pulse, which sets ``done``, or when the soft reset
puts the partitions into reset, which sets ``aborted``.

The ``clk`` pulse of SOFT_RESET stops the bank writes and withholds
``start``. ``busy`` stays set until the partitions enter reset, so the run is
reported as aborted like one that had started. The host cannot reach this
window through AXI4-Lite, because the response to START waits for the
``clk`` domain and the next write takes longer than the eight words. The unit
bench reaches it by changing the request toggle itself.

The assertions in ``stb_ctrl`` check that ``seq_start`` follows an unbroken
sequence of words 0 to 7 in the cycle after word 7, and that a sequence is cut
short only by a soft reset. The bank asserts that its configuration registers
do not change in a cycle in which ``run`` is 1, or just after one.

- CYCLES counts every ``clk`` cycle from the accepted START on and stops at
  0xFFFFFFFF. It keeps counting after the run, so it gives the run length only
  when read as the run ends.
- BEATS_IN and BEATS_OUT count the handshakes on ``s_axis`` and ``m_axis`` from
  the accepted START on, abort and dropped beats included.
- A read of a counter samples it on the ``clk`` edge between the AR handshake
  and the loading of ``rdata``, so the value is at most two ``clk`` cycles old.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - resets
   * - ``clk_rst_n``
     - ``rst_n`` and the two-flop synchronizer on ``clk``
     - control logic on ``clk``, the soft-reset controller, ``hard_rst_n`` of
       the stream unit
   * - ``ctl_rst_n``
     - ``rst_n`` and the two-flop stage on ``clk_ctl``
     - AXI4-Lite slave, registers, STATUS
   * - ``part_rst_n``
     - ``clk_rst_n`` and the soft-reset controller
     - sequencer, command stage, crossbar, banks, stream unit ``rst_n``

Each reset is the AND of the raw ``rst_n`` pin and a register, so it asserts
without a clock edge and releases on a clock edge. Every flip-flop has a
synchronous reset or none. Counting ``clk`` edges from the rise of ``rst_n``:

1. Edge 2: ``clk_rst_n`` and ``part_rst_n`` rise.
2. The first edge from 3 on at which ``clk_ctl`` falls: the handover register
   takes ``clk_rst_n``.
3. The second rising edge of ``clk_ctl`` after that: ``ctl_rst_n`` rises, at
   edge 6 or 7. The ``clk_ctl`` domain is thus released two or more ``clk_ctl``
   edges after the ``clk`` domain, and the AXI4-Lite ready signals rise one
   ``clk_ctl`` edge later.

The soft-reset sequence runs in ``stb_reset`` on ``clk_rst_n`` alone:

1. The ``clk`` pulse of SOFT_RESET sets ``seq_quiesce`` and ``resetting``.
2. ``sts_quiet`` is read from the fourth cycle on, to give ``seq_quiesce``
   time to reach the stream unit and return. The sequence waits there as long
   as an offered output beat is not taken.
3. ``part_rst_n`` is low on exactly 16 ``clk`` edges. The controller tells the
   control block on the first of them, which sets ``aborted`` if a run was in
   progress.
4. ``part_rst_n``, ``seq_quiesce`` and ``resetting`` are released on the same
   edge.

A soft reset asserted during a hard reset is lost, and a hard reset during
the sequence ends it.

Minimum ``rst_n`` length
~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low, every register with a reset must see one active clock
edge, and every release stage must fill with zeros so that the release follows
the order above.

- ``clk`` registers and partitions: one edge, since every clock gate that
  ``run`` controls is forced open by its reset.
- ``clk_ctl`` registers: one ``clk_ctl`` edge, at most two ``clk`` edges.
- Synchronizer on ``clk``: two edges.
- ``clk_ctl`` stage: the handover register within two edges, then its two
  flip-flops on the next two ``clk_ctl`` edges, six ``clk`` edges in all.

The glue thus needs six ``clk`` cycles. The 16 cycles that the interface note
gives leave the rest for the partitions and the host's own interfaces.

Sequencer command and crossbar
------------------------------

``stb_seq`` drives its command from its output register. The top adds one
register per destination (four banks, the stream unit and the crossbar), each
reset by ``part_rst_n`` and placed next to its destination. The crossbar has
its own input register for ``seq_run`` and ``seq_phase``, so every unit sees
the command in the same cycle.

The crossbar holds the E2 input register (all four ``xo_data``) and the E3
output register (every ``xi_data``), both clocked through one clock gate with
the enable ``run | ~rst_n`` and both reset. Between them sit the rotate and
the stagger select. In a V cycle E2 holds stress, so the select of field j
uses STAGGER bit j (sxx, sxy, sxz), and in an S cycle it uses bit 3 + j
(vx, vy, vz). The assertion ``tap_path`` checks at the ports that, with ``run``
high in the two cycles before, each ``xi_data`` tap equals the ``xo_data``
sample of bank (b + offset) mod 4 from two cycles before. That covers E1 to
E3. The bank's own import register (E4) is checked in the bank.

Unit benches
------------

``tests/unit/top`` holds two benches. Each runs in the simulator and in
Verilator from its file list (``control.f``, ``xbar.f``) and prints PASS or
FAIL.

- ``tb_control`` drives AXI4-Lite from a host clock formed from
  ``ctl_phase`` and checks that every AXI4-Lite output changes only on that
  clock's rising edge. It covers reset values, random writes with strobes and
  reads of every register, every error response, reads and writes that
  overlap, START while busy or resetting, both configuration errors,
  START with SOFT_RESET, the W1C race, the counters, and the soft-reset
  sequence against a stream-unit model with a stalled output beat. A bank
  model takes the configuration writes and checks their order, their content
  and the cycle of ``seq_start`` at every run start. A soft reset request is
  placed in each cycle of the writes and the two after them. The bench ends
  with hard resets of 16 to 18 cycles while idle, inside a write, inside the
  configuration writes and in mid-run, checking the release order and the
  first access after each.
- ``tb_xbar`` checks the crossbar against an offset-table model for all 64
  x-stagger settings with random ``run`` holds, and a reset in mid-run.
