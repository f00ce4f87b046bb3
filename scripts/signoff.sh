#!/bin/bash
# Sign-off run: the flow to GDS, the sign-off command, then the own checks.
# Every part runs, and the run passes only when every part passes.
set -u

build=${BUILD:-build}
routed=$build/${FINAL_STAGE:?is not set, run make signoff}/angora_pcs.odb
log_dir=$build/signoff_run
mkdir -p "$log_dir"
: > "$log_dir/times.txt"
make_flags=(--no-print-directory "BUILD=$build")
spef_dir=$build/signoff/angora_pcs/parasitics

part() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  echo "$name $(( $(date +%s) - start )) s, exit $status" >> "$log_dir/times.txt"
  return $status
}

run_start=$(date +%s)
flow_passed=false
if part flow make "${make_flags[@]}" gds; then
  flow_passed=true
  part signoff signoff run signoff/angora_pcs.toml -D layout="$FINAL_STAGE"
  part check_clock make "${make_flags[@]}" check_clock ODB="$routed" SPEF="$spef_dir/SS.spef" SPEF_FAST="$spef_dir/FF.spef"
  part check_slvt make "${make_flags[@]}" check_slvt ODB="$routed"
  part check_scan make "${make_flags[@]}" check_scan ODB="$routed"
  part check_reset make "${make_flags[@]}" check_reset
  part check_floorplan make "${make_flags[@]}" -o "$build/place/angora_pcs.odb" ci_check
  part gate_sim_slow make "${make_flags[@]}" gate_sim ODB="$routed" CORNER=slow SPEF="$spef_dir/SS.spef"
  part gate_sim_fast make "${make_flags[@]}" gate_sim ODB="$routed" CORNER=fast SPEF="$spef_dir/FF.spef"
else
  for name in signoff check_clock check_slvt check_scan check_reset check_floorplan gate_sim_slow gate_sim_fast; do
    echo "$name: not run, the flow failed" > "$log_dir/$name.log"
  done
fi
part four_state make "${make_flags[@]}" four_state

echo "signoff run $(( $(date +%s) - run_start )) s" >> "$log_dir/times.txt"

echo "== times"
cat "$log_dir/times.txt"

# Every part is PASS, OPEN or FAIL in the report. A report that stops before
# its last line fails the run.
tclsh scripts/signoff_report.tcl "$log_dir" signoff/pending -gate "$build/gate" \
  flow signoff check_clock check_slvt check_scan check_reset check_floorplan four_state gate_sim_slow gate_sim_fast \
  | tee "$log_dir/report.txt"
status=${PIPESTATUS[0]}
last=$(tail -n 1 "$log_dir/report.txt")
if [ "$last" = "make signoff: PASS" ] && [ $status -eq 0 ]; then
  exit 0
fi
if [ "$last" = "make signoff: PASS" ] || [ "${last#make signoff: }" = "$last" ]; then
  echo "make signoff: FAIL (report, exit $status)"
fi
exit 1
