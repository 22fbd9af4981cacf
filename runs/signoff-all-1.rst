signoff-all-1: make signoff from a clean checkout
=================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit bcd7e05 with an empty ``build/``, on
the development machine beside other runs. It rebuilds both levels from committed files, signs them
off and then runs the project's own checks (``scripts/signoff_all.sh``).

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
     - Result
   * - ``chain_build`` (synthesis to the partition's views and records)
     - 04:29
     - 42 min
     - done
   * - ``chain_signoff``
     - 05:11
     - 14 min
     - SIGNOFF PASS, 28 checks (``signoff-all-1/chain_signoff.txt``)
   * - ``top_build`` (synthesis to the antenna ECO)
     - 05:26
     - 55 min
     - done
   * - ``top_signoff``
     - 06:21
     - stopped at 76 min
     - every group through LVS passed except mutants (open, 25 of 30); stopped in drc

In the clone, ``signoff`` reported lock as not applicable, because no locked copy of the limits
lies beside the checkout there. The partition's figures equal those of run chain-final-1 (setup
+0.12683 ns, hold +0.031128 ns, 22,327 synthesized cells).

``scripts/compare_builds.py`` then compared the clone's results with the ``build/`` behind runs
chain-final-1 and top-final-2 (``signoff-all-1/compare_builds.txt``): all 12 are alike. The
partition's netlist, DEF, GDS and LEF and the top's netlists after routing, ECO and antenna ECO,
its DEF and its GDS match (DEF without its date, GDS without the header dates), and the three
Liberty views match pin by pin, with some pins' timing groups in another order.

The top's sign-off read bcd7e05's configuration, which still ran the kit's extra DRC rules. Run
top-final-2 had meanwhile shown that their latch-up part does not finish within ``signoff``'s 180
minutes on the top, so this one was stopped in DRC by hand and the configuration changed to leave
the extra rules out. ``make signoff`` then ran the project's own checks on the clone's results, and
all passed (``signoff-all-1/make_signoff.txt``): flat timing (setup +0.034 ns, hold +0.151 ns slow
and +0.035 ns fast, as in top-final-2), the four-state reset simulation of both levels, the scan
shift of the partition's six chains and the top's three, the withdrawn-macro check, the partition's
floorplan check and the top's outline check. ``make signoff`` itself ended in FAIL because of the
stopped top run.

Not exercised here: the stricter antenna check, which ``make signoff`` runs from commit 7e6b439 on,
and the top's sign-off without the extra rules, which run top-final-2 made on the same results.
