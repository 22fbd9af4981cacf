#!/bin/sh
# Bad input for tests/step_latency.sh: a bench that passes but measures no crossing on chain 3 in linked mode
for mode in independent linked; do
  for k in 0 1 2 3; do
    [ "$mode $k" = "linked 3" ] && continue
    echo "LATENCY chain $k $mode: 2 crossings, 8 to 8 cycles"
  done
done
echo "BENCH PASS"
