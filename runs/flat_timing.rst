Flat timing of the first routed pass
====================================

``make flat`` timed the whole engine at once: the final netlists of the top,
the bank and the stream unit, linked as one hierarchy, with each
partition's extracted SPEF read once for each copy (``read_spef -path``)
and the top's own SPEF, propagated clocks, the top's constraints and the
lockup-latch exception, one mode and one corner per session. The layouts are
those of runs/first_routed_pass.rst. The top still has 19,072 router
violations, so its own wires are read with shorts in them.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - slow
     - -39.2
     - -16,586.7
     - +10.1
     - 0
   * - func
     - fast
     - +108.9
     - 0
     - -5.6
     - -11.2
   * - shift
     - slow
     - +51.1
     - 0
     - +10.5
     - 0
   * - shift
     - fast
     - +336.8
     - 0
     - -5.6
     - -11.2

The worst setup paths are inside the banks, the same in all four copies
(``u_math.g_direct.derivatives[21]``, -39.19 ps in each), so the bank's own
run reads them as flat timing does. The hold misses are the divider's
``ctl_phase`` input at the top (-5.6 ps) and SRAM inputs inside
``u_bank2``, which the bank's own run passes with 2.7 ps: the 4 to 6 ps
that flat timing loses against a block alone, as the flow's 5 ps margin
expected, is not quite covered.

Budget table
------------

For each bank port, the budget of the bank's constraints (70% of the period
outside) against the worst flat figure over the four placements: for an
input, the arrival at the bank's mean clock; for an output, the time that
the outside takes from the driver. Spare is budget less flat figure. This
is the table before the rebudget.

.. include:: bank_budgets.rst

Every timed bank port keeps at least 103 ps of its budget in every copy, so
no bank copy needs more than the budget gives. The untimed rows are the
test pins and the tie of ``cfg_bank``, which the functional mode holds
constant.
