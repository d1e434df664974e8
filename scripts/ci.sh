#!/usr/bin/env bash
# Continuous integration: function checks of both levels, the tile through
# global placement, early sign-off of both levels, the floorplan targets of the
# placed tile and of the top's floorplan, the four-state reset simulation and
# the top's planted faults.
# Each step runs in the background with a fixed thread count; the script ends
# with one line of passed and failed steps and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

ci_dir=build/ci
rm -rf "$ci_dir"
mkdir -p "$ci_dir"
: > "$ci_dir/results"

# Tools
for tool in signoff openroad yosys verilator iverilog make python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "CI: $tool is not installed" >&2
    exit 1
  fi
done

# step NAME COMMAND...: run one step, log it, record its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$ci_dir/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" >> "$ci_dir/results"
  else
    echo "FAIL $name $((SECONDS - start)) s (log $ci_dir/$name.log)" >> "$ci_dir/results"
  fi
}

# signoff_step NAME CONFIG ARGS...: a signoff run in its own folder; its
# verdict line must be there and must not be FAIL or ERROR
signoff_step() {
  local name=$1 config=$2
  shift 2
  signoff run "$config" --out "$ci_dir/$name" "$@" || return 1
}

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
slow_libs=$(ls "$lib_dir"/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* | grep -v 250407 | tr '\n' ' ')
tile_odb=build/xbar_tile/results/asap7/xbar_tile/base/3_3_place_gp.odb
top_odb=build/ci_top/results/asap7/xbar_top/base/2_floorplan.odb

# floorplan_check LEVEL STAGE ODB CONFIG SDC
floorplan_check() {
  local libs=$slow_libs
  [ "$1" = xbar_top ] && libs="$slow_libs $lib_dir/fakeram_256x64.lib"
  CHECK_LEVEL=$1 CHECK_STAGE=$2 CHECK_ODB=$3 CHECK_CONFIG=$4 CHECK_SDC=$5 CHECK_LIBS="$libs" \
    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
}

# The floorplan check must fail on a flow setting that breaks a target, and on
# a tile with one of its top-driven pins 20 um from the west end
floorplan_check_fails() {
  if floorplan_check xbar_tile placed "$tile_odb" tests/cases/floorplan_bad_layer.mk constraints/xbar_tile.func.sdc \
      > "$ci_dir/floorplan_bad.out" 2>&1; then
    echo "the floorplan check passed a configuration whose top routing layer is M7"
    return 1
  fi
  grep -q "^FAIL routing_layer" "$ci_dir/floorplan_bad.out" || return 1
  MOVED_INPUT=$tile_odb MOVED_OUTPUT=$ci_dir/floorplan_moved_pin.odb \
    openroad -no_init -exit -threads 1 tests/cases/floorplan_moved_pin.tcl > "$ci_dir/floorplan_moved_pin.log" 2>&1 &&
    [ -s "$ci_dir/floorplan_moved_pin.odb" ] || { echo "no database with a moved pin"; return 1; }
  if floorplan_check xbar_tile placed "$ci_dir/floorplan_moved_pin.odb" flow/xbar_tile/config.mk \
      constraints/xbar_tile.func.sdc > "$ci_dir/floorplan_moved.out" 2>&1; then
    echo "the floorplan check passed a tile whose scan_in is 20 um from the west end"
    return 1
  fi
  grep -q "^FAIL corner_pins: 1 of 24 .*scan_in" "$ci_dir/floorplan_moved.out"
}

# The top's floorplan from the CI netlist on the tile's early abstract. The
# floorplan stage places no standard cells, so the check names the targets
# that it cannot judge there.
top_floorplan() {
  make ci-top-floorplan &&
    floorplan_check xbar_top floorplan "$top_odb" flow/xbar_top/config.mk constraints/xbar_top.func.sdc
}

# The check must fail on a top whose SRAM of port 0 faces the west edge
top_floorplan_fails() {
  [ -s "$top_odb" ] || { echo "no top floorplan"; return 1; }
  TURNED_INPUT=$top_odb TURNED_OUTPUT=$ci_dir/floorplan_turned_ram.odb \
    openroad -no_init -exit -threads 1 tests/cases/floorplan_turned_ram.tcl > "$ci_dir/floorplan_turned_ram.log" 2>&1 &&
    [ -s "$ci_dir/floorplan_turned_ram.odb" ] || { echo "no database with a turned SRAM"; return 1; }
  if floorplan_check xbar_top floorplan "$ci_dir/floorplan_turned_ram.odb" flow/xbar_top/config.mk \
      constraints/xbar_top.func.sdc > "$ci_dir/floorplan_turned.out" 2>&1; then
    echo "the floorplan check passed a top whose SRAM of port 0 faces away from its shaper"
    return 1
  fi
  grep -q "^FAIL ram_orientation: 1 SRAMs" "$ci_dir/floorplan_turned.out"
}

top_group() {
  step top_synth make xbar_top-synth
  grep -q '^PASS top_synth' "$ci_dir/results" || return
  step top_early signoff_step top_early signoff/xbar_top.toml --early build/xbar_top/synth.v -j 2 &
  { step top_floorplan top_floorplan; step top_floorplan_fails top_floorplan_fails; } &
  wait
}

# The top's floorplan reads the tile's floorplan abstract, so it follows the tile
layout_group() {
  step tile_place make ci-tile-place
  if grep -q '^PASS tile_place' "$ci_dir/results"; then
    step tile_early signoff_step tile_early signoff/xbar_tile.toml --early "$tile_odb" -j 2 &
    step floorplan floorplan_check xbar_tile placed "$tile_odb" flow/xbar_tile/config.mk constraints/xbar_tile.func.sdc &
    step floorplan_fails floorplan_check_fails &
    top_group &
    wait
  fi
}

docs_parse() {
  local file
  for file in doc/*.rst runs/*.rst; do
    python3 -m docutils --halt=warning "$file" /dev/null || return 1
  done
}

step docs docs_parse &
step four_state bash scripts/four_state_reset.sh &
step top_function signoff_step top_function signoff/xbar_top.toml --only lock,design,bench,mutants,coverage -j 4 &
step tile_function signoff_step tile_function signoff/xbar_tile.toml --only lock,design,bench,mutants,coverage -j 2 &
layout_group &
wait

# The self-test shares the four-state build folder, so it follows the real run.
# The planted faults of the top's configuration ([[fault]]) run last, since
# the faults check copies the project with its build folder, which the other
# steps are writing until here.
step four_state_fails bash scripts/four_state_reset.sh --self-test &
step faults signoff_step faults signoff/xbar_top.toml --only faults -j 4 &
wait

cat "$ci_dir/results"
passed=$(grep -c '^PASS' "$ci_dir/results")
failed=$(grep -c '^FAIL' "$ci_dir/results")
for log in "$ci_dir"/*.log; do
  echo "== $log"
  grep -E "^(PASS|FAIL|OPEN|NOT JUDGED|SIGNOFF|FLOORPLAN)" "$log" | tail -40
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
