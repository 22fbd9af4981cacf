Run antenna-2: diodes at the SRAM inputs and the stricter antenna reading
========================================================================

Run antenna-2 is the development build of the SRAM input diodes (commit 5166431) from an empty
build folder at 7 threads: ``make chain-views chain-records``, then ``make signoff RELEASE=1
NUM_CORES=7`` on that build (the partition's stages were up to date, so it built the top, signed
off both levels and was stopped after the top's sign-off), beside ``signoff run --record --only``
at each level (the checks that write a figure) and ``make check-antenna-strict-chain`` and
``-top``. It is not a release run: the build did not start from a clean checkout.

Why
---

The kit's antenna deck, read so that a driver or diode counts at a metal only once that metal
joins it to the gate (the reading of ``signoff help closing``), marked the history SRAM's
``A_ADDR[7]`` in release 1.4's ``agc_chain`` at 251 on Metal4 against the limit of 200. That
reading of release 1.4's GDS was not repeated in this run, whose build folder started empty. The SRAM's
own wire from a pin to its gates takes up to 41% of the limit (``ANTENNAMAXAREACAR`` 82.4 on
``A_ADDR`` of the 512x16), and OpenROAD's checker, which the router repairs against, does not count
it. ``signoff``'s antenna item and the kit's deck as shipped pass such a gate.

What changed
------------

* ``flow/common/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` in the first free row beside every
  SRAM input that logic drives, in the floorplan before any cell is placed, and fixes it (FIRM).
  Inputs tied by a tie cell are left out. The partition has 152 such diodes at its three SRAMs
  (6 at clock pins), at most 13.88 um from their pins by row distance plus offset along the edge;
  the top has 67 at the event log's SRAM (1 at a clock pin), at most 11.36 um::

      macro_diodes.tcl: 152 diodes beside the driven inputs of 3 macros matching RM_IHPSG13_*, at most 13.88 um from their pins' edge points, 6 of them at clock pins and not yet joined; 656 tied inputs left out
      macro_diodes.tcl: 67 diodes beside the driven inputs of 1 macros matching RM_IHPSG13_*, at most 11.36 um from their pins' edge points, 1 of them at clock pins and not yet joined; 217 tied inputs left out

* Each diode keeps its pin's name, and is joined to its pin's net again before global routing and
  in every ECO round, since hold delay cells, repair buffers and the clock tree leave it on the
  driver's side. Before global routing 93 of the partition's 152 had to be joined again, and 3 of
  the top's 67; the partition's first ECO round found 2 more off their pins' nets after global
  route's repair, and joined them.
* A clock pin's diode is joined only once the tree is built: a first try with it joined in the
  floorplan stopped the tree builder's latency balancer with signal 11 (``cts::LatencyBalancer::
  buildGraph``).
* A first try that placed the diodes just before global routing, among the placed cells, left 71
  of 226 more than 20 um from their pins (up to 167 um) where the rows along the banks' pin edges
  were full. That try was not routed.
* ``scripts/antenna_strict.sh`` makes the stricter reading on a GDS and fails above the reading's
  tolerance of 220 (``make check-antenna-strict-chain``, ``-top``; both in ``make signoff``).
  ``make test-antenna-strict`` sees it fail on an inverter with 80.6 um2 of Metal2 on its input
  (333.87); it runs in CI.

Partition
---------

Global route ended with no overflow and detailed route with 0 violations. The ECO found 18 setup,
5 hold, 28 slew, 7 capacitance, 11 unbuffered-port and 14 clock-slew misses in its first round, 6
setup, 2 slew and 4 clock-slew misses in the second, and 1 and 2 slew misses in the third and the
shift round. ``signoff run --release`` gave SIGNOFF PASS (``antenna-2/chain_signoff.txt``)::

    SIGNOFF PASS agc_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stricter reading of the partition's GDS (11 minutes, ``antenna-2/antenna_strict_chain.txt``)::

    antenna_strict: 4 gates marked, 4 over 200 (worst 201.81), 0 over the tolerance of 220, 0 markers of other rules
    antenna_strict: PASS every gate within the tolerance

Top
---

The top was built on the partition's views. Its ECO added a diode beside eight partition-edge pins
from the joined check, as in release 1.4. ``signoff run --release`` on it passed 30 items and
failed ``antenna`` (``antenna-2/top_signoff.txt``)::

    SIGNOFF FAIL agc_top (not signed off): 30 passed; failed: antenna; not applicable: frozen, rebuilt, faults
    fail nets: 1 nets break an antenna rule: net9525 on Metal2 at u_chain3/dec_i[11] (ratio 598.22, at most 200.00)

The cause is in the new partition layout. The input buffer of ``dec_i[11]`` (``input2058``) lies
176 um east of its pin, so the partition's own wire gives that pin's gate a ratio of 197.44 at
Metal3 (the abstract's ``ANTENNAMAXAREACAR``). The top's router reads a view whose gate area is
scaled by what is left of the limit (0.0023 um2 against 0.1807), and the top's database, which
``signoff`` checks, carries that view. Against it, the 1.38 um2 of Metal2 at the pin that the top's
wire does not join to a driver or diode read 598. The ECO's joined check
(``scripts/antenna_joined.py``) found no joined ratio over its limit after its first round, and
the stricter reading of the top's GDS, which holds the partitions'
layout, found no gate over the tolerance (24 minutes, ``antenna-2/antenna_strict_top.txt``)::

    antenna_strict: 6 gates marked, 6 over 200 (worst 201.81), 0 over the tolerance of 220, 0 markers of other rules

A second ECO of the top gave the partition pins that OpenROAD's checker marks a diode just outside
the partition's edge, as the joined check does. It added one in each of its four rounds, and the
pin was still marked after each: in the first round the hold repair put a buffer ahead of the pin
and left the diodes on the driver's side; why the later three did not clear it was not traced. That change was
stopped in the shift round and taken out; its database is not the one recorded.

In a scratch session on the top's routed database before its ECO (``base/6_final.odb``), a diode
placed in the row right below the partition's halo with its pin on the Metal2 track of
``u_chain3/dec_i[11]`` (x 4764.48 um) and locked there was joined by a straight Metal2 drop from
the pin after the net was routed again, and ``check_antennas`` found no violation (0 nets, against
1 before). The same diode left free was moved 2.9 um east by the legalizer, joined on Metal3, and
the pin stayed at 525.17. No flow step makes that placement yet.

The top's figures were recorded on the first ECO's database (``record`` 18 of 18 in its
``--release`` run); the partition's power is counted from its passing ``--release`` run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (signoff unless said)
     - Release 1.4 (run release-6)
     - Run antenna-2
   * - partition setup, hold
     - +0.152 ns, +0.046 ns
     - +0.055 ns, +0.035 ns
   * - partition cell area, wire, power
     - 407,661 um2, 1.965 m, 32.5 mW
     - 407,371 um2, 2.049 m, 32.9 mW
   * - partition SIGNOFF
     - PASS
     - PASS
   * - top setup (slow), hold (fast)
     - +0.535 ns, +0.023 ns
     - +0.819 ns, +0.031 ns
   * - top cell area, wire, power with its four partitions
     - 297,895 um2, 1.138 m, 149.8 mW
     - 299,830 um2, 1.125 m, 151.5 mW
   * - top antenna cells (``floorplan_picture.py``)
     - 66
     - 153 (67 at the event log's SRAM)
   * - top SIGNOFF
     - PASS
     - FAIL, ``antenna`` at ``u_chain3/dec_i[11]`` (598.22 against 200)
   * - stricter reading, partition GDS
     - not run
     - 4 gates over 200, worst 201.81, none over 220
   * - stricter reading, top GDS
     - 8 gates at four places, 200.18 to 250.21
     - 6 gates at three places, 200.23 to 201.81, none over 220

Not run in this build: the hand-off views and the own checks of ``make signoff`` after the top's
sign-off (flat timing, reset, scan, withdrawn macro, floorplan, outline, antenna cells, joined
ratios, delay sweep, step latency, coordinator test), since the script was stopped there.

Pictures: ``antenna-2/agc_chain_final.png``, ``antenna-2/agc_top_final.png`` and
``antenna-2/agc_top_antenna_cells.png`` (the top's 153 antenna cells).
