outline-2: the release 1.1 outline at both levels
=================================================

This run takes the partition shape of run outline-1 with a hard keep-out over the middle of the
delay-bank channel, through both levels to GDS, on commit 2b23bb3 in the development build at
8 threads. It is the floorplan of release 1.1, and run release-2 rebuilt it from a clean checkout
with the same databases.

Partition
---------

The keep-out (``tapcell.tcl``: y 517.86 to 559.44 um from x 526.08 to the core's east edge)
leaves five rows along each bank's pin edge. At the tree the channel held 1,084 cells, 649 of them
of the delay line, against 1,823 in run outline-1 (172 of them from the ring node). Global route
ended with no overflow (Metal3 reserve 0.1). The first ECO round found 17 setup misses (worst
-1.253 ns on the ring read path, repaired by resizing) and four history SRAM outputs
(``B_DOUT[8]``, ``[9]``, ``[10]`` and ``[14]``) whose capture registers the placer had put up to
346 um away, with up to 0.09 pF against the pin's limit of 0.06. The ECO could only resize a driver, so it now puts a buffer at such an SRAM
pin, and the shift round found nothing left. ``make chain-records`` then read setup +0.029 ns and
hold +0.042 ns slow, +0.036 ns fast, with no slew or capacitance miss.

What the shorter partition cost: the north band lost 80 um of height and now holds the carrier
loops and output registers at a higher density, the wirelength grew 1.7% (2,042,960 against
2,009,230 um, ``scripts/outline_figures.py``), and the partition's worst setup slack fell from
+0.127 ns (the 8 ns bound from ``u_ring_node.reg_addr`` to ``u_regs.reg_rdata``) to +0.029 ns
(``u_gain_mult.product_i_q[0]`` to ``u_gain_mult.out_i[13]``), both paths inside the partition.
The routing usage maps before and after the keep-out:

.. image:: outline-2/agc_chain_congestion_outline-1.png
   :width: 45%
.. image:: outline-2/agc_chain_congestion.png
   :width: 45%

Top
---

``size_die.tcl`` gave ``size_die: partition 1219.68 x 1099.98 um, die 5934.72 x 1186.92 um, top
region 866.88 um wide, 827.68 needed``. The event log sits at x 20.58 to 805.06 um, 77 um west of
``u_chain0``. The top's ECO needed one round (26 hold and 2 slew misses), where release 1.0 needed
three (5 setup, 177 hold, 14 capacitance).

``signoff run signoff/agc_top.toml --record`` passed every group but ``levels``, which failed only
because the partition's report from the same session had failed ``record`` on power (33.81 mW
against the 32.80 mW of release 1.0). ``signoff run --only ... --record`` on the partition then
wrote its new figures, and both levels' figures were committed (commits ea0a5fa and 7ab398d). Run
release-2 signed off both levels with them. ``outline-2/`` holds the lines of both signoff runs,
flat timing and the figures script.

Before and after
----------------

Release 1.0 figures are from run release-1 (``signoff`` report and ``scripts/outline_figures.py``
on its final databases), release 1.1 figures from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (outline-2)
   * - Die (top)
     - 6369.60 x 1273.86 um, 8,113,979 um2
     - 5934.72 x 1186.92 um, 7,044,038 um2 (-13.2%)
   * - Partition
     - 1146.24 x 1183.14 um, 1,356,162 um2
     - 1219.68 x 1099.98 um, 1,341,624 um2
   * - Top region width / placement density beside the event log
     - 1,595.52 um / 15.7%
     - 866.88 um / 33.9%
   * - Wirelength, partition / top (``signoff``)
     - 1,995,545 / 1,426,071 um
     - 2,029,592 / 1,183,981 um
   * - Setup slow, signoff, partition / top
     - +0.127 / +0.037 ns
     - +0.029 / +0.475 ns
   * - TNS
     - 0 at both levels
     - 0 at both levels
   * - Hold fast, signoff, partition / top
     - +0.031 / +0.030 ns
     - +0.036 / +0.024 ns
   * - Flat setup / hold fast / hold slow
     - +0.037 / +0.035 / +0.151 ns
     - +0.029 / +0.034 / +0.070 ns
   * - Power, partition / top with partitions (typical, bench workload)
     - 32.8 / 151.4 mW
     - 33.8 / 155.1 mW
   * - Static IR drop, partition / top (worst rail)
     - 0.142% / 0.110%
     - 0.134% / 0.159%
   * - ``sample_clk`` insertion at the top's port registers, slow / fast
     - 4.13 / 1.77 ns
     - 3.69 / 1.58 ns
   * - ``ring_clk`` insertion at the top's port registers, slow
     - 3.18 ns
     - 2.73 ns
   * - Antenna cells, partition / top
     - 121 / 1,618
     - 190 / 1,587
   * - DRC (main deck at the top), LVS
     - clean, clean
     - clean, clean

Run times on this machine, with other runs beside them: the partition from floorplan to its views
about 50 minutes, the top from floorplan to its records about 40 minutes, the top's ``signoff``
run 19 minutes at 5 cores.

Review findings
---------------

Worst setup path at the top. In release 1.0 it ran from ``u_regs.linked_mode`` to
``u_coordinator.rf_strobe`` at +0.037 ns. The flop is a ``sg13g2_sdfrbpq_1`` whose net reached 8
pins over 1,027 um of wire across the 1.6 mm region. In the smaller region the same net has 311 um,
the path is no longer among the 20 worst that ``signoff`` reports, and the top's worst setup path
is ``u_coordinator.rf_atten[2]`` to ``u_coordinator.rf_strobe`` at +0.475 ns. The fast hold at the
top, +0.030 ns in release 1.0 on a partition-to-top path (``u_chain0`` to ``aligned_status[73]``),
is now +0.024 ns on ``u_chain0`` to ``u_rssi.gen_chain[3].power_q[1]``, and +0.034 ns flat. Both
stop near the ECO's hold margin of 0.03 ns, so the smaller region did not move hold.

Antenna cells at the top. Of release 1.0's 1,618, 1,526 came from ``antennas.tcl``, which puts a
diode beside every partition input and beside every top gate that a partition output drives, because
the partition's abstract has no antenna figures and the top can't judge the gates inside it. The
router's repair added 92. By net: 744 on 471 links between partitions, 437 on 432 nets into a
partition, 359 on 328 nets from a partition into the top logic, and 78 on 56 nets inside the top
logic. In release 1.1 the edge step gives the same 1,526 and the repair 61 (1,587 in all). A
partition has 121 to 190 because its own nets are judged with real gate areas and only long ones
need a diode. Fewer cells at the top would need antenna figures in the partition's LEF, which
``write_abstract_lef`` does not write; this was not done.

Not done
--------

* The top's full signoff in this run used the partition's report of the same session, which had
  failed ``record``; the verdict of both levels together is that of run release-2.
* The stricter antenna reading was run on the release-2 GDS, which is the same layout (see run
  release-2).
* Run times are wall-clock times with other runs on the machine and are given as a rough guide.
