mutants-2: testbench against the probe survivors of seeds 2 and 3
=================================================================

Run mutants-1 left survivors in the probe draws (``--seed 2`` and ``--seed 3``) that a port can
show, and the partition's seed-3 draw at 23 of 30, under the 85% bar. The RTL and the draws are
unchanged. This run adds bench phases for those survivors and repeats every draw with
``signoff run signoff/NAME.toml --only mutants --seed N -j 4``, each in a fresh clone of the commit
named and into its own folder.

Bench changes
-------------

Each phase was first run against a copy of the RTL with the mutant built by hand under
``build/tests/``, where it failed, and then against the RTL, where it passed.

* ``test=limits``, window powers where one low partial-square bit decides the integer: a constant
  (3007, 44), whose I^2 + Q^2 lies 17 above a multiple of 2^15 with bit 7 of the larger value's low
  partial square at 1, and (3027, 39) and (3009, 26) in turn, whose window sum lies 8 below a
  multiple of 2^19 with an even smaller value. POWER and the last HISTORY entry of every chain are
  read (commit ac75785; partition seed-3 survivors 20 and 28).
* ``test=limits``, on every chain, a magnitude of 0x4000 against THR_HIGH = 0x4008 from two cycles
  before to eight cycles after a release. It is loud but no crossing, and must leave the release
  alone (commit ef9af66; partition seed-3 survivor 24, the attack compare with bit 4 of the
  magnitude stuck at 1).
* ``test=limits``, on every chain at analog latency 255, a release, a crossing 200 cycles later and
  a second crossing after the release's apply and attack hold but before the first crossing's apply,
  which must stay blocked (commit ef9af66; partition seed-2 survivor 17, the unblock flag written as
  1).
* ``test=queue_slots`` (new bench run, commit 298cfb3): that round 43 times on each chain, with
  steps of 1 and 6, so that the release's entry lands in each of the 40 queue slots if each code
  change queues one entry. Hand-built copies with the unblock flag forced in slot 2, 17 or 39 only
  fail it, and ``test=limits`` alone caught only slot 39 (partition seed-2 survivor 17 and top
  seed-2 survivor 23, whose flag write goes to another slot).
* ``test=queue_slots`` (commit 3173490) then runs 120 rounds of three linked chains hit 1 to 3
  cycles apart at D = 64, each after a random number of releases and a random wait of 0 to 63
  cycles, so that close entries fall in random slots at random apply times. Hand-built copies with
  bit 1 of the look-ahead read stuck at 0 from slot 0, 1, 2, 9 or 37, or with bit 5 of slot 2's
  apply time read as 1, fail it (partition seed-2 survivor 0, top seed-3 survivor 29).

``signoff``'s design check allows at most 12 bench runs, so the close-entry rounds run inside
``test=queue_slots`` rather than as a run of their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-1 (commit 7266e37)
     - ef9af66 (release bench)
     - 298cfb3
     - 3173490
   * - ``agc_chain`` seed 0
     - 27 of 30, control 20 of 20
     - see release-1
     - not run
     - 27 of 30, control 20 of 20
   * - ``agc_chain`` seed 2
     - 26 of 30
     - 26 of 30, control 18 of 20
     - 27 of 30, control 18 of 20
     - 28 of 30, control 18 of 20
   * - ``agc_chain`` seed 3
     - 23 of 30
     - 26 of 30, control 20 of 20
     - 26 of 30, control 20 of 20
     - 26 of 30, control 20 of 20
   * - ``agc_top`` seed 0
     - 27 of 30, control 18 of 20
     - see release-1
     - not run
     - 27 of 30, control 18 of 20
   * - ``agc_top`` seed 2
     - 27 of 30
     - 27 of 30, control 17 of 20
     - 28 of 30, control 17 of 20
     - 28 of 30, control 17 of 20
   * - ``agc_top`` seed 3
     - 27 of 30
     - 27 of 30, control 18 of 20
     - stopped
     - 28 of 30, control 18 of 20

The mutants-1 column gives the final runs of that record. Every draw is at or above both bars from
commit ef9af66 on. The seed-0 draws are the sign-off draws; the release run gives them for commit
ef9af66.

Survivors at commit 3173490
---------------------------

Seed 0 at both levels: the same survivors as in mutants-1, with the same reasons (``agc_top`` 0
proven equivalent, 18 and 29 argued; ``agc_chain`` 0, 9 and 26 argued).

``agc_chain`` seed 2: 15 and 19, ``apply_d2_q`` and ``push_d_q`` never reset, as in mutants-1.
Each loads a register or an input that is 0 in the same reset.

``agc_chain`` seed 3: 2 (the history SRAM's write clock inverted), 11 (``scan_mode`` inverted in the
sample reset synchronizer), 29 (the history forward condition stuck at 0) and 31 (``state_q[1]``
stuck at 0 in the ``RECEIVE`` decode), with the reasons of mutants-1. Survivors 20, 24 and 28 of
that record are caught.

``agc_top`` seed 2: 32 (the queue-full compare of chain 3 with bit 4 of 40 inverted; the interface
bounds the pending entries at 29 in legal operation, so the queue never fills) and 33
(``u_chain0.rpt_carrier_q`` never reset; it loads the carrier port in every cycle, and reports are
ignored until the recovery update has applied), as in mutants-1. Survivor 23 is caught from commit
298cfb3 on.

``agc_top`` seed 3: 6 (``scan_en`` inverted at the clock gate of carrier loop 0 in chain 2, so the
gate is always open) and 7 (``recovery_q`` inverted in the clear of the linked-entry flag). Neither
was analysed to the end. Survivor 29 of mutants-1 is caught.

``mutants-2/probe_summary.txt`` holds ``signoff``'s lines for every probe run. Control survivors were
not analysed; every control draw is at or above its bar of 70%.

Not checked
-----------

No proof was written for any survivor that is argued above. The slot coverage of
``test=queue_slots`` rests on each code change queueing one entry, which the bench does not count.
The close-entry rounds place entries in random slots; a hand-built copy was caught at each of the
five slots tried, not at all 40.
