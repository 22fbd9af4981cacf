release-4: make signoff for release 1.2 from a clean checkout
=============================================================

``make signoff RELEASE=1 NUM_CORES=8`` ran in a fresh clone of commit ef47c9a beside the locked
limits, with ``build/`` a link to an empty folder, from 13:37 to 17:44 (4 h 7 min) on the development
machine. Commit ef47c9a holds release 1.1's flow and the release 1.2 ECO with run eco-3's route.
While the run built the partition, the clone was fast-forwarded to commit 77b11e8, which adds only
records: run eco-3's record and its figures in ``runs/signoff.csv``, which signoff's record check
compares and the build does not read (the same practice as run release-2). Beside the run, the
development build ran run eco-3's sign-off, pictures and checks, and a CI run in a fresh clone;
the partition's build took 1 h 24 min against about 1 h 15 min alone. ``make signoff`` ended with
``signoff_all: every step ran and passed`` and status 0 (``release-4/make_signoff.txt``).

Verdicts
--------

::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS agc_top_eco1: 32 passed; not applicable: rebuilt, faults

All three are from ``signoff run --release``, with ``lock`` and ``record`` passing at each level
(``record`` compared 18 figures at each top). At ``agc_top_eco1`` every goal of the ECO plan
passed: 27 cells added (at most 27), 68 nets rerouted (at most 68), 0 cells moved (at most 0),
die 7,044,038 um2 (at most 7,100,000), and ``frozen`` kept ports, pins, pin order, outline, clock
tree and placement with 0 changes. ``signoff/pending`` is empty. ``release-4/chain_signoff.txt``,
``top_signoff.txt`` and ``eco1_signoff.txt`` hold every line. At both tops the kit's extra DRC
rules were not run (a release of over 10,000 cells), density was not checked, and the partitions
and the event-log SRAM are black boxes in DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - ``chain_build``
     - done, 13:37 to 15:02
   * - ``chain_signoff`` (``--release``), beside the top's build
     - SIGNOFF PASS, 15:24
   * - ``top_build``
     - done, 15:02 to 16:11
   * - ``eco1_build`` (``eco1-synth eco1``)
     - done, 16:25; the route left 1 marker in its session, the splice's checker 0 on the joined
       database, 68 wires joined, 0 antenna violations. Its ``6_1_fill.odb``, the top's
       ``6_final.odb`` and the ECO's ``6_final.def`` are byte-identical to the development build's
       (run eco-3).
   * - ``top_signoff`` and ``eco1_signoff`` (``--release``, side by side)
     - SIGNOFF PASS and SIGNOFF PASS, 16:54 and 16:56
   * - ``views`` (``eco1-views``)
     - 12 views of each level checked, the top's from the ECO database, under ``build/handoff_1.2``
   * - own checks on release 1.1 and on release 1.2
     - all passed: on release 1.1 flat timing, four-state reset, scan shift, withdrawn macro,
       floorplan, outline, delay sweep (961 delays) and step latency (8 cycles); on release 1.2
       flat timing, four-state reset, scan shift, withdrawn macro, outline, coordinator test,
       delay sweep (961 delays) and step latency (8 to 9 cycles on every chain in both modes)
       (``release-4/own_checks.txt``, ``release-4/flat_timing.txt``)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``agc_top`` (release 1.1)
     - ``agc_top_eco1`` (release 1.2)
   * - setup slow / hold fast (signoff, both modes)
     - +0.475 / +0.024 ns
     - +0.275 / +0.023 ns
   * - hold slow (signoff)
     - +0.127 ns
     - +0.127 ns
   * - ``rf_*`` and ``chz*`` outputs: setup slow / hold fast
     - 
     - +1.195 ns (``rf_atten[0]``) / +0.031 ns (``chz0_gain[7]``)
   * - IR drop VDD / VSS
     - 0.143% / 0.159%
     - 0.143% / 0.159%
   * - power, bench workload, typical
     - 155.1 mW
     - 155.1 mW
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - frozen: cells added, moved; nets rerouted
     - 
     - 27, 0; 68 (goal 68)
   * - step latency (bench, signoff goal)
     - 8 cycles
     - 9 cycles

``agc_chain`` passed at +0.029 ns setup and +0.036 ns hold, as in runs release-2 and release-3.
The surviving mutants are those of run release-3 at both tops: at ``agc_top_eco1`` 0 (proven
equivalent by ``make check-mutant-equivalence``), 29 and control 109; at ``agc_top`` 0, 18, 29 and
control 95 and 108.

Flat timing (``release-4/flat_timing.txt``) is equal at both tops but for the fast setup slack at
the gain port (+2.654 ns for release 1.1, +2.645 ns for release 1.2, ``rf_atten[0]`` to its port):
setup +0.029 ns inside a partition, hold +0.034 ns fast and +0.070 ns slow in ``func``, and in
``shift`` setup +0.168 ns, hold +0.034 ns fast and +0.069 ns slow. Each flat run printed 3,202 lines
``Warning 101 ... object 'NULL' not found``, as in run release-3; they were not traced to single
drivers.

The gain-port paths of both tops (``scripts/gain_port_paths.tcl`` on this run's two signoff
exports, ``release-4/gain_port_paths.txt``): the worst setup path into ``rf_strobe`` has +0.275 ns
(release 1.1: +0.475 ns), into ``rf_atten`` +1.802 ns, into the ``code_valid`` bits +0.980 ns and
into ``entry_q`` +0.930 ns; the ``rf_*`` ports keep +1.195 ns of setup at the slow corner and
+0.338 ns of hold at the fast one.

Layout
------

The final ECO database of this run is byte-identical to run eco-3's, so the layout pictures of run
eco-3 show it: ``eco-3/agc_top_eco1_final.png`` (the whole top) and ``eco-3/agc_top_eco1_cells.png``
(the 27 added cells in red on the cell rows).

.. image:: eco-3/agc_top_eco1_final.png

Not done
--------

* The kit's latch-up rules at the top, and metal density at all levels, as listed in the README.
* The 11 gates of the stricter antenna reading are not repaired. Run eco-3 read them on the GDS
  of the development build, whose final ECO database is byte-identical to this run's (the two GDS
  files, read record by record, differ only in the dates of their library and structure headers).
* CI is not part of ``make signoff``. ``.ci/run`` in a fresh clone of commit 745522e with an empty
  HOME (apt included) passed 28 of 28 steps in 22 min 53 s, beside this run; alone it took 16 min
  at earlier commits.
