top-dev-1: agc_top on early partition views
============================================

The top was taken from synthesis to a routed database on early views of the partition: an abstract
LEF written from the placed ``agc_chain`` (run chain-place-1's flow, 3_6_place_repair_timing) and a
quick timing model of it, both under ``build/top_dev`` and not committed. The model's
``sample_clk`` pin came out with 5.96 pF and a 6.5 ns tree path from the unbuffered placed clock
net, so both were set by hand to 0.01 pF and 0.80 ns (slow) or 0.45 ns (fast). Every figure here is
an estimate on those views, and no GDS was merged. The run used ``NUM_CORES=4``.

The die follows from the partition. A 5:1 outline around a partition of 1164.48 x 1183.14 um gives
6369.60 x 1273.86 um (8.11 mm2). The four partitions sit in R0 with 38.40 um channels, and the top
region at the west takes the remaining 1522.56 um, against the plan's 0.85 mm, because the
partitions came out narrower than estimated. The event-log macro is in R0 in the north-west
corner. Each ``decN_*``, ``chzN_*`` and ``rptN_*`` pin sits straight below or above its partition
pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route
     - 0 overflow, 5.7% of resources used
   * - Detailed route
     - 0 violations
   * - Antenna diodes (partition inputs, gates driven by partitions)
     - 908 + 622, 0 antenna violations after global route
   * - Setup, abstract views, func
     - +1.629 ns slow, +2.859 ns fast
   * - Hold, abstract views
     - -0.572 ns slow, -0.291 ns fast, TNS -36.0 ns
   * - Setup, flat, func
     - +0.379 ns slow, +3.150 ns fast
   * - Hold, flat
     - -0.002 ns slow, -0.032 ns fast
   * - Spread of the partitions' mean ``sample_clk`` latency
     - 34 ps slow, 15 ps fast

One rerun was needed. With the platform's clock wire estimate at CTS the trunk to the partitions
read 2.9 ns, and once routed it read 1.7 ns, so the top's own tree had been delayed 1.2 ns too far.
``flow/agc_top/post_cts.tcl`` now estimates clock wires as Metal5, which predicted 1.83 ns.

The hold misses on the abstract views come from the hand-edited model, whose clock-to-output leaves
out the partition's tree, and they are not seen in the flat run. The flat run read the partition's
clock-tree database with placement parasitics, not its final netlist and SPEF, so the small flat
hold misses (-2 ps and -32 ps) are estimates too. Not run: the top's scan stitching in a full flow
run, GDS, DRC, LVS and sign-off. The picture is ``top-dev-1/agc_top_dev_abstract.png``.
