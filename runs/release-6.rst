release-6: make signoff for release 1.4 from a clean checkout
=============================================================

Run release-6 built release 1.4 with ``make signoff RELEASE=1 NUM_CORES=7`` in a fresh clone beside
the locked limits, with ``build/`` a link to an empty folder, on the development machine and beside
the development build of run mend-1. It ran once, from 13:26 to 16:28, without a stop, and ended with ``signoff_all: every step ran
and passed``
(``release-6/make_signoff.txt``). The clone started at commit d606851, which holds the whole
change and the partition's recorded figures. It was fast-forwarded to eafa310, which adds only the
top's recorded figures and run mend-1's record, at about 14:55, during the top's build and
50 minutes before the top's ``signoff`` run began. No build input changed with it.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Time
     - Result
   * - ``chain_build``
     - 13:26 to 14:45
     - done
   * - ``chain_signoff`` (``--release``), beside the top's build
     - 14:45 to 15:05
     - SIGNOFF PASS, 30 passed, record 18 of 18
   * - ``top_build``
     - 14:45 to 15:45
     - done; ECO rounds as in run mend-1
   * - ``top_signoff`` (``--release``)
     - 15:45 to 16:05
     - SIGNOFF PASS, 31 passed, record 18 of 18
   * - ``views``
     - 16:05 to 16:08
     - 12 views of each level checked; both abstracts carry antenna figures on every signal pin
   * - own checks
     - 16:08 to 16:28
     - all passed: flat timing (judged, with its annotation), four-state reset, scan shift, withdrawn
       macro, floorplan (51.99% at synthesis), outline, antenna cells (66, at most 790), joined
       antenna ratios, delay sweep (961 delays), step latency (8 to 9 cycles on every chain in
       both modes), coordinator test (6 cases) (``release-6/own_checks.txt``)

The verdicts, both from ``signoff run --release`` with ``lock`` and ``record`` passing
(``release-6/chain_signoff.txt``, ``release-6/top_signoff.txt``)::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults

The kit's extra DRC rules were not run (a release of over 10,000 cells), density was not checked,
and the partitions and the event-log SRAM are black boxes in DRC and LVS at the top; the
partition's run checked its inside. ``signoff/pending`` is empty.

Both levels' final databases, netlists and DEF are byte-identical to run mend-1's, at the same
thread count.

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run release-5)
     - Release 1.4 (this run)
   * - partition setup slow, ``func`` / hold fast
     - +0.029 / +0.036 ns
     - +0.152 / +0.046 ns
   * - partition cell area, wire, power, IR drop VDD / VSS
     - 410,285 um2, 2.030 m, 33.8 mW, 0.13% / 0.12%
     - 407,661 um2, 1.965 m, 32.5 mW, 0.13% / 0.11%
   * - partition outline
     - 1219.68 x 1099.98 um
     - 1218.72 x 1099.98 um
   * - top cells without fill, and antenna cells among them
     - 19,535 and 73
     - 19,715 and 66 (58 from the router, 8 from the joined check)
   * - top cell area
     - 293,604 um2
     - 297,895 um2
   * - die
     - 7,044,038 um2
     - 7,044,038 um2 (goal at most 7,100,000)
   * - top setup slow, ``func`` / ``shift``
     - +0.864 / +1.293 ns
     - +0.535 / +1.618 ns
   * - top setup fast, ``func`` / ``shift``
     - +2.786 / +5.621 ns
     - +2.652 / +5.703 ns
   * - top hold fast, ``func`` / ``shift``
     - +0.031 / +0.031 ns
     - +0.023 / +0.023 ns
   * - top hold slow, ``func`` / ``shift``
     - +0.070 / +0.070 ns
     - +0.081 / +0.081 ns
   * - top outputs, setup slow / hold fast (signoff)
     - +1.056 (``rf_atten[5]``) / +0.031 ns
     - +0.621 (``rf_atten[6]``) / +0.023 ns (``chz0_q[5]``)
   * - flat timing: setup / hold fast / hold slow
     - +0.029 / +0.032 / +0.070 ns (printed, not judged)
     - +0.152 / +0.017 / +0.081 ns, each judged against 0 (met)
   * - signal wirelength
     - 1.127 m
     - 1.138 m
   * - power, bench workload, typical
     - 154.7 mW
     - 149.8 mW
   * - top static IR drop VDD / VSS
     - 0.123% / 0.120%
     - 0.219% / 0.187%
   * - DRC (main deck), LVS
     - clean, clean
     - clean, clean
   * - mutants, all / control, top
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20 (survivors 0, 29, 108, proven equivalent in functional mode)
   * - mutants, all / control, partition
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20 (survivors 0, 9, 26)
   * - stricter antenna reading (probe, below)
     - 9 gates at four places, 200.24 to 202.45
     - 8 gates at four places, 200.18 to 250.21

The top's setup path moved from ``linked_mode`` to ``entry_q`` (+0.864 ns) to a partition status
link into ``rf_strobe`` (+0.535 ns, ``u_chain0/west_status_out[81]``). The fast hold margin fell
from +0.031 to +0.023 ns, on the link from ``u_chain0/west_status_out[71]`` to
``aligned_status[71]`` and on the ``chz0_q[5]`` output. The top's IR drop rose to 0.22%, worst at a
clock buffer near the top region's east end (828.24, 986.07), against the top's budget of 1%. The
cause of the rise was not traced.

Flat timing
-----------

``make flat-timing`` now judges every figure against its limit and fails on any miss. In this run
it passed in both modes, with every driver of a loaded net annotated at both corners
(``release-6/flat_timing.txt``)::

    flat_timing: func slow setup WNS +0.152 ns, limit 0, met (u_chain1/u_ring_node.reg_addr[8]$_DFFE_PP_/Q to u_chain1/u_regs.reg_rdata[10]$_DFFE_PP_/D)
    flat_timing: func fast hold WNS +0.017 ns, limit 0, met (u_chain0/east_status_q[45]$_DFF_PN0_/Q to aligned_status[71]$_DFF_PN0_/D)
    flat_timing: func slow setup output port WNS +0.621 ns, limit 0, met (u_coordinator.rf_atten[6]$_SDFFE_PN0N_/Q to rf_atten[6])
    flat_timing: func fast hold output port WNS +0.017 ns, limit 0, met (u_chain0/u_gain_mult.out_q[5]$_SDFF_PN1_/Q to chz0_q[5])
    flat_timing: func fast annotation, 125145 of 127007 drivers annotated, 1862 not annotated (1403 with no net, 459 with no load, 0 loaded), 0 partly annotated

The flat fast hold of +0.017 ns on the link into ``aligned_status[71]`` starts at the partition's
register, where the top's sign-off (+0.023 ns) starts at the partition's Liberty view.

Stricter antenna reading (probe)
--------------------------------

The reading of ``signoff help closing`` (the kit's antenna deck with a diode counted only once its
metal joins it) ran by hand on run mend-1's top GDS, whose database this run rebuilt byte for byte
(28 minutes). ``signoff`` does not make this reading. It marked 8 gates at four places:

.. list-table::
   :header-rows: 1

   * - Place (um, top's frame)
     - Gates
     - Cumulative ratio
   * - top logic beside ``u_rssi`` (198.6, 785.3)
     - 2
     - 201.66 (Metal3 and up)
   * - top logic beside ``u_rssi`` (773.1, 580.4)
     - 2
     - 200.18 (Metal4 and up)
   * - under the event log's outline (544.2, 1064.3)
     - 2
     - 202.15 (Metal4 and up)
   * - inside ``u_chain0``'s outline (1035.2, 174.8)
     - 2
     - 250.21 (Metal4 and up), 248.97 at Metal3

The last place is over the reading's tolerance of 220. It lies 144.3 um east and 125.7 um north
of ``u_chain0``'s origin, where the partition's DEF and the top's GDS hold only a filler
(``sg13g2_fill_8``, with GatPoly, pSD and NWell shapes and no Activ) within 0.6 um, and no metal.
The marker was therefore not traced to a transistor or a net. None of the four places is repaired;
the kit's deck as installed, which ``signoff`` runs, passes all of them.

Pictures
--------

The layout of the final top, its floorplan and the places of its 66 antenna cells:

.. image:: release-6/agc_top_final.png

.. image:: release-6/agc_top_floorplan.png

.. image:: release-6/agc_top_antenna_cells.png

CI
--

``.ci/run`` in a fresh clone of eafa310 with an empty HOME passed 31 of 31 steps in 24 min 53 s
beside this run's top build and partition sign-off (11 threads busy), and in 15 min 25 s alone
after it. The later commits change records and documents only.

Not checked
-----------

* The kit's extra DRC rules, the latch-up rules among them, at the top; metal density at both
  levels.
* The cut (via) ratios across the partition edges (runs antenna-1 and respin-1).
* The gates of the stricter reading are not repaired, and the place inside ``u_chain0``'s outline
  at 250.21 was not traced.
* The top's sample and report pins moved with the partitions (integration notes, "Release 1.4
  changes"). They were not compared with a release 1.3 layout.
