Scan chains and scan ports
==========================

The first stitching put 26,391 flops of a bank into three chains of 8,797,
and the stream unit's 16,898 into three of 5,633, against the limit of 5,000
per chain. The flops belong to the function: the delay lines and windows
that keep one access per SRAM per cycle, and the stream unit's conversion
pipeline.

We raised the chain count: six per bank, four in the stream unit, one at the
top, 29 in all (``scan_in[28:0]``). The layout check then read:

::

    PASS scan_chain_length: chains of 4405/4406/4406/4406/4406/4406 flops, longest 4406 (limit 5000), spread 0.0% (limit 10%)
    PASS scan_chain_length: chains of 4224/4225/4225/4225 flops, longest 4225 (limit 5000), spread 0.0% (limit 10%)
    PASS scan_chain_length: chains of 1725 flops, longest 1725 (limit 5000), spread 0.0% (limit 10%)

The scan shift simulation shifted a pattern through every chain of the
placed, stitched stream unit with 0 wrong bits. The check first stopped
short on one stream-unit chain: repair had put more than twelve inverters
on one scan hop, deeper than the check looked, so the check now follows up
to 64 buffers or inverters.

.. list-table::
   :header-rows: 1

   * - level
     - chains before
     - longest before
     - chains after
     - longest after
   * - stb_bank
     - 3
     - 8,797
     - 6
     - 4,406
   * - stb_stream
     - 3
     - 5,633
     - 4
     - 4,225
   * - tinamou_stb
     - 1
     - 1,725
     - 1
     - 1,725

The bank's placed WNS moved from +39.7 to -1.7 ps with this run's
netlist; its worst path lies inside the arithmetic unit.
