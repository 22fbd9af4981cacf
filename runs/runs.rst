Runs
====

One row for each run of the flow that decided something. WNS, TNS and hold are the slow corner's in
mode ``func`` unless the row says otherwise; area is the standard-cell area plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - chain-place-1
     - ``agc_chain``, 4 carriers
     - detailed placement with timing repair
     - +0.361
     - 0
     - +0.014 (fast +0.003)
     - 126 (estimate)
     - not run
     - 708,369 synthesized
     - ``chain-place-1.rst``
