#!/usr/bin/env bash
# Scan shift simulation of a level's routed netlist in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 xbar_tile|xbar_top [--self-test] [--odb FILE] [--tile-odb FILE] [--record FILE] [--work DIR]" >&2
  exit 2
}

level=${1:-}
[ "$level" = xbar_tile ] || [ "$level" = xbar_top ] || usage
shift
mode=normal
# The tile's layout is its last post-route stage, the closing stage (variant eco_close)
odb=build/xbar_top/results/asap7/xbar_top/eco/6_final.odb
tile_odb=build/xbar_tile/results/asap7/xbar_tile/eco_close/6_final.odb
[ "$level" = xbar_tile ] && odb=$tile_odb
record=build/xbar_tile/reports/asap7/xbar_tile/base/scan_chain.txt
[ "$level" = xbar_top ] && record=build/xbar_top/reports/asap7/xbar_top/base/scan_chain_order.txt
work=build/scan_shift/$level
while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) mode=self_test ;;
    --odb) odb=${2:-}; shift ;;
    --tile-odb) tile_odb=${2:-}; shift ;;
    --record) record=${2:-}; shift ;;
    --work) work=${2:-}; shift ;;
    *) usage ;;
  esac
  shift
done

label="SCAN SHIFT"
[ "$mode" = self_test ] && label="SCAN SHIFT SELF-TEST"
fail() {
  echo "$label FAIL $level: $*"
  exit 1
}

# Tools and inputs
for tool in openroad yosys verilator python3 make timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool is not installed"
done
threads=2
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=""
for group in AO OA SIMPLE INVBUF SEQ; do
  for flavour in LVT RVT SLVT; do
    library=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2>/dev/null | grep -v 250407 | head -n 1)
    [ -n "$library" ] || fail "no TT Liberty file for $group $flavour in $liberty"
    libraries="$libraries $library"
  done
done
inputs="$odb $record tests/scan_shift_tb.sv scripts/scan_chains.py"
[ "$mode" = self_test ] && [ "$level" = xbar_top ] && inputs="$inputs tests/cases/scan_lockup.v"
[ "$level" = xbar_top ] && inputs="$inputs $tile_odb tb/models/fakeram_256x64.sv"
for file in $inputs; do
  [ -s "$file" ] || fail "input $file is missing or empty"
done
mkdir -p "$work" || fail "cannot make the work folder $work"
work=$(cd "$work" && pwd)
start=$SECONDS

# Netlists from the databases
# The top reads the tile's netlist from the routed tile, the one its abstract came from.
write_netlist() {
  echo "read_db $1" > "$work/write_$2.tcl"
  echo "write_verilog $work/$2.v" >> "$work/write_$2.tcl"
  rm -f "$work/$2.v"
  timeout 600 openroad -no_init -exit -threads 1 "$work/write_$2.tcl" > "$work/write_$2.log" 2>&1 &&
    [ -s "$work/$2.v" ] || fail "openroad wrote no netlist from $1 (log $work/write_$2.log)"
}
write_netlist "$odb" "$level"
netlists=$work/$level.v
if [ "$level" = xbar_top ]; then
  write_netlist "$tile_odb" xbar_tile
  netlists="$netlists $work/xbar_tile.v"
fi

# Chains in the netlist
# The trace follows each scan_in through buffers, inverters, lockup latches, scan flops
# and tile chains to a scan_out. It sets the length and polarity that the shift must
# show, compares the order with the stitching record, and wants a latch open while
# its clock is low ahead of every tile's scan_in and after every tile's scan_out. The shift runs on ideal clocks, in which a chain shifts alike
# with or without them, so the latches are held by the trace alone.
python3 scripts/scan_chains.py trace --top "$level" --record "$record" --output "$work/chains.json" $netlists \
  > "$work/trace.log"
trace_status=$?
cat "$work/trace.log"
[ "$trace_status" -le 1 ] || fail "the chain trace could not read its input"

# Self-test copy
# A flop in the middle of a chain takes its own QN on SI in a copy of the level's own
# netlist. The intact netlist's trace stays the expectation for the shift.
if [ "$mode" = self_test ]; then
  [ "$trace_status" -eq 0 ] || fail "the intact netlist already fails its trace"
  python3 scripts/scan_chains.py break --top "$level" --output "$work/${level}_cut.v" $netlists ||
    fail "cannot cut a chain link"
  netlists=${netlists/$work\/$level.v/$work\/${level}_cut.v}
  python3 scripts/scan_chains.py trace --top "$level" --output "$work/chains_cut.json" $netlists \
    > "$work/trace_cut.log"
  cut_trace_status=$?
  sed 's/^/cut netlist: /' "$work/trace_cut.log"
  [ "$cut_trace_status" -le 1 ] || fail "the chain trace could not read the cut netlist"
fi

# Lockup cases: the good top must trace clean, and each bad one must fail on its latches
if [ "$mode" = self_test ] && [ "$level" = xbar_top ]; then
  lockup_failures=0
  for top in lockup_good lockup_missing lockup_high lockup_inverted; do
    python3 scripts/scan_chains.py trace --top "$top" --output "$work/$top.json" tests/cases/scan_lockup.v \
      > "$work/trace_$top.log"
    top_status=$?
    sed "s/^/$top: /" "$work/trace_$top.log"
    if [ "$top" = lockup_good ]; then
      [ "$top_status" -eq 0 ] || lockup_failures=$((lockup_failures + 1))
    elif [ "$top_status" -ne 1 ] || ! grep -q "lockup latch" "$work/trace_$top.log"; then
      lockup_failures=$((lockup_failures + 1))
    fi
  done
  [ "$lockup_failures" -eq 0 ] || fail "$lockup_failures of the lockup cases in tests/cases/scan_lockup.v gave the wrong result"
  echo "lockup cases: lockup_good traced clean; lockup_missing, lockup_high and lockup_inverted failed"
fi

# Cell models
# The kit's own Verilog models build their flops from UDPs, and in Verilator a flop
# behind a deeper clock tree then samples its neighbour's new value. Models read from
# the Liberty files use nonblocking flops, so every flop samples before any changes.
read_commands=""
for library in $libraries; do
  read_commands="$read_commands read_liberty -ignore_miss_func $library;"
done
yosys -q -p "$read_commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 &&
  [ -s "$work/cells.v" ] || fail "yosys wrote no cell models (log $work/cells.log)"
extra=""
[ "$level" = xbar_top ] && extra="tb/models/fakeram_256x64.sv"
python3 scripts/scan_chains.py models --cells "$work/cells.v" ${extra:+--extra $extra} \
  --output "$work/cells_extra.v" $netlists > "$work/models.log" ||
  fail "$(tail -n 1 "$work/models.log")"

# Build
# Each chain shifts its traced length plus 2,048 cycles, and scan_out is compared with
# scan_in over at least 1,024 of them, so a chain up to 1,024 flops longer than traced
# is still measured.
chains=$(python3 -c "import json; print(len(json.load(open('$work/chains.json'))['chains']))") ||
  fail "cannot read $work/chains.json"
longest=$(python3 -c "import json; print(max(c['length'] for c in json.load(open('$work/chains.json'))['chains']))") ||
  fail "cannot read $work/chains.json"
cycles=$((longest + 2048))
define=""
[ "$level" = xbar_top ] && define="-DSCAN_LEVEL_TOP"
rm -rf "$work/obj_dir"
timeout 3600 verilator --binary --timing -j "$threads" --top-module scan_shift_tb $define \
  -GCHAINS="$chains" -GCYCLES="$cycles" --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-TIMESCALEMOD \
  --Mdir "$work/obj_dir" -o scan_shift \
  tests/scan_shift_tb.sv $netlists "$work/cells.v" "$work/cells_extra.v" $extra > "$work/build.log" 2>&1
build_status=$?
[ "$build_status" -eq 124 ] && fail "the Verilator build timed out (log $work/build.log)"
if [ "$build_status" -ne 0 ] || [ ! -x "$work/obj_dir/scan_shift" ]; then
  grep -E "%Error" "$work/build.log" | head -20
  fail "Verilator build error (log $work/build.log)"
fi
build_time=$((SECONDS - start))

# Shift from a random start state
rm -f "$work/shift.txt"
timeout 1800 "$work/obj_dir/scan_shift" +record="$work/shift.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$work/shift.log" 2>&1
run_status=$?
[ "$run_status" -eq 124 ] && fail "the shift simulation timed out (log $work/shift.log)"
[ "$run_status" -eq 0 ] || fail "simulator exit status $run_status (log $work/shift.log)"
[ -s "$work/shift.txt" ] && [ "$(wc -l < "$work/shift.txt")" -eq "$cycles" ] ||
  fail "the shift record $work/shift.txt does not hold $cycles cycles"

# Lengths and polarities
python3 scripts/scan_chains.py check --chains "$work/chains.json" --shift "$work/shift.txt" --compare 1024 \
  > "$work/check.log"
check_status=$?
cat "$work/check.log"
[ "$check_status" -le 1 ] || fail "the shift record could not be read"
lengths=$(sed -n 's/^lengths //p' "$work/check.log")
flops=$(python3 -c "import json; print(json.load(open('$work/chains.json'))['scan_flops'])")
echo "netlist, models and build $build_time s, shift of $cycles cycles $((SECONDS - start - build_time)) s"

lockups=""
[ "$level" = xbar_top ] && lockups=", $(python3 -c "import json; print(sum(len(c['lockups']) for c in json.load(open('$work/chains.json'))['chains']))") lockup latches at the tiles' scan ports"
if [ "$mode" = normal ]; then
  if [ "$trace_status" -eq 0 ] && [ "$check_status" -eq 0 ]; then
    echo "$label PASS $level: chain lengths $lengths, all $flops scan flops on a chain, none inverting$lockups"
    exit 0
  fi
  echo "$label FAIL $level: chain lengths $lengths for $flops scan flops"
  exit 1
fi

# The cut must fail both the shift against the intact trace and the trace of the copy
if [ "$check_status" -eq 1 ] && [ "$cut_trace_status" -eq 1 ]; then
  echo "$label PASS $level: the netlist with one cut link failed the shift (chain lengths $lengths) and its trace"
  exit 0
fi
echo "$label FAIL $level: the netlist with one cut link gave shift status $check_status and trace status $cut_trace_status"
exit 1
