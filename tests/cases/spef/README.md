# SPEF cases for scripts/merge_spef.py

Written by hand for `make test-merge-spef`.

- `top.spef`: a top with one partition instance `u0`; net `*1` runs from port
  `in` to pin `u0/a`, net `*3` from pin `u0/y` to a flop.
- `part.spef`: the partition, with a net behind each of its ports `a` and `y`.
- `part_missing_net.spef`: `part.spef` without the net of port `y`, a bad
  input on which the merge must fail.
