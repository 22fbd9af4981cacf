release-3: make signoff for release 1.2 from a clean checkout
=============================================================

``make signoff RELEASE=1 NUM_CORES=8`` ran in a fresh clone of commit eae3eb7 beside the locked
limits, with ``build/`` a link to an empty folder, from 07:45 to 11:12 (3 h 27 min) on a newly laid
development machine. Beside it ran the held-route try of run eco-2 and, from 08:46 to about 10:30,
a second clean-checkout run of commit 8d9a27b, which used the held route in the release flow. That
run was stopped in its top build once run eco-2 showed that the held route leaves markers, and
gave no result. Commit eae3eb7 holds the release 1.1 flow, the gain-port ECO of run eco-1 and the
release 1.2 documents as they stood. Of the later commits, a2903a2 takes the release flow back to
eae3eb7's and adds the held route as a target of its own behind a switch that the release flow
does not set; the rest change records and documents. ``make signoff`` ended with ``signoff_all:
FAIL in eco1_signoff``, and make stopped with ``Error 1`` from the ``signoff`` recipe
(``release-3/make_signoff.txt``).

Verdicts
--------

::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL agc_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

All three are from ``signoff run --release``. At ``agc_top_eco1`` the one failed item is the goal
``nets_rerouted: 79 (at most 68)``, which stands in ``signoff/pending`` and which the release bars do
not accept; every other group passed, ``frozen`` among them (ports, pins, pin order, outline, clock
tree and placement unchanged; 27 cells added, 0 removed, resized or moved). Release 1.2 is
therefore not signed off. ``release-3/chain_signoff.txt``, ``top_signoff.txt`` and
``eco1_signoff.txt`` hold every line. At both tops the kit's extra DRC rules were not run (a
release of over 10,000 cells), density was not checked, and the partitions and the event-log SRAM
are black boxes in DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - ``chain_build``
     - done, 07:45 to about 09:00
   * - ``chain_signoff`` (``--release -j 4``), beside the top's build
     - SIGNOFF PASS
   * - ``top_build``
     - done, about 09:00 to 09:50
   * - ``eco1_build`` (``eco1-synth eco1``)
     - done
   * - ``top_signoff`` and ``eco1_signoff`` (``--release -j 5`` each, side by side)
     - SIGNOFF PASS and SIGNOFF FAIL as above (DRC 1,361 s and 1,494 s, mutants 1,844 s and 1,900 s)
   * - ``views`` (``eco1-views``)
     - 12 views of each level checked, the top's from the ECO database, under ``build/handoff_1.2``
   * - own checks on release 1.1: flat timing, four-state reset, scan shift, withdrawn macro,
       floorplan, outline, delay sweep, step latency
     - all passed
   * - own checks on release 1.2: flat timing, four-state reset, scan shift, withdrawn macro,
       outline, coordinator test, delay sweep, step latency
     - all passed (``release-3/own_checks.txt``, ``release-3/flat_timing.txt``)

The run reproduced runs release-2 and eco-1: every sign-off figure below equals theirs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``agc_top`` (release 1.1)
     - ``agc_top_eco1`` (release 1.2)
   * - setup slow / hold fast (signoff, both modes)
     - +0.475 / +0.024 ns
     - +0.362 / +0.023 ns
   * - hold slow (signoff)
     - +0.127 ns
     - +0.127 ns
   * - flat setup / hold fast / hold slow
     - +0.029 / +0.034 / +0.070 ns
     - +0.029 / +0.034 / +0.070 ns
   * - IR drop VDD / VSS
     - 0.143% / 0.159%
     - 0.143% / 0.159%
   * - power, bench workload, typical
     - 155.1 mW
     - 155.1 mW
   * - wirelength
     - 1,183,981 um
     - 1,186,072 um
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - frozen: cells added, moved; nets rerouted
     - 
     - 27, 0; 79 (goal 68)
   * - step latency (bench, signoff goal)
     - 8 cycles
     - 9 cycles
   * - delay sweep, step-latency measurement
     - D + 6 at 961 delays; 8 cycles in all 16 crossings (two a chain and mode)
     - D + 6 at 961 delays; 8 to 9 cycles in all 48 crossings (six a chain and mode)
   * - coordinator test
     - 
     - 5 cases, 6,190 cycles, PASS

``agc_chain`` passed at +0.029 ns setup and +0.036 ns hold, 0.134% VDD and 0.119% VSS drop, 33.8
mW, and 27 of 30 and 20 of 20 mutants, as in run release-2. Die areas are 7,044,038 um2 at both
tops and 1,341,624 um2 at the partition.

The surviving mutants at ``agc_top_eco1`` are 0 (the window-power compare's bit 3 stuck at 1,
proven equivalent by ``make check-mutant-equivalence``), 29 (the ring node's frame register in
``u_chain3`` without reset) and control 109 (``gain_load_q`` in ``u_chain0`` without reset), as in
run eco-1. At ``agc_top`` they are 0, 18, 29 and control 95 and 108.

Flat timing differs between the two tops only in the fast setup slack at the gain port (+2.654 ns
for release 1.1, +2.649 ns for release 1.2, ``rf_atten[0]`` to its port). Each flat run printed
3,202 lines ``Warning 101: flat_timing.tcl line 1, object 'NULL' not found``. They stand between the
SPEF merge and the first figures, where the script looks up the net of each of the 2,056 drivers
that have no parasitics; they were not traced to single drivers.

The gain-port paths of both tops (``scripts/gain_port_paths.tcl`` on the two signoff runs,
``release-3/gain_port_paths.txt``) equal run eco-1's.

Layout
------

``release-3/agc_top_eco1_final.png`` (the whole ECO top) and ``release-3/agc_top_eco1_cells.png``
(the 27 added cells in red) were drawn by ``make eco1-records`` on the run's build after it ended.

.. image:: release-3/agc_top_eco1_final.png

Stricter antenna reading
------------------------

The stricter copy of the kit's antenna deck of run release-2 (a diode counts at a metal only once
that metal joins it) ran by hand on the ECO's GDS of this run
(``agc_top/results/ihp-sg13g2/agc_top/eco1/6_final.gds``, 21 minutes). It marked the same 11 gates
at five places as on release 1.1, with cumulative ratios from 200.2 to 202.4 against 200, and none
near the added cells. The kit's deck as installed, which ``signoff`` runs, passes them. No repair
was made.

Not done
--------

* ``agc_top_eco1`` is not signed off: ``nets_rerouted`` is 79 against the plan's 68 (runs eco-1
  and eco-2).
* The kit's latch-up rules at the top, and metal density at all levels, as listed in the README.
* The 11 gates of the stricter antenna reading are not repaired.
* CI is not part of ``make signoff``. ``.ci/run`` in a fresh clone with an empty HOME (apt
  included) passed 28 of 28 steps in 16 min at commit a2903a2 and again at 07520e0.
