chain-place-1: first placement of agc_chain
============================================

The full-size partition (all five units, 4 carriers, 40-entry step queue, three SRAM macros) was
synthesized, floorplanned and placed with scan flops swapped in and six chains stitched by location.
The commands were ``make chain-place NUM_CORES=8`` and ``make chain-report``, at commit c68edb1.

Synthesis gave 23,174 cells (21,087 without 2,087 ABC buffers), 708,369 um2 with the macros. The
core of 1146.2 x 1160.5 um was sized for 52% utilization from that netlist, and placement, with scan,
buffers and ties, ended at 57.8%. The placed partition holds 26,283 instances.

Before repair the flow saw -1.255 ns at ``u_delay_line.rd_addr_q[8]``. Repair resized 8 cells and
added 2 buffers, and setup then closed with margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Slow corner setup WNS / TNS
     - +0.361 / 0 ns
   * - Slow corner hold
     - +0.014 ns
   * - Fast corner setup / hold
     - +3.115 / +0.003 ns
   * - Delay-bank read into the capture registers (slow)
     - bank0 +1.100, bank1 +1.126 ns
   * - History read into its capture register (slow)
     - +1.114 ns
   * - Delay-bank channel density
     - 36.3% (1,441 cells)
   * - Global-route estimate
     - 35.6% usage, 126 overflow (Metal5 64, Metal3 48, Metal4 13)

The worst endpoints are the first multiplier stage, fed by the single ``gain_load`` flop of the step
controller that selects the gain of every partial product, and the detector's window sum:

.. literalinclude:: chain-place-1/worst_endpoints.txt

Findings 15 and 16 of the design review are answered here. The channel between the banks holds only
the write, capture and select registers and the tie-offs at 36% density, and every macro read path
has more than 1.1 ns of slack because the read data is captured at the pins.

Three faults of the flow were found and fixed on the way. A 50% partial blockage in the channel was
treated as a full one and pushed the capture registers 300 um north, so it was removed. Horizontal
Metal5 straps over the cell area stopped the grid build (PDN-0179), so Metal5 now runs only over the
macros. About 2,800 buffers added after the grid had no supply connection, so a ``global_connect``
now follows each placement step.

The overflow estimate sits at the west link-pin band and is the first thing to read at global
route. Clock tree, routing and every sign-off check were not run. The picture is
``chain-place-1/agc_chain_placed.png``.

After this run ``NUM_CARRIERS`` was set to 2, because the partition is well above the planned 16,000
placed cells and 2 carriers come nearest to it.
