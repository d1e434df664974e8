#!/usr/bin/env bash
# Checks of the flat hierarchy in sta, both modes at SS and FF: flat_timing or port_skew
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 flat_timing|port_skew [--self-test]" >&2
  exit 2
}

check=${1:-}
case "$check" in
  flat_timing) title="FLAT TIMING" ;;
  port_skew) title="PORT SKEW" ;;
  *) usage ;;
esac
mode=normal
case "${2:-}" in
  "") ;;
  --self-test) mode=self_test ;;
  *) usage ;;
esac

fail() {
  echo "$title FAIL $*"
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"
work=${FLAT_ROOT:-build/flat}/$check
mkdir -p "$work"

# Self-tests
# flat_timing leaves the parasitics of u_tile7 out and must fail on the
# unannotated nets. port_skew clocks u_tile7's registers 1 ns late and must
# fail on them.
sessions="func:SS func:FF shift:SS shift:FF"
tiles="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7"
skew_self_test=0
if [ "$mode" = self_test ]; then
  sessions="func:SS"
  case "$check" in
    flat_timing) tiles="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6"; expect="drivers without parasitics" ;;
    port_skew) skew_self_test=1; expect=" at u_tile7/" ;;
  esac
fi

# One session a mode and corner
failed=0
lines=()
for session in $sessions; do
  run_mode=${session%:*}
  corner=${session#*:}
  log=$work/$run_mode.$corner.log
  FLAT_MODE=$run_mode FLAT_CORNER=$corner FLAT_TILES="$tiles" FLAT_WORK=$work/$run_mode/$corner FLAT_TAG="$title" \
    FLAT_SKEW_SELF_TEST=$skew_self_test timeout 3600 sta -no_init -no_splash -exit -threads "${FLAT_THREADS:-2}" "scripts/$check.tcl" > "$log" 2>&1
  status=$?
  line=$(grep -E "^$title (PASS|FAIL)" "$log" | tail -n 1)
  if [ -z "$line" ]; then
    line="$title FAIL $run_mode $corner: no verdict, exit status $status (log $log)"
  elif [ "$status" -ne 0 ] && [ "${line#"$title PASS"}" != "$line" ]; then
    line="$title FAIL $run_mode $corner: exit status $status after '$line' (log $log)"
  fi
  echo "$line"
  lines+=("$line")
  [ "${line#"$title PASS"}" = "$line" ] && failed=$((failed + 1))
done

if [ "$mode" = self_test ]; then
  case "${lines[0]}" in
    "$title FAIL func SS:"*"$expect"*) echo "$title SELF-TEST PASS (the bad run failed)"; exit 0 ;;
    *) echo "$title SELF-TEST FAIL (the bad run gave '${lines[0]}')"; exit 1 ;;
  esac
fi

count=$(echo "$sessions" | wc -w)
if [ "$failed" -eq 0 ]; then
  echo "$title PASS in all $count mode and corner sessions"
  exit 0
fi
echo "$title FAIL in $failed of $count mode and corner sessions"
exit 1
