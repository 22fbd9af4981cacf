# Flat timing cases

## Annotation case

Written by hand for `make test-flat-annotation`, which runs
`scripts/flat_timing.tcl` on these folders in place of the sign-off exports.

The top `agc_top` buffers port `in`, passes it through the partition instances
`u_chain0` to `u_chain3` in a row and buffers the last one out to port `out`.
Each partition `agc_chain` contains two buffers from port `a` to port `y` and a
clock dummy load (`clkload0`) whose output is left open, as CTS leaves its own.

| folder | contents |
| --- | --- |
| `top` | `layout/final.v` and a SPEF at each corner, with a net on every wire |
| `chain` | the same for the partition |

The test copies `top` and deletes the net `n1` (`u_chain1/y` to `u_chain2/a`)
from the fast SPEF. The script must then fail on the loaded driver
`u_chain1/output1/X` at the fast corner alone. The good folders pass the
annotation check and stop later, because the design has none of the ports
that `constraints/agc_top.sdc` names.

## Slack case

The folder `slack` holds a small `agc_top` with every port that
`constraints/agc_top.sdc` names, so the script reads the real SDC and judges
each figure. The netlists are hand-written for `make test-flat-slack`, and the
SPEFs give every net the same star of 20 ohm branches, with 2 fF at the centre
and 1 fF at each pin. The fast files differ from the slow ones only in
`*C_UNIT` (0.88 and 1.12 pF), as in the annotation case.

| register | clock | data in | data out |
| --- | --- | --- | --- |
| `dec_reg` | `sample_clk` | `dec0_valid`, `dec0_i[0]`, `dec0_q[0]` through an AND, `scan_in[0]` | `u_chain0/a` |
| `rpt_reg` | `sample_clk` | `rpt0_valid`, `rpt0_carrier[0]`, `rpt0_power[0]` through an AND, `scan_in[1]` | `rf_strobe`, `rf_atten[0]`, `scan_out[1]` |
| `ring_reg` | `ring_clk` | `ring_in_frame`, `ring_in_data[0]` through an AND, `scan_in[2]` | `u_chain0/r` |
| `u_chainN/sample_reg` | `sample_clk` | `a`, buffered on D and direct on SCD | `y` |
| `u_chainN/ring_reg` | `ring_clk` | `r` on D and SCD | `z` |

The partitions are chained `y` to `a` and `z` to `r`. The outputs of
`u_chain3` drive `chz0_valid` and `scan_out[0]` (`y`), and `ring_out_frame`,
`ring_out_data[0]` and `scan_out[2]` (`z`). Every flop is a scan flop on
`scan_en`, and `scan_mode` holds both resets off in shift mode.

The top registers are clocked from the root buffers `clkbuf_sample` and
`clkbuf_ring`. Each partition gets `sample_clk` through a top buffer of its own
(`clkbuf_chain0` to `clkbuf_chain3`) and buffers both clocks once more inside,
so the partition registers clock about 0.25 ns after the top registers at the
slow corner. The port delays must then count from `dec_reg/CLK` and
`ring_reg/CLK`, the top registers that sign-off takes, and not from a
partition register near the mean of all registers.

The good folders pass with all 32 figures met. The test makes two copies of
`slack/top`, and each must fail as listed.

| copy | change | expected failure |
| --- | --- | --- |
| `top_late_clock` | `clkbuf_chain1` becomes `sg13g2_dlygate4sd3_1`, and net `*28` (`sample_chain1`) gets 40 fF at its centre | hold from `u_chain0/sample_reg/Q` to `u_chain1/sample_reg/SCD` at both corners in both modes (-0.102 ns at the fast corner) |
| `top_slow_output` | net `*19` (`chz0_valid`) gets 0.8 pF at its centre | func setup from `u_chain3/sample_reg/Q` to `chz0_valid` at the slow corner (-0.126 ns), while shift mode's 20 ns budget and the fast corner are met |

Measured from `u_chain0/sample_reg/CLK`, the slow output would meet by
0.142 ns, so `top_slow_output` fails only when the reference is the top
register.
