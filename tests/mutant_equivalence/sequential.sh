#!/bin/bash
# Prove a never-reset mutant equivalent to the design
set -euo pipefail
survivor=${1:-}
mode=${2:-functional}
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
usage="usage: $0 29|108 [functional|scan]"

case $survivor in
  29)
    check=ring_node_check
    flop=u_mutant.out_frame_q
    units="agc_chain_pkg agc_sync agc_reset_sync agc_ring_node"
    name="u_chain3.u_ring_node.out_frame_q" ;;
  108)
    check=step_ctrl_check
    flop=u_mutant.u_ctrl.gain_load_q
    units="agc_chain_pkg agc_reset_sync agc_step_ctrl agc_gain_mult"
    name="u_chain0.u_step_ctrl.gain_load_q" ;;
  *)
    echo "$usage" >&2
    exit 2 ;;
esac

case $mode in
  functional) functional=1 ;;
  scan) functional=0 ;;
  *)
    echo "$usage" >&2
    exit 2 ;;
esac

work=${MUTANT_WORK:-build/tests/mutant_equivalence/survivor_${survivor}_$mode}
mkdir -p "$work"
work=$(cd "$work" && pwd)
sources=""
for unit in $units; do
  sources="$sources $rtl/$unit.sv"
done
sources="$sources $here/$check.sv"
read_design="read_slang -I $work -G FUNCTIONAL=$functional --top $check $sources"
echo "mutant_equivalence: survivor $survivor, $name without reset, $mode mode"

# List the registers and the mutated register's fan-out
: > "$work/initial_state.svh"
if ! yosys -q -l "$work/registers.log" -p "
    $read_design
    proc
    memory_map
    opt_clean
    select -write $work/registers.txt t:*ff* %co1:+[Q] w:u_design.* %i
    select -write $work/fanout.txt w:$flop %co* w:u_mutant.* %i" >/dev/null 2>&1; then
  echo "mutant_equivalence: FAIL, the design could not be read (see $work/registers.log)"
  exit 1
fi
sed -e 's|^[^/]*/u_design\.||' "$work/registers.txt" > "$work/registers.lst"
sed -e 's|^[^/]*/u_mutant\.||' "$work/fanout.txt" > "$work/fanout.lst"

# Start both copies from one state
sed -e 's|.*|      assume (u_mutant.& == u_design.&);|' \
    "$work/registers.lst" > "$work/initial_state.svh"
echo "mutant_equivalence: $(wc -l < "$work/registers.lst") registers start equal in both copies"

# Share the registers outside the fan-out. Each of them has the same
# inputs and start value in both copies, so it holds the same value in
# every step, and the proof need not find that out for itself.
grep -v -x -F -f "$work/fanout.lst" "$work/registers.lst" > "$work/shared.lst" || true
: > "$work/share.ys"
if [ -s "$work/shared.lst" ]; then
  {
    echo "select -set shared $(sed -e 's|^|w:u_mutant.|' "$work/shared.lst" | tr '\n' ' ')"
    echo "delete @shared %ci1:+[Q] w:* %d"
    echo "select -assert-none @shared %ci1:+[Q] w:* %d"
    sed -e 's|.*|connect -nomap -set u_mutant.& u_design.&|' "$work/shared.lst"
  } > "$work/share.ys"
fi
shared=$(wc -l < "$work/shared.lst")
echo "mutant_equivalence: $shared registers shared, $(( $(wc -l < "$work/registers.lst") - shared )) in the fan-out of the mutated register"

# Write the proof
cat > "$work/check.sby" <<EOF
[options]
mode prove
multiclock on
timeout 300

[engines]
abc pdr

[script]
$read_design
proc
cd $check

# Tie the mutant register's reset inactive. The frontend builds an
# asynchronous reset as an async-load flop, so stop if it is anything else.
rename -wire -suffix _mutated w:$flop %ci1
select -assert-count 1 ${flop}_mutated t:\$aldff %i r:ALOAD_POLARITY=0 %i
connect -port ${flop}_mutated ALOAD 1'1

# Share the registers outside the fan-out
memory_map
script $work/share.ys

# Step first_q on the solver's own clock. formalff marks the old clock as
# replaced, and sby would then hold that clock still, so clear the mark.
formalff -clk2ff w:first_q %ci1 t:\$dff %i
setattr -unset replaced_by_gclk w:*
cd ..
prep -top $check
EOF

# Run the proof
echo "mutant_equivalence: running abc pdr in $work/check"
timeout 360 sby -j 2 -f -d "$work/check" "$work/check.sby" > "$work/sby.log" 2>&1 || true
status=$(cat "$work/check/status" 2>/dev/null || echo NONE)
case $status in
  PASS*)
    echo "mutant_equivalence: PASS, survivor $survivor is equivalent to the design ($mode mode)" ;;
  FAIL*)
    echo "mutant_equivalence: FAIL, the mutant differs from the design (trace in $work/check/engine_0)"
    exit 1 ;;
  *)
    echo "mutant_equivalence: FAIL, the proof did not finish, status $status (see $work/sby.log)"
    exit 1 ;;
esac
