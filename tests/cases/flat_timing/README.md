# Flat timing annotation case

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
