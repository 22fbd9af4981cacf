Runs
====

One row for each run of the flow that decided something. WNS, TNS and hold are the slow corner's in
mode ``func`` unless the row says otherwise; area is the standard-cell area plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - chain-place-1
     - ``agc_chain``, 4 carriers
     - detailed placement with timing repair
     - +0.361
     - 0
     - +0.014 (fast +0.003)
     - 126 (estimate)
     - not run
     - 708,369 synthesized
     - ``chain-place-1.rst``
   * - chain-route-1
     - ``agc_chain``, 2 carriers
     - detailed route at 0 markers, antenna reroute unfinished
     - +0.049 (global route, flow mode)
     - 0
     - -0.010 fast, +0.188 slow (global route)
     - 0
     - not run
     - 406,790 cells + 389,780 macros
     - ``chain-route-1.rst``
   * - top-dev-1
     - ``agc_top`` on early partition views
     - routed, no GDS
     - +1.629 (abstract), +0.379 (flat estimate)
     - 0
     - -0.572 (abstract), -0.032 (flat estimate)
     - 0
     - 0 router markers
     - 8.11 mm2 die
     - ``top-dev-1.rst``
   * - chain-final-1
     - ``agc_chain``, RTL 27590f0
     - GDS, 3 ECO rounds, full sign-off
     - +0.127 (signoff)
     - 0
     - +0.031 (signoff, fast)
     - 0
     - signoff drc and lvs pass
     - 407,970 cells, core 1,306,770
     - ``chain-final-1.rst``
   * - top-final-1
     - ``agc_top`` on the chain-final-1 views
     - GDS, ECO, full sign-off (open)
     - signoff slack pass; flat +0.037
     - 0
     - signoff pass; flat +0.151 (fast +0.035)
     - 0
     - DRC unfinished (7 of 9 parts clean), LVS pass
     - 8,113,979 die
     - ``top-final-1.rst``
   * - top-final-2
     - ``agc_top``, top-final-1 with the antenna ECO
     - GDS, full sign-off (SIGNOFF OPEN: mutants, pending row)
     - +0.034 (signoff); flat +0.034
     - 0
     - +0.030 (signoff, fast); flat +0.035 fast, +0.151 slow
     - 0
     - signoff drc (main deck) and lvs pass; latch-up extra rules unfinished in 180 min
     - 8,113,979 die
     - ``top-final-2.rst``
   * - signoff-all-1
     - both levels from a clean checkout of bcd7e05
     - ``make signoff``: partition SIGNOFF PASS, top stopped in drc, own checks pass
     - as chain-final-1 and top-final-2 (results alike)
     - 0
     - as chain-final-1 and top-final-2
     - 0
     - partition pass; top stopped in drc
     - as above
     - ``signoff-all-1.rst``
   * - closure-1
     - both levels in ``build/``; the partition's ECO repeated with the common script, the top's eco
       variant (the database of top-final-1)
     - GDS; top: every signoff group passed, in two ``--only`` runs; partition: results equal to
       chain-final-1
     - +0.037 (signoff); flat +0.037
     - 0
     - +0.030 (signoff, fast); flat +0.035 fast, +0.151 slow
     - 0
     - signoff drc (main deck) and lvs pass
     - 8,113,979 die
     - ``closure-1.rst``
   * - release-1
     - both levels from a clean checkout of ef9af66 (release 1.0)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at both levels with ``--release``, own checks pass,
       12 views of each level
     - +0.037 (signoff, top); +0.127 (partition); flat +0.037
     - 0
     - +0.030 (signoff, top, fast); +0.031 (partition); flat +0.035 fast, +0.151 slow
     - 0
     - signoff drc (top: main deck) and lvs pass at both levels
     - 8,113,979 die
     - ``release-1.rst``
   * - outline-1
     - ``agc_chain`` at the release 1.1 shape (1219.68 x 1099.98 um)
     - global route (tries 1 to 4 overflowed), then try 5 to the ECO and records
     - -0.107 (records, try 5)
     - 0
     - +0.136 (slow, records, try 5)
     - 19, 88, 2, 4, then 0
     - 0 router markers (try 5)
     - 1,341,624 die
     - ``outline-1.rst``
   * - outline-2
     - both levels at the release 1.1 outline, keep-out in the delay-bank channel
     - GDS and ECO at both levels; top ``signoff`` passed every group but ``levels``
     - +0.029 (partition), +0.475 (top, signoff); flat +0.029
     - 0
     - +0.036 (partition, fast), +0.024 (top, fast); flat +0.034 fast, +0.070 slow
     - 0
     - signoff drc (top: main deck) and lvs pass at both levels
     - 7,044,038 die
     - ``outline-2.rst``
   * - release-2
     - both levels from a clean checkout (release 1.1, commit 7ab398d)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at both levels with ``--release``, die-area goal of
       7,100,000 um2 met, own checks pass, 12 views of each level
     - +0.475 (signoff, top); +0.029 (partition); flat +0.029
     - 0
     - +0.024 (signoff, top, fast); +0.036 (partition); flat +0.034 fast, +0.070 slow
     - 0
     - signoff drc (top: main deck) and lvs pass at both levels
     - 7,044,038 die
     - ``release-2.rst``
   * - eco-1
     - ``agc_top`` release 1.2: gain-port ECO on release 1.1's final top (five route tries)
     - ECO variant ``eco1`` to GDS; ``signoff`` of ``agc_top_eco1``: 29 groups pass, goal
       ``nets_rerouted`` 79 against 68 (pending), ``levels`` on a stale partition report
     - +0.362 (signoff, top); flat +0.029
     - 0
     - +0.023 (signoff, top, fast); flat +0.034 fast, +0.070 slow
     - 0
     - signoff drc (main deck) and lvs pass, 0 router markers
     - 7,044,038 die, 27 cells added
     - ``eco-1.rst``
   * - eco-2
     - ``agc_top`` release 1.2: the ECO's touched nets routed in a session of their own with every
       other net held (``make eco1-held-route``)
     - 8 Metal2 spacing markers left after 45 router iterations, the same at 4 and 8 threads; with
       branches from old pins (``make eco1-branch-route``) 21 to 30 violations, stopped; no
       database, so no sign-off
     - 
     - 
     - 
     - 
     - 8 router markers
     - 
     - ``eco-2.rst``
   * - release-3
     - three configurations from a clean checkout (release 1.2 candidate, commit eae3eb7)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at ``agc_chain`` and ``agc_top``, SIGNOFF FAIL at
       ``agc_top_eco1`` on the goal ``nets_rerouted`` alone (79 against 68, pending); own checks
       pass on both tops, 12 views of each level of release 1.2
     - +0.362 (signoff, ECO top), +0.475 (top), +0.029 (partition); flat +0.029
     - 0
     - +0.023 (signoff, ECO top, fast), +0.024 (top); flat +0.034 fast, +0.070 slow
     - 0
     - signoff drc (main deck) and lvs pass at all three
     - 7,044,038 die, 27 cells added
     - ``release-3.rst``
   * - eco-3
     - ``agc_top`` release 1.2: the touched nets routed with every other net held (patches too),
       branches to windows of old wires, kept pin access at two registers, and the splice's check
       on the joined database (``make eco1``, commit ef47c9a)
     - ``signoff`` of ``agc_top_eco1`` in the development build (without ``--release``): SIGNOFF
       PASS, 31 groups; goals 27 cells added, 68 nets rerouted, 0 moved
     - +0.275 (signoff, top); flat +0.029
     - 0
     - +0.023 (signoff, top, fast); flat +0.034 fast, +0.070 slow
     - 0
     - signoff drc (main deck), lvs and routing pass; 0 markers from the router's checker on the
       joined database
     - 7,044,038 die, 27 cells added
     - ``eco-3.rst``
   * - release-4
     - three configurations from a clean checkout (release 1.2, commit ef47c9a fast-forwarded to
       77b11e8 before the ECO top's sign-off)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at ``agc_chain``, ``agc_top`` and
       ``agc_top_eco1``; ECO plan met (27 added, 68 rerouted, 0 moved); own checks pass on both
       tops, 12 views of each level of release 1.2
     - +0.275 (signoff, ECO top), +0.475 (top), +0.029 (partition); flat +0.029
     - 0
     - +0.023 (signoff, ECO top, fast), +0.024 (top); flat +0.034 fast, +0.070 slow
     - 0
     - signoff drc (main deck), lvs and routing pass at all three
     - 7,044,038 die, 27 cells added
     - ``release-4.rst``
   * - antenna-1
     - release 1.2's routed top without its 1,526 partition-edge diodes, read with five variants of
       the partition abstract (probe)
     - OpenROAD's checker reads a block pin's gate and diffusion areas at the pin's layer and
       ignores the rest; 11 nets over the joined limit by hand, 2 by the checker
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,044,038 die
     - ``antenna-1.rst``
   * - respin-1
     - ``agc_top`` release 1.3 rebuilt on the abstract with antenna figures, no blind diodes, joined
       antenna check in the ECO (commits 7afb5b2 to 9e9e3c8, development build)
     - final database; first sign-off failed ``electrical`` on an event-log output (64.94 fF
       against 64), mended in the ECO; later sign-offs of this build failed ``levels`` and ``lvs``
       on a stale partition run
     - +0.864 (signoff, top)
     - 0
     - +0.031 (signoff, top, fast)
     - 0
     - signoff drc (main deck, partitions flattened) passes
     - 7,044,038 die, 19,535 top cells, 73 antenna cells
     - ``respin-1.rst``
   * - release-5
     - both levels from a clean checkout (release 1.3, commit b2c12bf, continued at 9e9e3c8 after
       the ECO fix; the top's sign-off run again at 339846c after its figures were recorded)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at ``agc_chain``, ``agc_top`` failed ``record``
       alone; run again with the figures recorded: see the record; own checks pass, 12 views of
       each level
     - +0.864 (signoff, top), +0.029 (partition); flat +0.029
     - 0
     - +0.031 (signoff, top, fast), +0.036 (partition); flat +0.032 fast, +0.070 slow
     - 0
     - signoff drc (main deck), lvs and routing pass at both levels
     - 7,044,038 die, 73 antenna cells at the top
     - ``release-5.rst``
   * - mend-1
     - both levels on the mended RTL (release 1.4, commits 85a1af3 to 688ad8e, development build,
       7 threads)
     - final databases; ``--record --only`` at both levels, SIGNOFF PASS for ``agc_chain`` with
       ``--release``; flat timing passes
     - +0.535 (signoff, top), +0.152 (partition); flat +0.152
     - 0
     - +0.023 (signoff, top, fast), +0.046 (partition); flat +0.017 fast, +0.081 slow
     - 0
     - signoff drc (main deck) and lvs pass at ``agc_chain``; top not run
     - 7,044,038 die, partition 1,340,568, 66 antenna cells at the top
     - ``mend-1.rst``
   * - release-6
     - both levels from a clean checkout (release 1.4, commit d606851, fast-forwarded to eafa310
       before the top's sign-off; 7 threads)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at ``agc_chain`` and ``agc_top`` in one run without a
       stop, every own check passed, 12 views of each level
     - +0.535 (signoff, top), +0.152 (partition); flat +0.152
     - 0
     - +0.023 (signoff, top, fast), +0.046 (partition); flat +0.017 fast, +0.081 slow
     - 0
     - signoff drc (main deck), lvs and routing pass at both levels
     - 7,044,038 die, partition 1,340,568, 66 antenna cells at the top
     - ``release-6.rst``
   * - antenna-2
     - both levels with diodes at the SRAM inputs (commit 5166431, development build from an empty
       folder, 7 threads)
     - ``make signoff RELEASE=1``, stopped after the top's sign-off: SIGNOFF PASS at ``agc_chain``;
       ``agc_top`` failed ``antenna`` alone (``u_chain3/dec_i[11]``, 598.22 against 200 in the
       router's view); stricter antenna reading within 220 at both levels
     - +0.819 (signoff, top), +0.055 (partition)
     - 0
     - +0.031 (signoff, top, fast), +0.035 (partition)
     - 0
     - signoff drc (main deck), lvs and routing pass at both levels
     - 7,044,038 die, partition 1,340,568, 153 antenna cells at the top
     - ``antenna-2.rst``
   * - antenna-3
     - ``agc_top`` with a diode under the Metal2 track of a marked partition pin (commits 8d6c0d1 to
       485335b, development build on run antenna-2's folder, 7 threads)
     - top ECO with ``flow/agc_top/pin_diodes.tcl``; ``signoff run --release``: SIGNOFF PASS at
       ``agc_top``, 31 passed; joined check, antenna cells and stricter antenna reading pass
     - +0.819 (signoff, top)
     - 0
     - +0.031 (signoff, top, fast)
     - 0
     - signoff drc (main deck), lvs, routing and antenna pass at the top
     - 7,044,038 die, 154 antenna cells at the top
     - ``antenna-3.rst``
   * - release-7
     - both levels, release 1.5 (commit 8dbac72), ``make signoff RELEASE=1 NUM_CORES=7`` from a
       clean checkout
     - SIGNOFF PASS at ``agc_chain`` (30 passed) and ``agc_top`` (31 passed) with ``--release``,
       record 18 of 18 at each; every own check passed, the stricter antenna reading of both levels
       among them
     - +0.819 (signoff, top), +0.055 (partition)
     - 0
     - +0.031 (signoff, top, fast), +0.035 (partition)
     - 0
     - signoff drc (main deck), lvs, routing and antenna pass at both levels
     - 7,044,038 die, partition 1,340,568, 154 antenna cells at the top
     - ``release-7.rst``
