Run antenna-1: what OpenROAD's antenna checker makes of the partition's figures
==================================================================================

Release 1.3 drops the 1,526 diodes that ``flow/agc_top/antennas.tcl`` put blind beside every
partition input and every top gate that a partition output drives, and gives the partition's
abstract antenna figures instead (``scripts/antenna_lef.py``). Before the top was rebuilt, this
run showed on a copy of release 1.2's routed top (run release-4's database, commit 77b11e8) which of
those figures OpenROAD's checker (``check_antennas``, OpenROAD 26Q2) reads, and compared its verdicts
with the joined ratio worked out by hand from both levels' wire.

Set-up
------

``scripts/antenna_probe.tcl`` reads the kit's LEFs, the event log's LEF, one variant of the
partition abstract and the top's DEF, removes the 1,526 ``partition_antenna_*`` diodes and runs
``check_antennas`` on every net, then ``-verbose`` on eight nets. The variants, all cut from the
one file that ``scripts/antenna_lef.py`` wrote from the partition's final database:

.. list-table::
   :header-rows: 1

   * - Variant
     - Abstract
     - Nets / pins over the limit
   * - A
     - release 1.2's, no antenna figures
     - 35 / 38
   * - B
     - gate and diffusion areas without ``LAYER``
     - 2 / 2
   * - C
     - gate and diffusion areas by layer
     - 2 / 2
   * - D
     - every figure: areas by layer, partial metal and cut areas, ``ANTENNAMAXAREACAR`` and
       ``ANTENNAMAXCUTCAR``
     - 2 / 2
   * - R
     - the router's view that the flow now gives the top (below)
     - 5 / 7

The hand figure is ``scripts/antenna_joined.py`` with ``ANTENNA_IGNORE='partition_antenna_*'``,
which applies the kit's cumulative rule (``ANTENNACUMAREARATIO 200``, and the
``ANTENNACUMDIFFAREARATIO`` table where a diffusion has joined) to each gate, level by level. It
adds the top's metal of each layer in the gate's component at that layer to the partition's own
cumulative ratio (``ANTENNAMAXAREACAR``) for a partition gate, and the partition's partial metal
for a top gate. A diode left out keeps its pin shapes there, because some routes pass through them:
``net456`` runs from ``input457/X`` over the Metal1 pin of ``partition_antenna_63`` to
``u_chain0/dec_i[3]``, so in the checker's session, where the diode is gone, that net is split.

What the checker reads
----------------------

B, C and D give the same report, line for line, and a first probe with every figure but the
cumulative ratios gave D's report too. The checker therefore reads a block pin's gate and
diffusion areas as if they lay on the pin's own layer, whatever their ``LAYER``, and it ignores the
partial metal and cut areas and ``ANTENNAMAXAREACAR`` and ``ANTENNAMAXCUTCAR``. Its ratio on a
partition pin is the top's wire alone, and a partition output's diffusion counts from the pin's
layer up even where the partition's wire joins the driver only on a higher metal.

.. list-table:: Verdicts on the nets studied (worst layer)
   :header-rows: 1

   * - Net
     - Partition figures
     - Checker with the figures (D)
     - By hand, joined
     - Checker with the router's view (R)
   * - ``west_status[225]``, ``u_chain1/west_status_out[17]`` to ``u_chain0/east_status_in[17]``,
       Metal3 pins, 38.40 um hop
     - gate 0.1807 um2 at Metal3, own ratio 43.6; driver's diffusion at Metal3
     - 43.5 against 14,172, pass
     - 107.7 against 14,172, pass
     - 55.6 against 14,172, pass
   * - ``west_status[108]``, ``u_chain2/west_status_out[4]`` to ``u_chain1/east_status_in[4]``
     - gate 0.1807 um2 at Metal3, own ratio 17.9; the driver joins its pin at Metal4, with
       80.9 um2 of Metal3 on the pin's side
     - 42.5 against 14,172, pass
     - **508.5 against 200, fails**
     - 46.7 against 200, pass
   * - ``net7573``, top buffer ``wire7574`` to ``u_chain0/scan_in[1]``, 1,500 um
     - gate 0.1092 um2 at Metal3, own ratio 179.2; top driver joins at Metal4
     - 100.6 against 200, pass
     - **280.0 against 200, fails**
     - 972.1 against 200, **fails**
   * - ``chain_scan_out[19]``, ``u_chain0/scan_out[1]`` to ``u_chain1/scan_in[1]``
     - gate as above; driver's diffusion at Metal3
     - 70.3 against 28,272, pass
     - 267.8 against 28,272, pass
     - 679.7 against 28,272, pass
   * - ``net695``, ``u_chain0/chz_i[0]`` to the top's ``output696/A``; the driver joins its Metal2
       pin only at Metal3
     - diffusion 0.7086 um2 at Metal3, 0.72 um2 of Metal2 on the pin's side
     - 24.1 against 14,172 at Metal2, pass
     - 28.6 against 200 at Metal2, pass
     - 24.1 against 200, pass
   * - ``top_status[50]``, ``u_chain0/west_status_out[76]`` to ``hold9053/A``
     - driver's diffusion at Metal3; the top's wire joins the pin only through Metal5
     - 258.6 against 200 at Metal4, fails
     - 259.2 against 200, fails
     - 258.6 against 200, fails

With the figures as they are, the checker passes ``west_status[108]`` and ``net7573``, whose joined
ratios are 508.5 and 280.0: finding 2 of the respin's review (a partition input whose own wire
passes and whose joined net fails) stands on this design with ``net7573``, and the same kind of miss
comes from the driver's side with ``west_status[108]``. By hand, 11 nets of release 1.2's top are
over the limit without the blind diodes (``runs/antenna-1/joined_by_hand.txt``): six
``west_status`` links whose driver joins at Metal4, ``net7573``, ``ring_data[7]``, and three top
nets with their own long wire (``top_status[50]``, ``[82]``, ``[102]``).

What the flow does instead
--------------------------

* **The router's view.** ``scripts/antenna_lef.py`` also writes ``agc_chain_router.lef``, which the
  top's flow reads in place of the hand-off abstract. Each input's gate area is scaled by
  (200 - r) / 200, where r is the partition's own highest cumulative ratio below any diffusion it
  has, so that for a pin alone on its net the checker's ratio passes exactly when the joined one
  does. A diffusion that the partition's wire joins only above the pin's layer (52 outputs) is left
  out. The router's own repair then works at global route and after detailed route, with no ratio
  margin. With that view the checker flags ``net7573`` (R above).
* **The joined check.** The router's view can't carry the metal on an output's pin side below its
  driver's join (``west_status[108]``), nor a net with several gates exactly, so
  ``scripts/antenna_joined.py`` judges every top net with a partition pin after routing. The top's
  ECO rounds (``flow/common/eco.tcl``) put a diode beside each gate that it finds over the limit and
  reroute the net, and ``make check-antenna-joined`` runs it on the final top in ``make signoff``.
  On this database it finds the 11 nets above and fails, which ``make test-antenna-joined`` holds.
* **The hand-off abstract** keeps the figures as they are, by layer, for a chip router that reads
  them.

Not checked: the cut (via) ratios across the edge, since the checker ignores the partition's cut
figures and the joined check counts metal only. The partition's highest own cumulative cut ratio
is 2.3, against a via limit of 20 on each cut layer.

The files in ``runs/antenna-1/`` were written by ``scripts/antenna_probe.tcl`` (the checker's
reports of variants D and R, and the counts) and ``scripts/antenna_joined.py`` (the hand figures).
