#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh  Both levels to GDS, sign-off and own reports
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
mkdir -p "$out"
rm -f "$out"/*.status

# The databases are new, so the runs write their figures to the record
# (runs/signoff.csv) by default. A release run compares with it instead:
# SIGNOFF_FLAGS=--release, once the record is committed.
signoff_flags=${SIGNOFF_FLAGS:---record}

# ---- step runner --------------------------------------------------------
# A step passes only on exit status 0 and, for signoff, a verdict that is
# not FAIL or ERROR. Steps may run in the background, so each leaves its
# verdict in a status file, which the summary reads in a fixed order. A step
# that never started has no status file and fails there.
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  local status
  echo "== $name: start: $*"
  if "$@" >"$log" 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  if grep -qE '^SIGNOFF (FAIL|ERROR)' "$log"; then
    status=FAIL
  fi
  tail -n 15 "$log"
  echo "$status $((SECONDS - start))" >"$out/$name.status"
  echo "== $name: $status ($((SECONDS - start)) s), log $log"
  [ "$status" = PASS ]
}

# ---- lane ---------------------------------------------------------------
lane_chain() {
  step lane_route make lane-route || return 1
  step lane_final make lane-final || return 1
  step lane_clock_port_eco make lane-clock-port-eco || return 1
  step lane_views make lane-views
}

# ---- top ----------------------------------------------------------------
# The flavour-swap stage reads the routed top's extracted parasitics, so a
# timing run precedes it; its own verdict is not judged.
top_chain() {
  step top_route make top-route || return 1
  step top_final make top-final || return 1
  step top_pin_bridges make top-pin-bridges || return 1
  step top_bumps make top-bumps || return 1
  signoff run signoff/bsd_top.toml -j 6 --only parasitics,slack,electrical \
    --out build/signoff_routed/bsd_top >"$out/signoff_top_routed.log" 2>&1
  step top_vt_eco make top-vt-eco TOP_SIGNOFF_DIR="$PWD/build/signoff_routed/bsd_top"
}

# ---- sequence -----------------------------------------------------------
# The lane's sign-off runs beside the top's flow (8 threads), at 6 cores,
# and the routed lane's scan shift after it. The top's sign-off reads the
# lane's verdict. Flat timing and the clock report read the netlist and
# parasitics that the top's sign-off writes first, so they start once its
# parasitics check has ended and run beside the rest of it, as do the other
# reports of the routed top, each group on cores of its own.
lane_chain || { echo "failed: lane layout"; exit 1; }

(step signoff_lane signoff run signoff/bsd_lane.toml -j 6 $signoff_flags
 step scan-shift-lane make scan-shift-lane SCAN_CORES=9-13 SCAN_JOBS=5) &
lane_group=$!
top_chain
top_status=$?
wait "$lane_group"

# The top's sign-off log has a line for each check as it ends
parasitics_done() {
  grep -qE '^(PASS|FAIL|ERROR) +parasitics' "$out/signoff_top.log" 2>/dev/null
}

if [ "$top_status" -eq 0 ]; then
  step signoff_top signoff run signoff/bsd_top.toml -j 8 $signoff_flags &
  top_signoff=$!

  # ---- own reports ------------------------------------------------------
  # Four groups on their own cores, side by side with the top's sign-off
  (while ! parasitics_done && kill -0 "$top_signoff" 2>/dev/null; do sleep 20; done
   step flat-sta make flat-sta REPORT_CORES=0-3 REPORT_THREADS=4
   step clock-report make clock-report REPORT_CORES=0-3 REPORT_THREADS=4) &
  (step scan-shift-top make scan-shift-top SCAN_CORES=11-12 SCAN_JOBS=2
   step reset-xsim make reset-xsim SCAN_CORES=11-12 SCAN_JOBS=2) &
  (step rate-switch-gl make rate-switch-gl SWITCH_GL_CORES=9-10) &
  (step vt-share make vt-share REPORT_CORES=13 REPORT_THREADS=1
   step channels make channels REPORT_CORES=13 REPORT_THREADS=1
   step handoff make handoff HANDOFF_CORES=14) &
  wait
fi

# ---- summary ------------------------------------------------------------
steps=(lane_route lane_final lane_clock_port_eco lane_views
       top_route top_final top_pin_bridges top_bumps top_vt_eco
       signoff_lane signoff_top
       flat-sta clock-report scan-shift-lane scan-shift-top reset-xsim
       rate-switch-gl vt-share channels handoff)
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ -f "$out/$name.status" ]; then
    read -r status seconds <"$out/$name.status"
  else
    status=FAIL
    seconds="not run"
  fi
  printf '%-20s %-5s %s\n' "$name" "$status" "$seconds"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
