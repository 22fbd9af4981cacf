# Didcot-AGC

Didcot-AGC is the receive digital AGC of a four-antenna radio front end, built on IHP SG13G2 at
115.2 MHz. Each of four chains takes one antenna's 16-bit I/Q stream at one complex sample per
cycle, delays it by 64 to 1,024 samples so that its detector sees blockers early, and returns it
gain-corrected for every attenuator step on the exact sample. The top coordinates the steps of the
four chains, drives the RF transceiver's parallel gain port, accumulates RSSI and logs every gain
update. The partition `agc_chain` is hardened once and placed four times beside the top logic of
`agc_top`, with 13 SRAM macros in all.

![agc_chain after ECO](runs/chain-final-1/agc_chain_final.png)

The picture shows the routed `agc_chain` (run chain-final-1): the two delay banks face each other
across the channel at the east side, the history macro sits in the south-east corner, and the
logic fills the west half.

![agc_top](runs/top-final-2/agc_top_final.png)

The top (run top-final-2) places the four partitions in a row with 38.40 um channels, the event
log macro and the top logic in the west region, on a 5:1 die.

**Status: `agc_chain` is signed off (SIGNOFF PASS, run chain-final-1). `agc_top` is not signed
off:** its full `signoff run` (run top-final-2) ends in SIGNOFF OPEN, with 29 groups passed and
mutants open on a pending row whose reason starts with "tool:". Its DRC runs the kit's main deck
only, because the latch-up part of the extra rules did not finish within `signoff`'s 180 minutes
(see the open items). Flat timing
across both levels passes setup and hold at both corners and in both modes, and the stricter
antenna deck finds nothing on the top's GDS. `make signoff` in a clean checkout (run
signoff-all-1) rebuilt the 12 final results that `scripts/compare_builds.py` compares, netlists,
DEF, GDS and views of both levels, alike apart from dates and the order of Liberty groups.

## RTL freeze

The RTL is frozen at commit 27590f0. Every later commit changes flows, constraints, the bench or
documents, and no file under `rtl/` has changed since. At freeze `size_core.tcl` sized the
partition core to 1126.08 x 1160.46 um, so that the synthesized standard cells (289,486 um2) and
the three SRAMs (389,782 um2) fill 52% of it. With its ring and pin margins the partition is
1146.24 x 1183.14 um, and the top outline that follows is 6369.60 x 1273.86 um, a
die_area_um2 of 8,113,979 (8.11 mm2), with channels of 38.40 um (runs chain-final-1 and
top-final-1, measured by `make check-floorplan` and `make check-outline`; the outline is unchanged in
run top-final-2).

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sample clock | 115.2 MHz (8.680 ns), slow corner with 5% OCV, 0.26 ns uncertainty | `agc_chain`: +0.127 ns setup over both modes and corners (signoff). `agc_top`: +0.034 ns (signoff, on the partition views); flat +0.034 ns | chain-final-1, top-final-2 |
| Hold | both corners, 50 ps uncertainty | `agc_chain`: +0.031 ns (signoff). `agc_top`: +0.030 ns fast, +0.151 ns slow (signoff); flat +0.035 ns fast, +0.151 ns slow | chain-final-1, top-final-2 |
| Throughput | 1 sample per cycle per antenna | 1.0 (`bench_samples_per_cycle`) | bench `workload` |
| Sample path | at most D + 10 cycles, equal on all chains | D + 6 on all chains at every D from 64 to 1,024 (`bench_path_excess_cycles` = 6) | bench `workload`, `tests/delay_sweep.sh` |
| Step latency | at most 10 cycles | 8 cycles (`bench_step_latency_cycles`) | bench `workload` |
| Utilization | 52% per partition at RTL freeze | 51.98% from the synthesized netlist; 61.05% in the final partition with scan, repair, clock and hold cells | chain-final-1 |
| Partition cells | 16,000 planned | 22,330 synthesized; 26,328 logic cells in the final partition | chain-final-1 |
| Outline | 5:1, channels of at most 40 um | 6369.60 x 1273.86 um (8.11 mm2), channels 38.40 um, partition 1146.24 x 1183.14 um | top-final-1 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | `agc_chain` 27 and 20 (signoff); `agc_top` 25 of 30 (one of the five survivors is equivalent, see open items) and 18 of 20 | chain-final-1, top-final-2 |
| Static IR drop | 3% per rail (2% partition, 1% top) | `agc_chain`: 0.14% VSS, 0.12% VDD; `agc_top`: 0.11% VDD, 0.10% VSS | chain-final-1, top-final-2 |
| Power | reported | `agc_chain`: 32.8 mW; `agc_top` with its four partitions: 151.4 mW; both on the bench workload at the typical corner | chain-final-1, top-final-2 |
| Withdrawn macro | no netlist or GDS names RM_IHPSG13_2P_1024x32_c2_bm_bist | passes on the synthesized and final netlists and GDS of both levels | `make check-withdrawn-final` |
| Antennas, stricter deck | ratio 200 (up to 220 may stand, see below) | `agc_top`: 0 findings after the antenna ECO; 4 findings at 286 before it | top-final-2 |

## What is in here

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `agc_chain_pkg.sv` holds the sizes and slot formats |
| `model/`, `tb/` | reference model and the self-checking top-level testbench (`tb/README.rst`) |
| `tests/` | the full delay sweep, the project's own checks and their bad inputs (`tests/cases/`) |
| `constraints/` | SDC by mode for both levels |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks (floorplan, pins, macros, grid, scan) |
| `scripts/` | macro set, withdrawn-macro check, floorplan check, CI |
| `signoff/`, `designs/` | sign-off configuration of each level; the `*.limits.toml` files are the specification's limits |
| `doc/` | the plan (`specification.rst`), the interface (`interface.rst`), constraints and the design review |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, which `signoff run --record` writes |

## Building and testing

You need the tools installed on the build machine: Yosys with read_slang, Verilator 5, Icarus
Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit
(`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff run` counts as signed off. One item stays open for a limit of the command itself, with a
pending reason that starts with "tool:", and a check of the project's own stands in for it (the
equivalent mutant in the open items).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants of both levels through `signoff run --only`, takes
`agc_chain` through global placement and holds it to its floorplan and scan targets, synthesizes
`agc_top`, runs `signoff run --early` on both levels, and shows the project's own checks failing
on their bad inputs.

Other targets:

| Target | Result |
| --- | --- |
| `make macros` | the run-time macro set under `build/macros`, without the withdrawn 1,024x32 macro |
| `make chain-place` | `agc_chain` through detailed placement |
| `make top-synth` | `agc_top` synthesized with the partitions as hardened blocks |
| `make chain-cts`, `chain-grt`, `chain-route`, `chain-final` | the partition's later stages |
| `make chain-eco`, `make chain-views` | the partition's scripted ECO rounds on the routed database, and its hand-off views (LEF, Liberty per corner in a session of its own) from the ECO'd database |
| `make top-floorplan` to `make top-final`, `make top-eco`, `make top-antenna` | the top's stages on the partition views, its ECO rounds, and the antenna ECO whose result is the top's final database |
| `make chain-records`, `make top-records` | layout pictures and routing usage maps of the final databases |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on the partition and the top, flat timing and the project's own checks with the stricter antenna deck (about three hours on 8 cores, run signoff-all-1; not for CI) |
| `make compare-builds COMPARE_BUILD=DIR` | the final results of this `build/` against another build's |
| `make flat-timing` | setup and hold across both levels from the netlists and per-corner SPEF that sign-off exports, with port-register skew and partition insertion delay |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make check-withdrawn`, `make check-withdrawn-final` | the withdrawn-macro check on the synthesized and final views |
| `make check-floorplan`, `make check-outline` | the partition's floorplan, utilization and scan chains, and the top's row, channels, outline and TopMetal2 grid |
| `make check-antenna-strict` | the stricter copy of the kit's antenna deck on the GDS that the top's signoff run merged; fails over a ratio of 220 (about 25 minutes) |
| `make check-mutant-equivalence` | the proof that the top's surviving limit-compare mutant is equivalent |
| `tests/delay_sweep.sh` | the sample path at every delay from 64 to 1,024 (about 30 s) |

Each own check has a bad-input test (`make test-withdrawn`, `test-withdrawn-final`,
`test-check-floorplan`, `test-scan`, `test-reset-x`, `test-flat-timing`, `test-merge-spef`,
`test-antenna-strict`, `test-mutant-equivalence`, `test-compare-builds`, `test-check-outline`). All but
`test-check-outline`, which needs the routed top, run in CI.

The stricter antenna deck counts a diode at each metal only once that metal's level joins it,
while the kit's deck, which `signoff` runs, counts a driver that only a higher metal joins. The
copy is therefore stricter than the rule, and a ratio up to 220 against the limit of 200 may stand
in it, the allowance that the sign-off command's notes give for this deck.

`build/` is a link to a folder outside the checkout on the development machine and a plain folder
elsewhere. Every result is rebuilt from committed files.

## Open items

- Mutants at `agc_top` (pending row `agc_top:mutants:all`, reason starting "tool:"): `signoff`
  reports 25 of 30 caught against a bar of 26. One survivor, bit 3 of the window power limit
  compare in `agc_detector` stuck at 1, is equivalent, because setting bit 3 can't carry a value
  across 0xFFFF, but `signoff` counts it as survived. `make check-mutant-equivalence` stands in and
  proves the two compares equal for every input, which gives 25 of 29 (86%). The other four
  survivors are an inverted write clock on the history SRAM (the write then lands half a cycle
  early with the same address and data, so no read can tell), the ring-node frame register
  without reset (its next-state logic clears it at the first ring clock edge in reset), and the
  top ring node's data register without reset and a state arm never taken, which change only the
  byte on the ring between frames, which the interface leaves undefined. This reasoning was not
  checked by a proof.
- The kit's extra DRC rules are left out at the top (`[decks] extra_rules = false` in
  `signoff/agc_top.toml`, as a release of over 10,000 cells does). With them, run top-final-2
  found no marker in five of the six extra parts, but the latch-up part (LU.c, LU.c1) had not
  finished when `signoff` stopped it after 180 minutes. The latch-up rules are therefore not
  checked at the top. The partition runs the extra rules and passes them.
- Metal density is not checked at either level (`signoff` leaves it out unless `[decks] density`
  is set, and neither level has metal fill).
- The ECO counts a partition output with more than eight loads as a fanout miss although the
  partition's Liberty sets no limit, so its rounds stop on "changed nothing". It is left as it
  is, because changing `flow/common/eco.tcl` would rebuild the top's final database of run
  top-final-2.
- The top's ECO uses `flow/common/eco.tcl`; the partition still runs its own copy in
  `flow/agc_chain/eco.tcl`, kept so that the signed-off partition is not rebuilt. Move the partition
  to the common script at its next rebuild.
- The partition is well above the planned 16,000 cells, mostly because the pending-step queue
  holds 40 entries instead of the planned 8. `NUM_CARRIERS` is therefore 2, the value of the
  accepted range that comes nearest the plan.
- The top region is 1.59 mm wide, not the planned 0.85 mm, because the partitions came out
  narrower than estimated and the outline is 5:1.
