outline-1: a shorter, wider partition
=====================================

Release 1.0 (run release-1) left the top region 1,595.52 um wide for 286,760 um2 of top cells and
the event log, a placement density of 15.7%, because the 5:1 die followed the nearly square
partition. This run reshaped the partition to free that area, with the RTL, the synthesized
netlist, the 52% sizing and every budget unchanged. The derivation is in the specification
("Floorplan").

Partition shape
---------------

``CORE_HEIGHT`` went from 1160.46 to 1084.86 um, so ``size_core.tcl`` made the core
1204.32 x 1084.86 um from the same 679,268 um2 of cells and macros. The die margins, which hold
only pin access, went from 10.08 / 11.34 um to 7.68 / 7.56 um. The partition is 1219.68 x
1099.98 um (1,341,624 um2, goal 1,356,200). The macro stack is unchanged, so the north band above
the upper bank lost 80 um (from 348 to 265 um) and the west region gained 76 um of width (from 450
to 526 um). The link pins now reach down to y 825.30, 6 um above the band's floor, at the same
three-track pitch.

Global route, first tries
-------------------------

All four tries below placed identically (the same post-CTS slack at 7 and 8 threads), and each was
judged at global route.

.. list-table::
   :header-rows: 1

   * - Try
     - Placement density
     - Metal3 reserve
     - Overflow (Metal3 / Metal5)
   * - 1
     - 0.60
     - 0.2
     - 7 / 12, ``GRT-0116``
   * - 2
     - 0.55
     - 0.2
     - 16 / 72, ``GRT-0116``
   * - 3 (probe, 7 threads)
     - 0.55
     - 0.1
     - 1 / 1, ``GRT-0116``
   * - 4 (probe, 7 threads)
     - 0.65
     - 0.1
     - 2 / 2, ``GRT-0116``
   * - 5
     - 0.60
     - 0.1
     - 0 / 0

Every overflow of try 1 lay in one column of gcells, x 583.2 to 590.4 um, from y 460 (over the
lower bank) to 619 (over the upper bank). A query of the supply wires there found a ``VDD``
TopMetal1 strap at x 587.18 to 589.38 um with a via stack from Metal1 to TopMetal1 at every rail,
61 um inside the delay-bank channel. The stacks take horizontal tracks on Metal3 and Metal5 where
the channel's traffic meets its west mouth. Release 1.0 had the same strap 65 um inside its
channel, so the change was in the demand: the placer had filled the channel to 44% (37% in
release 1.0), with 172 ring-node cells among those of the delay line. A lower placement density
spread more cells into the channel and made it worse, so try 5 kept 0.60 and lowered the Metal3
reserve to 0.1 in the partition's global-route hook.

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    violation type: Horizontal congestion
        comment: capacity:25 usage:28 overflow:3
        bbox = (583.2000, 532.8000) - (590.4000, 540.0000) on Layer -

Routed partition of try 5
-------------------------

Try 5 routed to 0 markers and went through the partition's ECO rounds. The result was not usable.
Its final report (``make chain-records``) read slow-corner setup -0.107 ns on the ring read path
(``u_ring_node.reg_addr[3]`` to ``u_regs.reg_rdata[15]``, the 8 ns bound between the two clocks,
+0.127 ns in release 1.0) and 11 slew and capacitance misses, and the ECO's slew buffers had
stacked into ladders over four rounds:

::

    eco_slew_buffer_shift_1_011256/A        2.51    3.31   -0.80 (VIOLATED)
    _37834_/Y                               2.51    3.29   -0.78 (VIOLATED)
    u_delay_line.u_bank0.u_macro/B_ADDR[6]    0.60    0.67   -0.08 (VIOLATED)

The nets behind them ran from cells in the channel at y 540 to 550 um to loads north of the upper
bank at y 820 to 850 um. Because the bank blocks Metal2 to Metal4 and Metal5 runs east to west,
such a net goes round the bank's west end: ``_37834_/Y`` had 993 um of wire for 300 um of
distance, and the partition's longest net, ``u_detector.rd_addr_q[1]``, 1,908 um. The wirelength
was 2,120,156 um against 2,009,230 um in release 1.0 (``scripts/outline_figures.py``). A buffer
ahead of the load, which is what the ECO adds for slew, can't mend a wire that is long upstream.

The fix is in the floorplan, and it is what the architecture asks of the channel (design review
finding 15): the channel holds the write, capture and select registers and the tie-offs.
``tapcell.tcl`` now puts a hard placement blockage over the channel's middle 11 rows (y 517.86 to
559.44 um, from the bank's west edge to the core's east edge) and leaves five rows open along each
bank's pin edge. Run outline-2 carries it.

Not done
--------

Tries 3 and 4 were run in a copy of the build folder at 7 threads and were not taken further.
