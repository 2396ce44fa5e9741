Plane store
===========

Each bank keeps five planes of stress, five planes of velocity and three
planes of coefficients in 13 single-port macros, and forms every tap of its
updates from them, from flip-flop windows and from the x taps of the other
three banks. This note gives the order of work inside ``stb_bank``: which
macro is accessed in which cycle, how far each value travels in flip-flops,
and how the bank starts, holds and drains. Ports and the stream format are in
the interface note, and the arithmetic unit is described with the operators.

Positions and stages
--------------------

We number raster positions by the issued slot that carries their cell word:
position ``P`` is sweep ``P div 256 - 2``, row ``(P mod 256) div 8`` and
group ``P mod 8``, counted from ``seq_start``. Every stage of the bank works
on one position per issued slot, and each stage keeps its own position
counter that starts a fixed number of issued slots after ``seq_start``. A
counter holds the row, the group, the plane inside its tile, the tile, and
the plane number modulo 5 and modulo 3 as one-hot ring pointers. The stress
stages count the stress plane ``q = s - 2`` of their sweep ``s``.

.. list-table:: Stages at nine operators (``MATH_LATENCY`` = 8)
   :header-rows: 1

   * - slot
     - stage
     - work on position ``P``
   * - ``P``
     - cell word
     - captured at the end of the S cycle
   * - ``P + 1``
     - leading
     - stress of plane ``s + 2`` and coefficients written, planes ``s`` and ``s + 1`` read
   * - ``P + 17``
     - update row
     - stress planes ``s - 1`` and ``s - 2`` read
   * - ``P + 18``, ``P + 19``
     - velocity set
     - assembled in the S cycle of ``P + 18``, presented in the V cycle of ``P + 19``
   * - ``P + 24``
     - stress leading
     - new velocity taken from its queue and written, velocity planes ``q`` and ``q + 1`` read
   * - ``P + 40``
     - stress update row
     - velocity planes ``q - 1`` and ``q - 2`` and the moduli of plane ``q`` read
   * - ``P + 41``
     - stress set
     - assembled in the V cycle, presented in the S cycle

The velocity update of position ``P`` needs stress rows up to ``y + 2``,
which is position ``P + 16``, so the update row trails the leading row by two
rows. The stress leading stage trails the velocity set by
``RESULT_SLOTS = (MATH_LATENCY + 2) div 2`` slots, enough for the velocity
result to come back from the arithmetic unit and be read from its queue one
cycle before it is written. The stress update therefore lags the velocity
update by 22 slots at nine operators. With fewer operators the bound on the
unit's latency is ``4 (9 - n) + 9`` cycles, which gives 24 slots at
``n = 8`` and 32 slots at ``n = 3``. The slot offsets follow from
``MATH_LATENCY`` in ``stb_bank``, which must not be smaller than the
arithmetic unit's own latency bound.

Access table
------------

A macro is said to be read in the phase in which its read data comes out, so
its read request is presented one cycle earlier. Stress data comes out in V
cycles and velocity data in S cycles, which gives the E0 to E5 stages of the
interface note. In slot ``n`` the stages work on these positions: leading
``L = n - 1`` (sweep ``s``), update ``U = n - 17`` (sweep ``u``), stress
leading ``M = n - 24`` (stress plane ``q``) and stress update
``R = n - 40`` (stress plane ``r``).

.. list-table:: Requests presented in the V cycle
   :header-rows: 1

   * - ring
     - access
     - plane
     - address
   * - stress
     - write from the cell word
     - ``s + 2``
     - ``L``
   * - coefficients
     - write from the cell word
     - ``s``
     - ``L``
   * - velocity
     - read, centre
     - ``q``
     - ``M``
   * - velocity
     - read
     - ``q + 1``
     - ``M``
   * - velocity
     - read
     - ``r - 1``, ``r - 2``
     - ``R``

.. list-table:: Requests presented in the S cycle
   :header-rows: 1

   * - ring
     - access
     - plane
     - address
   * - stress
     - read, centre
     - ``s``
     - ``L``
   * - stress
     - read
     - ``s + 1``
     - ``L``
   * - stress
     - read
     - ``u - 1``, ``u - 2``
     - ``U``
   * - velocity
     - write of the new velocity
     - ``q + 2``
     - ``M``
   * - coefficients
     - read of the moduli
     - ``r``
     - ``R``

Plane ``P`` sits in stress and velocity macro ``P mod 5`` and in coefficient
macro ``P mod 3``. The four stress reads of a slot hit four different macros.
In rows 0 and 1 the update position still belongs to the previous sweep, so
``u = s - 1`` and the reads are ``s``, ``s + 1``, ``s - 2`` and ``s - 3``.
Plane ``s - 3`` shares its macro with plane ``s + 2``, which is written only
in the other phase, and its rows 30 and 31 are read before plane ``s + 2``
reaches them. The velocity ring follows the same pattern with ``q`` and
``r``. The coefficient macro of plane ``s`` is written in V cycles while
plane ``s - 3`` may still be read from it in S cycles, at a row that the
write reaches only after the read.

Every wrapper asserts that it never takes a read and a write in one cycle and
that it is never accessed while ``run`` is low, and every ring asserts that a
macro is never asked for two reads at once. The wrapper catches the read data
in the cycle after each read and shows it until the next read, so read data
survives a hold.

Delay lines and windows
-----------------------

All lines below shift once per issued slot, at the end of the cycle given.
Stages are counted from 1 at the newest sample.

.. list-table::
   :header-rows: 1

   * - line
     - samples
     - bits
     - stages
     - shifts after
   * - stress rows
     - sxy, syy, syz of the centre plane
     - 60
     - 32 (rows at 8, 16, 24, 32)
     - S
   * - stress planes
     - sxx, sxz, szz of plane ``s``, sxz, syz, szz of ``s + 1``
     - 120
     - 16
     - S
   * - cell
     - szz of ``s + 2``, old velocity, buoyancy
     - 128
     - 17
     - S
   * - old stress
     - the six components of plane ``u - 2``
     - 120
     - 23
     - S
   * - stress x taps
     - imported taps of three fields
     - 180
     - 15 (groups at 13, 14, 15)
     - S
   * - velocity rows
     - vx, vy, vz of the centre plane
     - 60
     - 32
     - V
   * - velocity planes
     - vx, vy, vz of plane ``q + 1``
     - 60
     - 16
     - V
   * - new velocity
     - vx, vy, vz of plane ``q + 2``
     - 60
     - 17
     - S
   * - velocity x taps
     - imported taps of three fields
     - 180
     - 15
     - S

The row lines are the row windows: with the centre read of the leading row
they give the five rows ``y - 2`` to ``y + 2``, and the stagger picks four of
them. The centre z tap of syz and of every velocity component comes from the
row line at stage 16. The old stress line spans the lag between the update
row read of plane ``s - 2`` and the stress set, ``RESULT_SLOTS + 18`` slots.
The new velocity line also feeds the result pairs.

Three queues take up the difference between run cycles and issued slots:

- two tap stores (180 bits, one entry at nine operators and three below)
  hold each imported tap set from E5 until the third issued slot after its
  read;
- the velocity queue (60 bits, ``RESULT_SLOTS + 1`` entries) holds new
  velocities until the stress leading stage;
- the pair queue (60 bits, ``RESULT_SLOTS + 1`` entries) holds the velocity
  of each kept stress set until its stress result leaves the unit.

x taps
------

The centre read of the leading position goes to the export register (E1)
through the plane select. Stress is exported in the S cycle that follows the
read and velocity in the V cycle. The tap register E5 is written five run
cycles after the read, because the crossbar advances in every run cycle and
not only in issued slots. The bank finds those cycles from a three-slot
history of ``seq_issue`` and asserts that every E5 write follows an export
by exactly four run cycles.

A bank must know its own index to line up the groups, because the offsets
that cross into the previous or the next group depend on it. It takes the
index from the static input ``cfg_bank``, which the top ties per instance.
The imported tap at offset ``o`` comes from group ``g - 1`` where
``b + o < 0``, from group ``g + 1`` where ``b + o > 3``, and reads zero
where that group lies outside 0 to 7.

Zeros, results and order
------------------------

Taps are masked when the sets are assembled. A tap reads zero outside rows
0 to 31, outside groups 0 to 7, where its plane ``k + o`` lies outside
0 to ``D - 1`` of its tile, or where the centre plane is not in the run.
Planes before the run are never written, so their words are masked as well.
Exported taps are masked with the plane of the leading position.

Both sets of a slot are presented to the arithmetic unit whenever either of
them belongs to output sweeps 0 to ``T * D + 1``, so that results keep
alternating. A two-bit tag tells the result path whether a result is kept
and whether it is real. Kept velocity results go to the velocity queue, with
the velocity of planes ``T * D`` and ``T * D + 1`` set to zero. A kept stress
result sends a pair: the queued velocity in the next run cycle and the stress
in the cycle after, with the stress of planes -2 and -1 set to zero. Only
real results set ``sts_saturated``. The result register holds in held
cycles, so a receiver samples ``res_`` in run cycles only.

At nine operators the velocity half of the pair for position ``P`` appears
on ``res_data`` 90 cycles after the cell word of ``P`` was captured, and the
stress half one cycle later, when no hold intervenes. With fewer operators
the delay grows with the slot offsets and with the gaps between issued
slots.

Start, hold, drain and reset
----------------------------

``seq_start`` loads every position counter, clears the tap stores and the
issue history, and starts the tap stores over. A position counter takes
``seq_start`` only at the end of the issued slot that carries it, so every
position reads as not valid in that slot. The previous run's end position
then makes no ring access and no queue, set or export move in the new
run's first slot. The velocity and pair queues are empty at the end of
every complete run by construction.

While ``seq_run`` is low every register of the bank holds through its clock
gate and no macro is accessed. In a slot with ``seq_issue`` low the plane
store, the windows, the lines and the position counters hold, while the
export and import registers, the tap history, the arithmetic unit and the
result path keep running.

The last position of a run is ``256 (N + 4) - 1``, and its stress set is
presented 41 issued slots later. The sequencer must therefore issue at least
42 slots after the last sweep (``STRESS_ASSEMBLY + 1``, more with fewer
operators), with ``cw_valid`` low, and keep ``seq_run`` high for a further
``MATH_LATENCY + 3`` cycles before the last pair has left. The next
``seq_start`` may come only after that. Slots issued beyond the run give
no output.

The partition reset lands on one flip-flop, and its output resets the bank
one cycle later. Clock gates are forced open while it is low. Control
registers, pointers and counters are reset, and the data lines and windows
are not, because every value in them is written before a kept set uses it.
