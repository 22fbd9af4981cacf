Didcot-AGC implementation plan
==============================

Didcot-AGC is the receive digital AGC of a four-antenna radio front end. Each antenna's 16-bit I/Q
stream arrives from the decimator at one complex sample per ``sample_clk`` cycle (115.2 MHz, the ADC's
1,843.2 Msps divided by 16), passes a programmable delay line, and leaves for the channelizer with its
gain corrected for every attenuator step that the block has asked the RF transceiver for. The block
is built on IHP SG13G2 with OpenROAD-flow-scripts in two levels: the partition ``agc_chain``, hardened
once and placed four times (``u_chain0`` to ``u_chain3``), and the top ``agc_top``.

What you can see at the ports and in the registers is given in the interface specification
(``doc/interface.rst``). This page gives the structure, the clocks, the memories and the floorplan,
with the sizes and margins that follow from them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Module
     - Function
   * - ``agc_chain``
     - detector
     - ``agc_detector``
     - magnitude estimate, threshold crossings, window power, peak, power history SRAM
   * -
     - step controller
     - ``agc_step_ctrl``
     - wanted code, hold timers, pending-step queue, compensation switch
   * -
     - delay line
     - ``agc_delay_line``
     - two 512x32 banks as one 1,024-word circular buffer
   * -
     - gain multiplier
     - ``agc_gain_mult``
     - two 16x18 multipliers, rounding and symmetric saturation
   * -
     - carrier loops
     - ``agc_carrier_loop``
     - one per carrier (``NUM_CARRIERS``): log2, loop filter, hold, exp2
   * -
     - registers and ring
     - ``agc_chain_regs``, ``agc_ring_node``
     - configuration and status, ring node with its clock-domain handshake
   * - ``agc_top``
     - coordinator
     - ``agc_coordinator``
     - cross-chain step decisions and the gain-port registers
   * -
     - RSSI
     - ``agc_rssi``
     - antenna-referred power per chain
   * -
     - event log
     - ``agc_event_log``
     - one entry per gain-port update in a 512x64 SRAM
   * -
     - registers and ring
     - ``agc_top_regs``, ``agc_ring_node``
     - the top's registers, ring node and return check

``NUM_CARRIERS`` sits in ``agc_chain_pkg`` and is never overridden per instance. It may be set
from 2 to 6, and throughput is one sample per cycle per antenna for any value. The plan had 4. The
first placement (run chain-place-1) held 26,283 instances with 4 carriers against a planned 16,000,
mostly because the pending-step queue holds 40 entries, so ``NUM_CARRIERS`` is 2, the value that
comes nearest the plan. A carrier loop is about 450 cells.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``sample_clk``
     - 8.680 ns (115.2 MHz)
     - samples, detector, controller, multiplier, loops, registers, coordinator, RSSI, event log,
       every SRAM port
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - register ring, asynchronous to ``sample_clk``

Only the ring's four-phase handshake and the resets cross between the clocks. The handshake holds
address, data and the write flag stable while the other side samples them, and passes only the
request, the acknowledge and a "sample side ready" flag through two-flop synchronizers
(``agc_sync``). Each level releases ``sample_rst_n`` and ``ring_rst_n`` through its own reset
synchronizers (``agc_reset_sync``), which are bypassed when ``scan_mode`` is 1.

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and ``scan_en`` are 1 and both
clocks run at 40 ns. Clock gates (``agc_clock_gate`` on ``sg13g2_slgcp_1``) serve the carrier loops
and the event log, with their test enable on ``scan_en``.

Timing targets are checked at the slow corner (1.08 V, 125 C) for setup and at both the slow and the
fast corner (1.32 V, -40 C) for hold, with 5% on-chip variation, 0.26 ns setup and 0.05 ns hold
uncertainty. The SRAMs' fast view is the kit's 1.32 V, -55 C one, because there is no -40 C view.

Pipelines
---------

Sample path. A sample on ``dec_*`` in cycle t leaves on ``chz_*`` in cycle t + D + 6, on every chain,
against a bound of D + 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register at the south pins
   * - 1
     - clip, write address and data registers
   * - 2
     - bank write (port A of the bank that address bit 9 selects)
   * - 2 + M
     - bank read (port B), M = D - 2, never the address being written
   * - 3 + M
     - capture register of each bank, right at the macro pins
   * - 4 + M
     - bank select
   * - 5 + M, 6 + M
     - multiplier stages
   * - 7 + M
     - rounding and saturation into the output register at the north pins

Step path. A threshold crossing at the input of any chain reaches ``rf_strobe`` in 8 cycles, against
a bound of 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register
   * - 1
     - absolute values, larger and smaller component
   * - 2
     - magnitude estimate and threshold compare
   * - 3
     - controller decision into the wanted-code field of ``west_status_out``
   * - 4 to 6
     - one register in each partition to the west (chain 3 uses all three)
   * - 7
     - top: chains 0 to 2 delayed to align with chain 3; the coordinator writes ``rf_atten`` and
       ``rf_strobe`` in its output register

The top delays chain k's step notice by 3 - k cycles, so every chain receives a notice in cycle
s + 4, where s is the ``rf_strobe`` cycle.

Memories
--------

The memory release withdrew the two-port 1,024x32 macro on which each chain's delay was planned. Each
delay now spans two two-port 512x32 banks with the same range and latency. The flow reads its macro
set from a run-time copy of the kit's SRAM views under ``build/macros``, which leaves out the
withdrawn shape, and ``scripts/check_withdrawn_macro.sh`` shows that no netlist or GDS names it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Count
     - Size (um)
     - Wrapper
   * - delay bank
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2 a chain
     - 685.49 x 219.77
     - ``agc_sram_2p_512x32``
   * - power history
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1 a chain
     - 402.61 x 219.77
     - ``agc_sram_2p_512x16``
   * - event log
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1 at the top
     - 784.48 x 191.34
     - ``agc_sram_1p_512x64``

That gives 13 macros. The wrappers tie the BIST inputs inactive and ``A_DLY`` and ``B_DLY`` to 1. The
slow-corner clock-to-output of the 512x32 macro is 6.56 ns of the 8.68 ns period. With 0.26 ns of
uncertainty and a 5% derate on the macro's delay, 1.5 ns is left for the wire and the capture
register's setup, so every macro's read data goes into a register at its pins and nothing else is in
that path.

Delay-line memory map
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Buffer
     - 1,024 words, circular, advanced every cycle
   * - Write address
     - a 10-bit counter; bit 9 selects the bank, bits 8:0 the word in the bank
   * - Word
     - {I[15:0], Q[15:0]} of the clipped sample, or 0x8000_8000 in a cycle without a sample
   * - Read address
     - write address - (D - 2), modulo 1,024, on port B of the bank that its bit 9 selects
   * - Range
     - D from 64 to 1,024, so the read trails the write by 62 to 1,022 words

Because clipping limits samples to +/-32767, the word 0x8000_8000 never occurs in data and marks a gap.

The write pointer starts at 0 when the sample-domain reset ends and advances every cycle whatever D
is. The first cycle after reset writes nothing, so address 0 is first written in cycle 1,024. Take
cycle 0 as the first cycle after the partition's reset synchronizer releases. A sample on ``dec_*``
in cycle t is placed as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Address and bank
   * - input register
     - t
     -
   * - write (port A)
     - t + 2
     - A = (t + 2) mod 1,024, bank A[9], word A[8:0]
   * - read (port B)
     - t + D
     - the same A, because the read address is the write address - (D - 2)
   * - capture and bank select
     - t + D + 1, t + D + 2
     - bank A[9]
   * - output on ``chz_*``
     - t + D + 6
     -

The address of a sample does not depend on D, so you find sample n (the sample on ``dec_*`` in
cycle n) at word (n + 2) mod 512 of bank ((n + 2) mod 1,024) >= 512. The read and the write are in
different banks whenever they straddle address 511 or 1,023. For M = D - 2 below 512 they share a
bank in 512 - M of every 512 cycles, and from D = 514 on never, so D = 512 to 514 covers the change.
The read never addresses the word being written, since M is at least 62 and at most 1,022.

A change of D takes effect in the cycle L in which the step notice with ``delay_valid`` leaves the
partition's notice register. The write pointer is unchanged. The read pointer jumps to the write
pointer - (D - 2) of the new D in cycle L + 1. The two reads in flight and the read of cycle L are
marked invalid, and a count of D - 2 writes starts. Reads stay invalid until it runs out, so the
first valid output is the sample on ``dec_*`` in cycle L - 1, leaving in cycle L + D + 5. The last
sample at the old latency leaves in cycle L + 3, so ``chz_valid`` is low for D + 1 cycles. Every
sample that entered before cycle L - 1 and had not left by cycle L + 3 is dropped. A reset acts like
a change to D = 64 in cycle 0, and the first valid output is the sample of cycle 0 (written at
address 2). Note that the SRAM contents are not cleared, so the invalid reads return old data with
``chz_valid`` low.

Worked example. At D = 600 the sample of cycle 1,000 is written in cycle 1,002 at address 1,002
(bank 1, word 490). It is read from the same word in cycle 1,600, when the write pointer is at 576
(bank 1, word 64), and leaves on ``chz_*`` in cycle 1,606. If D is changed to 100 with L = 1,700, the
samples of cycles 1,098 to 1,698 never leave, ``chz_valid`` is low from cycle 1,704, and the sample of
cycle 1,699 leaves in cycle 1,805.

Measured latencies
~~~~~~~~~~~~~~~~~~

The sample path was measured by the full delay sweep (``tests/delay_sweep.sh``, bench run
``+test=delay_sweep_full +period_ns=8.68``, run closure-1). For every D from 64 to 1,024 it prints
the cycle in which the delay took force and the cycle in which the outputs were valid again, and
all 961 delays gave exactly D + 6. The bench also compares every output cycle of the four chains
with the sample that entered D + 6 cycles earlier, so the figure holds on each chain.

.. list-table::
   :header-rows: 1

   * - Path
     - Chain
     - Mode
     - Latency (cycles)
     - Run
   * - ``dec_*`` to ``chz_*``, D = 64 (smallest)
     - 0 to 3
     - independent
     - 70 (D + 6)
     - delay sweep, closure-1
   * - ``dec_*`` to ``chz_*``, D = 510 to 515 (across the bank boundary)
     - 0 to 3
     - independent
     - D + 6
     - delay sweep, closure-1
   * - ``dec_*`` to ``chz_*``, D = 1,024 (largest)
     - 0 to 3
     - independent
     - 1,030 (D + 6)
     - delay sweep, closure-1
   * - high crossing at ``dec_*`` to ``rf_strobe`` with the new code in ``rf_atten``
     - largest over the run
     - as the workload sets it
     - 8
     - bench ``+test=workload`` (``FIGURE step_latency_cycles 8``), closure-1

The crossing latency of each chain in each mode was measured by ``tests/step_latency.sh`` (bench run
``+test=step_latency +period_ns=8.68``, run release-1). With loud tones on every chain, holds of 150
cycles and an analog latency of 40, it drives one size-1 crossing at a time on chains 0 to 3, twice
in independent mode and twice with all four chains linked (``LINK_MASK`` = 0xF). The latency runs
from the cycle in which the crossing sample is on ``dec_*`` to the cycle in which ``rf_strobe`` is
high with the raised code for that chain in ``rf_atten``. A crossing served after the mode changed
would count in neither mode; none was.

.. list-table::
   :header-rows: 1

   * - Chain (west to east)
     - Independent (cycles)
     - Linked (cycles)
     - Run
   * - ``u_chain0``
     - 8, 8
     - 8, 8
     - ``+test=step_latency``, release-1
   * - ``u_chain1``
     - 8, 8
     - 8, 8
     - ``+test=step_latency``, release-1
   * - ``u_chain2``
     - 8, 8
     - 8, 8
     - ``+test=step_latency``, release-1
   * - ``u_chain3``
     - 8, 8
     - 8, 8
     - ``+test=step_latency``, release-1

The script fails unless the bench passes and prints a figure for each chain in each mode; a bench
that leaves one chain and mode unmeasured makes it fail (``make test-step-latency``).

Floorplan
---------

The die is 5:1, with its long edges facing the decimator (south) and the channelizer (north). From
the west it holds the top region and then ``u_chain0`` to ``u_chain3`` in a row, all in R0, with
plain channels of at most 40 um between them. The west edge carries the gain port, the ring, the
clocks and scan.

A partition holds 389,782 um2 of macros (two delay banks and the history macro). The trial plan of
about 17,300 placed cells gave a partition of about 1.28 x 1.16 mm. What was built is larger in cells
and was sized from the netlist at RTL freeze, with ``NUM_CARRIERS`` at 2 and the 40-entry pending-step
queue. The top carries the RSSI multipliers of all four chains besides the coordinator and event log.

Outline
~~~~~~~

At RTL freeze the partition has 289,486 um2 of synthesized standard cells, so at 52% its core area
is A = 679,268 / 0.52 = 1,306,285 um2. ``size_core.tcl`` takes the core height h from
``CORE_HEIGHT`` and makes the width A / h, both rounded up to the site grid (0.48 x 3.78 um). The
die margins of 7.68 um (east and west) and 7.56 um (north and south) hold only pin access, because
the partition has no ring. The partition is therefore (A / h + 15.36) x (h + 15.12) um.

The top stacks, from the south, a 15.12 um die margin with the supply ring, a band of nine rows
(34.02 um) for both clock trunks and the decimator port buffers, the partition row, a band of six
rows (22.68 um) for the channelizer and report port buffers, and the north margin. The die height is
then H = h + 102.06 um and the die width 5H. Four partitions, three 38.40 um channels, a 38.40 um
strip east of ``u_chain3`` for its tie-offs and antenna cells, the 15.36 um side margins and a
4.80 um halo leave a top region of about

    W = 5h + 259.7 - 5,225,140 / h  um

at the west end. The region must hold the event log, 784.48 um wide in R0, 4.80 um from the core's
west edge, and a channel's width east of it, because the west links of ``u_chain0`` turn south
round the event log. That is 827.68 um, and ``size_die.tcl`` stops when the region is narrower. The
smallest h on the row grid that meets it is 1081.08 um (a region of 830.9 um). The built value is
one row more, 1084.86 um, which gives the links 77 um east of the event log instead of 41 um for
44,582 um2 more die.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Releases 1.1 to 1.3
     - Release 1.4
   * - partition core
     - 1126.08 x 1160.46 um
     - 1204.32 x 1084.86 um
     - 1203.36 x 1084.86 um
   * - partition
     - 1146.24 x 1183.14 um (1,356,162 um2)
     - 1219.68 x 1099.98 um (1,341,624 um2)
     - 1218.72 x 1099.98 um (1,340,568 um2)
   * - die
     - 6369.60 x 1273.86 um (8,113,979 um2)
     - 5934.72 x 1186.92 um (7,044,038 um2)
     - 5934.72 x 1186.92 um (7,044,038 um2)
   * - top region
     - 1,595.52 um
     - 866.88 um
     - 870.72 um
   * - die-area goal
     - 8,114,000 um2 (partition 1,356,200)
     - 7,100,000 um2, and the same limits
     - as release 1.1

Release 1.4's mended netlist has 288,965 um2 of standard cells, so its core is two sites (0.96 um)
narrower. The die height and width do not depend on the partition's width, so the die is unchanged
and the top region takes the 3.84 um that the four partitions give up.

Release 1.0 used margins of 10.08 and 11.34 um, and its die height had one row more than the sum
of its parts, because a sum already on the row grid was rounded up. ``size_die.tcl`` now rounds
with a small tolerance.

Partition
~~~~~~~~~

Inside a partition the two delay banks sit at the east side, facing each other across a logic
channel of about 100 um: the lower bank mirrored (MX) with its pins on top, the upper one in R0 with
its pins below. The channel holds only the write, capture and bank-select registers and the macro
tie-offs, in five rows along each bank's pin edge. The eleven rows between them are a hard placement
blockage, because logic placed there reaches the north band only round the upper bank's west end.
The multiplier sits at the channel's west mouth. The history macro sits in the south-east corner,
mirrored so that its pins face north. The detector and the input registers take the south-west,
the controller and ring node the west, and the carrier loops and output registers the north. The
east and west link pins are in the northern band, where no macro blocks Metal1 to Metal4, at the
same height on both edges, so that a link between neighbours is a straight hop across the channel.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1, with Metal5
straps over every macro's Metal4 supply pins. The top routes to TopMetal1 and uses TopMetal2 for
power. The static IR-drop budget of 3% per rail is split into 2% inside a partition and 1% at the
top, because the drops of the two levels add.

Built sizes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Partition (release-6)
     - Top (release-6)
   * - cells at synthesis
     - 22,274 (288,965 um2 of standard cells and 389,782 um2 of macros)
     - 16,881
   * - standard cells in the final database
     - 26,606 logic cells (345 of them hold and delay cells) and 158 antenna cells, without fill,
       decap and tap cells
     - 19,715 without fill, 66 of them antenna cells
   * - macros
     - 3
     - 4 partitions and the event log
   * - outline
     - 1218.72 x 1099.98 um (1,340,568 um2)
     - die 5934.72 x 1186.92 um (7,044,038 um2), channels 38.40 um
   * - top region
     - none
     - 870.72 um wide, 33.7% placement density beside the event log

The final counts are read from the eco databases (``make chain-records`` and
``scripts/outline_figures.py``). Run mend-1 built the same databases in the development build.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget
     - Margin at the slow corner
   * - decimator samples ``decN_*``
     - south
     - input 3.5 ns
     - 8.68 - 0.26 - 3.5 = 4.92 ns for the wire to the partition and the input register's setup
   * - power reports ``rptN_*``
     - north
     - input 3.9 ns
     - 4.52 ns for the wire across the partition's height and the input register's setup
   * - channelizer ``chzN_*``
     - north
     - output 3.5 ns
     - 4.92 ns for clock-to-output and the wire from the output register at the north pins
   * - gain port ``rf_*``
     - west
     - output 4.7 ns
     - 3.72 ns for clock-to-output and the wire from the coordinator by the west pins
   * - ring ``ring_*``, scan ``scan_*``
     - west
     - 20 ns in and out
     - 40 ns period, so half of it outside

Port budgets count from the mean clock arrival at the registers, so the insertion delay of the tree is
not charged to them.

Release 1.2 gain-port ECO
-------------------------

Release 1.2 blocks every cycle in which ``rf_strobe`` is high (see the interface's "Step
coordinator"). The change is made on release 1.1's routed top, so the partition, the clock tree,
the scan chains and every placed cell stay where they are. The gated registers and their next state
are listed below, where D1 is the next state of release 1.1 and ``strobe`` is the output of the
``rf_strobe`` register. The block comes right below each register's reset and ahead of the
recovery branch, in the RTL patch and in the netlist alike, so that the equivalence check proves
the same function in every register state, reachable or not.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2 next state
     - Gate at the D pin
   * - ``rf_strobe``
     - D1 and not ``strobe``
     - ``sg13g2_nor2b_1``
   * - ``rf_atten[15:0]`` (synchronous reset)
     - Q when ``strobe`` and ``rst_n``, else D1
     - ``sg13g2_mux2_1`` each
   * - notice ``code_valid``, four chains
     - D1 and not ``strobe``
     - ``sg13g2_nor2b_1`` each
   * - linked entry ``entry_q``
     - D1 or (``strobe`` and (``entry_q`` or ``link_written``))
     - ``sg13g2_nor2b_1`` and ``sg13g2_or2_1``

``rf_atten`` resets synchronously, so its hold select includes ``rst_n`` and the reset wins over
the hold. The entry gate takes the complement of ``entry_q or link_written`` from the NOR gate that
synthesis already formed for the linked entry.

The select reaches 22 gate inputs, and the kit's fanout limit is 8. A ``sg13g2_buf_2`` beside the
``rf_strobe`` register takes the strobe, so the register's Q net gains a single load and the net of
the ``rf_strobe`` port buffer is unchanged. The buffer drives eight loads: the strobe gate, the four
notice gates, the entry gate and two hold selects (``sg13g2_and2_1`` with ``rst_n``), each of which
drives eight ``rf_atten`` multiplexers. ``rst_n`` comes from the coordinator's own reset net, which
has five loads. In release 1.1 the Q net of ``rf_atten[5]`` already has eight loads (the next scan
cell, the port buffer, an event-log field and five gates), so a ``sg13g2_buf_1`` takes over its scan
data load and feeds the multiplexer's hold input.

The ECO plan figures follow from the netlist change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Derivation
   * - cells added
     - 27
     - 23 gates at the D pins (1 + 16 + 4 + 2), the strobe buffer, two hold selects and the
       buffer of ``rf_atten[5]``
   * - nets rerouted
     - 68
     - 27 new nets (22 gated D nets, the strobe buffer's output, two select nets, the entry gate's
       inner net and the ``rf_atten[5]`` buffer's output) and 41 existing nets whose pins change
       (22 old D nets that now end at a gate, 16 ``rf_atten`` Q nets, the ``rf_strobe`` Q net, the
       reset net and the linked-entry complement)
   * - cells moved
     - 0
     - new cells go into free sites, and fillers give way
   * - die area
     - 7,044,038 um2
     - unchanged, against the release 1.1 goal of 7,100,000 um2

The plan keeps the wires of every other net. The new cells go into the nearest sites that no cell
takes and no other net's wire crosses on Metal1, Via1 or Metal2. In the ECO's own session the
detailed router starts again from the guides of every net and moves neighbours to make room: run
eco-1 found 9 neighbours moved and 2 clock nets exported with a moved pin via, 79 nets against the
plan's 68. The release flow therefore routes the touched nets in a session of their own (run
eco-3): the placed database goes out as DEF, every other net is held as special wires of the same
shapes with their min-area patches, a net that only gains a load keeps its old wire and gets only
a branch to a window of that wire, and the new D nets of ``rf_strobe`` and ``rf_atten[15]`` keep
the old D nets' pin access. ``gain_port_splice.tcl`` then joins the new wires to the placed
database, checks each copy shape by shape and runs the router's checker on the joined database,
which stops the stage on any marker. Runs eco-3 and release-4 met the plan: 68 nets rerouted, 0
markers on the joined database.

Each D path gains one gate. The top's worst setup path in release 1.1 ends at ``rf_strobe``
(+0.475 ns at the slow corner, from ``rf_atten[2]``), and a ``sg13g2_nor2b_1`` adds about 0.1 to
0.2 ns to it. The ``rf_atten`` D paths gain a multiplexer. The new paths from the ``rf_strobe``
register through the select to the ``rf_atten`` D pins pass three gates in a cycle.

Release 1.3 top respin
----------------------

Release 1.3 builds ``agc_top`` from RTL that contains release 1.2's rule (the coordinator's next
state above, written in ``rtl/agc_coordinator.sv``), on the same outline, partition row, channels
and pin sides as release 1.1. The partition's RTL, netlist and layout are release 1.1's, and only
its abstract changes: it carries antenna figures by layer (integration notes, "Release 1.3 and
antenna figures").

Antennas at the partition edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's metal rules are cumulative (``ANTENNACUMAREARATIO 200`` on Metal1 to TopMetal2, and a
diffusion of at least 0.16 um2 raises the limit to 3,200 and more), and a gate's ratio at a layer
counts the metal of every layer up to it that joins the gate at that layer. A gate inside a
partition therefore sees the partition's own wire up to the layer where it meets the pin, and from
there the top's wire as well. Release 1.2 put a diode beside every partition input and beside
every top gate that a partition output drives (1,526 diodes), since its abstract had no figures.

Release 1.3 works the ratios out instead, in three steps:

1. ``scripts/antenna_lef.py`` writes the figures of every partition pin from the partition's
   routed database. For a gate it finds the lowest layer at which the partition's wire joins it to
   the pin, and it adds up each layer's metal and cut area that joins the pin through that layer.
2. The top's router reads a view of the abstract in which each input's gate area is scaled by
   (200 - r) / 200, r being the partition's own cumulative ratio below any diffusion, and a
   diffusion that joins its pin only above the pin's layer is left out. OpenROAD's checker counts
   a block pin's areas on the pin's layer and ignores the rest (run antenna-1), and with this view
   its ratio on a pin alone on its net passes exactly when the joined ratio does. The router's own
   repair works from this view at global route and after detailed route, without a ratio margin,
   because the kit's metal rules carry no partial ratio for a margin to tighten.
3. ``scripts/antenna_joined.py`` works out the joined ratio of every gate on every top net with a
   partition pin after routing, from the top's wire and the hand-off figures, and the top's ECO
   rounds put a diode beside each gate over its limit. This covers what the router's view can't:
   metal on an output's pin side below the layer where the partition joins its driver (for
   example 80.9 um2 of Metal3 on ``west_status_out[4]``, whose driver joins at Metal4), and nets
   with several gates.

The target for the top is at most 790 antenna cells, against 1,587 in release 1.2, with the same
die of 7,044,038 um2 against the goal of 7,100,000 um2.

Release 1.4's top (run release-6) has 16,881 cells at synthesis and 19,715 standard cells without
fill in the final database (297,895 um2), 66 of them antenna cells: 58 from the router's repair and
8 from the joined check.
