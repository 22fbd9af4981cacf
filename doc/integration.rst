Didcot-AGC integration notes
============================

``agc_top`` is a hardened block of 5934.72 x 1186.92 um on IHP SG13G2. It contains four placements
of the partition ``agc_chain`` in a row from west to east, the event-log SRAM and the top logic in
the west region, and runs at 115.2 MHz on ``sample_clk`` and 25 MHz on ``ring_clk``. You place it
as one macro. These notes give what you need for that, with the figures of the runs named beside
them (records in ``runs/``).

Release 1.5 changes
-------------------

Release 1.5 changes no RTL, constraint, outline, pin placement rule, clock or supply of either
level; from release 1.4 (commit eafa310) to release 1.5 (commit 8dbac72) only the flow's antenna
steps and the project's own checks changed. Both levels were laid out anew with antenna diodes
beside the SRAM inputs and one under a partition pin at the top (section "Release 1.3 and antenna
figures" and the list below), so the abstract's antenna figures and the timing views change with
the layout. The highest ratio of an ``agc_top`` pin's own wire is now ``ring_in_data[3]`` at 172.7
(``ANTENNAMAXAREACAR``, run release-7). Take every view from release 1.5's build.

Release 1.4 changes
-------------------

Release 1.4 mends four faults, and software that drives the block sees these rules (interface,
sections "Step coordinator", "Registers" and "Carrier loops"):

* A write to MODE or LINK_MASK raises linked codes at most once, in the next cycle that is not
  blocked. Linked chains then release as usual. Before, a write whose linked targets equalled the
  codes in force held those codes until the next attack.
* An RSSI period that ends as RSSI_LOG2 is written is stored with the RSSI_LOG2 it was summed
  under.
* A write of WINDOW_LOG2 below the samples already in the window discards that window, so every
  HISTORY entry and POWER value is a whole window of 2^WINDOW_LOG2 samples.
* The carrier-loop hold starts with the first valid sample that carries the new compensation, also
  when the apply falls in a gap of ``decN_valid`` or in the refill after a DELAY write.

Both levels are laid out anew. The die (5934.72 x 1186.92 um), the supply grid and every pin on
the west edge are as in release 1.1. The mended partition is 0.96 um narrower (1218.72 um), because
its core is sized from the netlist, and the partitions sit further east by 3.84, 2.88, 1.92 and
0.96 um from ``u_chain0`` to ``u_chain3``. The sample and report pins on the north and south edges
follow their partition pins, so they move east by up to 3.84 um. These shifts come from the
placement rules of both levels' ``pins.tcl``, since no release 1.3 database is kept beside this
one, so take the pin positions from release 1.4's LEF.

Release 1.2 at the gain port
----------------------------

Release 1.2 changes one behaviour of ``agc_top`` and nothing of its outline, pins, clocks, supplies
or partitions. ``rf_strobe`` is never high in two consecutive ``sample_clk`` cycles, so the RF
transceiver's gain port always sees at least one cycle with the strobe low before the next word on
``rf_atten``. A cycle that would have strobed right after another update is held over to the next
cycle, so a crossing at a chain's input now reaches the gain port after 8 cycles, or 9 when it meets
such a cycle, against the bound of 10. ``rf_atten`` holds between strobes as before. The event log
takes at most one entry every other cycle, and the registers, ports and the ring frame are
unchanged. The interface ("Step coordinator") gives the rule.

Release 1.2 made the change as an ECO on release 1.1's routed top (commit 77b11e8, run release-4).
Release 1.3 has the same rule in its RTL and rebuilds the top from it on the same outline, pins,
partition row and partition views, so its layout differs from release 1.2's inside the block only.

Release 1.3 and antenna figures
-------------------------------

The abstracts of both levels carry antenna figures for every signal pin, written by
``scripts/antenna_lef.py`` from the level's final database and the kit's cell and SRAM LEFs:

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``ANTENNAGATEAREA a LAYER L``
     - Gate area inside the block that its own wire joins to the pin at layer L and not below
   * - ``ANTENNADIFFAREA a LAYER L``
     - Diffusion (drivers, diodes) that the block's wire joins to the pin at layer L
   * - ``ANTENNAPARTIALMETALAREA a LAYER L``
     - Metal on layer L that joins the pin through L and the layers below
   * - ``ANTENNAPARTIALCUTAREA a LAYER V``
     - Cut area on via layer V joined to the pin in the same way
   * - ``ANTENNAMAXAREACAR r LAYER L``
     - The cumulative area ratio that the block's own wire gives its gates at L (every pin with
       a gate area)
   * - ``ANTENNAMAXCUTCAR r LAYER V``
     - The same for cuts

Your router should add the chip's wire on each layer to the block's cumulative ratio of that layer,
and count a diffusion only from the layer where the block joins it. For example, 47 outputs of
``agc_chain`` join their driver only above the pin's layer (``ring_out_data[3]`` has its Metal3 pin
and its driver at Metal5). Where a pin's own ratio is over 200, a diffusion of the block joins at
or below its gates' layer and the kit's diffusion limit (``ANTENNACUMDIFFAREARATIO``) applies. No
pin of ``agc_top`` has its own ratio over 200 in release 1.5: the highest is ``ring_in_data[3]`` at
172.7 (run release-7; release 1.4's was ``ring_in_data[0]`` at 152.1, run release-6). OpenROAD 26Q2's
checker reads the gate and diffusion areas as if they lay on the pin's layer and ignores the rest
(run antenna-1), so with that checker you must work the joined ratios out yourself, as
``scripts/antenna_joined.py`` does at the partition edges of ``agc_top``.

Views
-----

``make views`` writes the hand-off views of both levels from their final databases into
``build/handoff/agc_top/`` and ``build/handoff/agc_chain/``, and fails if any view is missing or
empty. You only need the ``agc_chain`` views to time or check inside the partitions.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``agc_top.gds``
     - Contains the partitions and every SRAM layout
   * - Netlist
     - ``agc_top.v``, ``agc_top_pg.v``
     - Without and with supply pins
   * - Abstract
     - ``agc_top.lef``
     - Signal pins on Metal2 and Metal3 with antenna figures by layer, supply pins on TopMetal2,
       obstructions on the routing layers
   * - Timing
     - ``agc_top_slow.lib``, ``agc_top_typ.lib``, ``agc_top_fast.lib``
     - Each written in a session with that corner alone, from the func-mode constraints without
       input driving cells
   * - Parasitics
     - ``agc_top_slow.spef``, ``agc_top_typ.spef``, ``agc_top_fast.spef``
     - The top level, with the partitions as blocks, and ``agc_chain_*.spef`` for their insides
   * - Constraints
     - ``agc_top_func.sdc``, ``agc_top_shift.sdc``
     - Resolved per mode, with each exception and its reason in the header

The slow corner is 1.08 V and 125 C, the typical 1.20 V and 25 C, the fast 1.32 V and -40 C
(SRAMs -55 C). The extracted capacitance is 12% higher at the slow corner and 12% lower at the fast
one than the nominal rules.

Outline and pins
----------------

The die is 5934.72 x 1186.92 um (die_area_um2 7,044,038, within the release 1.1 goal of 7,100,000
and the RTL freeze limit of 8,114,000). Release 1.0 was 6369.60 x 1273.86 um, so a floorplan made for
release 1.0 must be redone. The partitions are 1218.72 x 1099.98 um with 38.40 um channels, starting
890.88 um from the die's west edge and 49.14 um from its south edge (run mend-1). The event log takes the
north-west corner of the top region, from x 20.58 to 805.06 um. The sample and report
pins of each chain sit straight below (``decN_*``) or above (``chzN_*``, ``rptN_*``) its partition,
on Metal2. The clocks, resets, test controls, scan ports, the ring and the gain port are on the west
edge, on Metal3. ``sample_clk`` and ``ring_clk`` enter near the south end of the west edge, level
with the clock trunks.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. It has a core ring on TopMetal1 and
TopMetal2 and horizontal TopMetal2 straps 4 um wide at a 75.6 um pitch. The ``VDD`` and ``VSS`` pins
are those straps. Connect the chip grid to every strap, from TopMetal2 or from a layer above it.

The specification allows a static IR drop of 3% a rail, of which 2% belongs to a partition and
1% to the top. The rest is the chip's share.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Run
   * - ``agc_chain``
     - 0.134%
     - 0.119%
     - outline-2, release-2
   * - ``agc_top``
     - 0.143%
     - 0.159%
     - outline-2, release-2

The top's figures are measured with the supply fed at its own straps. The worst drop of the top
lies just east of the event log. The block draws 155.1 mW on the bench workload at the typical
corner, 135.2 mW of it in the partitions and the event-log SRAM (runs outline-2 and release-2).

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func mode
     - Period in shift mode
     - Insertion delay at the port registers, slow / typical / fast
   * - ``sample_clk``
     - 8.68 ns
     - 40 ns
     - 3.69 / 2.32 / 1.58 ns
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 2.73 / 1.71 / 1.17 ns

The insertion delays are the mean clock arrival at the registers behind the ports (runs outline-2
and release-2). The port budgets count from those registers, so you must balance the launch and
capture clocks outside the block against them. The budgets are the delay outside the block, in ns of the period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Func mode
     - Shift mode
   * - ``decN_*``
     - in
     - 3.5
     - 20.0
   * - ``rptN_*``
     - in
     - 3.9
     - 20.0
   * - ``chzN_*``
     - out
     - 3.5
     - 20.0
   * - ``rf_strobe``, ``rf_atten``
     - out
     - 4.7
     - 20.0
   * - ``ring_*``
     - in, out
     - 20.0 of ``ring_clk``
     - 20.0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20.0 (setup false for chains 0 and 1)
     - 20.0

Hold is judged with a minimum outside delay of 0. Both clocks carry 0.26 ns of setup and 0.05 ns of
hold uncertainty, and 5% of on-chip variation is applied. The two clocks are asynchronous, and
every crossing between them is bounded to 8 ns with hold dropped.

Resets
------

``sample_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a
synchronizer in each level. Each must be held low for at least 4 ``ring_clk`` cycles (160 ns). In
scan mode the synchronizers are bypassed. The raw reset ports are bounded to 8 ns.

Scan
----

Three chains run through the top and the partitions. Shift them on ``sample_clk`` and
``ring_clk`` at 40 ns with ``scan_mode`` and ``scan_en`` at 1.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan flops
   * - 0
     - ``sample_clk``
     - 5,983
   * - 1
     - ``sample_clk``
     - 5,987
   * - 2
     - ``ring_clk``
     - 445

The lengths are those that ``make check-scan`` traced and shifted in run top-final-2 and again in
runs closure-1 and release-1.

Layout checks left to the chip
------------------------------

* Metal fill and density. The block has no metal fill, so density is not checked at either level.
  Fill the block's area with the chip.
* The kit's extra DRC rules, the latch-up rules (LU.c, LU.c1) among them. The release runs
  (release-1 to release-6) left them out at both levels, as ``signoff run --release`` does above
  10,000 cells, and ``signoff/agc_top.toml`` leaves them out at the top in every run. The partition
  ran them and passed in development runs chain-final-1 and outline-2, the latter on the release 1.1
  layout (862 rules against the release's 590). At the top they ran in development run top-final-2,
  where the latch-up part had not finished after 180 minutes.
* Antenna ratios at the block's pins, which depend on the chip's wire (section "Release 1.3 and
  antenna figures"). Inside the block, sign-off checks the layout with the kit's deck, and the
  joined ratios at the partition edges are held by ``make check-antenna-joined``. A stricter
  reading of the kit's antenna deck, which counts a diode or driver at a metal only once that
  metal joins it to the gate and reads the SRAMs' own wire from the GDS, is an own check of each
  level (``make check-antenna-strict-chain`` and ``-top``), which fails above the reading's
  tolerance of 220. Every SRAM input that logic drives has an ``sg13g2_antennanp`` in the first
  free row beside its pin (``macro_diode_N``, fixed in the floorplan), since the SRAM's own wire
  takes up to 41% of the limit and OpenROAD's checker does not count it. Inside ``agc_top``, a
partition input pin whose top wire the checker marks, because the partition's own wire takes most
of the limit, gets a diode locked under its Metal2 track in the row outside the partition's halo
(``pin_diode_N``, ``flow/agc_top/pin_diodes.tcl``, the last stage of the top's ECO). A chip that routes to the
  block's pins reads only the abstract's figures; the SRAMs lie inside the block and need nothing
  from the chip.

Open items
----------

The README lists every open item of the block, with the run that found it.
