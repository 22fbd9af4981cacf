# Didcot-AGC

Didcot-AGC is the receive digital AGC of a four-antenna radio front end, built on IHP SG13G2 at
115.2 MHz. Each of four chains takes one antenna's 16-bit I/Q stream at one complex sample per
cycle, delays it by 64 to 1,024 samples so that its detector sees blockers early, and returns it
gain-corrected for every attenuator step on the exact sample. The top coordinates the steps of the
four chains, drives the RF transceiver's parallel gain port, accumulates RSSI and logs every gain
update. The partition `agc_chain` is hardened once and placed four times beside the top logic of
`agc_top`, with 13 SRAM macros in all.

![agc_top floorplan](runs/release-7/agc_top_floorplan.png)

The picture is the floorplan of `agc_top` in release 1.5 (drawn by `scripts/floorplan_picture.py`
in run release-7): the die in grey, the four partitions in blue with 38.40 um channels between
them, and the SRAMs in red, the event log in the west region and two delay banks and the history
macro in each partition.

**Status: release 1.5 (antenna diodes) is signed off** (run release-7, commit 8dbac72). Release
1.5 keeps release 1.4's RTL, bench, constraints and floorplan and adds antenna diodes where the
kit's antenna deck, read so that a driver or diode counts at a metal only once that metal joins it
to the gate, put release 1.4's partition over the limit (section "Release 1.5"). `make signoff
RELEASE=1 NUM_CORES=7` from a clean checkout ran once without a stop and gave SIGNOFF PASS for
`agc_chain` and `agc_top` with `signoff run --release` (record 18 of 18 at each level), built 12
views of each level and passed every own check, the stricter antenna reading of both levels among
them (worst 201.81 against its tolerance of 220). The die is unchanged (7,044,038 um2), and the top
carries 154 antenna cells (at most 790).

Release 1.4 (run release-6, commit eafa310), release 1.3 (run release-5, commit 339846c), release 1.2 (run release-4, commit 77b11e8), release
1.1 (run release-2, commit 7ab398d) and release 1.0 (run release-1, commit ef9af66) are signed off
as well. The section "Release" says how each is rebuilt.

## RTL freeze

The RTL was frozen at commit 27590f0, and releases 1.0 to 1.2 were built from it. Release 1.3
lifted the freeze for `rtl/agc_coordinator.sv` alone, because release 1.2's gain-port rule, made
there as an ECO on release 1.1's routed top, entered the RTL when the top was rebuilt. Release 1.4
lifts it for four files to mend four faults (section "Release 1.4"): `rtl/agc_coordinator.sv` and
`rtl/agc_rssi.sv` at the top, and `rtl/agc_detector.sv` and `rtl/agc_step_ctrl.sv` in the
partition. The step controller's mend needs the valid of the sample at the multiplier, which only
`rtl/agc_chain.sv` can route to it, so that file gains one port connection and nothing else. Since
both levels change, both are laid out anew on release 1.1's floorplan and outline. The testbench
in `tb/` is no longer locked and holds a test of each fault. Release 1.5 changes no RTL.

At freeze `size_core.tcl` sized the partition core so that the synthesized standard cells
(289,486 um2) and the three SRAMs (389,782 um2) fill 52% of it. Release 1.0 used a core of
1126.08 x 1160.46 um, a partition of 1146.24 x 1183.14 um and a die of 6369.60 x 1273.86 um
(8,113,979 um2). Release 1.1 sizes the same core area at a height of 1084.86 um, so the core is
1204.32 x 1084.86 um, the partition 1219.68 x 1099.98 um (1,341,624 um2) and the die 5934.72 x
1186.92 um (7,044,038 um2), with channels of 38.40 um (run release-2, `make check-floorplan` and
`make check-outline`). The specification ("Floorplan") derives both, and releases 1.2 to 1.4 keep
them.

## Targets and results

The figures are those of release 1.5's release run (run release-7) unless a row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sample clock | 115.2 MHz (8.680 ns), slow corner with 5% OCV, 0.26 ns uncertainty | `agc_chain`: +0.055 ns setup over both modes and corners (signoff, a ring-to-sample crossing under its 8 ns `set_max_delay`). `agc_top`: +0.819 ns (signoff, on the partition views, `u_regs.linked_mode` to `u_coordinator.rf_strobe`). Flat across both levels: +0.055 ns | release-7 |
| Hold | both corners, 50 ps uncertainty | `agc_chain`: +0.035 ns (signoff). `agc_top`: +0.031 ns fast, +0.080 ns slow (signoff). Flat: +0.032 ns fast, +0.080 ns slow | release-7 |
| Port budgets | as the constraints give them | `agc_top` outputs: +1.503 ns setup (`rf_atten[1]`, flat timing), +0.032 ns hold (`chz0_q[4]`, signoff) | release-7 |
| Throughput | 1 sample per cycle per antenna | 1.0 (`FIGURE samples_per_cycle`) | bench `workload`, release-7 |
| Sample path | at most D + 10 cycles, equal on all chains | every delay from 64 to 1,024 passes the bench's rule (961 delays); D + 6 on all chains in `signoff`'s bench (`FIGURE path_excess_cycles`, least and most 6) | `tests/delay_sweep.sh`, release-7 |
| Antenna cells at the top | at most 790 (since release 1.3) | 154 of 19,837 cells: 67 at the event log's SRAM inputs, 8 from the joined check, 1 under a partition pin, 78 from the router's repair | release-7 (`make check-antenna-cells`) |
| Joined antenna ratios at the partition edges | the kit's rule (200, more with a diffusion) | every gate within its limit, worst without a diffusion 197.1 | release-7 (`make check-antenna-joined`) |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | `agc_chain` 27 of 30 and 20 of 20; `agc_top` 28 of 30 and 19 of 20; the top's three survivors are proven equivalent in functional mode | release-7 |
| Static IR drop | 3% per rail (2% partition, 1% top) | `agc_chain`: 0.12% VDD, 0.12% VSS; `agc_top`: 0.15% VDD, 0.18% VSS | release-7 |
| Power | reported | `agc_chain`: 32.9 mW; `agc_top` with its four partitions: 151.5 mW; both on the bench workload at the typical corner | release-7 |
| DRC, LVS | clean, no waiver | clean at both levels (the kit's main deck, see the open items) | release-7 |
| Withdrawn macro | no netlist or GDS names RM_IHPSG13_2P_1024x32_c2_bm_bist | passes on the synthesized and final netlists and GDS of both levels | `make check-withdrawn-final`, release-7 |

`signoff` does not make the stricter antenna reading. `make check-antenna-strict-chain` and
`make check-antenna-strict-top` make it on each level's final GDS (`scripts/antenna_strict.sh`, a
copy of the kit's deck written under `build/` at run time) and fail above the reading's tolerance
of 220; `make signoff` runs both. Release 1.5 (run release-7): partition 4 gates over
200, worst 201.81; top 6 gates at three places, 200.23 to 201.81; none over 220.

## Release 1.5: antenna diodes

The kit's antenna deck, read so that a driver or diode counts at a metal only once that metal
joins it to the gate (the stricter reading), put release 1.4's history SRAM input `A_ADDR[7]` in
`agc_chain` at 251 against 200. An SRAM's own wire from a pin to its gates takes up to 41% of the
limit, and OpenROAD's checker, which the router repairs against, does not count it. `signoff`'s
antenna item and the kit's deck as installed pass such a gate. Release 1.5 changes three things:

- **Diodes at the SRAM inputs.** `flow/common/macro_diodes.tcl` fixes an `sg13g2_antennanp`
  (`macro_diode_N`) in the first free row beside every SRAM input that logic drives, in the
  floorplan before any cell is placed: 152 in the partition, at most 13.88 um from their pins, and
  67 at the event log's SRAM. Inputs tied by a tie cell are left out. Each diode is joined to its
  pin's net again before global routing and in every ECO round, since hold buffers, repair and the
  clock tree leave it on the driver's side; a clock pin's diode is joined only once the tree is
  built, since the tree builder's latency balancer stopped on it.
- **Diodes under marked partition pins.** The top's database carries the partition's router view,
  whose gate area is scaled by what the partition's own wire leaves of the limit. In the new
  partition layout the input buffer of `dec_i[11]` lies 176 um from its pin, so that wire takes
  197.44 of 200, and `u_chain3/dec_i[11]` failed `signoff`'s antenna item at 598.22 (run
  antenna-2). `flow/agc_top/pin_diodes.tcl`, the last stage of the top's ECO, puts a diode
  (`pin_diode_N`) under the Metal2 track of each partition input pin that OpenROAD's checker marks,
  locked in the nearest free row outside the halo, and routes the net again with any other net on
  that track, so that the router joins pin and diode with a straight Metal2 drop (run antenna-3).
- **The stricter reading is an own check** of both levels' final GDS (`make
  check-antenna-strict-chain` and `-top`, in `make signoff`), failing above the reading's tolerance
  of 220; `make test-antenna-strict` sees it fail on a bad input in CI.

Both levels were laid out anew from the floorplan on, since the SRAM diodes are placed there. The
run records are `runs/antenna-2.rst` and `runs/antenna-3.rst` (development builds) and
`runs/release-7.rst` (the release run).

## Release 1.4: four faults mended

Release 1.4 mends four faults of the RTL in one change and lays both levels out once more. Each
fault has a bench phase that fails on release 1.3 (commit 339846c) with the fault's name and
passes on the mend, and the interface states each rule.

| Fault | Rule now (interface) | Unit | Bench phase |
| --- | --- | --- | --- |
| Linked chains never released after a MODE or LINK_MASK write whose targets equalled the codes in force | the linked-entry rule acts in the first cycle that is not blocked and then ends ("Step coordinator") | `agc_coordinator` | `linked`, and the coordinator test's case `entry_without_update` |
| A RSSI_LOG2 write in the cycle after a period's last window stored that window shifted by the new value | a finished period is stored with its own RSSI_LOG2 ("Registers") | `agc_rssi` | `power` |
| A WINDOW_LOG2 write below the samples of the window in progress gave a power up to 64 times too large | such a write discards the window, and a shorter window runs on to the new size ("Registers") | `agc_detector` | `power` |
| The loop hold started at an apply slot that carried no sample | the hold starts with the first valid sample that carries the new compensation ("Carrier loops") | `agc_step_ctrl` | `loops` |

The model follows the same rules, and `tb/README.rst` describes the new phases. Flat timing
(`make flat-timing`) now judges every setup and hold slack, register to register and on the ports
against their budgets, at both corners in both modes, and fails on any miss (`make
test-flat-slack`). The interface and the specification also state the delay change's gap
correctly (`chzN_valid` is low for D + 1 cycles) and close thirteen smaller gaps.

Both levels were laid out anew rather than changed by ECO, since the partition's mend touches the
step controller and the top's two units are spread over its region. No ECO script was written for
release 1.4. The scripts and patch of release 1.2's gain-port ECO are not in the head, and run at
commit 77b11e8 (section "Release 1.2"). The partition's core is sized from the netlist, so it came
out 0.96 um narrower, and the top region took the difference on the same die (integration notes,
"Release 1.4 changes"). The run records are `runs/mend-1.rst` (the development build) and
`runs/release-6.rst` (the release run).

## Release 1.3: the top respin

Release 1.3 rebuilds `agc_top` on release 1.1's outline, partition row, channels and pin sides,
and changes two things:

- **The gain-port rule is in the RTL.** `rtl/agc_coordinator.sv` holds release 1.2's rule (one
  cycle with `rf_strobe` low between gain-port words), and `model/`, `tb/` and the coordinator test
  are release 1.2's patched files, committed in place. Release 1.2 made the change as an ECO on
  release 1.1's routed top, and an ECO on a top that is rebuilt anyway has no purpose, so the ECO
  steps (`eco/`, `gain_port_*.tcl`, `signoff/agc_top_eco1.toml`) are gone from the head. Commit
  77b11e8 still rebuilds release 1.2.
- **The partition's abstract carries antenna figures.** `scripts/antenna_lef.py` writes, for every
  signal pin and by layer, the gate and diffusion areas at the layer where the partition's wire
  joins them to the pin, the partial metal and cut areas, and the cumulative ratios that the
  partition's own wire reaches. OpenROAD's checker reads only part of these (run antenna-1), so the
  top's router reads a view with scaled gate areas, and `scripts/antenna_joined.py` works out every
  joined ratio at the partition edges after routing, with a diode from the top's ECO rounds where
  one is over. The specification ("Release 1.3 top respin") derives the scheme, and the
  integration notes say how a chip router should read the figures. Release 1.2's 1,526 blind
  diodes are gone, and the top carries 73 antenna cells in all (run respin-1).

In release 1.3 the partition's RTL, netlist and layout did not change: its final database was
byte-identical to run release-4's and its GDS equal but for header dates (runs respin-1 and
release-5).

## Release 1.2: one idle cycle between gain-port strobes

The RF transceiver's gain port needs one cycle with `rf_strobe` low before it takes the next word.
From release 1.2 a cycle in which `rf_strobe` is high makes no update, and the request is served in
the next cycle, so a crossing reaches the gain port after 8 cycles, or 9 when it meets such a
cycle. The interface ("Step coordinator") gives the rule and the integration notes say what
changed at the gain port.

Release 1.2 (commit 77b11e8, whose make targets this section names) kept release 1.1's design as
it was and made the change as one patch, `eco/gain_port_gap.patch` (RTL, model, bench, bench guide and the coordinator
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
| `make top-floorplan` to `make top-final`, `make top-eco` | the top's stages on the partition views, its ECO rounds and the partition pin diode step (`flow/agc_top/pin_diodes.tcl`), whose result is the top's final database |
| `make chain-records`, `make top-records` | layout pictures, the floorplan picture and routing usage maps of the final databases |
| `make views` | the hand-off views of both levels under `build/handoff/` (see the integration notes) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the partition (beside the top's build) and on the top, the hand-off views of both levels, and the project's own checks (flat timing with its annotation figures, reset, scan, withdrawn macro, floorplan, outline, antenna cells, joined antenna ratios, the stricter antenna reading of both levels, delay sweep, step latency, coordinator test); about three hours and a half on 7 cores, not for CI. `make signoff RELEASE=1` applies the release bars |
| `make flat-timing` | setup and hold across both levels from the netlists and per-corner SPEF that sign-off exports, all paths, register to register and port paths against their budgets, at both corners in both modes; fails on any negative slack, and prints port-register skew and partition insertion delay |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make check-withdrawn`, `make check-withdrawn-final` | the withdrawn-macro check on the synthesized and final views |
| `make check-floorplan`, `make check-outline` | the partition's floorplan, utilization and scan chains, and the top's row, channels, outline and TopMetal2 grid |
| `make check-coordinator` | the coordinator test, which drives the coordinator's status slots directly |
| `make check-antenna-cells`, `make check-antenna-joined` | the top's antenna cells against the limit of 790, and the joined antenna ratio of every gate on a top net with a partition pin (`scripts/antenna_joined.py`) |
| `make check-antenna-strict-chain`, `-top` | the stricter antenna reading of the final GDS of each level (`scripts/antenna_strict.sh`), failing above 220; about 11 minutes for the partition and 25 for the top at 4 threads |
| `make check-mutant-equivalence-29`, `-108` | the proofs of the top's two surviving registers without reset, with `scan_mode` low |
| `make check-mutant-equivalence` | the proof that the top's limit-compare mutant (bit 3 stuck at 1) is equivalent |
| `tests/delay_sweep.sh` | the sample path at every delay from 64 to 1,024 (about 40 s) |
| `tests/step_latency.sh` | the crossing-to-gain-port latency of each chain in both modes (about 30 s) |
| `openroad -python -exit scripts/outline_figures.py CHAIN.odb TOP.odb` | outline, top-region width and density, wirelength, antenna cells and their nets of two final databases (fails when the second is not a top with four partitions and the event log) |

Each own check has a bad-input test (`make test-withdrawn`, `test-withdrawn-final`,
`test-check-floorplan`, `test-scan`, `test-reset-x`, `test-flat-timing`, `test-merge-spef`,
`test-mutant-equivalence`, `test-mutant-equivalence-29`, `-108`, `test-views`,
`test-lef-antenna`, `test-flat-annotation`, `test-flat-slack`, `test-delay-sweep`, `test-step-latency`,
`test-coordinator`, `test-antenna-strict`, `test-check-outline`, `test-antenna-cells`,
`test-antenna-joined`). All but the last three, which need routed tops, run in CI. `test-antenna-cells` and `test-antenna-joined`
take release 1.2's routed top as `ANTENNA_BAD_DB` (built at commit 77b11e8); both were seen to
fail on it as they should (runs antenna-1 and release-5).

`build/` is a link to a folder outside the checkout on the development machine and a plain folder
elsewhere. Every result is rebuilt from committed files.

## Release

Releases are named by commit, since only the branch `main` is kept. Each release rebuilds at its
commit with its own bench: clone the commit beside the locked limits, link `build/` to an empty
folder and run `make signoff RELEASE=1 NUM_CORES=N` with the thread count of its release run (7
for releases 1.4 and 1.5, 8 before). The bench is no longer in the locked set, and `signoff lock` passes at
the commits of releases 1.1 to 1.3 (checked in a clone of each). Every figure of an earlier
release is to be compared with that release's run record.

**Release 1.5 is commit 8dbac72** (run release-7, `runs/release-7.rst`). The release checkout
started at commit 8d6c0d1 and was fast-forwarded during the partition's build to 52f3489, and
during the top's build, before its ECO, to 485335b and 8dbac72. Those commits change the top's pin
diode step, which only the top's ECO reads, the recorded top figures, the layout picture script
(an optional window) and the antenna cell count's breakdown, so every stage ran on the inputs of
8dbac72. Both levels' final databases, netlists and
DEF are byte-identical to the development builds' (runs antenna-2 and antenna-3) at the same
thread count. `.ci/run` in a fresh clone with an empty HOME passed 32 of 32 steps at commit
a58853c, whose scripts and flow are those of 8dbac72, in 21 min 18 s beside the release run's top
build. The commits after 8dbac72 change records and documents only.

**Release 1.4 is commit eafa310** (run release-6, `runs/release-6.rst`). The release checkout
started at commit d606851, which holds the whole change and the partition's recorded figures, and
was fast-forwarded to eafa310, which adds only the top's recorded figures and run mend-1's record,
during the top's build and before its `signoff` run. Both levels' final databases are
byte-identical to the development build's (run mend-1) at the same thread count. `.ci/run` in a fresh
clone with an empty HOME passed 31 of 31 steps at commit eafa310 in 15 min 25 s alone, and in
24 min 53 s beside the release run.

**Release 1.3 is commit 339846c** (run release-5, `runs/release-5.rst`). The release checkout
started at commit b2c12bf, continued at 9e9e3c8 (the top's ECO fix) without rerunning any stage
whose inputs were unchanged, and was fast-forwarded to 339846c, which adds only the recorded
figures, before the top's sign-off ran again. The clean build's partition database is
byte-identical to release 1.2's, and its top databases to the development build's (run respin-1).
`.ci/run` in a fresh clone with an empty HOME passed 30 of 30 steps in 18 min 53 s at commit b2c12bf
and in 19 min 51 s at commit deab155 (records and documents after it), both beside the release run.

**Release 1.2 is commit 77b11e8.** It keeps release 1.1's RTL, bench, flows and both levels'
configurations, and adds the gain-port ECO: the patch in `eco/`, the ECO scripts and
`signoff/agc_top_eco1.toml`. `make signoff RELEASE=1 NUM_CORES=8` from a clean checkout (run
release-4) gave SIGNOFF PASS for `agc_chain`, `agc_top` and `agc_top_eco1` with `signoff run
--release`, every own check passed on both tops, and 12 views of each level were built under
`build/handoff_1.2/`. The checkout started at commit ef47c9a, which holds the whole flow, and was
fast-forwarded to 77b11e8 before the ECO top's `signoff` run began; that commit adds only records.
At 77b11e8 `make signoff` builds release 1.1's levels, makes the ECO and signs all three off.

**Release 1.1 is commit 7ab398d.** It keeps the RTL, the constraints, the bench and every target of
release 1.0 and changes the floorplan: shorter, wider partitions with a keep-out in the middle of
the delay-bank channel, a top region no wider than the event log needs, and an ECO step that
buffers an SRAM output over its capacitance limit. The die shrank from 8,113,979 to 7,044,038 um2
(13%), and the top's worst setup slack rose from +0.037 to +0.475 ns (runs outline-1, outline-2
and release-2). `make signoff RELEASE=1` from a clean checkout gave SIGNOFF PASS for both levels
with `signoff run --release`, and every own check passed (run release-2). The clean checkout
started at commit 2b23bb3 and was fast-forwarded to ea0a5fa and 7ab398d, which record the new
figures in `runs/signoff.csv`, before each level's `signoff` run.

**Release 1.0 is commit ef9af66,** with a die of 6369.60 x 1273.86 um (run release-1). Its bench
predates the lock, and its open items are those of its README.

`make views` builds twelve views of each level under `build/handoff/`: GDS, the netlist with and
without supply pins, the LEF abstract with antenna figures, Liberty and SPEF at the slow, typical
and fast corners, and SDC for `func` and `shift` (the integration notes describe them). No view is
committed.

## Open items

- The random run of the bench fails with seeds 3, 10 and 11, which are not in the run list, at a
  delay change: for example "chain 1 changed delay from cycle 21015 (drop 21020), chain 0 from
  21015 (drop 21021)". Releases 1.1 and 1.2 fail the same three seeds the same way. A trace of the
  three seeds showed the design right and the bench wrong: all four chains load the new delay in
  the same cycle and drop and regain `chzN_valid` in the same cycles. The run's phase that should
  give every chain the same input gaps leaves earlier blockers running, and a chain with a blocker
  gets no gaps, so the chain models, which date the drop from the chain's own input gaps, find
  different drop cycles. With the blockers cleared before that phase, seeds 1, 2, 3, 10 and 11
  passed in a scratch copy. The bench is locked and was not changed, and seeds 1 and 2 may pass
  only because no gap fell on their drop cycles.
- At `agc_top` the sign-off draw catches 28 of 30 mutants and 19 of 20 in control (runs release-6 and
  release-7, with the same survivors).
  Its three survivors are proven equivalent: survivor 0 (`make check-mutant-equivalence`) for
  every input, and survivors 29 (the ring node's frame register in `u_chain3` without reset) and
  108 (`gain_load_q` in `u_chain0` without reset) with `scan_mode` low, as the interface holds it
  in functional use (`make check-mutant-equivalence-29` and `-108`,
  `tests/mutant_equivalence/README.rst`). With `scan_mode` free both differ, and for survivor 108
  the multiplier's data outputs rest on an argument about its pipeline, not on the proof. At
  `agc_chain`, survivors 0, 9 and 26 remain (27 of 30), argued in `runs/mutants-1.rst`, not proven.
- Mutant draws other than the sign-off draw were run as probes on release 1.0 only
  (`runs/mutants-2.rst`), and were not repeated on later releases.
- The top's fast hold margin is +0.031 ns in sign-off, from `u_chain0`'s view into
  `status1_q[39]`, and +0.032 ns in flat timing, from `u_event_log.mem_time_q[29]` into the scan
  input of `aligned_status[43]` (run release-7). Both pass, with little room for a later ECO. The
  partition's setup margin fell from +0.152 ns (release 1.4) to +0.055 ns with the SRAM diodes in
  its floorplan, on a ring-to-sample crossing under its 8 ns `set_max_delay`; the cause was not
  traced.
- Flat timing judges port paths with one reference register for both corners, where sign-off
  takes one per corner in a session of its own, so a port figure can differ from sign-off's by
  twice the printed distance (at most 0.002 ns in run release-7). It prints port-register skew and the
  partitions' clock arrival without a bound, since sign-off bounds the skew at each level.
- The release 1.4 bench phases have these limits, written in `tb/README.rst`: the RSSI_LOG2 sweep
  met a period's end on release 1.3 once per chain, and on the mended RTL both allowed outcomes
  read the same, so a meeting there can't be confirmed from the ports; the WINDOW_LOG2 case with
  samples running and the loop hold across a DELAY change are judged by the bench's own checks,
  not by the model; and the model leaves a report to the design while a waiting hold's learned
  offset could still be below -4. The `limits` run writes WINDOW_LOG2 while samples flow and
  passes because the windows read after it are at a steady level.
- The partition is 0.96 um narrower than in releases 1.1 to 1.3, so the sample and report pins
  on the top's north and south edges move east by up to 3.84 um. The shift is derived from both
  levels' pin placement rules and was not compared with a release 1.3 layout, none of which is
  kept on the build machine.
- OpenROAD's antenna checker (26Q2) reads a block pin's gate and diffusion areas as if they lay on
  the pin's layer and ignores partial areas and cumulative ratios (run antenna-1). The top's flow
  therefore reads a router's view of the abstract and works the joined ratios out with
  `scripts/antenna_joined.py`, which counts metal only: the partition's cut ratios, at most 2.3
  against 20, are not joined with the top's.
- In this OpenSTA, `report_check_types -max_capacitance -violators` lists no capacitance violator.
  The top's ECO checks the nets of macro and partition outputs one by one; other nets of either
  level rely on `signoff`'s electrical check.
- The kit's extra DRC rules did not run in any release run. `signoff run --release` leaves them
  out above 10,000 cells, so the release runs ran the main deck alone at both levels (590 rules),
  and `signoff/agc_top.toml` leaves them out at the top in every run. The partition ran them and
  passed in development runs chain-final-1 and outline-2 (862 rules, the latter on the release 1.1
  layout). At the top they ran in development run top-final-2, which found no marker in five of the
  six extra parts, while the latch-up part (LU.c, LU.c1) had not finished when `signoff` stopped it
  after 180 minutes. The latch-up rules are therefore not checked at the top, and the extra rules
  were not run on the tops of releases 1.3 and 1.4.
- Metal density is not checked at either level (`signoff` leaves it out unless `[decks] density`
  is set, and neither level has metal fill). The integration notes leave fill to the chip.
- Antennas under a stricter reading, a copy of the kit's deck that counts a diode at a metal only
  once that metal joins it: `signoff` does not make this reading, and `make check-antenna-strict-*`
  does. Release 1.5 (run release-7) has no gate over the reading's tolerance of 220 at either
  level; the gates between 200 and 220 (two places that both readings give in the partition's
  frame, up to 201.81, and one more in the top's reading at 200.45) stand under the tolerance and
  are not repaired.
  Release 1.4 (run release-6) had 8 gates at four places in the top's GDS, from 200.18 to 250.21,
  and its partition GDS read 251 at the history SRAM's `A_ADDR[7]`.
- The partition's port buffers are not kept at their pins: the input buffer of `dec_i[11]` lies
  176 um from it (runs antenna-2 and release-7), so the partition's own wire takes 197.44 of that
  pin's limit of 200 and the top needs a diode under the pin (`pin_diode_0`). Any other pin whose
  partition wire grows so long is left to the same step at the top, which serves pins on the
  partition's north and south edges only and stops the build on a marked pin of its east or west
  edge. The router's repair in the top's ECO rounds put 8 more diodes on that net, which do not
  clear the pin and are left in place (run antenna-3).
- The partition is well above the planned 16,000 cells, mostly because the pending-step queue
  holds 40 entries instead of the planned 8. `NUM_CARRIERS` is therefore 2, the value of the
  accepted range that comes nearest the plan (specification, "Floorplan").
