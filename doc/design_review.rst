Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the budgets. A second round worked five more cases through the
plan. Each finding below has the failing case, its severity, the fix that is now in the design, and
the test or run that covers it. Bench runs are named by their ``+test=`` argument (see
``tb/README.rst``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A blocker that crosses on most samples made the controller ask for a step every cycle until
       the notice came back: 9 steps for one blocker, and the queue overflowed.
     - serious
     - Requests are levels (the wanted code). A chain that has not seen the notice still wants the
       code just applied.
     - ``steps``
   * - 2
     - With D = 64, an analog latency of 100 and a hold counted from the notice, the detector still
       saw unattenuated samples after the hold and stepped four times for one blocker.
     - serious
     - Hold timers start at the apply time, the first sample that carries the step at the input,
       with a floor of 150 cycles.
     - ``steps``
   * - 3
     - In linked mode, one idle chain's release request released every linked chain, and the
       blocked chain stepped back up each hold period.
     - serious
     - A link mask, and the linked chains take the largest wanted code among them.
     - ``linked``
   * - 4
     - Per-chain delay registers took one ring frame each, so for over 100 cycles two chains marked
       valid samples 960 samples apart.
     - serious
     - One delay register in the top, sent in the notice slots with equal arrival, so every chain
       changes D in the same cycle.
     - ``sample_path``
   * - 5
     - Tying all of ``u_chain3``'s east inputs cut the ring and every scan chain.
     - serious
     - The top ties only ``east_status_in`` and turns the ring and scan round at the east end.
     - ``ring``; the scan shift simulation
   * - 6
     - With D cut from 1,024 to 64, the sample that matched the head's apply time never reached the
       multiplier, the head never applied, and the queue filled.
     - serious
     - The head applies when the sample at the multiplier entered at or after its apply time,
       compared modulo 4,096.
     - ``sample_path``
   * - 7
     - A blanking window in linked mode dropped an attack one cycle after a release, and the attack
       reached the gain port after more than 130 cycles.
     - serious
     - No blanking window. Level requests are never delayed or dropped.
     - ``linked``
   * - 8
     - Entering linked mode with codes 2 and 9 moved the chain at 9 down to 3 with its blocker
       present.
     - serious
     - The first update after MODE or LINK_MASK is written takes the largest code in force among the
       linked chains, so entering linked mode only raises codes.
     - ``linked``
   * - 9
     - After a sample-domain reset at code 10 the chain compensated for code 0 while the transceiver
       stayed at 10, and a reset during a strobe could change strobe and code asynchronously.
     - serious
     - Synchronous reset on the gain-port registers, a recovery update with the reset codes, and
       ``chz_valid`` low until that update's apply sample reaches the multiplier.
     - ``resets``
   * - 10
     - Hold at the SRAM inputs was planned at the fast corner only, which leaves about 0.16 ns short
       at the slow corner; the kit's fast SRAM view is -55 C.
     - serious
     - Hold is analysed and repaired at both corners, with the -55 C SRAM views.
     - signoff hold items at both corners in run chain-final-1 (worst +0.031 ns, an SRAM data
       input at the fast corner, after 85 delay cells at SRAM inputs and the ECO); ``make
       flat-timing`` across both levels of run top-final-1: hold +0.151 ns slow (the event log
       SRAM's data input), +0.035 ns fast
   * - 11
     - A ring read of the history entry being written returned undefined data, and a delay of 1,026
       made the delay-line read meet its write.
     - moderate
     - The history read of the entry being written returns the new word; DELAY is clamped to 64 to
       1,024 on write.
     - ``power`` (history); ``ring`` (clamps)
   * - 12
     - A 3 dB step lowered the history and the RSSI by 3 dB with the antenna signal unchanged.
     - moderate
     - Each window power carries the code in force at the input, and the RSSI is referred to the
       antenna.
     - ``power``
   * - 13
     - A frame addressed beyond the last node came back without an error.
     - moderate
     - The executing node sets done, and the top sets error on a returned frame without it.
     - ``ring``
   * - 14
     - With ``sample_clk`` stopped, a write reported as failed could land later, and a second frame
       could reload the held address and data.
     - moderate
     - The handshake stays open, frames meanwhile get error and no access, and the interface
       specification states that a timed-out write can still take effect.
     - ``ring``
   * - 15
     - Tie and hold cells took a 70 um delay-line channel to 66% density.
     - moderate
     - A 100 um channel holding only the write, capture and select registers and the tie-offs.
       Since release 1.1 a hard keep-out over its middle eleven rows keeps other logic out.
     - channel density and congestion at the first placement (``runs/``); in the shorter partition
       of release 1.1 the channel reached 44% with ring-node cells and detoured nets until the
       keep-out, then held 1,084 cells, 649 of the delay line (runs outline-1 and outline-2)
   * - 16
     - The history read across 1 mm into a register mux failed by about 0.6 ns at the slow corner.
     - moderate
     - Every macro's read data is registered at its pins and selected a cycle later.
     - slow-corner setup on the macro read paths at the first placement (``runs/``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - Independent mode, analog latency 40: between the request and the apply time no hold ran, so a
       steady blocker kept crossing and drove the wanted code to 15.
     - serious
     - After an attack, further attacks are blocked until the apply time of the next notice, and
       the attack hold then runs.
     - ``steps``
   * - B
     - Linked chains at 7 with one chain's wanted code released to 0: a blocker there raised its
       wanted code to 1 and nothing stepped.
     - serious
     - A notice raises the wanted code to the notified code and never lowers it, and a release never
       takes the wanted code below one step under the code in force.
     - ``linked``
   * - C
     - Four linked chains hit one cycle apart, repeatedly, filled the 8-entry queue, and notices sent
       before ``busy`` reached the top were lost.
     - serious
     - The queue holds 40 entries and ``busy`` rises at 32. With the hold floors and codes of 0 to
       15 at most 29 entries are pending, and ``busy`` leaves room for 8 notices in flight.
     - ``linked``
   * - D
     - A sample-domain reset returned the analog latency to a small default, so samples that still
       carried the old code came out valid with the reset compensation.
     - serious
     - ANALOG_LATENCY resets to its maximum, 255 cycles, which covers the transceiver, ADC and
       decimator.
     - ``resets``
   * - E
     - A window that spans a step mixes two attenuations, and one code cannot refer it to the
       antenna.
     - moderate
     - The window restarts at each apply time at the input, and the interrupted window is neither
       stored nor sent.
     - ``power``

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With reports running through a sample-domain reset, a report from before the recovery update
       reached the carrier loops and a gain word left inside the loop hold, and the hold started
       one cycle before the window that the interface gives.
     - serious
     - The loop hold starts a cycle after the gain load, and the loops take reports only from the
       first hold on (RTL 27590f0).
     - ``resets`` (sample resets in traffic with reports running)


Release 1.0 layout
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Finding
     - Severity
     - Answer
     - Covered by
   * - L1
     - The top's worst setup path (``u_regs.linked_mode`` to ``u_coordinator.rf_strobe``) had
       +0.037 ns and its fast hold +0.030 ns.
     - moderate
     - In the 867 um top region of release 1.1 the ``linked_mode`` net shrank from 1,027 to 311 um
       and the top's worst setup slack is +0.475 ns. Fast hold stays near the ECO's margin
       (+0.024 ns).
     - runs outline-2 and release-2
   * - L2
     - The top had 1,618 antenna cells, about 8% of its cells, against 121 in a partition.
     - minor
     - 1,526 of them are the diodes that ``antennas.tcl`` places at every partition edge, because
       the partition's abstract has no antenna figures; release 1.1 has 1,587. Listed as an open
       item in the README.
     - run outline-2 (``scripts/outline_figures.py``)


Release 1.2 gain-port ECO
-------------------------

The ECO that keeps ``rf_strobe`` low for a cycle after each update was reviewed on its plan before
it was made. The review found that a request blocked in cycle c is served in c + 1 (9 cycles from a
crossing to the gain port, against the bound of 10), that a ring read of the event log waits at
most one cycle, and that the worst setup path stays positive. Its four findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``rf_strobe`` = 1 and ``recovery_q`` = 1, which cannot be reached after a reset, an RTL
       that puts recovery ahead of the block strobes and clears ``rf_atten``, while gates at the D
       pins hold them. The equivalence check proves next-state functions in every register state,
       so it would fail.
     - serious
     - One next-state rule for the RTL patch and the ECO netlist, with the block right below the
       reset and ahead of recovery (specification, "Release 1.2 gain-port ECO"). A blocked cycle
       right after the recovery update cannot be reached at the ports, since a crossing reaches the
       coordinator seven cycles after it enters, so the recovery order rests on the proof.
     - ``signoff run --only equiv`` on the first ECO database (6 of 6 items), and equiv in every
       full sign-off of ``agc_top_eco1`` (runs eco-1, release-3, eco-3 and release-4)
   * - E2
     - An ``except`` on fillers in ``[frozen]`` matches no change, because the placement item
       ignores physical cells, and an exception that matches nothing fails.
     - moderate
     - ``[frozen]`` keeps placement with no exception. Fillers give way to the new cells.
     - frozen check of ``agc_top_eco1``, 0 cells moved (runs eco-1, release-3, eco-3 and release-4)
   * - E3
     - A blocked cycle right after the recovery update, and a busy chain, cannot be reached at the
       block's ports. The hold floors allow at most 29 pending entries against the busy level of 32.
     - moderate
     - The busy cases go to a coordinator test that drives the status slots directly. The recovery
       case rests on the equivalence proof (E1).
     - ``make check-coordinator`` (five cases, 6,190 cycles; CI and runs release-3 and
       release-4) and ``make test-coordinator``, which fails the release 1.1 coordinator (CI)
   * - E4
     - The select reaches 22 gate inputs against the kit's fanout limit of 8, and the ``rf_*``
       output budget rides on the ``rf_strobe`` register's net.
     - moderate
     - A buffer beside the ``rf_strobe`` register drives eight loads, two hold selects drive the
       ``rf_atten`` multiplexers, and the port buffer's net is unchanged. ``rf_atten[5]``, whose Q
       net already had eight loads, hands its scan data load and the hold input to a buffer.
     - signoff's electrical, slack and sdc items on the ECO database (runs eco-1, release-3, eco-3 and
       release-4)


Release 1.3 top respin
----------------------

The respin rebuilds ``agc_top`` from RTL that contains release 1.2's gain-port rule, on a partition
abstract with antenna figures, and drops the 1,526 diodes that release 1.2 placed blind at the
partition edges. Its plan was reviewed against the current design's records before the top was
rebuilt, and the review's four findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``repair_antennas -ratio_margin`` tightens partial ratios alone, and the kit's metal layers
       carry only the cumulative rule, so a margin gives no margin on metal.
     - moderate
     - No ratio margin. The router repairs from the figures, and the stricter reading is repeated
       by hand on the release GDS as a probe, with each gate over 200 listed.
     - the stricter reading in run release-5's record
   * - R2
     - Layerless, whole-net pin figures under-count the joined net: a partition input whose own
       wire passes can fail once the top's wire joins it, and the checker never adds the
       partition's lower metal.
     - serious
     - Figures by layer (``scripts/antenna_lef.py``). Run antenna-1 showed that OpenROAD's checker
       ignores the layers, the partial areas and the cumulative ratios, and passes ``net7573``
       (joined 280) and ``west_status[108]`` (joined 508.5). The top's flow therefore reads a
       router's view with scaled gate areas, and ``scripts/antenna_joined.py`` works every joined
       ratio out after routing, with a diode from the top's ECO rounds where one is over.
     - run antenna-1, ``make test-antenna-joined``; ``make check-antenna-joined`` in runs respin-1
       and release-5
   * - R3
     - Old releases cannot be rebuilt as the README said: tags are not kept, and with the locked
       bench now release 1.2's, ``signoff lock`` fails at the commits of releases 1.0 to 1.2. Once
       the patched files are committed, the ECO's patch no longer applies.
     - moderate
     - Releases are named by commit, the README says how an earlier release rebuilds, and the
       roll-in and the removal of the ECO steps landed together (commit 7afb5b2).
     - CI on the roll-in's landing (30 of 30 at commit b2c12bf)
   * - R4
     - The stricter-reading target was not measured by any step and had a bar of 200 without a
       reason.
     - minor
     - The row is a probe with the reading's own tolerance of 220, run by hand on the release
       GDS, and the README says that ``signoff`` does not measure it.
     - run release-5's record
