# Didcot-AGC

Didcot-AGC is the receive digital AGC of a four-antenna radio front end, built on IHP SG13G2 at
115.2 MHz. Each of four chains takes one antenna's 16-bit I/Q stream at one complex sample per
cycle, delays it by 64 to 1,024 samples so that its detector sees blockers early, and returns it
gain-corrected for every attenuator step on the exact sample. The top coordinates the steps of the
four chains, drives the RF transceiver's parallel gain port, accumulates RSSI and logs every gain
update. The partition `agc_chain` is hardened once and placed four times beside the top logic of
`agc_top`, with 13 SRAM macros in all.

![agc_chain after placement](runs/chain-place-1/agc_chain_placed.png)

The picture shows `agc_chain` after placement (run chain-place-1): the two delay banks face each
other across the channel at the east side, the history macro sits in the south-east corner.

**Status: not signed off.** No level has a routed database that has passed `signoff run` yet.
What is open is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sample clock | 115.2 MHz (8.680 ns), slow corner with 5% OCV, 0.26 ns uncertainty | +0.361 ns setup WNS after placement (`agc_chain`, 4 carriers) | chain-place-1, c68edb1 |
| Hold | both corners, 50 ps uncertainty | +0.014 ns slow, +0.003 ns fast after placement (`agc_chain`) | chain-place-1, c68edb1 |
| Throughput | 1 sample per cycle per antenna | 1.0 (`bench_samples_per_cycle`) | bench `workload` |
| Sample path | at most D + 10 cycles, equal on all chains | D + 6 on all chains at every D from 64 to 1,024 (`bench_path_excess_cycles` = 6) | bench `workload`, `tests/delay_sweep.sh` |
| Step latency | at most 10 cycles | 8 cycles (`bench_step_latency_cycles`) | bench `workload` |
| Utilization | 52% per partition at RTL freeze | 52.0% from the synthesized netlist, 57.8% placed | chain-place-1 |
| Partition cells | 16,000 planned | 26,283 placed instances with 4 carriers | chain-place-1 |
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
| `make check-withdrawn` | the withdrawn-macro check on the netlists |
| `tests/delay_sweep.sh` | the sample path at every delay from 64 to 1,024 (about 30 s) |

`build/` is a link to a folder outside the checkout on the development machine and a plain folder
elsewhere. Every result is rebuilt from committed files.

## Open items

- Mutants: 19 of 30 caught at `agc_top` and 24 of 30 at `agc_chain`, against a bar of 26.
- Clock tree, routing, GDS, hand-off views and the full `signoff run` of both levels.
- The top floorplan and the flat timing across both levels.
- The scan shift simulation and the four-state reset simulation.
- The partition is well above the planned 16,000 cells, mostly because the pending-step queue
  holds 40 entries instead of the planned 8. `NUM_CARRIERS` is therefore 2, the value of the
  accepted range that comes nearest the plan.
