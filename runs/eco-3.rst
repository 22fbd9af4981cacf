Run eco-3: the gain-port ECO routed with every other net held, and branches for the nets that gain a load
======================================================================================================

Run eco-3 is the seventh try at the ECO plan's goal of at most 68 rerouted nets, which runs eco-1
(79) and eco-2 (no database) missed. It keeps run eco-2's held route (the touched nets routed in a
session of their own from DEF, every other net held as special wires, the wires spliced back into
the placed database) and adds four things that the tries below found were missing:

1. **Patches.** Run eco-2 held each net by the shapes of ``odb::dbWirePathItr``, which leaves out
   the min-area patches (``RECT`` steps) of a wire: 31,253 patches on 13,230 nets of release 1.1's
   top were not in the route session at all. ``gain_port_route.tcl`` now holds them too, and both
   scripts compare wires with their patches.
2. **Branches.** A net that only gains a load (18 nets, and the two new D nets of item 4) keeps its
   old wire. In the route session the old wire and the old pins go to a special net of their own
   (``eco1_hold_NAME``), and the net gets a pin of its own (``eco1_anchor_NAME``) on a window of
   its old wire: up to 4 um of a straight Metal2 to Metal5 segment near the new pins, at least
   0.8 um from an end where other shapes join, with a gap of 0.4 um to the holder's shapes on
   either side, which an obstruction fills. The router then routes only the branch from the new
   pins to the window, and the splice appends the branch to the old wire.
3. **The splice's own check.** ``gain_port_splice.tcl`` runs the router's checker
   (``drt::check_drc``) on the joined database over the box of every touched net with 20 um
   around it, and stops on any marker. Markers of the route session no longer stop the stage,
   since that session reads the held nets as special wires, whose rules the router applies
   otherwise (below).
4. **Kept pin access.** The new D nets of the ``rf_strobe`` and ``rf_atten[15]`` registers start
   with the old D net's Via1 on the D pin and the Metal2 segment on it (``ECO1_KEEP_ACCESS`` in
   ``eco/eco1.mk``), and are routed as branches from the gate to that segment.

The start database was release 1.1's final top (``$(TOP_ECO)/6_final.odb``) in the development
build, the database of run release-3's flow. Every route ran at 8 threads.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1 (commit 31387cb)
     - Branches with the old wire as special wires of the net itself (not made special), the
       anchor 20 um long; kept access at ``rf_strobe`` only
     - 0 router markers, 68 wires joined, 0 antenna violations. ``signoff run`` (full, with
       ``--record``, stopped by its process group id once it had failed): ``frozen`` 6 of 6,
       ``routing`` failed with 13 shorts and 49 rule markers, every one between a branch net's
       old wire and another touched net (``try1_signoff_routing.txt``). The router reads special
       wires only of a special net, so the old wires of the 19 branch nets were not in the
       session. The database was not used further.
   * - 2
     - Old wire on the holder net, window 4 um long abutting the holder's shapes
     - Stopped after 11 iterations at 27 to 28 violations: each window met its holder as a short
       at both ends
   * - 3
     - Gap of 0.4 um between window and holder
     - 21 markers after 10 iterations (capped): the branches ran into the gaps and met the
       holder's cut ends
   * - 4
     - Gaps filled with obstructions on the window's layer
     - 1 marker after 10 iterations (capped): ``eco1_atten_gate_15_d`` against the old wire of
       ``net900`` at the ``rf_atten[15]`` register's D pin. The splice's checker found 3 markers
       on the joined database: a Metal3 short between ``eco1_notice_gate_1_d`` and
       ``u_rssi.gen_chain[0].partial_q[34]`` and a Metal2 spacing between ``_00988_`` and
       ``net5794``, both at patches that the session had not held (item 1)
   * - 5 (commit ef47c9a, the release flow)
     - Patches held, kept access at ``rf_atten[15]`` too, route markers judged on the joined
       database
     - 1 router marker left after 47 iterations, Metal2 spacing between ``eco1_atten_gate_15_d``
       and ``net7302`` at (711.08, 882.74), where the new D net runs on the old D net's shapes
       of release 1.1. The splice's checker found **0 markers** on the joined database, 68 wires
       joined, 0 antenna violations.

The one marker of try 5 lies between the new D net of ``rf_atten[15]`` and the Via1 of
``net7302`` beside it, where the new net runs on the shapes of release 1.1's D net, which release
1.1's route and sign-off passed as regular wires. In the session ``net7302`` is a special wire, and the router's spacing
between a via's enclosure and a wire differs for special wires. The checker on the joined
database, where both are regular wires again, finds nothing there.

The splice's check was seen to fail on two bad inputs (``splice_check_bad_input.txt``): on try
1's route files it stopped with 51 markers in the ECO's region (with the splice as it stood before
its shape comparison took in patches; the check's code is the same since), and with the release
flow's splice (commit ef47c9a) on try 5's route files with the wire of ``eco1_strobe_gate_d`` moved
0.48 um east, points and shapes alike, it stopped with 6 markers (shorts to ``eco1_strobe_net``
and ``VDD``). A re-run of run eco-2's held route with the patches held (every touched net routed
whole, 6 threads) was stopped by its process group id after 21 iterations at 16 violations, to
free the cores for run release-4; it gave no result.

Results
-------

The release flow's ``make eco1`` in the development build (commit ef47c9a) gave the same wires as
try 5, byte for byte (``eco1_wires.tcl``). Its own lines are in ``gain_port_lines.txt``; the
router's violation counts per iteration in ``detailed_route_lines.txt``.

``signoff run signoff/agc_top_eco1.toml --record -j 6`` on that database (development build,
commit ef47c9a, without ``--release``; ``eco1_signoff.txt`` holds every line) ended in
``SIGNOFF PASS agc_top_eco1: 31 passed; not applicable: rebuilt, faults, record``. Its figures went
to ``runs/signoff.csv`` (commit 77b11e8). Beside run release-3, whose ECO database came from run
eco-1's route in the ECO's own session:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3 (eco-1's route)
     - eco-3
   * - ECO plan goals
     - cells added 27, **nets rerouted 79**, cells moved 0
     - cells added 27, nets rerouted 68 (at most 68), cells moved 0
   * - ``frozen``
     - 6 of 6, 0 changes
     - 6 of 6, 0 changes
   * - setup, slow corner
     - +0.362 ns, ``rf_atten[2]`` to ``rf_strobe``
     - +0.275 ns, the same path
   * - hold, fast corner
     - +0.023 ns
     - +0.023 ns (+0.023425), ``u_chain0/west_status_out[84]`` to ``power_q[1]`` of chain 3
   * - ``rf_*`` output budget
     - +1.206 ns setup, slow
     - +1.195 ns setup, slow (``rf_atten[0]``); +0.031 ns output hold, fast (``chz0_gain[7]``)
   * - routing (signoff's checker)
     - 0 violations, 0 shorts
     - 0 violations, 0 shorts, 0 opens of 20,419 signal nets
   * - DRC (main deck), LVS, antenna
     - clean, clean, 0 nets
     - clean (590 rules), clean (266,689 instances, 20,618 nets), 0 nets
   * - IR drop
     - 0.14% VDD, 0.16% VSS
     - 0.143% VDD, 0.159% VSS
   * - power
     - 155.1 mW
     - 155.1 mW
   * - wire length
     - 1,186,072 um
     - 1,186,040 um (``runs/signoff.csv``)
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The setup slack fell by 0.087 ns on the path into the ``rf_strobe`` register, whose new D net now
runs from the gate to the old D net's access (item 4) instead of on the route that the router chose
in run eco-1. ``agc_top_eco1_cells.png`` shows the 27 added cells (red) on the cell rows, drawn by
``make eco1-records`` from this database; ``agc_top_eco1_final.png`` the whole top.

``make eco1-flat-timing`` on that run's exported netlists and parasitics with the partition's
(``flat_timing.txt``, both modes): setup +0.029 ns (inside a partition, as in release 1.1), hold
+0.034 ns fast and +0.070 ns slow, equal to run release-3.

The stricter copy of the kit's antenna deck (run release-2's, by hand, 25 minutes) on this run's
GDS marked the same 11 gates at the same five places as on release 1.1 and run release-3, with
cumulative ratios from 200.2 to 202.4 against 200, none near the added cells; no repair was made.

Not done here: the held-route tries of run eco-2 were not repeated to the end with the patches
held.
