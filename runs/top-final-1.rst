top-final-1: agc_top to GDS on the signed-off partition
=======================================================

The top was built with ``make top-final`` and ``make top-eco`` at ``NUM_CORES=8`` on the
chain-final-1 views (LEF, and Liberty written one corner a session), then signed off with
``signoff run signoff/agc_top.toml --record``. Synthesis gave 16,714 cells (370,121 um2). The die
is 6369.60 x 1273.86 um with the four partitions in a row, channels of 38.40 um, and the event log
and the top logic in the 1.59 mm west region (``make check-outline`` passes on the final database).

.. image:: top-final-1/agc_top_final.png
   :width: 700

Two passes
----------

The first pass put the top's scan flops at the head of the partition chains, between
``scan_in[j]`` and ``u_chain0/scan_in[j]``. Its sign-off run failed structure (a constant-output
allow that matched nothing at this level), crossings and constrained (the partitions' tied
``chz_gain_carrier[2:1]`` have no arc in the timing view, so they read as unclocked), crossings
again (resets that reach a partition pin rather than a flip-flop) and equiv (three partition scan
inputs rewired, which ``[[inserted]]`` can't declare since it names ports only). Its DRC had found
nothing after 36 minutes when it was stopped for the second pass.

The second pass stitches the top's flops after ``u_chain0/scan_out[j + 3]``, so the partition
inputs stay as the RTL has them. The tied outputs get case analysis in a sign-off SDC of their
own (``constraints/agc_top_views.sdc``), and the resets into the partitions and the scan data into
``u_chain0`` get crossing entries of scheme other with their reasons. Global routing of this pass
first overflowed by one track at a few gcells east of the event log after timing repair
(GRT-0116), so the top reserves 0.2 of Metal2 and Metal3 instead of 0.3.

Detailed routing reached 0 violations in 11 minutes. The ECO rounds (``eco_rounds.txt``) found 5
setup and 177 hold misses, 2 slew and 14 capacitance misses and fixed them in two rounds. The
remaining "1 fanout" is a partition output (``aligned_status[82]``) with 9 loads, which the
partition's Liberty does not limit and sign-off does not count.

Sign-off
--------

The full run (``signoff_summary.txt``) read a configuration that still had two faults, fixed while
it ran: ``[[inserted]]`` named the partition's scan inputs (``ports`` takes ports only, so equiv
and rtl stopped with an error), and the crossing entry for scan data into ``u_chain0``, which the
second pass created, was missing. On the same database, with the corrected configuration,
``signoff run --only crossings`` passed 8 of 8 and ``--only equiv,rtl`` passed 6 of 6 each
(``signoff_reruns.txt``). Mutants stay open at 25 of 30 (``signoff/pending``). A whole run on the
corrected configuration has not been made.

A second whole run on the corrected configuration (``signoff_summary_second_run.txt``) passed
every group through LVS. It was stopped in DRC, with mutants still running, when the antenna ECO
of run top-final-2 replaced the database.

DRC of the second pass had not finished when the session landed: it started at 02:22, and after
70 minutes seven of its nine deck parts (front, back, wells and four extra-rule parts) had ended
with no findings, while two extra-rule parts were still running. The levels and record checks come
after DRC in that run and have no result either. The DRC figure is therefore not known.

Flat timing
-----------

``make flat-timing`` reads both levels' exported netlists and per-corner SPEF. This sta keeps one
SPEF per corner, and ``read_spef -path`` replaced each partition's parasitics with the next one's,
so the first figures (100,288 drivers without parasitics) were wrong. ``scripts/merge_spef.py``
then merged the levels into one file per corner, and the script fails if a driver of a loaded net
has no parasitics.

That merge still wrote a net that crosses a partition pin as two D_NETs, the top's part and the
partition's part, while the flat netlist has one net there and OpenSTA keeps one parasitic network
for it. The partition's part was lost: ``u_chain0/output2426`` (a ``sg13g2_buf_1``) drove 0.004 pF
in the flat report, against 0.187 pF in the two SPEF files. Its report of -0.626 ns hold at the
slow corner (``u_chain0/east_status_q[6]`` to ``status1_q[32]``) and -0.331 ns at the fast corner
came from that, not from the clock tree: the same path has +0.574 ns in the top's sign-off run,
where the partition's Liberty view carries the port net. The merge now joins the parts of each
such net into one D_NET under the top net's name (1,239 nets across 1,715 partition pins), and
fails when a top net names a partition pin whose port has no net in the partition's SPEF
(``make test-merge-spef`` shows that failure on a small bad case). Figures from the database of
this run, with the joined merge (excerpt in ``top-final-1/flat_timing.txt``):

.. list-table:: Flat timing, both modes alike unless noted
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.037 func (``u_regs.linked_mode`` to ``u_coordinator.rf_strobe``), +0.127 shift
     - +0.151 (``u_event_log.mem_fields_q[4]`` to the event log SRAM)
   * - fast
     - +2.433 func
     - +0.035 (``u_chain0/east_status_q[47]`` to ``aligned_status[73]``)

Setup and hold TNS are zero in both modes. The partition registers see sample_clk 1.48 ns behind
the partition pin on average at the slow corner (0.68 ns at the fast one), and the four
partitions' means lie within 0.062 ns of each other. The top's tree, balanced in
``flow/agc_top/post_cts.tcl`` to the partition view's ``max_clock_tree_path``, therefore needs no
change: the earlier plan to rebalance it and rerun the top from the clock tree was dropped.

The stricter antenna deck (``scripts/check_antenna_strict.sh``) was run on this database's merged
GDS later. It found one gate, the D input of ``u_event_log.capture_time_q[22]`` on the event log SRAM's
``A_DOUT[54]``, at a cumulative ratio of 286 after Metal5 and TopMetal1, over the 220 that may
stand. Run top-final-2 adds the antenna ECO that fixes it.
