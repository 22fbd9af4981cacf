Run antenna-3: a diode under the Metal2 track of a marked partition pin
======================================================================

Run antenna-3 is the development build of the top's partition pin diode step (commits 8d6c0d1 and
52f3489) on run antenna-2's build folder at 7 threads. The partition and the top's stages up to
the routed base database were up to date, so ``make top-eco NUM_CORES=7`` ran the top's ECO and
the new step, then ``make top-records``, ``signoff run --release`` and ``signoff run --record
--only ...`` on the top, ``make check-antenna-joined``, ``make check-antenna-cells`` and ``make
check-antenna-strict-top STRICT_THREADS=4``. It is not a release run.

Why
---

In run antenna-2, ``agc_top`` failed ``signoff``'s antenna item alone, at ``u_chain3/dec_i[11]``
(598.22 against 200 on Metal2). The top's database carries the partition's router view, whose gate
area is scaled by what the partition's own wire leaves of the limit; at ``dec_i[11]`` that wire
takes 197.44 of 200, since the partition's input buffer lies 176 um from the pin. The 1.38 um2 of
top Metal2 at the pin is then over the limit unless a diode joins the pin on Metal2. The ECO's
router repair (``repair_antennas``) cannot clear it: in this run it put 8 diodes on the net in the
ECO rounds, and the pin stayed marked.

What changed
------------

* ``flow/agc_top/pin_diodes.tcl`` is a scripted last stage of the top's ECO, after the four ECO
  rounds and before the final report and GDS. It runs OpenROAD's antenna checker on the routed
  database, and for each marked input pin of a partition on its north or south edge places an
  ``sg13g2_antennanp`` in the nearest free row outside the partition's halo, with the diode's pin
  under the partition pin's Metal2 track, locks it, and routes the net again. Cells in the diode's
  way move and every other cell is held; nets of other cells with Metal2 or vias on the track
  between the two pins are routed again with it. A pin still marked after the route stops the step
  and leaves the database as it was.
* The first form of the step (commit 8d6c0d1) routed only the net and the moved cell's nets. On
  the routed base database that cleared the pin, but on the ECO database a horizontal Metal2 jog of
  ``net8119`` lay across the track at y 41.58 um, the router took the drop round on Metal3, and
  the step stopped as it should: ``still marked after the route: u_chain3/dec_i[11]``, the pin at
  598.22 as before. Commit 52f3489 routes such nets again too.
* ``scripts/layout_picture.py`` draws a window given in ``LAYOUT_WINDOW`` (um), and
  ``scripts/outline_figures.py`` counts the top's antenna cells by the step that named them.

The step's lines (``antenna-3/pin_diodes.txt``)::

    pin_diodes.tcl: 1 marked partition input pins: u_chain3/dec_i[11]
    pin_diodes.tcl: pin_diode_0 at (4763.52, 37.80) under u_chain3/dec_i[11] at x 4764.48, 1 cells in its way, 1 other nets on the track: net8119
    pin_diodes.tcl: 1 cells moved, 4 nets to route again
    pin_diodes.tcl: wrote /work/main/build/agc_top/results/ihp-sg13g2/agc_top/eco/6_1_fill.odb, none of the 1 pins marked after the route

The routed net in the final database has one Metal2 piece from y 40.22 to 49.24 um on x 4764.48
um, from the partition pin down to the diode's pin, where a Via1 joins them (read from the wire of
``net9525`` with ``scripts/antenna_lef.py``'s decoder in a scratch script).
``antenna-3/agc_top_pin_diode.png`` is the window 4750 to 4780 by 25 to 55 um of the top's final
DEF (``LAYOUT_WINDOW="4750 25 4780 55" python3 scripts/layout_picture.py ...``): the partition
above, its halo, and the drop at x 4764.48 ending at the diode in the row below the halo.

Results
-------

The ECO rounds found the same misses as in run antenna-2 (``antenna-3/eco_rounds.txt``): 24 hold,
2 slew, 1 antenna and 8 joined antenna violations in the first round, 1 hold and 1 antenna in the
second, and the antenna violation alone in the third and the shift round. ``signoff run
--release`` on the top (``antenna-3/top_signoff.txt``)::

    PASS  antenna      1 of 1 items passed, 202 s
    SIGNOFF PASS agc_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's power is counted from run antenna-2's passing ``--release`` run of the same
partition build. The record run wrote the top's figures to ``runs/signoff.csv`` (commit 485335b),
and the ``--release`` run's record item passed 18 of 18 against them.

Own checks (``antenna-3/antenna_checks.txt``, ``antenna-3/antenna_strict_top.txt``)::

    antenna_joined: 1238 nets with gates checked, worst joined ratio without diffusion 197.1 at hold9590/A on aligned_status\[95\] (Metal3)
    antenna_joined: every joined ratio is within its limit
    outline_figures: agc_top antenna cells 154 of 19837 cells without fill, 67 at SRAM inputs, 8 from the joined check, 1 at partition pins, 0 from the partition-edge step, 78 from repair, on 113 nets
    outline_figures: agc_top antenna cells 154, within the limit of 790
    antenna_strict: 6 gates marked, 6 over 200 (worst 201.81), 0 over the tolerance of 220, 0 markers of other rules
    antenna_strict: PASS every gate within the tolerance

The stricter reading took 1,603 s at 4 threads and marks the same six gates as in run antenna-2.
Of the 78 diodes from the router's repair, 8 are on ``net9525`` (the net of ``dec_i[11]``): the ECO
rounds' ``repair_antennas`` put them there in trying to clear the pin, and they are left in place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (signoff unless said)
     - Run antenna-2
     - Run antenna-3
   * - top setup (slow), hold (fast)
     - +0.819 ns, +0.031 ns
     - +0.819 ns, +0.031 ns
   * - top cell area, wire, power with its four partitions
     - 299,830 um2, 1.125 m, 151.5 mW
     - 299,831 um2, 1.125 m, 151.5 mW
   * - top antenna cells
     - 153
     - 154
   * - top SIGNOFF (``--release``)
     - FAIL, ``antenna`` at ``u_chain3/dec_i[11]``
     - PASS, 31 passed
   * - stricter reading, top GDS
     - 6 gates, 200.23 to 201.81, none over 220
     - 6 gates, 200.23 to 201.81, none over 220

Not run in this build: the hand-off views and the other own checks of ``make signoff``; the
release run of the head runs them.

Pictures: ``antenna-3/agc_top_final.png``, ``antenna-3/agc_top_antenna_cells.png`` (154 antenna
cells) and ``antenna-3/agc_top_pin_diode.png``.
