Runs
====

One row per run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 21 ps of setup uncertainty, ideal
clocks before the tree. Area is standard-cell area without the SRAMs. Hold,
overflow and DRC count stay empty until a run reaches the tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `first synthesis <first_synthesis.rst>`_
     - stb_bank
     - synthesis
     - -146 (internal)
     - 
     - 
     - 
     - 
     - 78,020
     - 
   * - 
     - stb_stream
     - synthesis
     - -60 (internal)
     - 
     - 
     - 
     - 
     - 34,366
     - 
   * - 
     - tinamou_stb
     - synthesis
     - +1.5
     - 
     - 
     - 
     - 
     - 5,403
     - 
   * - `first placement <first_placement.rst>`_
     - stb_bank
     - placement
     - +39.7
     - 0
     - 
     - 
     - 
     - 88,598
     - 14,707
   * - 
     - stb_stream
     - placement
     - +16.5
     - 0
     - 
     - 
     - 
     - 47,425
     - 8,168
   * - 
     - tinamou_stb
     - placement
     - -137.9
     - -1,489
     - 
     - 
     - 
     - 17,971
     - 1,824
   * - `scan chains and scan ports <scan_chains.rst>`_
     - stb_bank
     - placement
     - -1.7
     - -1.7
     - 
     - 
     - 
     - 89,051
     - 14,730
   * - 
     - stb_stream
     - placement
     - +5.3
     - 0
     - 
     - 
     - 
     - 47,798
     - 8,992
   * - 
     - tinamou_stb
     - placement
     - +49.6
     - 0
     - 
     - 
     - 
     - 17,885
     - 1,896

Area ledger
-----------

Cell area by stage, in um2, from the synthesis results and the placement
reports of the run 'scan chains and scan ports'. Tree and route are added
when the flow reaches them.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placement (scan, taps, repair)
     - growth
     - plan allowance
   * - stb_bank
     - 11,994
     - 14,730
     - +23%
     - +30%
   * - stb_stream
     - 7,368
     - 8,992
     - +22%
     - +30%
   * - tinamou_stb
     - (partitions as views)
     - 1,896
     - 
     - 
