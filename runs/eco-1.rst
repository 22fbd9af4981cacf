Run eco-1: gain-port ECO on release 1.1's top
=============================================

Run eco-1 made the release 1.2 change on the final ``agc_top`` database of release 1.1 (the
development build of run outline-2, byte-identical to run release-2) with
``flow/agc_top/gain_port_eco.tcl`` (``make eco1``), and signed the result off with
``signoff run signoff/agc_top_eco1.toml --record`` at commit 43b7d43. The partition is untouched.
The patched RTL was synthesized through the frozen top script (``make eco1-synth``) for the
equivalence check.

The ECO's own lines (``gain_port_eco_lines.txt``)::

    gain_port_eco.tcl: rf_strobe is u_coordinator.rf_strobe$_SDFF_PN0_, Q net net903 with 6 loads
    gain_port_eco.tcl: linked entry complement on _08279_ from _29586_
    gain_port_eco.tcl: rst_n from net6219 with 5 loads
    gain_port_eco.tcl: net898 has 8 loads, its scan data load and the hold input of bit 5 take eco1_atten_buffer_5
    gain_port_eco.tcl: eco1_strobe_net drives 8 loads, net6219 7
    gain_port_eco.tcl: 27 cells added, 68 nets to route, 23 of the existing ones from scratch
    gain_port_eco.tcl: 0 antenna violations after routing
    gain_port_eco.tcl: 10 other nets given their own wires back: ...
    gain_port_eco.tcl: 9 other nets keep the route that makes room for a new wire: ...

The detailed router ended at 0 violations after six iterations (137, 31, 31, 2, 2, 0).

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Where
   * - ``sg13g2_mux2_1``
     - 16
     - beside each ``rf_atten`` register, x 611 to 775 um, y 805 to 911 um
   * - ``sg13g2_nor2b_1``
     - 6
     - the strobe gate beside ``rf_strobe`` (632.64, 680.40), four notice gates and the entry hold
       gate beside their registers (x 770 to 790 um)
   * - ``sg13g2_and2_1``
     - 2
     - hold selects at (645.60, 865.62) and (737.28, 865.62)
   * - ``sg13g2_or2_1``
     - 1
     - entry gate at (775.20, 831.60)
   * - ``sg13g2_buf_2``
     - 1
     - strobe buffer beside ``rf_strobe`` at (633.60, 695.52)
   * - ``sg13g2_buf_1``
     - 1
     - ``rf_atten[5]`` buffer at (653.28, 869.40)

``agc_top_eco1_cells.png`` shows the added cells in red on the cell outlines of a 201 x 254 um
window. Every cell went into the nearest site that no cell takes and no other net crosses on
Metal1, Via1 or Metal2, within 35 um of its register.

The frozen check found 27 cells added and none removed, resized or moved, with ports, pins, pin
order, outline, clock tree and placement unchanged. It counts 79 nets rerouted against the plan's
68: the 27 new nets, the 41 existing nets whose pins changed, 9 neighbours that the router moved to
make room for new wires (``_00367_``, ``aligned_status[52]``, ``net5784``, ``net5791``,
``net5918``, ``net7302``, ``net7452``, ``u_event_log.mem_rd_data[59]``,
``u_rssi.gen_chain[1].power_q[2]``), and two clock nets (``clknet_1_1_0_ring_clk_top_tap_net``,
``clknet_2_1_1_sample_clk_top_tap_net_regs``). The wire data of those two clock nets in the
database equals release 1.1's, opcode for opcode, and their pins' preferred access points read the
same, yet the exported DEF draws the pin via of one sink each 0.42 um away. The cause was not found.
The goal stands in ``signoff/pending``.

First database
--------------

The first ECO database (commit 76cf47e, try 1 below) went through ``signoff run --only equiv`` and
``--only timing`` before anything else. Equivalence with the resynthesized patched RTL passed, 6 of
6 items in 11 s, so the one next-state rule holds in the netlist. Timing passed slack (setup +0.408
ns, hold +0.023 ns), clocks, sdc and exceptions, and failed electrical on one pin::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_coordinator.rf_atten[5]$_SDFF_PP0_/Q 9 (at most 8)

The Q net of ``rf_atten[5]`` already had eight loads in release 1.1, so the script now moves its
scan data load and the new hold input behind a buffer when a Q net is at the limit.

The route, in five tries
------------------------

The router starts again from the guides of every net and re-emits some nets that the change does
not touch. Each try below was judged with the frozen check and the routing check.

.. list-table::
   :header-rows: 1

   * - Try
     - Placement and route
     - Nets rerouted
     - Result
   * - 1 (76cf47e)
     - gates beside their registers by ``detailed_placement``, incremental route
     - 98
     - 31 neighbours re-emitted, 9 of them clock nets. One fanout miss (``rf_atten[5]`` Q at 9).
   * - 2
     - every other net held as special wires for the route (first within 20 to 30 um of the change,
       9,019 to 9,241 nets, then all 20,212)
     - none
     - With part of the nets held, 2,100 spacing markers far from the change and no convergence.
       With all held, 5 markers at existing pins were left after 64 iterations, and OpenROAD then
       stopped with ``malloc_consolidate(): unaligned fastbin chunk detected`` and signal 6. No
       database.
   * - 3
     - free sites clear of low wires
     - 87
     - 19 neighbours re-emitted
   * - 4 (8114c05)
     - as 3, and every re-emitted neighbour gets its own wire back
     - 70
     - signoff's routing check: 3 shorts (``aligned_status[52]`` with ``eco1_atten_gate_10_d`` on
       Metal2, ``eco1_notice_gate_0_d`` with ``u_rssi.gen_chain[1].power_q[2]`` on Metal2,
       ``_00985_`` with ``net5791`` on Metal3)
   * - 5 (43b7d43)
     - as 3, and a neighbour gets its own wire back only where no new wire comes within 0.5 um
     - 79
     - routing, DRC and LVS pass

Before and after
----------------

Release 1.1 is run release-2. Paths are from ``scripts/gain_port_paths.tcl`` on each signoff run's
exported netlist and parasitics (``gain_port_paths.txt``), the rest from ``signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-2)
     - Release 1.2 (eco-1)
   * - top setup, slow (both modes)
     - +0.475 ns, ``rf_atten[2]`` to ``rf_strobe``
     - +0.362 ns, same path
   * - top hold, fast
     - +0.024 ns, ``u_chain0`` to ``u_rssi``
     - +0.023 ns, same path
   * - top hold, slow
     - +0.127 ns
     - +0.127 ns
   * - setup into ``rf_atten`` D
     - +2.124 ns
     - +1.859 ns
   * - setup into ``code_valid`` D, ``entry_q`` D
     - +1.195 ns, +1.173 ns
     - +1.056 ns, +0.997 ns
   * - setup out of ``rf_strobe``
     - +1.659 ns
     - +1.576 ns
   * - hold into ``rf_strobe`` D, ``rf_atten`` D, fast
     - +0.494 ns, +0.224 ns
     - +0.541 ns, +0.290 ns
   * - ``rf_*`` output budget, setup slow and hold fast
     - +1.213 ns, +0.323 ns
     - +1.206 ns, +0.336 ns
   * - power, bench workload, typical
     - 155.1 mW
     - 155.1 mW
   * - static IR drop VDD, VSS
     - 0.143%, 0.159%
     - 0.143%, 0.159%
   * - DRC (main deck, 590 rules), LVS
     - clean, clean
     - clean, clean (266,689 instances, 20,618 nets)
   * - antenna (signoff), router's check
     - 0, 0
     - 0, 0
   * - antenna cells
     - 1,587
     - 1,587 (the ECO added none)
   * - wirelength
     - 1,183,981 um
     - 1,186,070 um
   * - cells added, moved
     - 
     - 27, 0

Sign-off
--------

``signoff_summary.txt`` holds the run's lines. 29 groups passed, among them equiv (6 of 6 items
against the resynthesized patched RTL), rtl, gatesim, bench (the patched bench), mutants, frozen,
slack, electrical, sdc, routing, DRC and LVS. The goal ``nets_rerouted`` failed as above, and
``levels`` failed because the partition's last development report in ``build/signoff/agc_chain``
was a run whose record check failed. The release run signs the partition off first. The verdict
was SIGNOFF FAIL.

Not checked here: the kit's extra DRC rules (left out by ``signoff/agc_top_eco1.toml`` as by the
frozen top's configuration), metal density, the stricter antenna deck on the ECO's GDS, and flat
timing of the ECO top (run by ``make signoff``).
