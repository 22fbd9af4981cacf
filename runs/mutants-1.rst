mutants-1: testbench against the mutant survivors
=================================================

The mutant check of ``agc_top`` at seed 0 caught 25 of 30 mutants before this run, against a bar of
85% (26 of 30). The RTL and the draw are unchanged. The testbench, the interface specification
(section "Register ring") and the testbench guide were changed, and every mutant run below was made
with ``signoff run ... --only mutants -j 4`` into its own folder under ``build/signoff_bench/``.

Ring outputs between frames
---------------------------

Survivors 21 (``u_ring_node.out_data_q`` never reset) and 28 (the ``WAIT`` arm never taken in the
logic of ``u_chain3.u_ring_node.out_data_q``) change only ``ring_out_data`` while ``ring_out_frame``
is low. The interface left that byte without meaning after the first frame, and the testbench judged
it only from a ring reset to the next frame. The RTL drives a defined byte there, which the interface
now gives:

* Every node and every stage of the return path registers the bus, so a byte takes 10 ``ring_clk``
  cycles from ``ring_in_*`` to ``ring_out_*``.
* During a ring reset both outputs are 0. The nodes leave reset on the second edge after
  ``ring_rst_n`` rises and take the bus from the third edge on.
* Outside a reset, ``ring_out_data`` with the frame low repeats ``ring_in_data`` of 10 cycles earlier.
* A node that executes a frame drives the header it received with hop count 7 (0x07 for a read, 0x87
  for a write) from the header until its answer, in place of the bytes it holds.

The testbench now follows the reset synchronizers and checks ``ring_out_data`` in every ring cycle
with the frame low, from the first reset on. Survivor 28 drives the answer header (0x20 or 0xA0) in
``WAIT`` instead of 0x07 or 0x87, and every run that executes a frame on chain 3 sees it. Survivor 21
loads ``ring_in_data`` during the reset, which shows only if ``ring_in_data`` is not 0 at the last
edge of the reset. The ring model used to cut its frame at the first reset edge, so the new
``test=resets`` phase asserts 16 ring resets early in a read to chain 3 or the top and keeps sending
the rest of the frame, which the nodes drop. The phase fails unless a cut byte was judged and a reset
ended with a non-zero ``ring_in_data``:

.. code-block:: text

   ring resets early in a frame to chain 3 and to the top, with the rest of the frame still sent
   8 idle bytes of cut frames judged, 16 releases with a non-zero ring_in_data
   ring_out_data judged in 14642 idle ring cycles, 5685 of them with a held header, 483 frames back

Before the signoff runs, both mutants were rebuilt by hand in a copy of the RTL under
``build/bench_work/`` and failed the new checks:

.. code-block:: text

   BENCH FAIL ring_out_data 0xe7 with ring_out_frame low at 341956291 ns, expected 0x00 ...
   BENCH FAIL ring_out_data 0xa0 with ring_out_frame low at 5156291 ns, expected 0x87 ...

Other changes to the testbench
------------------------------

The draws at seeds 2 and 3 showed more survivors that a port can show. ``test=ring`` gained 320
history reads of chain 0 two or three entries ahead of the pointer with 16-sample windows, history
reads of every chain at 12 distances behind the pointer, and 16 PEAK reads under full-scale noise
with THR_HIGH at 0xFFFF, which must reach 0x8000. In ``test=resets``, chain 2 is raised to code 6
before the sample reset in traffic, and its STATUS is read first after the recovery update, while the
recovery code has not reached its multiplier. Every plusargs run of the design description passes
with the final testbench.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Earlier run
     - Final run
   * - ``agc_top`` seed 0
     - 25 of 30 (last top run)
     - 27 of 30 (``top_s0_final2``, with ``--only bench,mutants``)
   * - ``agc_chain`` seed 0
     - 27 of 30 (``chain_s0``, ring check only)
     - 27 of 30 (``chain_s0_final``)
   * - ``agc_top`` seed 2
     - 25 of 30 (``top_s2``, ring check only)
     - 27 of 30 (``top_s2_final2``)
   * - ``agc_chain`` seed 2
     - 24 of 30 (``chain_s2``, ring check only)
     - 26 of 30 (``chain_s2_final``)
   * - ``agc_top`` seed 3
     - not run
     - 27 of 30 (``top_s3_final``)
   * - ``agc_chain`` seed 3
     - 23 of 30 (``chain_s3``, ring check only)
     - 23 of 30 (``chain_s3_final``)

``chain_s0``, ``top_s2``, ``chain_s2`` and ``chain_s3`` ran with the ring check but without the
history, PEAK and STATUS additions. ``chain_s2_final``, ``chain_s3_final`` and ``top_s3_final`` ran
without the STATUS read of chain 2 only. ``top_s0_final2``, ``top_s2_final2`` and ``chain_s0_final`` ran
with the final testbench. The control draws stayed at or above 85% in every run. Seeds
2 and 3 are probes outside CI.

The final seed-0 run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 496 s
           note: survivor 0 (all): rtl/agc_detector.sv:198: u_chain2.u_detector.sum_shifted[3] stuck at 1 ...
           note: survivor 18 (all): rtl/agc_sram_2p_512x16.sv:14: ... inverted at pin A_CLK of u_chain2.u_detector.u_history.u_macro
           note: survivor 29 (all): rtl/agc_ring_node.sv:110: u_chain3.u_ring_node.out_frame_q is never reset

   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 3 set aside)
   control: 90 % (at least 70), 18 of 20 caught

Survivors at seed 0
-------------------

``agc_top``:

* 0, bit 3 of the window power limit compare stuck at 1 (``agc_detector.sv:198``). Equivalent, and
  ``make check-mutant-equivalence`` proves it.
* 18, the clock inverted at ``A_CLK`` of the history SRAM of chain 2. The write lands half a cycle
  early with the same address and data. The interface gives the new word for a read that meets the
  write of the same entry, and the detector forwards that word past the macro, so the early write is
  hidden there. Before the write the entry holds its old word in both designs. The mutant differs only
  if a sample reset is asserted in the second half of the cycle that writes an entry, and that entry
  is then read. The interface gives no content for HISTORY after a sample reset, so no check can
  decide that case. The survivor stays.
* 29, ``u_chain3.u_ring_node.out_frame_q`` never reset. In reset the node is in ``PASS`` with its
  byte index at 7, so the flop's D input is 0 and it clears at the first ``ring_clk`` edge of the
  reset. Until that edge it can only reach the return register of chain 3, which is in the same reset.
  Every reset lasts at least 4 ``ring_clk`` cycles, so no legal sequence shows the mutant at a port,
  whether the reset is asserted in mid-frame or not. No proof was written. The survivor stays.

``agc_chain``:

* 0, ``u_ring_node.out_data_q`` never reset. In reset its D input is the byte of the node before,
  which is 0 in the same reset, and the next register is also in reset. No legal reset shows it.
* 9, the clock inverted at the clock gate of WINDOW_LOG2. The write lands half a cycle early. The
  interface does not give the ``sample_clk`` cycle in which a ring write takes effect, and the
  testbench writes WINDOW_LOG2 only while no window is in progress.
* 26, ``u_detector.valid_q`` never reset. Its input is the registered ``dec_valid``, which is 0 in
  reset, so it is clear three ``sample_clk`` edges into any legal reset.

Survivors at seeds 2 and 3
--------------------------

``agc_top`` seed 2, 27 of 30 in ``top_s2_final2`` (survivor 1, bit 3 of the history read address of
chain 2 stuck at 0, is caught by the history reads at spread distances, and survivor 34 by the STATUS
read):

* 23, bit 1 of the write address of ``entry_unblock_q`` inverted in chain 1. Not analysed to the
  end. No test was found for it in this run.
* 32, the queue-full compare of chain 3 with bit 4 of 40 inverted, so a full queue still pushes. The
  interface bounds the pending entries at 29 in legal operation, so the queue never fills.
* 33, ``u_chain0.rpt_carrier_q`` never reset. It loads the carrier port in every cycle, and reports
  are ignored until the recovery update has applied, so the reset value is never used.

``agc_chain`` seed 2, 26 of 30 in ``chain_s2_final``:

* 0, bit 1 of the look-ahead apply time of the entry after the input pointer stuck at 0, at one slot.
  It matters only for two pending entries one to three cycles apart in that slot. Not reached, not
  analysed to the end.
* 15 and 19, ``apply_d2_q`` and ``push_d_q`` never reset. Each loads a register or an input that is 0
  in the same reset, so both are clear after one edge of a legal reset.
* 17, the unblock flag written from ``wait_notice_q`` stuck at 1. Not analysed to the end.

``agc_top`` seed 3, 27 of 30 in ``top_s3_final``:

* 6, ``scan_en`` inverted at the clock gate of carrier loop 0 in chain 2, so the gate is always open.
  The loop registers were not seen to change on the extra edges. Not analysed to the end.
* 7, ``recovery_q`` inverted in the clear of the linked-entry flag, so the flag is cleared in every
  cycle. Not analysed to the end.
* 29, bit 5 of the look-ahead apply time of chain 1 stuck at 1. Not analysed to the end.

``agc_chain`` seed 3, 23 of 30 in ``chain_s3_final``:

* 2, the inverted write clock of the history SRAM, as survivor 18 at the top.
* 29, the forward condition of the history read stuck at 0. At a read that meets the write of the
  same entry, the macro model returns the old word. The ports do not show the ``sample_clk`` cycle
  of the read, and a read one cycle earlier returns the old word too, so the testbench must accept
  it.
* 11, ``scan_mode`` inverted in the reset synchronizer, so the sample reset of the chains is released
  without the two synchronizer stages. The interface does not give the release cycle.
* 31, ``state_q[1]`` stuck at 0 in the ``RECEIVE`` decode of ``load_data``, which makes ``SEND`` load
  data bytes. That needs a frame on the input while the node sends, which the one-frame rule excludes.
* 20 and 28, a stuck bit in the partial squares of the window power (bit 7 of the large low product
  at 0, bit 0 of the small low product at 1). A constant input whose window sum lies within 128 above,
  or 1 below, a multiple of 2^(WINDOW_LOG2 + 15) would show them. The test signals cannot set I and Q
  freely, and this was not added.
* 24, bit 4 of the magnitude stuck at 1 in the attack compare only. The crossing size still uses the
  true magnitude, so a sample at THR_HIGH gives an attack of size 0, which changed no code in the
  cases tried. A spike at exactly THR_HIGH on every chain did not catch it in a hand-built copy, and
  was not kept. Not analysed to the end.

Not checked
-----------

No equivalence proof was written for ring survivor 29 or for the never-reset survivors at chain
level. ``tests/delay_sweep.sh`` was not run, since the delay sweep does not use the changed phases.
The seed-2 and seed-3 draws of ``agc_chain`` were not repeated with the final testbench, and
``chain_s3_final`` stays below the bar at 23 of 30.
