release-2: make signoff for release 1.1 from a clean checkout
=============================================================

``make signoff RELEASE=1 NUM_CORES=8`` ran in a fresh clone beside the locked limits, with
``build/`` a link to an empty folder, from 01:35 to 03:15 (1 h 40 min) on the development machine,
beside the development runs of outline-2. It ended with ``signoff_all: every step ran and passed``
and exit code 0 (``release-2/make_signoff.txt``).

The clone started at commit 2b23bb3, which holds the whole release 1.1 flow. While its partition was
being built, the partition's new figures were recorded in ``runs/signoff.csv`` (commit ea0a5fa),
and while its top was being built, the top's (commit 7ab398d). The clone was fast-forwarded to each
before the ``signoff`` run of that level began, so the partition's ``signoff`` ran at ea0a5fa and the
top's and every later step at 7ab398d. The two commits change only ``runs/signoff.csv``, which
nothing in the build reads. Commit 7ab398d is release 1.1 (tag ``v1.1``).

Verdicts
--------

::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both are from ``signoff run --release``, with ``lock`` and ``record`` passing at both levels and
both die-area goals of the top passing (``7.044e+06 (at most 8.114e+06)`` and ``7.044e+06 (at most
7.1e+06)``). ``release-2/chain_signoff.txt`` and ``release-2/top_signoff.txt`` hold every line. At
the top the kit's extra DRC rules were not run (a release of over 10,000 cells), density was not
checked, and the partitions and the event-log SRAM are black boxes in DRC and LVS, each passed at
its own level.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - ``chain_build``
     - done, 01:35 to 02:17, with the development runs beside it
   * - ``chain_signoff`` (``--release -j 4``), beside the top's build
     - SIGNOFF PASS, 02:17 to 02:28
   * - ``top_build``
     - done, 02:17 to 02:51
   * - ``top_signoff`` (``--release -j 8``)
     - SIGNOFF PASS, 02:51 to 03:01 (DRC 563 s, mutants 634 s, LVS 457 s)
   * - ``views``
     - 12 views of each level checked
   * - flat timing, four-state reset, scan shift, withdrawn macro, floorplan, outline, delay
       sweep, step latency
     - all passed (``release-2/own_checks.txt``, ``release-2/flat_timing.txt``)

The clean checkout rebuilt the databases of run outline-2: the final netlists and DEF of both levels
and the partition's LEF are byte for byte the same as those of the development build, and the flat
timing lines are the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (release 1.0)
     - release-2 (release 1.1)
   * - Die ``agc_top`` / ``agc_chain``
     - 8,113,979 / 1,356,162 um2
     - 7,044,038 / 1,341,624 um2
   * - ``agc_chain`` setup / hold (signoff)
     - +0.127 / +0.031 ns
     - +0.029 / +0.036 ns
   * - ``agc_top`` setup slow / hold fast (signoff)
     - +0.037 / +0.030 ns
     - +0.475 / +0.024 ns
   * - Flat setup / hold fast / hold slow
     - +0.037 / +0.035 / +0.151 ns
     - +0.029 / +0.034 / +0.070 ns
   * - IR drop ``agc_chain`` VDD / VSS
     - 0.118% / 0.142%
     - 0.134% / 0.119%
   * - IR drop ``agc_top`` VDD / VSS
     - 0.110% / 0.098%
     - 0.143% / 0.159%
   * - Power ``agc_chain`` / ``agc_top``
     - 32.8 / 151.4 mW
     - 33.8 / 155.1 mW
   * - Mutants ``agc_chain``, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Mutants ``agc_top``, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Delay sweep, step latency
     - 961 delays at D + 6, 8 cycles in all 16 crossings
     - the same

At the top, ``signoff`` set aside mutants 6, 12 and 31 by its rule and drew others. The survivors are
0 (bit 3 of a window-power compare stuck at 1, proven equivalent by ``make
check-mutant-equivalence``), 18 (the history SRAM's write clock inverted) and 29 (the ring node's
frame register without reset), and control survivor 95 (the ring node's stale flag). Survivor 22 of
run release-1 does not survive this draw, whose bench is the locked bench of commit 3173490. At the partition the survivors are 0, 9 and 26, as in
release 1.0.

Timing paths
------------

The partition's worst setup path is ``u_gain_mult.product_i_q[0]`` to ``u_gain_mult.out_i[13]``
(+0.029 ns, in ``u_chain1`` in flat timing), inside the partition. The top's own worst setup path
is ``u_coordinator.rf_atten[2]`` to ``u_coordinator.rf_strobe`` (+0.475 ns). Fast hold stops at
+0.024 ns in ``signoff`` (+0.034 ns flat) on ``u_chain0`` to ``u_rssi.gen_chain[3].power_q[1]``.
Run outline-2 compares these with release 1.0.

Layout
------

``release-2/agc_top_final.png`` and ``release-2/agc_top_floorplan.png`` were drawn by ``make
top-records`` in the run.

.. image:: release-2/agc_top_final.png

Stricter antenna reading
------------------------

After the run, the kit's antenna deck was run by hand on the release GDS
(``agc_top/results/ihp-sg13g2/agc_top/eco/6_final.gds``) in a copy that counts a diode at a metal
only once that metal joins it, the reading of run top-final-1 (``klayout -b -r strict.drc -rd
input=... -rd topcell=agc_top``, 15 minutes). It marked 11 gates at five places, with cumulative ratios from 200.2 to
202.4 against 200: three pairs in the top logic, one pair under the event log's outline and three
gates inside ``u_chain0``.
The release 1.0 finding, four gates at the event log's outputs up to a ratio of 286, is gone in
this layout. The kit's deck as installed, which ``signoff`` runs, passes all of them. No repair was
made.

Not done
--------

* The kit's latch-up rules at the top, and metal density at both levels, as listed in the README.
* The 11 gates of the stricter antenna reading are not repaired.
* CI is not part of ``make signoff``. ``.ci/run`` in a fresh clone of commit 7ab398d with an empty
  HOME passed 22 of 22 steps in 8 min 1 s, and at commit 471402d, which adds records and documents
  only, in 6 min 49 s.
