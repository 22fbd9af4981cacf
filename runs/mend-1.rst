Run mend-1: both levels laid out on the mended RTL
===================================================

Run mend-1 is the development build of release 1.4 (commits 85a1af3 to 688ad8e): the four mended
units, the new bench phases and the flat-timing check that judges slack. Both levels were built
from an empty build folder with ``make chain-records`` and ``make top-records`` at 7 threads. The
figures of both levels were written by ``signoff run --record --only`` on this build (the checks
that write a figure), and the partition was then signed off with ``signoff run --release`` so that
the top's power counts each partition with its own run.

Partition
---------

The mended partition synthesizes to 22,274 cells against 22,327, with 288,965 um2 of standard cells
against 289,486. ``size_core.tcl`` sizes the core from that area at 52%, so the core came out two
sites narrower::

    size_core: cells 288965 um2, macros 389782 um2, core 1203.36 x 1084.86 um at 52%

The die of the top does not depend on the partition's width, so ``size_die.tcl`` kept it and gave
the 3.84 um to the top region::

    size_die: partition 1218.72 x 1099.98 um, die 5934.72 x 1186.92 um, top region 870.72 um wide, 827.68 needed

Global route ended with no overflow (Metal2 44.8%, Metal3 42.9%, Metal5 23.2% used), and detailed
route with 0 violations. The ECO's first round found 8 setup, 5 slew, 5 capacitance, 10 unbuffered
port and 8 clock-slew violations and fixed them with 49 new or resized cells; the second found
1 setup, 4 hold and 1 capacitance violation (6 cells); the third round and the shift round found
none. The worst setup path of the slow corner is now a ring-to-sample crossing under its 8 ns
``set_max_delay``, where release 1.3's was the multiplier's product-to-output path at +0.029 ns::

    slow setup: WNS 0.152 ns, TNS 0.000 ns, 0 failing endpoints, worst u_ring_node.reg_addr[8]$_DFFE_PP_/Q to u_regs.reg_rdata[10]$_DFFE_PP_/D
    fast hold: WNS 0.055 ns, TNS 0.000 ns, 0 failing endpoints, worst dec_q[5] to dec_q_q[5]$_DFF_PN0_/D

Top
---

The top synthesizes to 16,881 cells (16,830 in release 1.3). Global route has no overflow, and the
router's repair placed 58 diodes. The ECO's first round found 47 hold misses, 3 slew violations and
8 gates over their joined antenna ratio, the same eight partition-edge pins as in run respin-1
(``east_status_in[8]`` and ``[23]`` of ``u_chain0`` to ``u_chain2``, and two status registers), and
added 94 cells, a diode beside each of the eight among them. The later rounds found nothing::

    eco.tcl: func mode, round func_1, 0 setup, 47 hold, 3 slew, 0 capacitance, 0 fanout, 0 unbuffered port, 0 clock slew, 0 antenna and 8 joined antenna violations, 0 nets at router markers
    eco.tcl: round func_1, 94 new or resized cells, 180 nets to reroute
    eco.tcl: func mode, round func_2, 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout, 0 unbuffered port, 0 clock slew, 0 antenna and 0 joined antenna violations, 0 nets at router markers

The own checks on the final top passed: ``make check-outline`` (channels 38.40 um, event log west
of the partitions), ``make check-antenna-cells`` (66 antenna cells against 790, 58 from the router
and 8 from the joined check) and ``make check-antenna-joined`` (1,238 nets with gates, worst ratio
without a diffusion 173.9 on ``aligned_status[101]``).

The top's worst fast hold is +0.023 ns, on the link from ``u_chain0/west_status_out[71]`` to
``aligned_status[71]`` and on the ``chz0_q[5]`` output. Both pass, with less room than release
1.3's +0.031 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (signoff unless said)
     - Release 1.3 (run release-5)
     - Run mend-1
   * - partition setup, hold
     - +0.029 ns, +0.036 ns
     - +0.152 ns, +0.046 ns
   * - partition cell area, wire, power
     - 410,285 um2, 2.030 m, 33.8 mW
     - 407,661 um2, 1.965 m, 32.5 mW
   * - partition outline
     - 1219.68 x 1099.98 um
     - 1218.72 x 1099.98 um
   * - partition antenna cells (``outline_figures.py``)
     - 190
     - 158
   * - top setup (slow), hold (fast)
     - +0.864 ns, +0.031 ns
     - +0.535 ns (``u_chain0/west_status_out[81]`` to ``rf_strobe``), +0.023 ns
   * - top cells at synthesis, cell area, wire
     - 16,830, 293,604 um2, 1.127 m
     - 16,881, 297,895 um2, 1.138 m
   * - top power with its four partitions (typical, bench workload)
     - 154.7 mW
     - 149.8 mW
   * - top standard cells without fill, antenna cells
     - 19,535, 73
     - 19,715, 66
   * - die
     - 5934.72 x 1186.92 um
     - 5934.72 x 1186.92 um

The top's power figure of the ``--record`` run (19.7 mW) left the partitions out, because
``signoff`` counts a partition's power only from a partition run that passed whole. It was
therefore recorded again after the partition's ``--release`` run, which gave SIGNOFF PASS
(30 passed, record 18 of 18), and the second ``--record`` run counts each partition with its
32.53 mW.

Pictures: ``mend-1/agc_chain_final.png``, ``mend-1/agc_top_final.png``,
``mend-1/agc_top_antenna_cells.png`` (the 66 antenna cells) and ``mend-1/agc_top_congestion.png``.

Flat timing
-----------

``make flat-timing`` on this build's sign-off exports (the partition's ``--release`` run and the
top's second ``--record`` run) passed in both modes, with every figure judged against its limit::

    flat_timing: func slow setup WNS +0.152 ns, limit 0, met (u_chain1/u_ring_node.reg_addr[8]$_DFFE_PP_/Q to u_chain1/u_regs.reg_rdata[10]$_DFFE_PP_/D)
    flat_timing: func slow hold WNS +0.081 ns, limit 0, met (u_event_log.mem_fields_q[18]$_DFF_PN0_/Q to u_event_log.u_log.u_macro/A_DIN[18])
    flat_timing: func fast hold WNS +0.017 ns, limit 0, met (u_chain0/east_status_q[45]$_DFF_PN0_/Q to aligned_status[71]$_DFF_PN0_/D)
    flat_timing: func slow setup output port WNS +0.621 ns, limit 0, met (u_coordinator.rf_atten[6]$_SDFFE_PN0N_/Q to rf_atten[6])
    flat_timing: func fast hold output port WNS +0.017 ns, limit 0, met (u_chain0/u_gain_mult.out_q[5]$_SDFF_PN1_/Q to chz0_q[5])
    flat_timing: func fast annotation, 125145 of 127007 drivers annotated, 1862 not annotated (1403 with no net, 459 with no load, 0 loaded), 0 partly annotated

The port references are the top registers nearest the mean clock arrival (0.000 ns from it at
both corners). The flat fast hold path starts at the partition's register
(``u_chain0/east_status_q[45]``), where the top's sign-off starts at the partition's Liberty view
(``west_status_out[71]``), and the two readings differ by 6 ps (+0.017 against +0.023 ns).
