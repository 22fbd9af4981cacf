release-7: make signoff for release 1.5 from a clean checkout
=============================================================

Run release-7 built release 1.5 with ``make signoff RELEASE=1 NUM_CORES=7`` in a fresh clone beside
the locked limits, with ``build/`` a link to an empty folder, on the development machine and beside
the development build of run antenna-3. It ran once, from 07:41 to 12:44, without a stop, and ended
with ``signoff_all: every step ran and passed`` (``release-7/make_signoff.txt``). The clone started
at commit 8d6c0d1, which holds the SRAM diodes, the stricter reading and the first form of the
partition pin diode step, and was fast-forwarded three times:

* to 52f3489 at 08:48, during the partition's build: the pin diode step also routes again the nets
  that lie on the pin's track (run antenna-3). Only the top's ECO reads that file.
* to 485335b at 09:52 and to 8dbac72 at 10:15, during the top's build and before its ECO began at
  10:30: the top's recorded figures, an optional window in ``scripts/layout_picture.py`` and the
  antenna cell count's breakdown in ``scripts/outline_figures.py``.

Every stage therefore ran on the inputs of commit 8dbac72.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Time
     - Result
   * - ``chain_build``
     - 07:41 to 09:30
     - done
   * - ``chain_signoff`` (``--release``), beside the top's build
     - 09:30 to 09:57
     - SIGNOFF PASS, 30 passed, record 18 of 18
   * - ``top_build``
     - 09:30 to 11:19
     - done; ECO rounds and pin diode step as in run antenna-3
   * - ``top_signoff`` (``--release``)
     - 11:19 to 11:43
     - SIGNOFF PASS, 31 passed, record 18 of 18
   * - ``views``
     - 11:43 to 11:47
     - 12 views of each level checked
   * - own checks
     - 11:47 to 12:44
     - all passed: flat timing (judged, with its annotation), four-state reset, scan shift, withdrawn
       macro, floorplan (51.99% at synthesis), outline, antenna cells (154, at most 790), joined
       antenna ratios, stricter antenna reading of both levels, delay sweep (961 delays), step
       latency (8 to 9 cycles on every chain in both modes), coordinator test (6 cases)
       (``release-7/own_checks.txt``)

The verdicts, both from ``signoff run --release`` with ``lock`` and ``record`` passing
(``release-7/chain_signoff.txt``, ``release-7/top_signoff.txt``)::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults

The kit's extra DRC rules were not run (a release of over 10,000 cells), density was not checked,
and the partitions and the event-log SRAM are black boxes in DRC and LVS at the top; the
partition's run checked its inside. ``signoff/pending`` is empty.

Both levels' final databases, netlists and DEF are byte-identical to those of the development
builds (run antenna-2 for the partition, run antenna-3 for the top) at the same thread count; the
GDS files differ from them (not traced further than that).

The top's pin diode step (``release-7/pin_diodes.txt``)::

    pin_diodes.tcl: 1 marked partition input pins: u_chain3/dec_i[11]
    pin_diodes.tcl: pin_diode_0 at (4763.52, 37.80) under u_chain3/dec_i[11] at x 4764.48, 1 cells in its way, 1 other nets on the track: net8119
    pin_diodes.tcl: 1 cells moved, 4 nets to route again
    pin_diodes.tcl: wrote /work/rel-7/build/agc_top/results/ihp-sg13g2/agc_top/eco/6_1_fill.odb, none of the 1 pins marked after the route

Release 1.5 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run release-6)
     - Release 1.5 (this run)
   * - partition setup slow, ``func`` / hold fast
     - +0.152 / +0.046 ns
     - +0.055 / +0.035 ns
   * - partition cell area, wire, power, IR drop VDD / VSS
     - 407,661 um2, 1.965 m, 32.5 mW, 0.13% / 0.11%
     - 407,371 um2, 2.049 m, 32.9 mW, 0.12% / 0.12%
   * - partition SRAM input diodes
     - none
     - 152
   * - top cells without fill, and antenna cells among them
     - 19,715 and 66 (58 from the router, 8 from the joined check)
     - 19,837 and 154 (67 at SRAM inputs, 8 from the joined check, 1 at a partition pin, 78 from
       the router)
   * - top cell area
     - 297,895 um2
     - 299,831 um2
   * - die
     - 7,044,038 um2
     - 7,044,038 um2 (goal at most 7,100,000)
   * - top setup slow, ``func`` / ``shift``
     - +0.535 / +1.618 ns
     - +0.819 / +1.874 ns
   * - top setup fast, ``func`` / ``shift``
     - +2.652 / +5.703 ns
     - +2.921 / +5.775 ns
   * - top hold fast, ``func`` / ``shift``
     - +0.023 / +0.023 ns
     - +0.031 / +0.031 ns
   * - top hold slow, ``func`` / ``shift``
     - +0.081 / +0.081 ns
     - +0.080 / +0.080 ns
   * - flat timing: setup / hold fast / hold slow
     - +0.152 / +0.017 / +0.081 ns, each judged against 0 (met)
     - +0.055 / +0.032 / +0.080 ns, each judged against 0 (met)
   * - signal wirelength
     - 1.138 m
     - 1.125 m
   * - power, bench workload, typical
     - 149.8 mW
     - 151.5 mW
   * - top static IR drop VDD / VSS
     - 0.219% / 0.187%
     - 0.15% / 0.18%
   * - DRC (main deck), LVS
     - clean, clean
     - clean, clean
   * - mutants, all / control, top
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - mutants, all / control, partition
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - stricter antenna reading, partition GDS
     - 251 at ``A_ADDR[7]`` of the history SRAM (reading not repeated since)
     - 4 gates at two places, 200.23 and 201.81, none over 220 (555 s at 7 threads)
   * - stricter antenna reading, top GDS
     - 8 gates at four places, 200.18 to 250.21 (probe by hand)
     - 6 gates at three places, 200.23 to 201.81, none over 220 (1,405 s at 7 threads)

The partition's worst setup path is a ring-to-sample crossing under its 8 ns ``set_max_delay``
(``u_ring_node.reg_addr[12]`` to ``u_regs.reg_rdata[5]``), and its fast hold margin is on the
delay bank's write address (``u_delay_line.wr_addr_q[5]`` to ``u_bank0``). The top's worst setup
path is ``u_regs.linked_mode`` to ``u_coordinator.rf_strobe``, and its fast hold margin the link
from ``u_chain0`` into ``status1_q[39]``. These were read from the worst path of each
``setup.rpt`` and ``hold.rpt`` of ``signoff``'s timing folders; why the partition's setup margin
fell from +0.152 to +0.055 ns with the diodes in its floorplan was not traced.

Own checks
----------

Every own check of ``make signoff`` ran and passed (``release-7/own_checks.txt``). The antenna
checks::

    outline_figures: agc_top antenna cells 154 of 19837 cells without fill, 67 at SRAM inputs, 8 from the joined check, 1 at partition pins, 0 from the partition-edge step, 78 from repair, on 113 nets
    antenna_joined: 1238 nets with gates checked, worst joined ratio without diffusion 197.1 at hold9590/A on aligned_status\[95\] (Metal3)
    antenna_strict: 4 gates marked, 4 over 200 (worst 201.81), 0 over the tolerance of 220, 0 markers of other rules
    antenna_strict: 6 gates marked, 6 over 200 (worst 201.81), 0 over the tolerance of 220, 0 markers of other rules

The first reading is the partition's GDS (``release-7/antenna_strict_chain.txt``), the second the
top's (``release-7/antenna_strict_top.txt``). Both give the partition's two places in the
partition's frame, (199.94, 871.46) at 201.81 and (754.35, 231.30) at 200.23; the top's adds
(873.74, 803.91) at 200.45. The history SRAM's ``A_ADDR[7]``, at 251 in release 1.4, is not
among them.

Flat timing, mode ``func`` (``shift`` gives the same register figures)::

    flat_timing: func slow setup WNS +0.055 ns, limit 0, met (u_chain2/u_ring_node.reg_addr[12]$_DFFE_PP_/Q to u_chain2/u_regs.reg_rdata[5]$_DFFE_PP_/D)
    flat_timing: func fast hold WNS +0.032 ns, limit 0, met (u_event_log.mem_time_q[29]$_DFF_PN0_/Q to aligned_status[43]$_DFF_PN0_/SCD)
    flat_timing: func slow setup output port WNS +1.503 ns, limit 0, met (u_coordinator.rf_atten[1]$_SDFFE_PN0N_/Q to rf_atten[1])
    flat_timing: func fast hold output port WNS +0.038 ns, limit 0, met (u_chain0/u_gain_mult.out_q[4]$_SDFF_PN1_/Q to chz0_q[4])

Pictures
--------

The layout of the final top, its floorplan, the places of its 154 antenna cells and the diode
under ``u_chain3/dec_i[11]``:

.. image:: release-7/agc_top_final.png

.. image:: release-7/agc_top_floorplan.png

.. image:: release-7/agc_top_antenna_cells.png

.. image:: antenna-3/agc_top_pin_diode.png

The last picture is run antenna-3's, whose top database this run rebuilt byte for byte.

CI
--

``.ci/run`` in a fresh clone of a58853c (the flow and scripts of 8dbac72, with the README and
integration notes naming the pin diode step) with an empty HOME passed 32 of 32 steps in 21 min
18 s beside this run's top build.

Not checked
-----------

* The kit's extra DRC rules, the latch-up rules among them, at the top; metal density at both
  levels.
* The cut (via) ratios across the partition edges (runs antenna-1 and respin-1).
* The gates of the stricter reading between 200 and the tolerance of 220 are not repaired.
