# Didcot-AGC

Didcot-AGC is the receive digital AGC of a four-antenna radio front end, built on IHP SG13G2 at
115.2 MHz. Each of four chains takes one antenna's 16-bit I/Q stream at one complex sample per
cycle, delays it by 64 to 1,024 samples so that its detector sees blockers early, and returns it
gain-corrected for every attenuator step on the exact sample. The top coordinates the steps of the
four chains, drives the RF transceiver's parallel gain port, accumulates RSSI and logs every gain
update. The partition `agc_chain` is hardened once and placed four times beside the top logic of
`agc_top`, with 13 SRAM macros in all.

![agc_top floorplan](runs/release-2/agc_top_floorplan.png)

The picture is the final `agc_top` of release 1.1 (run release-2, drawn by
`scripts/floorplan_picture.py`): the die in grey, the four partitions in blue with 38.40 um channels
between them, and the SRAMs in red, the event log in the west region and two delay banks and the
history macro in each partition.

**Status: release 1.2 is signed off** (run release-4, commit 77b11e8, tag `v1.2`). Release 1.2
keeps `rf_strobe` low for at least one cycle between gain-port words, as a functional ECO on
release 1.1's routed top (see "Release 1.2" below). `make signoff RELEASE=1` from a clean checkout
printed SIGNOFF PASS for `agc_chain`, `agc_top` and `agc_top_eco1` with `signoff run --release`:
the ECO top met every goal of the ECO plan (27 cells added, 68 nets rerouted, 0 moved) with the
route of run eco-3, which routes the touched nets in a session of their own with every other net
held. Every own check passed on both tops, and the hand-off views of release 1.2 were built
(`runs/release-4.rst`). The earlier release run of commit eae3eb7 (run release-3) had failed the
ECO top on the goal of 68 rerouted nets alone (79, with run eco-1's route).

**Release 1.1 is signed off at both levels** (run release-2, commit 7ab398d): SIGNOFF PASS for
`agc_chain` and `agc_top` with `signoff run --release`, a die of 7,044,038 um2 against the
release's goal of 7,100,000, and every own check passed. Run release-3 rebuilt release 1.1's
databases with the same sign-off figures. The figures below come from run release-2 unless a row names
another run.

## RTL freeze

The RTL was frozen at commit 27590f0, and releases 1.0 to 1.2 were built from it. For release 1.3
the freeze is lifted for `rtl/agc_coordinator.sv` alone: release 1.2's functional change (one idle
cycle between gain-port strobes), which release 1.2 made as an ECO on release 1.1's routed top,
enters the RTL because the top is rebuilt, and an ECO on a database that is rebuilt anyway has no
purpose. The patched coordinator, model, bench, bench guide and coordinator test that release 1.2
applied to a copy are committed in place, and nothing else under `rtl/` changes. The partition's RTL
and layout are those of release 1.1. The testbench in `tb/` is a locked copy, now release 1.2's. At
freeze `size_core.tcl` sized the partition core so that the synthesized standard cells
(289,486 um2) and the three SRAMs (389,782 um2) fill 52% of it. Release 1.0 used a core of
1126.08 x 1160.46 um, a partition of 1146.24 x 1183.14 um and a die of 6369.60 x 1273.86 um
(8,113,979 um2). Release 1.1 sizes the same core area at a height of 1084.86 um, so the core is
1204.32 x 1084.86 um, the partition 1219.68 x 1099.98 um (1,341,624 um2) and the die 5934.72 x
1186.92 um (7,044,038 um2), with channels of 38.40 um (run release-2, `make check-floorplan` and
`make check-outline`). The specification ("Floorplan") derives both.

## Targets and results

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Sample clock | 115.2 MHz (8.680 ns), slow corner with 5% OCV, 0.26 ns uncertainty | `agc_chain`: +0.029 ns setup over both modes and corners (signoff). `agc_top`: +0.475 ns (signoff, on the partition views); flat +0.029 ns | release-2 (7ab398d) |
| Hold | both corners, 50 ps uncertainty | `agc_chain`: +0.036 ns (signoff). `agc_top`: +0.024 ns fast (signoff); flat +0.034 ns fast, +0.070 ns slow | release-2 (7ab398d) |
| Throughput | 1 sample per cycle per antenna | 1.0 (`FIGURE samples_per_cycle`) | bench `workload`, release-2 (7ab398d) |
| Sample path | at most D + 10 cycles, equal on all chains | D + 6 on all chains at every D from 64 to 1,024 (961 delays) | `tests/delay_sweep.sh`, release-2 (7ab398d) |
| Step latency | at most 10 cycles | 8 cycles (`FIGURE step_latency_cycles`); 8 cycles on each chain in both modes | bench `workload` and `tests/step_latency.sh`, release-2 (7ab398d) |
| Utilization | 52% per partition at RTL freeze | 51.99% from the synthesized netlist; 61.24% in the final partition with scan, repair, clock and hold cells | release-2 (7ab398d, `make check-floorplan`) |
| Outline | 5:1, channels of at most 40 um; die area at most 8,114,000 um2 (top) and 1,356,200 um2 (partition); release 1.1 goal: top at most 7,100,000 um2 | 5934.72 x 1186.92 um (7,044,038 um2), channels 38.40 um, partition 1219.68 x 1099.98 um (1,341,624 um2) | release-2 (7ab398d, `make check-outline`) |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | `agc_chain` 27 of 30 and 20 of 20; `agc_top` 27 of 30 and 18 of 20 | release-2 (7ab398d) |
| Static IR drop | 3% per rail (2% partition, 1% top) | `agc_chain`: 0.13% VDD, 0.12% VSS; `agc_top`: 0.14% VDD, 0.16% VSS | release-2 (7ab398d) |
| Power | reported | `agc_chain`: 33.8 mW; `agc_top` with its four partitions: 155.1 mW; both on the bench workload at the typical corner | release-2 (7ab398d) |
| DRC, LVS | clean, no waiver | clean at both levels (the top with the kit's main deck, see the open items) | release-2 (7ab398d) |
| Withdrawn macro | no netlist or GDS names RM_IHPSG13_2P_1024x32_c2_bm_bist | passes on the synthesized and final netlists and GDS of both levels | `make check-withdrawn-final`, release-2 (7ab398d) |

Runs release-2, outline-1 and outline-2 are described in `runs/`, with the tool's own lines; run
outline-2 compares release 1.1 with release 1.0 figure by figure. Run release-2 rebuilt the
databases of run outline-2 exactly.

## Release 1.2: one idle cycle between gain-port strobes

The RF transceiver's gain port needs one cycle with `rf_strobe` low before it takes the next word.
From release 1.2 a cycle in which `rf_strobe` is high makes no update, and the request is served in
the next cycle, so a crossing reaches the gain port after 8 cycles, or 9 when it meets such a
cycle. The interface ("Step coordinator") gives the rule and the integration notes say what
changed at the gain port.

Release 1.2 (commit 77b11e8) kept release 1.1's design as it was and made the change as one patch, `eco/gain_port_gap.patch` (RTL, model, bench, bench guide and the coordinator
test), which `make eco1-src` applies to a copy under `build/eco1/src`. The RTL patch gates the D
inputs of `rf_strobe`, `rf_atten`, the four notice `code_valid` bits and the linked-entry register
with one next-state rule, block below reset and ahead of recovery, and adds no register. The
layout change was `make eco1`, three scripts on release 1.1's final top database.
`flow/agc_top/gain_port_eco.tcl` finds the registers by query, adds 27 cells in free sites beside
them and moves none; `flow/agc_top/gain_port_route.tcl` routes the 68 touched nets in a session of
their own with every other net held as it is, where a net that only gains a load keeps its wire and
gets a branch; and `flow/agc_top/gain_port_splice.tcl` joins the new wires to the database, checks
them shape by shape and with the router's checker (run eco-3). Together they write the flow
variant `eco1`, which the flow reports,
extracts and streams as it does the frozen top. The specification ("Release 1.2 gain-port ECO")
derives the plan's figures.

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Gain port | `rf_strobe` never high in two consecutive cycles | bench assertion in every run; coordinator test (5 cases, 6,190 cycles) | release-4 (77b11e8) |
| Step latency | at most 10 cycles | 8 cycles in the workload, 9 at worst (`FIGURE step_latency_cycles`, gain-port cases); 8 to 9 on every chain in both modes | release-4 (77b11e8), `make eco1-step-latency` |
| Sample path | at most D + 10 cycles | D + 6 at all 961 delays | release-4 (77b11e8), `make eco1-delay-sweep` |
| Equivalence | final netlist against the resynthesized patched RTL | 6 of 6 items | release-4 (77b11e8) |
| Sample clock, hold | as release 1.1 | setup +0.275 ns (`rf_atten[2]` to `rf_strobe`, was +0.475), hold +0.023 ns fast; flat +0.029 ns setup, +0.034 ns fast hold, +0.070 ns slow hold | release-4 (77b11e8) |
| `rf_*` port budget | output 4.7 ns | +1.195 ns setup slow, +0.338 ns hold fast | release-4 (77b11e8, `scripts/gain_port_paths.tcl`) |
| ECO plan | cells added at most 27, nets rerouted at most 68, cells moved 0, die at most 7,100,000 um2 | 27, 68, 0, 7,044,038 um2 | release-4 (77b11e8) |
| Mutants | 85% of 30, 70% of 20 in control, on the patched RTL | 28 of 30, 19 of 20; survivors are listed in the open items | release-4 (77b11e8) |
| DRC, LVS, IR drop, power | as release 1.1 | clean (main deck), clean, 0.14% VDD and 0.16% VSS, 155.1 mW | release-4 (77b11e8) |

The run records are `runs/eco-1.rst` (the ECO, its picture and the first route tries),
`runs/eco-2.rst` (the held route), `runs/eco-3.rst` (the route of the release flow),
`runs/release-3.rst` (the release run with run eco-1's route) and `runs/release-4.rst` (the
release run).

## What is in here

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `agc_chain_pkg.sv` holds the sizes and slot formats |
| `model/`, `tb/` | reference model and the self-checking top-level testbench (`tb/README.rst`) |
| `tests/` | the full delay sweep, the step-latency measurement, the project's own checks and their bad inputs (`tests/cases/`) |
| `constraints/` | SDC by mode for both levels |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level, the ECO and extraction common to both (`flow/common/`), and the hand-off views (`flow/handoff/`) |
| `scripts/` | macro set, the project's own checks, pictures, CI and the full sign-off run |
| `signoff/`, `designs/` | sign-off configuration of each level; the `*.limits.toml` files are the specification's limits |
| `doc/` | the specification, the interface, the constraints, the design review and the integration notes for the chip team |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, which `signoff run --record` writes |

## Building and testing

You need the tools installed on the build machine: Yosys with read_slang, Verilator 5, Icarus
Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit
(`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff run` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants of both levels through `signoff run --only`, takes
`agc_chain` through global placement and holds it to its floorplan and scan targets, synthesizes
`agc_top`, runs `signoff run --early` on both levels, runs the full delay sweep and the step-latency
measurement and the coordinator test, and shows the project's own checks failing on their bad inputs.

Other targets:

| Target | Result |
| --- | --- |
| `make macros` | the run-time macro set under `build/macros`, without the withdrawn 1,024x32 macro |
| `make chain-place` | `agc_chain` through detailed placement |
| `make top-synth` | `agc_top` synthesized with the partitions as hardened blocks |
| `make chain-cts`, `chain-grt`, `chain-route`, `chain-final` | the partition's later stages |
| `make chain-eco`, `make chain-views` | the partition's scripted ECO rounds on the routed database, and the views that the top reads (LEF, Liberty per corner in a session of its own) |
| `make top-floorplan` to `make top-final`, `make top-eco` | the top's stages on the partition views and its ECO rounds, whose result is the top's final database |
| `make chain-records`, `make top-records` | layout pictures, the floorplan picture and routing usage maps of the final databases |
| `make views` | the hand-off views of both levels under `build/handoff/` (see the integration notes) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the partition (beside the top's build) and on the top, the hand-off views of both levels, and the project's own checks (flat timing, reset, scan, withdrawn macro, floorplan, outline, delay sweep, step latency, coordinator test); about three hours on 8 cores, not for CI. `make signoff RELEASE=1` applies the release bars |
| `make flat-timing` | setup and hold across both levels from the netlists and per-corner SPEF that sign-off exports, with port-register skew and partition insertion delay |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make check-withdrawn`, `make check-withdrawn-final` | the withdrawn-macro check on the synthesized and final views |
| `make check-floorplan`, `make check-outline` | the partition's floorplan, utilization and scan chains, and the top's row, channels, outline and TopMetal2 grid |
| `make check-coordinator` | the coordinator test, which drives the coordinator's status slots directly |
| `make check-mutant-equivalence` | the proof that the top's limit-compare mutant (bit 3 stuck at 1) is equivalent |
| `tests/delay_sweep.sh` | the sample path at every delay from 64 to 1,024 (about 40 s) |
| `tests/step_latency.sh` | the crossing-to-gain-port latency of each chain in both modes (about 30 s) |
| `openroad -python -exit scripts/outline_figures.py CHAIN.odb TOP.odb` | outline, top-region width and density, wirelength, antenna cells and their nets of two final databases (fails when the second is not a top with four partitions and the event log) |

Each own check has a bad-input test (`make test-withdrawn`, `test-withdrawn-final`,
`test-check-floorplan`, `test-scan`, `test-reset-x`, `test-flat-timing`, `test-merge-spef`,
`test-mutant-equivalence`, `test-views`, `test-delay-sweep`, `test-step-latency`,
`test-coordinator`, `test-check-outline`). All but `test-check-outline`, which needs the routed
top, run in CI.

`build/` is a link to a folder outside the checkout on the development machine and a plain folder
elsewhere. Every result is rebuilt from committed files.

## Release

**Release 1.2 is commit 77b11e8 (tag `v1.2`).** It keeps release 1.1's RTL, bench, flows and
both levels' configurations, and adds the gain-port ECO: the patch in `eco/`, the ECO scripts
and `signoff/agc_top_eco1.toml`. `make signoff RELEASE=1 NUM_CORES=8` from a clean checkout
(run release-4) gave SIGNOFF PASS for `agc_chain`, `agc_top` and `agc_top_eco1` with `signoff run
--release`, every own check passed on both tops, and 12 views of each level were built under
`build/handoff_1.2/`. The checkout started at commit ef47c9a, which holds the whole flow, and
was fast-forwarded to 77b11e8 before the ECO top's `signoff` run began; that commit adds only
records, among them run eco-3's figures in `runs/signoff.csv`, which signoff's record check
compares and the build does not read. The clean build's ECO database is byte-identical to run
eco-3's. `.ci/run` in a fresh clone of commit 745522e (records and documents after 77b11e8) with an
empty HOME passed 28 of 28 steps in 22 min 53 s, beside run release-4.

**Release 1.1 is commit 7ab398d (tag `v1.1`).** It keeps the RTL, the constraints, the bench and
every target of release 1.0 and changes the floorplan: shorter, wider partitions with a keep-out in
the middle of the delay-bank channel, a top region no wider than the event log needs, and an ECO step
that buffers an SRAM output over its capacitance limit. The die shrank from 8,113,979 to
7,044,038 um2 (13%), and the top's worst setup slack rose from +0.037 to +0.475 ns (runs outline-1,
outline-2 and release-2). `make signoff RELEASE=1` from a clean checkout gave SIGNOFF PASS for both
levels with `signoff run --release`, and every own check passed (run release-2,
`runs/release-2.rst`). The clean checkout started at commit 2b23bb3 and was fast-forwarded to
ea0a5fa and 7ab398d, which record the new figures in `runs/signoff.csv`, before each level's
`signoff` run. `.ci/run` in a fresh clone of 7ab398d with an empty HOME passed 22 of 22 steps
in 8 minutes. `make views` builds from it, under `build/handoff/`, twelve views of each
level: GDS, the netlist with and without supply pins, the LEF abstract, Liberty and SPEF at the
slow, typical and fast corners, and SDC for `func` and `shift` (the integration notes describe
them). No view is committed.

**Release 1.0 is commit ef9af66 (tag `v1.0`),** with a die of 6369.60 x 1273.86 um (run
release-1, `runs/release-1.rst`). To rebuild it, clone that commit beside the locked limits, link
`build/` to an empty folder and run `make signoff RELEASE=1 NUM_CORES=8` (about two hours on 8
cores). The bench in `tb/` was locked later, at the bench of commit 3173490, so `signoff lock`
fails on `tb/` at ef9af66 (seen in a clone of that commit). Copy the locked bench into the clone
first to sign the 1.0 layout off against it. Release 1.0's open items are those of its README.

To rebuild release 1.1 at a later commit, run `make signoff RELEASE=1` there: it builds both
levels of release 1.1 from the frozen RTL, flows and configurations before it makes the ECO, and
`signoff/agc_chain.toml` and `signoff/agc_top.toml` sign them off (runs release-3 and release-4 did
so with the figures of run release-2). `make top-eco top-records` alone builds release 1.1's final top.
Or clone commit 7ab398d beside the locked limits and run the same command there (run release-2).

## Open items

- The ECO's route session holds the 20,212 other nets as special wires, whose spacing the router
  reads otherwise than that of regular wires: it leaves one marker beside the `rf_atten[15]`
  register's D pin, where the new net runs on release 1.1's shapes (run eco-3). The stage does not
  stop on the route's markers but on those of the router's checker on the joined database (0), and
  signoff's routing, DRC and LVS checks passed on it (run release-4). The in-session route of run
  eco-1, which moved 11 other nets, is still in `gain_port_eco.tcl` behind a switch that the
  release flow does not set.
- The random run of the bench fails with seeds 3, 10 and 11, which are not in the run list, at a
  delay change: for example "chain 1 changed delay from cycle 21015 (drop 21020), chain 0 from
  21015 (drop 21021)". Release 1.1's RTL with the locked bench fails the same three seeds the same
  way, and so does release 1.2. A trace of the three seeds showed the design right and the bench
  wrong: all four chains load the new delay in the same cycle and drop and regain
  `chzN_valid` in the same cycles. The run's phase that should give every chain the same input
  gaps leaves earlier blockers running, and a chain with a blocker gets no gaps, so the chain
  models, which date the drop from the chain's own input gaps, find different drop cycles. With the
  blockers cleared before that phase, seeds 1, 2, 3, 10 and 11 passed in a scratch copy. The bench
  was not changed, and seeds 1 and 2 may pass only because no gap fell on their drop cycles.
- At `agc_top_eco1` the sign-off draw on the patched RTL catches 28 of 30 mutants and 19 of 20 in
  control (runs eco-1, release-3 and release-4). The patched bench kills three that survived the first draw
  (the history SRAM's inverted write clock, the queue's head read and the ring node's stale flag). Survivor 0 is
  equivalent (`make check-mutant-equivalence`). Survivors 29 (the ring node's frame register in
  `u_chain3` without reset) and 109 (`gain_load_q` in `u_chain0` without reset) differ only under
  stimulus that the interface does not allow, which was shown in scratch runs (a 10 ns ring reset
  in scan mode, and a clock stopped through a reset in scan mode). No proof was written for them.

- The partition's setup margin fell from +0.127 ns in release 1.0 to +0.029 ns in release 1.1, on
  the gain multiplier's product-to-output path inside the partition, and the top's fast hold
  stands at +0.024 ns on a partition-to-top path (run release-2). Both pass, but with little room
  for a later ECO (run outline-2).
- At `agc_top` the sign-off draw of run release-2 catches 27 of 30 mutants and 18 of 20 in control.
  Survivor 0 is proven equivalent by `make check-mutant-equivalence`. Survivors 18 (the history
  SRAM's write clock inverted) and 29 (the ring node's frame register in `u_chain3` without reset)
  and control survivor 95 (the ring node's stale flag) are argued by reasoning only or not
  analysed. At `agc_chain`, survivors 0, 9 and 26 remain (27 of 30). See `runs/mutants-1.rst`.
- Mutant draws other than the sign-off draw, run as probes on release 1.0 with the bench of commit
  3173490 (`runs/mutants-2.rst`): seeds 2 and 3 catch 28 of 30 at `agc_top` and 28 and 26 of 30 at
  `agc_chain`, all at or above the 85% bar. The survivors left are registers without reset whose
  inputs are 0 in reset, the history SRAM's inverted write clock and forward condition, the reset
  synchronizer's scan bypass, the full-queue compare, and two at the top (a clock gate's scan
  enable, the recovery clear of the linked-entry flag) that were not analysed to the end. No proof
  was written for any of them, and the probes were not repeated on release 1.1.
- The kit's extra DRC rules did not run in any release run. `signoff run --release` leaves them
  out above 10,000 cells, so runs release-1 and release-2 ran the main deck alone at both levels
  (590 rules), and `signoff/agc_top.toml` and `signoff/agc_top_eco1.toml` leave them out at the top
  in every run. The partition ran them and passed in development runs chain-final-1 and outline-2
  (862 rules, the latter on the release 1.1 layout). At the top they ran in development run
  top-final-2, which found no marker in five of the six extra parts, while the latch-up part (LU.c,
  LU.c1) had not finished when `signoff` stopped it after 180 minutes. The latch-up rules are
  therefore not checked at the top. Earlier versions of this README and of the integration notes
  said that the partition passes them without naming the run.
- Metal density is not checked at either level (`signoff` leaves it out unless `[decks] density`
  is set, and neither level has metal fill). The integration notes leave fill to the chip.
- Antennas under a stricter reading. A copy of the kit's antenna deck that counts a diode at a
  metal only once that metal joins it found, on the release 1.0 layout, four gates at the
  event-log SRAM's outputs up to a ratio of 286 against 200 (run top-final-1). On the release 1.1
  GDS it finds none there, and 11 gates at five other places from 200.2 to 202.4 (run release-2),
  and the same 11 gates on the release 1.2 GDS, none near the ECO's cells (runs release-3 and eco-3).
  Neither `signoff`'s antenna check nor the router's flags them, and they are not repaired.
- The top carries 1,587 antenna cells (7.6% of its cells), 1,526 of them placed by
  `flow/agc_top/antennas.tcl` beside every partition input and every top gate that a partition
  output drives, because the partition's abstract carries no antenna figures (run outline-2). Antenna
  figures in the partition's LEF would let the router judge those nets and place fewer; this was not
  done.
- The partition is well above the planned 16,000 cells, mostly because the pending-step queue
  holds 40 entries instead of the planned 8. `NUM_CARRIERS` is therefore 2, the value of the
  accepted range that comes nearest the plan (specification, "Floorplan").
