chain-final-1: agc_chain to GDS, ECO and full sign-off
=====================================================

The partition was built from synthesis with ``make chain-final``, ``make chain-eco`` and
``make chain-views`` at ``NUM_CORES=8`` on commit 27590f0's RTL (the loop hold starts a cycle after
the gain load), with the flow of commit d431a0e and the port-buffer fix that follows it. Synthesis
gave 22,330 cells (695,998 um2 with the macros), and ``size_core.tcl`` made the core 1126.08 x
1160.46 um for 52% at the synthesized netlist. The final database holds 26,328 logic cells, 304
hold and delay cells, 121 antenna diodes and the 3 SRAMs, 61% of the core.

.. image:: chain-final-1/agc_chain_final.png
   :width: 600

Clock tree and routing
----------------------

chain-route-1 kept two or three shorts on two clock root nets with double spacing through 41
detailed-route iterations. The tree is now built without the root non-default rule
(``-apply_ndr none`` in ``CTS_ARGS``, with the cluster size of 8 and buffer distance of 100 um
repeated as flags). Detailed routing then reached 0 violations at the fifth iteration (11,874,
4,838, 4,160, 221, 0), and the antenna repair round went from 715 to 0 in four more. The whole
route stage took 13 min 45 s.

.. list-table:: Slack by stage, flow mode, slow corner unless named
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Fast hold WNS (ns)
   * - Tree, after repair
     - +0.039
     - +0.059
     - +0.050
   * - Global route, after repair
     - -0.011
     - -0.007
     - -0.029
   * - Final, sign-off func mode (``chain-records``)
     - +0.127
     - +0.139
     - +0.031

ECO
---

The first full sign-off run of the routed partition failed structure, crossings, clocks and
electrical. Crossings was a naming matter (synthesis names the ring node's held registers after the
outputs they drive) and structure two constant outputs of ``chz_gain_carrier``, both settled in
the configuration. The rest needed changes to the layout, which ``flow/agc_chain/eco.tcl`` makes
on the routed database in rounds, each on its own extraction of the three corners:

.. code-block:: text

   eco.tcl: func mode, round func_1, 1 setup, 8 hold, 17 slew, 1 capacitance, 0 fanout,
            9 unbuffered port, 24 clock slew and 0 antenna violations
   eco.tcl: round func_1, 49 new or resized cells, 90 nets to reroute
   eco.tcl: func mode, round func_2, 1 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout, ...
   eco.tcl: round func_2, 2 new or resized cells, 8 nets to reroute
   eco.tcl: func mode, round func_3, 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout, ...
   eco.tcl: shift mode, round shift_1, 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout, ...

The 24 clock pins over 140 ps at the typical corner were ``ring_clk`` registers at the ends of
leaf nets that span up to 850 um, because the ring domain's 90 registers are sparse and the tree's
level-4 buffers each serve a quarter of the core. Six buffers among them brought the worst to
within the limit. The nine ports were scan ports that the flow's port buffering had skipped
(they are created at global placement), and two history-SRAM inputs behind hold delay cells were
over the macro's 0.6 ns slew limit.

Two attempts failed on the way and are kept here because they explain the script. Extracting in
the same session as the router left slanted wire pieces (DRT-1010), so each round extracts in
sessions of its own. Buffering a port by moving the port to a new net gave two nets of the port's
name in the written netlist (sign-off's structure check: three ports with fighting drivers), so
the port now keeps its net and the cells move.

Sign-off
--------

``signoff run signoff/agc_chain.toml --record`` on the final database ended in SIGNOFF PASS: 28
checks passed, and frozen, rebuilt, levels, goals, faults and record had nothing to judge
(``chain-final-1/signoff_summary.txt``). Its figures, now in ``signoff.csv``: setup slack
+0.127 ns and hold slack +0.031 ns over both modes and corners, 13,856 timed endpoints, cell area
407,970 um2, core 1,306,770 um2, power 32.8 mW on the bench workload. DRC took 12 min and LVS 5.

Not checked here: the stricter antenna deck, which applies to the top; density, which the DRC
check did not run at this level.
