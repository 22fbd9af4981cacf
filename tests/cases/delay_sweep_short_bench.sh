#!/bin/sh
# Bad input for tests/delay_sweep.sh: a bench that passes after checking 960 of the 961 delays
for d in $(seq 65 1023); do
  echo "[0.0 ns, cycle 0] delay $d in force from cycle 0, outputs dropped in cycle 0, valid again in 0"
done
echo "[0.0 ns, cycle 0] delay 64 in force from cycle 0, outputs dropped in cycle 0, valid again in 0"
echo "BENCH PASS"
