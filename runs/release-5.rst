release-5: make signoff for release 1.3 from a clean checkout
=============================================================

Run release-5 built release 1.3 with ``make signoff RELEASE=1 NUM_CORES=8`` in a fresh clone beside
the locked limits, with ``build/`` a link to an empty folder, on the development machine and beside
the development build of run respin-1. It ran in two parts in the same checkout and build
(``release-5/make_signoff.txt``):

1. From 20:23, at commit b2c12bf. The partition was built from the empty folder (20:23 to 21:42)
   and the top to its routed database (21:42 to 22:27). The run was stopped by its process group
   id at 22:48, during the top's ECO, once the development build's sign-off had found the event-log
   output over its capacitance limit (run respin-1).
2. From 22:54, at commit 9e9e3c8, which changes the top's ECO settings and, besides, documents,
   records and pictures. No stage of the partition and no stage of the top before its ECO reran,
   because their inputs' content was unchanged; the top's ECO ran again from the routed
   database. The run ended at 00:16 with ``signoff_all: FAIL in top_signoff`` and every other step
   done.

The top's ``signoff`` run of part 2 failed on ``record`` alone, because ``runs/signoff.csv`` still
held release 1.2's figures::

    FAIL  record       14 of 18 items passed, 0 s
            fail cell_area_um2: 2.936e+05, recorded as 3.0304e+05 (within 6.06e+03)
            fail excepted_endpoints: 5076, recorded as 5108 (within 0.02)
            fail setup_slack_ns: 0.86406, recorded as 0.47542 (within 0.174)
            fail wire_length_um: 1.1274e+06, recorded as 1.184e+06 (within 2.37e+04)
    SIGNOFF FAIL agc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

``signoff`` refuses ``--record`` with ``--release``, and the development build's own ``--record``
run could not serve: its partition run had judged an earlier GDS of the same database (the dates
differ), so it failed ``levels`` and ``lvs`` and counted the top's power without the partitions
(19.5 mW). The figures were therefore written by ``signoff run signoff/agc_top.toml --record
--only ...`` on this run's build, leaving out the checks that write no figure
(``release-5/top_record.txt``, SIGNOFF PARTIAL), and committed (339846c, records only). The
checkout was fast-forwarded to that commit, and ``signoff run signoff/agc_top.toml --release`` ran
again on the unchanged build (``release-5/top_signoff_release.txt``).

Verdicts
--------

::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both are from ``signoff run --release``, with ``lock`` and ``record`` passing (``record`` compared
18 figures at the top, 00:23 to 00:48). The kit's extra DRC rules were not run (a release of
over 10,000 cells), density was not checked, and the partitions and the event-log SRAM are black
boxes in DRC and LVS at the top; the partition's run checked its inside. ``signoff/pending`` is
empty.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - ``chain_build``
     - done (part 1); part 2 reran only the records
   * - ``chain_signoff`` (``--release``), beside the top's build
     - SIGNOFF PASS (part 2)
   * - ``top_build``
     - routed database in part 1, ECO in part 2 (22:56 to 23:12)
   * - ``top_signoff`` (``--release``)
     - SIGNOFF FAIL on ``record`` alone (part 2); SIGNOFF PASS when run again after the figures
       were recorded (above)
   * - ``views``
     - 12 views of each level checked; both abstracts carry antenna figures on every signal pin
   * - own checks
     - all passed: flat timing with its annotation, four-state reset, scan shift, withdrawn macro,
       floorplan, outline, antenna cells (73, at most 790), joined antenna ratios, delay sweep
       (961 delays), step latency (8 to 9 cycles on every chain in both modes), coordinator test
       (``release-5/own_checks.txt``, ``release-5/flat_timing.txt``)

The partition's final database, netlist, DEF and Liberty views are byte-identical to run
release-4's, and its GDS equal but for the dates in its headers. The top's routed and final
databases are byte-identical to run respin-1's, and its GDS equal but for dates; the synthesized
netlists differ only in the source paths of their attributes.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run release-4, ``agc_top_eco1``)
     - Release 1.3 (this run, ``agc_top``)
   * - top cells without fill, and antenna cells among them
     - 20,981 and 1,587
     - 19,535 and 73
   * - top cell area (signoff)
     - 303,429 um2
     - 293,604 um2
   * - die
     - 7,044,038 um2
     - 7,044,038 um2 (goal at most 7,100,000)
   * - setup slow, ``func`` / ``shift``
     - +0.275 / +1.439 ns
     - +0.864 / +1.293 ns
   * - setup fast, ``func`` / ``shift``
     - +2.824 / +5.708 ns
     - +2.786 / +5.621 ns
   * - hold fast, ``func`` / ``shift``
     - +0.023 / +0.023 ns
     - +0.031 / +0.031 ns
   * - hold slow, ``func`` / ``shift``
     - +0.127 / +0.127 ns
     - +0.070 / +0.070 ns
   * - ``rf_*`` outputs, setup slow / hold fast
     - +1.195 / +0.338 ns
     - +1.056 / +0.287 ns
   * - ``chz*`` outputs, setup slow / hold fast
     - not recorded / +0.031 ns (``chz0_gain[7]``)
     - +3.398 / +0.031 ns (``chz2_gain[9]``)
   * - flat timing: setup / hold fast / hold slow
     - +0.029 / +0.034 / +0.070 ns
     - +0.029 / +0.032 / +0.070 ns
   * - signal wirelength (signoff)
     - 1.186 m
     - 1.127 m
   * - power, bench workload, typical
     - 155.1 mW
     - 154.7 mW
   * - static IR drop VDD / VSS
     - 0.143% / 0.159%
     - 0.123% / 0.120%
   * - DRC (main deck), LVS
     - clean, clean
     - clean, clean
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, the three survivors proven equivalent in functional mode
   * - stricter antenna reading (probe, below)
     - 11 gates at five places, 200.2 to 202.4
     - 9 gates at four places, 200.24 to 202.45
   * - top build to its final database
     - 69 min (run release-4)
     - 45 min to the routed database (part 1) and 16 min of ECO (part 2)

The setup path moved from ``rf_atten[2]`` to ``rf_strobe`` (release 1.2's gate at the D pin) to
``linked_mode`` to ``entry_q`` (+0.864 ns). The fast hold margin, +0.024 ns in release 1.1 on a
partition-to-``u_rssi`` path, is +0.031 ns on an event-log read into ``linked_mode``'s scan input
and on the ``chz2_gain[9]`` output; flat timing reads +0.032 ns. The port path figures are in
``release-5/port_paths.txt`` (``scripts/gain_port_paths.tcl``).

Flat timing
-----------

``make flat-timing`` on this run's exports (``release-5/flat_timing.txt``) annotated every loaded
net at both corners and in both modes, and printed no ``Warning 101``::

    flat_timing: func slow annotation, 125114 of 127144 drivers annotated, 2030 not annotated (1571 with no net, 459 with no load, 0 loaded), 0 partly annotated
    flat_timing: func fast annotation, 125114 of 127144 drivers annotated, 2030 not annotated (1571 with no net, 459 with no load, 0 loaded), 0 partly annotated
    flat_timing: func slow setup WNS 0.029 ns, u_chain0/u_gain_mult.product_i_q[0]$_DFF_P_/Q to u_chain0/u_gain_mult.out_i[13]$_SDFF_PN1_/D
    flat_timing: func fast hold WNS 0.032 ns, u_event_log.read_entry_q[7]$_DFFE_PN0P_/Q to u_regs.linked_mode$_DFFE_PN0P_/SCD
    flat_timing: Warning 1010, 8 lines

The 2,030 drivers without parasitics are the tree's dummy loads (1,571, no net), unused SRAM
outputs and partition outputs that the top leaves open (459, no load). The 8 ``Warning 1010``
lines are the sample and ring clocks' missing common period, which the constraints bound.

Stricter antenna reading (probe)
--------------------------------

The reading of ``signoff help closing`` (the kit's antenna deck with a diode counted only once its
metal joins it) ran by hand on this run's top GDS (``agc_top/results/ihp-sg13g2/agc_top/eco/
6_final.gds``, 30 minutes). ``signoff`` does not make this reading. It marked 9 gates at four
places, none over the reading's tolerance of 220:

.. list-table::
   :header-rows: 1

   * - Place (um, top's frame)
     - Gates
     - Cumulative ratio
   * - top logic, (364.6, 841.2)
     - 2
     - 202.45 (Metal3 and up)
   * - top logic, (495.4, 652.3)
     - 2
     - 202.38 (Metal4 and up)
   * - under the event log's outline, (685.2, 1060.5)
     - 2
     - 201.93 (Metal3 and up)
   * - inside ``u_chain0``, (1210.8, 841.2)
     - 3
     - 200.24 (Metal4 and up)

Release 1.2's GDS had 11 gates at five places from 200.2 to 202.4 under the same reading (run
eco-3). None is repaired; the kit's deck as installed, which ``signoff`` runs, passes all of them.

Pictures
--------

The layout of the final top and the places of its 73 antenna cells (green):

.. image:: release-5/agc_top_final.png

.. image:: release-5/agc_top_antenna_cells.png

CI
--

``.ci/run`` in a fresh clone with an empty HOME passed 30 of 30 steps in 18 min 53 s at commit
b2c12bf and in 19 min 51 s at commit deab155, both beside this run and the development build. The
commits after deab155 change records and documents only.

Not checked
-----------

* The kit's extra DRC rules, the latch-up rules among them, at the top; metal density at both
  levels.
* The cut (via) ratios across the partition edges (runs antenna-1 and respin-1).
* The 9 gates of the stricter reading are not repaired.
