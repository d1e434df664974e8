#!/usr/bin/env bash
# Hand-off views of both levels, from their builds and their sign-off runs
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [OUT] [--only GROUPS] [--abstract DIR] [--self-test]" >&2
  echo "  GROUPS: comma-separated, from gds,abstract,netlist,spef,sdc,ir (default all)" >&2
  exit 2
}

out=build/handoff
groups=gds,abstract,netlist,spef,sdc,ir
mode=normal
tile_final=${TILE_FINAL:-build/xbar_tile/results/asap7/xbar_tile/eco_close}
tile_abstract=build/xbar_tile/abstract
top_results=${TOP_RESULTS:-build/xbar_top/results/asap7/xbar_top/eco}
tile_record=build/xbar_tile/reports/asap7/xbar_tile/base/scan_chain.txt
top_record=build/xbar_top/reports/asap7/xbar_top/base/scan_chain_order.txt
tile_run=build/signoff/xbar_tile
top_run=build/signoff/xbar_top
rules=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/rcx_patterns.rules
python_klayout=${PYTHON_EXE:-python3}
while [ $# -gt 0 ]; do
  case "$1" in
    --only) groups=${2:-}; shift ;;
    --abstract) tile_abstract=${2:-}; shift ;;
    --self-test) mode=self_test ;;
    -*) usage ;;
    *) out=$1 ;;
  esac
  shift
done

# Self-test
# An abstract folder with an empty LEF, an empty Liberty file and two missing
# ones must give a failure line for each of the four and a non-zero exit.
if [ "$mode" = self_test ]; then
  mkdir -p "$out" || { echo "HANDOFF SELF-TEST FAIL cannot make $out"; exit 1; }
  log=$out/self_test.log
  if bash "$0" "$out/case" --only abstract --abstract tests/cases/handoff_abstract > "$log" 2>&1; then
    echo "HANDOFF SELF-TEST FAIL the hand-off passed on tests/cases/handoff_abstract (log $log)"
    exit 1
  fi
  for file in xbar_tile.lef xbar_tile_WC.lib xbar_tile_TC.lib xbar_tile_BC.lib; do
    grep -q "^HANDOFF FAIL .*tests/cases/handoff_abstract/$file is missing or empty" "$log" || {
      echo "HANDOFF SELF-TEST FAIL no failure line for $file (log $log)"
      exit 1
    }
  done
  echo "HANDOFF SELF-TEST PASS the hand-off failed on each of the four views in tests/cases/handoff_abstract"
  exit 0
fi

failures=0
fail() {
  echo "HANDOFF FAIL $*"
  failures=$((failures + 1))
}
wanted() {
  [[ ",$groups," == *",$1,"* ]]
}

# view NAME SOURCE TARGET: copy one file into the hand-off; it must be there and not empty
view() {
  local name=$1 source=$2 target=$out/$3
  if [ ! -s "$source" ]; then
    fail "$name: $source is missing or empty"
    return 1
  fi
  mkdir -p "$(dirname "$target")" && cp "$source" "$target" && [ -s "$target" ] || {
    fail "$name: cannot copy $source to $target"
    return 1
  }
  printf '%s\t%s\n' "$name" "$3" >> "$out/views.tsv"
}

# made NAME TARGET: a file that the hand-off wrote itself
made() {
  if [ ! -s "$out/$2" ]; then
    fail "$1: $out/$2 was not written or is empty"
    return 1
  fi
  printf '%s\t%s\n' "$1" "$2" >> "$out/views.tsv"
}

for tool in openroad python3 sha256sum timeout; do
  command -v "$tool" > /dev/null || { echo "HANDOFF FAIL tool $tool is not installed"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/xbar_tile" "$out/xbar_top" || { echo "HANDOFF FAIL cannot make $out"; exit 1; }
: > "$out/views.tsv"
start=$SECONDS

# Parasitics
# Both levels are extracted side by side in the background, one thread each.
spef_corners="SS TT FF"
declare -A extraction
if wanted spef; then
  for level in xbar_tile xbar_top; do
    odb=$top_results/6_final.odb
    [ "$level" = xbar_tile ] && odb=$tile_final/6_final.odb
    if [ ! -s "$odb" ] || [ ! -s "$rules" ]; then
      fail "spef $level: $odb or $rules is missing or empty"
      continue
    fi
    HANDOFF_ODB=$odb HANDOFF_RULES=$rules HANDOFF_CORNERS="$spef_corners" HANDOFF_SPEF=$out/$level/$level \
      timeout 3600 openroad -no_init -exit -threads 1 scripts/handoff_spef.tcl > "$out/$level/spef.log" 2>&1 &
    extraction[$level]=$!
  done
fi

# Layout
if wanted gds; then
  view "gds xbar_tile" "$tile_final/6_final.gds" xbar_tile/xbar_tile.gds
  if view "gds xbar_top" "$top_results/6_final.gds" xbar_top/xbar_top.gds; then
    # The top's GDS must hold the tile's layout, merged in by its GDS stage
    if message=$(timeout 1800 "$python_klayout" scripts/handoff_check.py gds --tile "$tile_final/6_final.gds" \
        --top "$top_results/6_final.gds" --netlist "$top_results/6_final.v" 2>&1); then
      echo "$message" > "$out/xbar_top/gds_check.txt"
    else
      fail "gds xbar_top: the tile's layout is not merged in: $(echo "$message" | tail -n 1)"
    fi
  fi
fi

# Abstract and timing models
# The flow's corners WC, TC and BC are the specification's SS, TT and FF.
if wanted abstract; then
  view "lef xbar_tile" "$tile_abstract/xbar_tile.lef" xbar_tile/xbar_tile.lef
  for corner in WC TC BC; do
    view "lib xbar_tile $corner" "$tile_abstract/xbar_tile_$corner.lib" "xbar_tile/xbar_tile_$corner.lib"
  done
fi

# Netlists and scan chains
if wanted netlist; then
  view "netlist xbar_tile" "$tile_final/6_final.v" xbar_tile/xbar_tile.v
  view "netlist xbar_top" "$top_results/6_final.v" xbar_top/xbar_top.v
  for level in xbar_tile xbar_top; do
    record=$tile_record
    netlists=$out/xbar_tile/xbar_tile.v
    if [ "$level" = xbar_top ]; then
      record=$top_record
      netlists="$out/xbar_top/xbar_top.v $out/xbar_tile/xbar_tile.v"
    fi
    if ! python3 scripts/scan_chains.py describe --top "$level" --record "$record" \
        --func-sdc "constraints/$level.func.sdc" --shift-sdc "constraints/$level.shift.sdc" \
        --json "$out/$level/$level.scan.json" --text "$out/$level/$level.scan.txt" $netlists \
        > "$out/$level/scan.log" 2>&1; then
      fail "scan $level: the chains do not trace cleanly: $(tail -n 1 "$out/$level/scan.log")"
    fi
    made "scan $level" "$level/$level.scan.json" && made "scan $level" "$level/$level.scan.txt"
  done
fi

# Constraints by mode
# The tile's Liberty models were written with its func constraints less the
# drivers (flow/scripts/tile_views.tcl), which is how the top sees the tile.
if wanted sdc; then
  for level in xbar_tile xbar_top; do
    for sdc_mode in func shift; do
      view "sdc $level $sdc_mode" "constraints/$level.$sdc_mode.sdc" "$level/$level.$sdc_mode.sdc"
    done
  done
  if cmp -s "$tile_abstract/xbar_tile_WC.sdc" "$tile_abstract/xbar_tile_TC.sdc" &&
      cmp -s "$tile_abstract/xbar_tile_WC.sdc" "$tile_abstract/xbar_tile_BC.sdc"; then
    view "sdc xbar_tile models" "$tile_abstract/xbar_tile_WC.sdc" xbar_tile/xbar_tile.models.func.sdc
  else
    fail "sdc xbar_tile models: $tile_abstract/xbar_tile_{WC,TC,BC}.sdc are missing or differ"
  fi
fi

# IR drop at the peak workload
# The reports come from each level's whole sign-off run (make signoff), which
# must have read the layout that the build holds now.
if wanted ir; then
  runs_current=yes
  for level in xbar_tile xbar_top; do
    run=$tile_run
    layout=$tile_final
    if [ "$level" = xbar_top ]; then
      run=$top_run
      layout=$top_results
    fi
    if ! message=$(python3 scripts/handoff_check.py run --run "$run" "$layout/6_final.odb" "$layout/6_final.gds" 2>&1); then
      fail "ir $level: $(echo "$message" | tail -n 1); run make signoff"
      runs_current=no
      continue
    fi
    for rail in VDD VSS; do
      view "ir $level $rail report" "$run/ir/$rail.log" "$level/ir/$rail.report.txt"
      view "ir $level $rail voltages" "$run/ir/$rail.voltage.csv" "$level/ir/$rail.voltage.csv"
    done
    view "activity $level" "$run/activity/activity.tcl" "$level/ir/activity.tcl"
  done
  # A drop over the limit is a finding of the report, not a missing view
  if [ "$runs_current" = yes ]; then
    python3 scripts/ir_sum.py "$tile_run" "$top_run" --table "$out/ir_drop.txt" > "$out/ir_sum.log" 2>&1
    [ -s "$out/ir_drop.txt" ] || fail "ir sum: no table: $(tail -n 1 "$out/ir_sum.log")"
  fi
  if [ -s "$out/ir_drop.txt" ] && made "ir sum" ir_drop.txt; then
    {
      echo
      for level in xbar_tile xbar_top; do
        run=$tile_run
        [ "$level" = xbar_top ] && run=$top_run
        echo "$level activity: $level/ir/activity.tcl, from the bench run$(grep -o ' +test=[^ ]*' "$run/activity/run.log.cmd" 2>/dev/null)"
        python3 - "$run/report.json" "$level" << 'EOF'
import json, sys
power = json.load(open(sys.argv[1]))["checks"]["power"]
for item in power.get("items", []):
    if item.get("name") == "total":
        print(f"{sys.argv[2]} power: {item['text']}")
for note in power.get("notes", []):
    print(f"{sys.argv[2]} power note: {note}")
EOF
      done
    } >> "$out/ir_drop.txt"
  fi
fi

# Parasitics, collected
if wanted spef; then
  for level in "${!extraction[@]}"; do
    if ! wait "${extraction[$level]}"; then
      fail "spef $level: the extraction failed (log $out/$level/spef.log)"
      continue
    fi
    for corner in $spef_corners; do
      made "spef $level $corner" "$level/${level}_$corner.spef"
    done
  done
fi

# Manifest
(cd "$out" && cut -f2 views.tsv | xargs -r sha256sum) > "$out/SHA256SUMS" || fail "cannot write $out/SHA256SUMS"
views=$(wc -l < "$out/views.tsv")
if [ "$failures" -gt 0 ]; then
  echo "HANDOFF FAIL $failures views missing, empty or unchecked; $views written to $out in $((SECONDS - start)) s"
  exit 1
fi
echo "HANDOFF PASS $views views in $out ($(du -sh "$out" | cut -f1)) in $((SECONDS - start)) s"
