First whole sign-off runs
=========================

Each level's layout of the first routed pass (runs/first_routed_pass.rst)
went through one whole ``signoff run``, one level at a time, with four
cores: the bank and the stream unit at commits ``2a4ca8e`` and ``8d59b80``,
the top at ``d2922fd``. The synthesized netlists of the RTL change in
``8d59b80`` (checks wait for a first reset, simulation only) are
byte-identical to those of the layouts, so the layouts stand for that RTL.
Items fixed after a whole run were checked again with ``--only`` in a
folder of their own; those runs are named below.

.. list-table::
   :header-rows: 1

   * - 
     - stb_bank
     - stb_stream
     - tinamou_stb
   * - verdict
     - FAIL
     - FAIL
     - FAIL
   * - failed checks
     - gatesim, drc, slack, record
     - structure, routing, lvs, slack, electrical, record
     - structure, crossings, lvs, drc, levels, and every timing and power check (see below); routing and slack open as listed
   * - setup / hold slack (ns)
     - -0.0397 / +0.0039
     - -0.0047 / -0.0012
     - not read (see below)
   * - clock skew, latency (ns)
     - 0.042, 0.302
     - 0.056, 0.322
     - not read
   * - power, of which SRAMs (mW)
     - 149.1, 70.8
     - 45.1, 0
     - not read
   * - static IR drop (limit)
     - 0.95% (2%)
     - 0.57% (2%)
     - not read (1%)
   * - DRC markers (deck), router violations
     - 316, 0
     - 0, 1
     - 4,236, 22,029
   * - placed cells, utilization
     - 90,660, 73.3% with macros
     - 58,057, 67.3%
     - 12,983 of its own
   * - run time
     - 43 min
     - 39 min
     - 86 min

Report lines
------------

Bank::

    FAIL  slack   fail setup/func/SS: -0.039731 ns (at least 0), cfg_sum_exp[29]
                  to sum_exp[29]$_DFF_P_/D; 215 of 54280 endpoints miss, by 2.379 ns in all
    FAIL  drc     fail rule/M4.S.2: 300 of 'Min. horizontal spacing between M4 : 40nm'
                  at (116.68, 17.34) in stb_bank ...; stock blocks have none
                  fail rule/M4.W.5: 16 of 'Min. horizontal width of M4 : 44nm' at (133.16, 36.06)
    FAIL  gatesim 0 of 22: stb_stream_results.sv:178: Assertion failed ... banks gave
                  results in different cycles (from seeds 2 and 3 and all ones)

Stream unit::

    FAIL  structure  196 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  routing    1 shorts: net18370 to net6737 on M2 at 259.344 0.189 um
    FAIL  slack      setup/func/SS: -0.004658 ns, res3_data[34] to u_results.result[394];
                     hold/func/FF: -0.001186 ns, res3_data[16] to u_results.result[376]
    FAIL  electrical slew/func/SS: 2 pins over; worst u_input.input_cells[738]/D 0.3791 ns
                     (at most 0.32)

Top::

    FAIL  structure  25 unread inputs not listed (s_axil_arprot, s_axil_awprot, ...)
    FAIL  crossings  28 crossings with no [[crossing]] entry: scan_in[27] (asynchronous)
                     to u_stream.scan_in[3] (clk)
    OPEN  routing    161 shorts ...; 22 of 17144 signal nets open: u_bank3/xi_data[120]
                     on M5 at 298.188 203.472 um ...
    FAIL  drc        rule/M4.S.2: 1376, rule/V5.S.1-2-3: 1131, rule/V6.S.1-2-3: 984, ...
                     almost all at x 290 to 305 um, y 190 to 205 um
    FAIL  parasitics run: [ERROR STA-1670] parasitics/SS.spef line 1571535, syntax error
                     (also corners, clocks, electrical, sdc, constrained, exceptions,
                     slack, power, ir)
    FAIL  levels     stb_bank and stb_stream: their report.json says FAIL

Causes and what followed
------------------------

- gatesim (bank): the bench around the bank's netlist runs the stream unit
  and the top as RTL, whose assertions fired at time zero from random
  starts, before reset had acted. The checks now wait for a first reset
  (commit ``8d59b80``). The bank's gatesim then passed 22 of 22
  (``--only gatesim``, build/signoff_gatesim), and the stream unit's and the
  top's whole runs pass it.
- structure (stream unit, top): reserved beat bits, the equal result
  valids, ``test_mode`` in the stream unit, and unused AXI4-Lite bits at the
  top are now listed with reasons; the top's scan inputs are listed as a
  functional-mode crossing. Both pass with ``--only structure,crossings``
  (build/signoff_structure).
- record: the first whole runs write no figures to compare with; the top's
  run was made with ``--record`` and starts runs/signoff.csv.
- drc (bank): the router's M4 wires at the SRAM pins in the pin channels
  break the deck's horizontal spacing and width rules that the router's own
  checker does not see. Open.
- slack, electrical, routing, lvs: as in the routed pass; open and listed
  in signoff/pending.
- The top's wiring checks read the router violations of the hub and the
  east gap's mouth (22,029 by sign-off's own checker). Its extraction of
  that route writes a net without connections (line 1,571,535 of the SPEF),
  which stops every timing and power check of the top; they run once the
  route closes. Flat timing (runs/flat_timing.rst) uses the flow's own
  extraction instead.
- levels (top): the partitions' whole runs say FAIL, so the top stays open
  until they pass.
