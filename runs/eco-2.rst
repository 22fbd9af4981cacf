Run eco-2: the gain-port ECO's touched nets routed with every other net held
============================================================================

Run eco-2 is a sixth try at the ECO plan's goal of 68 rerouted nets, which run eco-1 missed with 79
(``runs/eco-1.rst``). In the ECO's own session the detailed router starts again from the guides of
every net and moves neighbours to make room; holding every other net as special wires in that
session stopped OpenROAD (try 2 of run eco-1). This try routes in a session of its own:

1. ``gain_port_eco.tcl`` adds and places the 27 cells as in run eco-1, takes up the wires of the
   23 nets that lost a pin, fills, and writes the placed database, its DEF and the list of the 68
   touched nets.
2. ``flow/agc_top/gain_port_route.tcl`` reads the tech, cell, SRAM and partition LEFs and the
   placed DEF, turns the wire of every other routed net (20,212 nets) into special wires of the
   same shapes, and runs the flow's global-route settings, ``global_route`` and
   ``detailed_route`` on the 68 touched nets alone. It writes their wires opcode by opcode.
3. ``flow/agc_top/gain_port_splice.tcl`` would encode those wires again in the placed database,
   compare each copy with the route's shape by shape, and check antennas. It runs only when the
   route leaves no marker.

The start database was release 1.1's final top (``$(TOP_ECO)/6_final.odb``) of run release-3,
copied into the development build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and command
     - Threads
     - Detailed route
     - Markers left
   * - 1
     - 6631e81, the three scripts by hand with the commands of ``make eco1`` there
     - 4
     - 45 iterations, 33 min 36 s (violations 138, 95, 103, 80 ... 28 ... 16 ... 8, 7, 8)
     - 8
   * - 2
     - a2903a2, ``make eco1-held-route`` (the same route script behind the release
       flow's placement script); the picture was drawn by hand with the command that the target
       now runs after the route
     - 8
     - 45 iterations, 13 min 19 s, the same violation counts
     - 8, the same markers, and the same places for the 27 cells

The markers (``eco1_route_drc.rpt`` of run 2, equal to run 1's), all Metal2 spacing::

    net903 with u_event_log.counting_q       (356.36, 870.98)
    net903 with u_coordinator.update_recovery (356.74, 870.56)
    net903 with itself                        (373.34, 803.56), twice
    net5783 with net894                       (650.78, 870.81)
    net5885 with net889                       (759.74, 818.20)
    net888 with itself                        (758.02, 814.66)
    eco1_strobe_gate_d with u_rssi.gen_chain[1].scaled_q[19] (635.62, 693.74)

``held_route_markers.png`` shows them in blue, with the added cells in red, on the cell rows of a
458 x 254 um window. ``net903`` is the ``rf_strobe`` Q net, ``net888``, ``net889`` and ``net894``
are ``rf_atten`` Q nets: nets that only gain a load. The route session gives them new guides from
scratch, and the router then routes the whole net again, up to its old loads, where the held
neighbours leave no legal way in: the four markers of ``net903`` lie 240 to 255 um west of the
nearest added cell, where that net runs to its old loads. The other four lie among the added
cells, between a touched net and a held neighbour or within one touched net. In the ECO's own
session the router moves such a neighbour (the 9 of run eco-1).

The splice was seen to work on a scratch copy of the partition's final database: 30 signal nets
within 40 um of one point had their wires taken up, the route session routed them with 26,560
nets held (0 markers, 19 s), and the splice joined the 30 wires, each equal in shapes to the
route's, with 0 antenna violations. Every other net's wire data was equal, opcode for opcode, to
the start database's. With one point of the wire file moved by 0.21 um the splice stopped with
``the copy of net2096 differs from the route's wire``.

Branches from an old pin
------------------------

Seven of the eight markers involve a net that only gains a load. Two more runs kept the old wires
of those 18 nets and routed only their new pins (``make eco1-branch-route``, ``ECO_BRANCHES`` set,
8 threads): in the route session each such net keeps its new pins and the old pin nearest to them,
its old wire is held as fixed shapes, and the splice would append the branch to the old wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Old wire of a net that gains a load
     - Result
   * - 3
     - held as special wires of the net itself
     - The global router skipped the 18 nets (``Routed nets: 50``), so they got no wire and the
       route script stopped. The other 50 nets ended at 1 marker after 45 iterations, Metal2
       spacing between ``eco1_strobe_gate_d`` and ``u_rssi.gen_chain[1].scaled_q[19]`` at
       (635.62, 693.74), the one marker of runs 1 and 2 that no gain-only net takes part in.
       This form of the script was replaced by run 4's and is not kept.
   * - 4
     - held as special wires of a net of its own (``eco1_hold_NAME``), the form the target now
       runs
     - All 68 nets were routed, and the router's count went 98, 56, 48, 35 and then stayed
       between 21 and 30 through 56 iterations. The run was stopped as not converging, so no
       marker report was written.

A likely cause, not confirmed since no marker report was written, is that each branch starts at a
pin that the held shapes of the holder net already reach, so the two nets meet there. A branch
would then need to start on the old wire itself, as a pin of its own net. That was not tried, and
the splice's code that appends a branch to an old wire has not run.

What it tells
-------------

With every other net held, the touched nets have no clean route: the 68-net plan needs the router
either to move neighbours (run eco-1: 9) or to keep the old wires of the nets that only gain a
load, which a route from fresh guides does not do and which runs 3 and 4 did not reach. Even then
one marker is left (run 3), inside the outline of the ``rf_strobe`` register (placed at 633.12,
691.74), on its new D net. The release flow stays at run eco-1's method, and the goal stays in
``signoff/pending`` at 79. A next try would start each branch on the old wire itself and give the
strobe gate a site from which its output reaches the register's D pin clear of held wires.

``gain_port_lines.txt`` holds the scripts' own lines of run 2 and ``detailed_route_lines.txt`` the
router's violation counts. Not done here: no database came out, so no signoff check ran on this
try.

Later finding
-------------

Run eco-3 found that this run's held nets lacked their min-area patches: ``hold_net`` took the
shapes of ``odb::dbWirePathItr``, which leaves out a wire's ``RECT`` steps, and 31,253 patches on
13,230 nets of release 1.1's top were not in the route session. Some of the markers above may
come from that, and some routes that the router found may cross a patch. The tries of this run
were not repeated with the patches held; the release flow now holds them (``runs/eco-3.rst``).
