# Didcot-AGC

Didcot-AGC is the receive digital AGC of a four-antenna radio front end, built on IHP SG13G2 at
115.2 MHz. Each of four chains takes one antenna's 16-bit I/Q stream at one complex sample per
cycle, delays it by 64 to 1,024 samples so that its detector sees blockers early, and returns it
gain-corrected for every attenuator step on the exact sample. The top coordinates the steps of the
four chains, drives the RF transceiver's parallel gain port, accumulates RSSI and logs every gain
update. The partition `agc_chain` is hardened once and placed four times beside the top logic of
`agc_top`, with 13 SRAM macros in all.

![agc_chain after global route](runs/chain-route-1/agc_chain_global_route.png)

The picture shows `agc_chain` after global route (run chain-route-1): the two delay banks face each
other across the channel at the east side, and the history macro sits in the south-east corner.

**Status: not signed off.** No level has a final database, GDS or `signoff run` result yet. The
RTL is not frozen. What is open is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sample clock | 115.2 MHz (8.680 ns), slow corner with 5% OCV, 0.26 ns uncertainty | `agc_chain`: +0.361 ns after placement (4 carriers); +0.049 ns at global route (2 carriers, flow mode, estimate). `agc_top`: +0.379 ns flat, estimate on early views | chain-place-1, c68edb1; chain-route-1, top-dev-1, 668d663 |
| Hold | both corners, 50 ps uncertainty | `agc_chain` at global route: +0.188 ns slow, -0.010 ns fast (estimate). `agc_top` flat: -0.002 ns slow, -0.032 ns fast (estimate) | chain-route-1, top-dev-1, 668d663 |
| Throughput | 1 sample per cycle per antenna | 1.0 (`bench_samples_per_cycle`) | bench `workload` |
| Sample path | at most D + 10 cycles, equal on all chains | D + 6 on all chains at every D from 64 to 1,024 (`bench_path_excess_cycles` = 6) | bench `workload`, `tests/delay_sweep.sh` |
| Step latency | at most 10 cycles | 8 cycles (`bench_step_latency_cycles`) | bench `workload` |
| Utilization | 52% per partition at RTL freeze | 52.0% from the synthesized netlist; 60.9% at global route with 2 carriers | chain-place-1, chain-route-1 |
| Partition cells | 16,000 planned | 26,283 placed instances with 4 carriers; 26,286 logic cells at global route with 2 carriers | chain-place-1, chain-route-1 |
| Outline | 5:1, channels of at most 40 um | 6369.60 x 1273.86 um (8.11 mm2), channels 38.40 um, partition 1164.48 x 1183.14 um (early views) | top-dev-1 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | `agc_top` 25 and 18; `agc_chain` 27 and 20 | bench, 8ef30e3 |
| Static IR drop | 3% per rail (2% partition, 1% top) | not measured yet | |
| Withdrawn macro | no netlist or GDS names RM_IHPSG13_2P_1024x32_c2_bm_bist | passes on the synthesized netlists | `make check-withdrawn` |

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
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

You need the tools installed on the build machine: Yosys with read_slang, Verilator 5, Icarus
Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit
(`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff run` counts as signed off.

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
| `make chain-cts`, `chain-grt`, `chain-route`, `chain-final`, `chain-eco`, `chain-views` | the partition's later stages, its ECO stage and its hand-off views |
| `make top-floorplan` to `make top-final` | the top's stages on the partition views |
| `make flat-timing` | setup and hold across both levels from the final netlists and SPEF |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make check-withdrawn`, `make check-withdrawn-final` | the withdrawn-macro check on the synthesized and final views |
| `tests/delay_sweep.sh` | the sample path at every delay from 64 to 1,024 (about 30 s) |

`build/` is a link to a folder outside the checkout on the development machine and a plain folder
elsewhere. Every result is rebuilt from committed files.

## Open items

- Mutants at `agc_top`: 25 of 30 caught against a bar of 26 (`signoff/pending`). Of the five
  survivors, one is a compare against 0xFFFF that a 16-bit window power never exceeds, and four
  change nothing that the interface fixes at the ports. On another draw (`--seed 2`) `agc_top`
  catches 25 and `agc_chain` 24 of 30, so the bench is still thin on the queue's read points and
  on registers that are cleared by their inputs during reset.
- `agc_chain`: the antenna reroute after detailed routing, then the final database, GDS, ECO stage,
  hand-off views (LEF, Liberty per corner, netlist, SPEF) and the full `signoff run`.
- `agc_top`: the run on the final partition views, GDS, scan stitching in a full run, the stricter
  antenna deck and the full `signoff run`. Every top figure above rests on an abstract of the placed
  partition and a hand-edited timing model of it, so it is an estimate.
- Static IR drop, DRC and LVS have not run at either level.
- The scan shift simulation and the four-state reset simulation pass on the placed partition and
  the synthesized netlists; they have not run on final netlists or on a stitched top.
- The partition is well above the planned 16,000 cells, mostly because the pending-step queue
  holds 40 entries instead of the planned 8. `NUM_CARRIERS` is therefore 2, the value of the
  accepted range that comes nearest the plan.
- The top region is 1.52 mm wide, not the planned 0.85 mm, because the partitions came out
  narrower than estimated and the outline is 5:1.
