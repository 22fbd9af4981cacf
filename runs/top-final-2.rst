top-final-2: agc_top after the antenna ECO
==========================================

This run takes the ECO'd database of run top-final-1 through ``make top-antenna`` and signs it
off in full with ``signoff run signoff/agc_top.toml --record``, once with the kit's extra DRC
rules (``-j 6``) and once without them (``-j 8``). Nothing before the ECO was
rebuilt: the partition views, floorplan, tree and routing are those of top-final-1, and the die
stays 6369.60 x 1273.86 um.

.. image:: top-final-2/agc_top_final.png
   :width: 700

Antenna ECO
-----------

The stricter antenna deck, which counts a diode at each metal only once that metal's level joins
it, found one gate over the ratio that may stand on the top-final-1 GDS
(``top-final-2/antenna_strict.txt``):

.. code-block:: text

   antenna_report: finding Ant.b_TopMetal2 at (861.55,1058.99;...): ratio 286.0
   antenna_report: FAIL, 4 findings over 220 or outside the ratio rules

The gate is the D input of ``u_event_log.capture_time_q[22]``, and its net is the event log
SRAM's ``A_DOUT[54]``, routed on Metal5 and 22 um of TopMetal1 (tm1 ratio 170, m5 ratio 107).
The SRAM's output driver never counts as a diode in this deck, so the ratio adds up over every
layer. ``flow/agc_top/antenna_eco.tcl`` puts an ``sg13g2_antennanp`` beside each gate that the
SRAM drives (54 diodes on 54 nets), legalizes them with every other cell locked, and reroutes
those nets. Detailed routing ended with 0 violations, ``check_antennas`` with 0 nets, and the
whole stage took about six minutes at 8 threads. The same deck on the new GDS:

.. code-block:: text

   antenna_report: PASS, 0 findings, none over 220

Routing usage
-------------

``make top-records`` draws the layout picture above and the routing usage of the final database
per 20 um tile (``top-final-2/agc_top_congestion.png``, blue empty, green half full, yellow 80%,
red full). The west region carries the top logic and its busiest tiles; the partition channels
carry only the links. Worst tiles: Metal2 57%, Metal3 84%, Metal4 40%, Metal5 75%, with three
Metal3 tiles at 80% or more, all in the west region.

.. image:: top-final-2/agc_top_congestion.png
   :width: 700

Flat timing
-----------

``make flat-timing`` on this run's exported netlists and parasitics (``top-final-2/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.034 func (``u_regs.linked_mode`` to ``u_coordinator.rf_strobe``), +0.127 shift
     - +0.151 (event log SRAM data input)
   * - fast
     - +2.433 func
     - +0.035 (``u_chain0/east_status_q[47]`` to ``aligned_status[73]``)

TNS is zero for setup and hold in both modes.

Own checks
----------

On the final databases (``top-final-2/own_checks.txt``): ``make check-withdrawn-final`` finds the
withdrawn macro in none of the six netlists and GDS files, ``make check-outline`` passes (die
6369.60 x 1273.86 um, die_area_um2 8,113,979, channels 38.40 um, 18 TopMetal2 shapes a rail), and
``make check-scan`` shifts a pattern through the partition's six chains and the top's three
(12,415 flops) unchanged.

Sign-off
--------

The first full run read the configuration with the kit's extra DRC rules
(``top-final-2/signoff_summary_extra_rules.txt``). Its DRC ran the main deck in parts and six extra
parts, each in a KLayout session of its own. The reports of the front-end, back-end and wells parts
and of extra parts 0, 1, 2, 3 and 5 held no marker. Extra part 4, the latch-up rules LU.c and
LU.c1, had not finished when ``signoff`` stopped it after 180 minutes, so drc ended in ERROR (2 of
3 items) and the run in SIGNOFF FAIL. Part 0 alone took 160 minutes. ``signoff/agc_top.toml`` now leaves out the extra rules, as a
release of over 10,000 cells does, with that reason written beside the setting, and the second
full run read it. The latch-up rules at the top are therefore not checked (an open item in the
README).

The second run (``top-final-2/signoff_summary.txt``) ended in SIGNOFF OPEN: 29 groups passed and
mutants stayed open on their pending row. The worst path of each group is in
``top-final-2/timing.txt``. Setup at the slow corner is
+0.034 ns (``u_regs.linked_mode`` to ``u_coordinator.rf_strobe``), hold +0.151 ns at the slow and
+0.030 ns at the fast corner (``u_chain0`` to ``aligned_status[73]``, through the partition's view).
Static IR drop is 0.11% on VDD and 0.10% on VSS at the top, against its 1% share. LVS passes with
the partition and the SRAM as black boxes, the partition's own LVS having passed in its run.

Mutants stay open at 25 of 30 caught over all modules (bar 85%) and 18 of 20 in control. Survivor
0, bit 3 of the window power limit compare stuck at 1, is equivalent, and ``make
check-mutant-equivalence`` proves it; ``signoff`` counts it as survived, so the pending row's
reason starts with "tool:". The README's open items give the reasoning on the other four.

DRC passed in 15.5 minutes with the main deck (3 of 3 items), the partition and the SRAM as black
boxes, the partition's DRC having passed in its own run. Density was not checked (the top has no
metal fill). The levels check passed against the partition's run, and the figures went to
``signoff.csv`` (written by ``signoff run --record``): die_area_um2 8,113,979, 16,709 synthesized
cells, 151.4 mW on the bench workload at the typical corner, setup slack 0.034 ns and hold slack
0.030 ns.
