release-1: make signoff for release 1.0 from a clean checkout
==============================================================

``make signoff RELEASE=1 NUM_CORES=8`` ran in a fresh clone of commit ef9af66, with ``build/`` a
link to an empty folder, from 16:43 to 18:43 (2 h 0 min) on the development machine, beside mutant
probes and one CI trial. ``RELEASE=1`` makes ``scripts/signoff_all.sh`` call ``signoff run`` with
``--release`` on both levels, so this one run is both the clean-checkout ``make signoff`` and
``signoff run --release`` of each level. The clone lay beside the locked limits, and ``signoff``
compared them (``lock`` passed at both levels). ``make signoff`` ended with ``signoff_all: every
step ran and passed`` and exit code 0 (``release-1/make_signoff.txt``).

Verdicts
--------

::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults

``release-1/chain_signoff.txt`` and ``release-1/top_signoff.txt`` hold every line that ``signoff``
printed, with its notes. At the top the kit's extra DRC rules were not run (``the kit's extra rules
were not run: this is a release of over 10,000 cells``), density was not checked, and the
partitions and the event-log SRAM are black boxes in DRC and LVS, each passed at its own level.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result (times from the start and the last write of each step's log)
   * - ``chain_build``: synthesis to the partition's views and records
     - done, 16:43 to 17:23
   * - ``chain_signoff`` (``--release -j 4``), beside the top's build
     - SIGNOFF PASS, 17:23 to 17:33
   * - ``top_build``: the top to its ECO and records
     - done, 17:23 to 18:09
   * - ``top_signoff`` (``--release -j 8``)
     - SIGNOFF PASS, 18:09 to 18:27 (DRC 1,043 s, mutants 771 s, LVS 702 s)
   * - ``views``
     - 12 views of each level checked
   * - flat timing, four-state reset, scan shift, withdrawn macro, floorplan, outline, delay
       sweep, step latency
     - all passed (``release-1/own_checks.txt``, ``release-1/flat_timing.txt``)

Figures beside run closure-1
----------------------------

The clean checkout rebuilt the same databases as the ``build/`` behind run closure-1: the final
netlists of both levels are byte for byte the same, and so is the top's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - release-1
   * - ``agc_chain`` setup / hold (signoff)
     - +0.127 / +0.031 ns (chain-final-1)
     - +0.12683 / +0.031128 ns
   * - ``agc_top`` setup, slow corner (signoff)
     - +0.037 ns
     - +0.037273 ns
   * - ``agc_top`` hold, fast corner (signoff)
     - +0.030 ns
     - +0.029907 ns
   * - Flat setup / hold fast / hold slow
     - +0.037 / +0.035 / +0.151 ns
     - +0.037 / +0.035 / +0.151 ns
   * - IR drop ``agc_chain`` VSS / VDD
     - 0.14% / 0.12%
     - 0.142% / 0.118%
   * - IR drop ``agc_top`` VDD / VSS
     - 0.110% / 0.098%
     - 0.110% / 0.098%
   * - Power ``agc_chain`` / ``agc_top``
     - 32.8 / 151.4 mW
     - 32.8 / 151.4 mW
   * - Die area ``agc_top`` / ``agc_chain``
     - 8,113,979 / 1,356,162 um2
     - 8,113,979 / 1,356,162 um2
   * - Mutants ``agc_chain``, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Mutants ``agc_top``, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Delay sweep
     - 961 delays at D + 6
     - 961 delays at D + 6
   * - Crossing to the gain port, each chain in both modes
     - not measured
     - 8 cycles in all 16 crossings

At the top, the sign-off draw set aside mutants 6, 12 and 31 by ``signoff``'s rule and drew others
in their place. One of them, survivor 22 (bit 1 of the read address of ``entry_time_q`` inverted at
one slot of ``u_chain3``'s head read), survived the bench of commit ef9af66, so the top stands at
26 of 30, at its bar of 85%. The bench of commit 3173490 catches it (27 of 30 in the seed-0 draw of
run mutants-2). The other survivors are 0 (proven equivalent by ``make check-mutant-equivalence``),
18 and 29, as in run mutants-1.

Timing paths
------------

The limiting paths are those of run closure-1: setup from ``u_regs.linked_mode`` to
``u_coordinator.rf_strobe`` (+0.037 ns), hold at the fast corner from ``u_chain0``'s
``east_status_q[47]`` to ``aligned_status[73]`` (+0.035 ns flat, +0.030 ns in ``signoff`` on the
partition's Liberty view). ``release-1/flat_timing.txt`` gives every mode and corner and the
insertion delays.

Layout
------

``release-1/agc_top_final.png`` and ``release-1/agc_top_floorplan.png`` were drawn by
``make top-records`` in the run.

.. image:: release-1/agc_top_final.png

Commits after the release
-------------------------

Commits 298cfb3 and 3173490 add bench phases (``test=queue_slots``) and change no file under
``rtl/``, ``constraints/`` or ``flow/``. With them, ``.ci/run`` in a fresh clone of commit 043fdaf
with an empty HOME passed 22 of 22 steps in 9 min 6 s, including the bench, coverage and mutants of
both levels with ``signoff run --only``. After this record was first committed, ``.ci/run`` in a
fresh clone of commit 42c080d passed 22 of 22 steps in 7 min 26 s. The full ``make signoff`` was not
repeated at those commits.

Not done
--------

* The kit's latch-up rules at the top, and metal density at both levels, as listed in the README.
* The stricter antenna reading of run top-final-1 applies to this database (four gates at the
  event-log SRAM's outputs, ratio up to 286); neither ``signoff`` nor the router flags them.
