#!/usr/bin/env bash
# Four-state reset simulation of xbar_top in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/.."

mode=normal
case "${1:-}" in
  "") ;;
  --self-test) mode=self_test ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

# Tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool is not installed"
done

# Icarus 12 leaves the delayed clock of the kit's clock gate undriven, so 13 is the oldest we accept
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is required, found '$(iverilog -V 2>&1 | head -n 1)'"

flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/xbar_top.json'))['files'] if f.startswith('rtl/')))") ||
  fail "cannot read the file list of designs/xbar_top.json"
[ -n "$rtl" ] || fail "designs/xbar_top.json lists no RTL"
sources="$rtl tb/models/fakeram_256x64.sv $icg_model tests/reset_4state_tb.sv"
for file in $sources; do
  [ -s "$file" ] || fail "source $file is missing"
done

# Build
# The kit's sequential cell file is read whole and only ICGx2_ASAP7_75t_R is used. Its specify
# blocks stay off, so its timing checks are ignored and Icarus only warns about them.
work=build/four_state
mkdir -p "$work"
start=$SECONDS
if ! iverilog -g2012 -s reset_4state_tb -o "$work/reset_4state.vvp" $sources > "$work/build.log" 2>&1; then
  grep -E "error|sorry" "$work/build.log" | sort | uniq -c | sort -rn | head -40
  fail "build error (log $work/build.log)"
fi
if grep -q "will not be driven" "$work/build.log"; then
  grep "will not be driven" "$work/build.log" | head -5
  fail "the simulator leaves a delayed signal of the kit model undriven (log $work/build.log)"
fi

# Run
# The bench has its own watchdog at 2,000 cycles, and the time-out catches a hung simulator.
plusargs=""
[ "$mode" = self_test ] && plusargs="+no_reset"
log=$work/$mode.log
timeout 120 vvp -n "$work/reset_4state.vvp" $plusargs > "$log" 2>&1
status=$?
echo "build and run time $((SECONDS - start)) s"
grep -v '\$finish called' "$log"
[ "$status" -eq 124 ] && fail "simulation timed out (log $log)"
[ "$status" -eq 0 ] || fail "simulator exit status $status (log $log)"

verdict=$(grep -v '\$finish called' "$log" | grep -v '^$' | tail -n 1)
if [ "$mode" = normal ]; then
  case "$verdict" in
    "FOUR-STATE PASS") exit 0 ;;
    "FOUR-STATE FAIL"*) exit 1 ;;
    *) fail "the run gave no verdict, its last line is '$verdict'" ;;
  esac
fi

# Self-test
# The self-test run skips both resets, so the control outputs must stay unknown and the bench
# must fail on them.
case "$verdict" in
  "FOUR-STATE FAIL"*in_ready*) echo "FOUR-STATE SELF-TEST PASS (the run without reset failed)"; exit 0 ;;
  *) echo "FOUR-STATE SELF-TEST FAIL (the run without reset gave '$verdict')"; exit 1 ;;
esac
