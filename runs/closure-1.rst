closure-1: one ECO script, the antenna ECO dropped, the ring bench
====================================================================

Run closure-1 judges the flow after four changes, on the databases that the changed flow builds:

* The partition's ECO and extraction run ``flow/common/eco.tcl`` and ``extract.tcl``, like the
  top's, with ``flow/agc_chain/eco_design.tcl`` for its settings.
* The ECO counts a fanout miss only where STA finds a driver over its Liberty limit and the loads
  without antenna diodes still exceed it (``flow/common/fanout.tcl``).
* The antenna ECO stage and the stricter antenna deck are gone. The top's final database is the
  eco variant again, which is the database of run top-final-1.
* The bench checks ``ring_out_data`` in every ``ring_clk`` cycle from a reset's assertion and
  between frames, as the interface now states it.

The run was made in ``build/`` of the development machine, not from a clean checkout, and not in
one ``signoff run`` of the top.

Partition
---------

The partition's ECO rounds and views were run again with the common script in a copy of
``build/agc_chain`` (``chain_eco_repeat.txt``). The rounds made the same repairs as in run
chain-final-1, and the final netlist, DEF and LEF are byte for byte the same. The Liberty views hold
the same lines in another order, and the GDS differs in its date fields. The partition's sign-off of
run chain-final-1 (SIGNOFF PASS) therefore stands for this flow.

The final report of run chain-final-1 listed two fanout violations that ``signoff`` passed. Both are
drivers with antenna diodes on their nets, which STA counts as loads:

::

    fanout.tcl: clkbuf_4_3_0_ring_clk/X has 6 loads besides antenna diodes, 11 in STA, limit 8
    fanout.tcl: place10112/X has 4 loads besides antenna diodes, 11 in STA, limit 8
    report_final: slow fanout: 0 drivers over their limit without antenna diodes

At the top, the ECO had counted ``u_chain0/west_status_out[82]`` (nine loads) as a miss in every
round. The partition's view gives its outputs no fanout limit, so with the limit read from Liberty
the count is 0. That changes no repair, because each round that counted it also had capacitance
misses to repair, and the last round changed nothing.

Top
---

``signoff run`` on the eco database with every group but the function groups
(``signoff_layout.txt``):

::

    PASS  drc          3 of 3 items passed, 1149 s
    PASS  lvs          11 of 11 items passed, 725 s
    PASS  slack        39 of 39 items passed, 117 s
    PASS  ir           2 of 2 items passed, 402 s
    figures: ... setup_slack_ns=0.037273 hold_slack_ns=0.029907 ...

Its verdict was SIGNOFF FAIL only on ``goals``, whose three bench figures come from the bench that
the run left out. The function groups followed in a run of their own with the final bench at
commit 7266e37 (``signoff_function.txt``). They passed, with mutants at 27 of 30 against a bar of
85%, and its ``goals`` failed only on the die area, which that run did not measure:

::

    PASS  bench        15 of 15 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  gatesim      22 of 22 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 412 s
    figures: bench_samples_per_cycle=1 bench_path_excess_cycles=6 bench_step_latency_cycles=8

The survivors of the sign-off draw are survivor 0 (proven equivalent by
``make check-mutant-equivalence``), survivor 18 (the history SRAM's write clock inverted) and
survivor 29 (``u_chain3.u_ring_node.out_frame_q`` without reset). ``runs/mutants-1.rst`` gives the
reasons and the probe draws of seeds 2 and 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-2 (antenna variant)
     - closure-1 (eco variant)
   * - Setup, slow corner
     - +0.034 ns
     - +0.037 ns
   * - Hold, fast corner
     - +0.030 ns
     - +0.030 ns
   * - IR drop VDD / VSS
     - 0.11% / 0.10%
     - 0.110% / 0.098%
   * - DRC (main deck), LVS
     - clean
     - clean
   * - Flat setup / hold fast / hold slow
     - +0.034 / +0.035 / +0.151 ns
     - +0.037 / +0.035 / +0.151 ns
   * - Mutants, all / control
     - 25 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Flat timing, the withdrawn-macro check, the outline check and the scan shift of the six partition
chains and the three top chains passed (``flat_timing.txt``, ``own_checks.txt``). The full delay
sweep passed at all 961 delays, each with a latency of exactly D + 6.

Margins
-------

The worst setup path runs from ``u_regs.linked_mode`` to ``u_coordinator.rf_strobe``. The
register is a ``sg13g2_sdfrbpq_1`` that drives 240 fF at a fanout of 8, so its clock-to-output
takes 1.39 ns with a 1.50 ns slew, and the ``nand2_2`` after it 1.09 ns more. The rest is about
twenty gates of the coordinator. A larger flop or a buffer on ``linked_mode`` would gain most of
a nanosecond. The ECO did not size it, because neither its slew nor its capacitance is over a limit.

The worst hold path at the fast corner runs from ``u_chain0`` (``west_status_out[73]``) to
``aligned_status[73]``. The partition's clock pin is reached at 0.77 ns and its clock-to-output
arc adds 1.02 ns. The capturing flop sits behind the top's clock delay line, which matches the
partitions' insertion delay, at 1.85 ns. The path ends at +0.030 ns because the ECO's hold repair
stops at its margin of 0.03 ns.

Hand-off views
--------------

``make views`` wrote twelve views of each level in about eight minutes. The check passed:

::

    check_views.sh: checked 12 views of agc_chain
    check_views.sh: checked 12 views of agc_top

The top's abstract has its signal pins on Metal2 and Metal3 and ``VDD`` and ``VSS`` on the TopMetal2
straps. Its slow Liberty has 473 pins and 685 timing arcs. The top's GDS contains the partitions and
the SRAMs. The SRAM GDS files carry a few empty kit cells, which the GDS check accepts.

CI
--

``.ci/run`` in a fresh clone of commit ea70edf, with an empty HOME, passed 19 of 19 steps in
12 minutes, with the delay sweep and ``test-views`` among them. The later commits change the bench
by a step of chain 2 and one STATUS read, and documents, and CI was not run again on them.

Not done
--------

* No single ``signoff run`` of the top printed a verdict over every group, and no clean-checkout
  ``make signoff`` was run at this commit.
* The stricter antenna reading of run top-final-1 (four gates at the event-log SRAM's outputs, ratio
  up to 286) applies to this database again, since the antenna ECO is gone. Neither ``signoff`` nor
  the router's check flags them.
