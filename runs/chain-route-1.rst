chain-route-1: agc_chain through clock tree, global and detailed route (2 carriers)
==================================================================================

The partition was rerun from synthesis after ``NUM_CARRIERS`` went from 4 to 2, with
``make chain-cts``, ``make chain-grt`` and ``make chain-route`` at ``NUM_CORES=8``. Synthesis gave
22,397 cells (697,271 um2), against 23,174 with four carriers, and the core stayed 1127.04 x
1160.46 um. After global route the partition holds 26,286 logic cells, 335 hold and delay cells,
72 antenna diodes and the 3 SRAMs, 406,790 um2 of cells and 60.9% utilization with the macros.

Clock tree. The tree was built with clusters of 8 and 100 um between buffers. The post-tree hook
reads the SDC again with the tree flag set, puts 54 delay cells right at the SRAM inputs that
missed hold, and repairs setup and hold with both corners loaded. 51 of the 62 delay cells that
feed an SRAM pin sit within 20 um of it. Before the hook the worst hold miss was -0.334 ns at the
slow corner on ``u_delay_line.u_bank0.u_macro/A_DIN[2]``, which is finding 10 of the design review
seen in the flow.

Global route. The first global route, with 0.65 reserved on Metal2, 0.5 on Metal3 and 0.15 above,
had not converged after 16 minutes and was stopped. A fastroute-only run of the same database left
459 overflows, 409 of them on the horizontal layers, all within 100 um of the banks' west edge (the
mouth of the delay-bank channel) and north-west of the upper bank. Over the SRAMs only Metal5 runs
east to west, so that traffic rests on Metal3, and the reservation was lowered there most.

.. list-table::
   :header-rows: 1

   * - Adjustment (Metal2, Metal3, Metal4 and 5)
     - Metal3 overflow
     - Metal5 overflow
     - Total
   * - 0.65, 0.5, 0.15
     - 99
     - 310
     - 459
   * - 0.65, 0.3, 0.15
     - 2
     - 3
     - 5
   * - 0.5, 0.2, 0.1 (kept)
     - 0
     - 0
     - 0

The flow's global route with the kept setting ended with no overflow, and antenna repair went from
81 to 36, 4 and 0 violations in four rounds.

Slack by stage, in the flow's own mode (``scan_en`` free with a 4.3 ns budget), with placement
estimates at the tree and global-route estimates after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow hold WNS
     - Fast setup WNS
     - Fast hold WNS
   * - Tree, before repair
     - -0.355
     - -0.334
     - +1.768
     - -0.131
   * - Tree, after repair
     - +0.033
     - +0.052
     - +1.902
     - +0.047
   * - Global route, after repair
     - +0.049
     - +0.188
     - +1.948
     - -0.010

The worst functional setup path runs from ``u_step_ctrl.gain_load`` to the first multiplier stage,
and the worst hold from ``u_detector.power[7]`` to the history macro's ``A_DIN[7]`` (-0.010 ns at
the fast corner, TNS -0.012 ns).

Detailed route started with 13,129 markers, was down to 3 by the 12th iteration, stayed at 2 to 3
until the 41st and reached 0 at the 42nd. The stubborn markers were shorts on two clock-tree root
nets that carry double spacing (``clknet_0_u_regs.g_comp_gate[6]`` and ``[0]``). The post-route
antenna check then found 23 violations, and the reroute after their repair had not finished when
this record was written. So this run has no final database, GDS, views, extracted timing or sign-off
result yet. Building the tree with ``-apply_ndr none`` should shorten detailed routing, and is the
next change. The picture, ``chain-route-1/agc_chain_global_route.png``, shows the globally routed
placement.
