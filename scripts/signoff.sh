#!/bin/bash
# Sign-off run: the flow to GDS, the sign-off command, then the own checks,
# for the released layout and then for the counter clear ECO on it. Every
# part runs, and the run passes only when every part passes.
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
  part check_floorplan make "${make_flags[@]}" -o "$build/place/angora_pcs.odb" ci_check
  part gate_sim_slow make "${make_flags[@]}" gate_sim ODB="$routed" CORNER=slow SPEF="$spef_dir/SS.spef"
  part gate_sim_fast make "${make_flags[@]}" gate_sim ODB="$routed" CORNER=fast SPEF="$spef_dir/FF.spef"
else
  for name in signoff check_clock check_slvt check_scan check_floorplan gate_sim_slow gate_sim_fast; do
    echo "$name: not run, the flow failed" > "$log_dir/$name.log"
  done
fi
part four_state make "${make_flags[@]}" four_state

# counter clear ECO
# Its own checks read the patched copy of the sources and write beside the
# released ones. The gate-level runs add the ECO's directed run.
cc_dir=$build/counter_clear
cc_routed=$cc_dir/eco_swap/angora_pcs.odb
cc_spef_dir=$build/signoff/angora_pcs_counter_clear/parasitics
cc_gate_runs="rate_switch reset_sch latency counter_clear"
cc_flags=("${make_flags[@]}" "SOURCE_ROOT=$cc_dir/source" "CHECKS_DIR=$cc_dir/checks")
cc_parts=(signoff check_clock check_slvt check_scan gate_sim_slow gate_sim_fast)
if ! $flow_passed; then
  for name in flow "${cc_parts[@]}"; do
    echo "counter_clear_$name: not run, the released flow failed" > "$log_dir/counter_clear_$name.log"
  done
elif part counter_clear_flow make "${make_flags[@]}" counter_clear; then
  part counter_clear_signoff signoff run signoff/angora_pcs_counter_clear.toml
  part counter_clear_check_clock make "${cc_flags[@]}" check_clock ODB="$cc_routed" \
    SPEF="$cc_spef_dir/SS.spef" SPEF_FAST="$cc_spef_dir/FF.spef"
  part counter_clear_check_slvt make "${cc_flags[@]}" check_slvt ODB="$cc_routed"
  part counter_clear_check_scan make "${cc_flags[@]}" check_scan ODB="$cc_routed"
  part counter_clear_gate_sim_slow make "${cc_flags[@]}" GATE_ROOT="$cc_dir/gate" GATE_RUNS="$cc_gate_runs" \
    gate_sim ODB="$cc_routed" CORNER=slow SPEF="$cc_spef_dir/SS.spef"
  part counter_clear_gate_sim_fast make "${cc_flags[@]}" GATE_ROOT="$cc_dir/gate" GATE_RUNS="$cc_gate_runs" \
    gate_sim ODB="$cc_routed" CORNER=fast SPEF="$cc_spef_dir/FF.spef"
else
  for name in "${cc_parts[@]}"; do
    echo "counter_clear_$name: not run, the ECO build failed" > "$log_dir/counter_clear_$name.log"
  done
fi
part counter_clear_four_state make "${cc_flags[@]}" four_state
echo "signoff run $(( $(date +%s) - run_start )) s" >> "$log_dir/times.txt"

echo "== times"
cat "$log_dir/times.txt"

# Every part is PASS, OPEN or FAIL in the report. A report that stops before
# its last line fails the run. The ECO's own parts stand in signoff/pending
# under keys that begin with counter_clear_, its rate switch's phase under
# counter_clear_gate_sim.
tclsh scripts/signoff_report.tcl "$log_dir" signoff/pending -gate "$build/gate" \
  flow signoff check_clock check_slvt check_scan check_floorplan four_state gate_sim_slow gate_sim_fast \
  -prefix counter_clear_ -gate "$cc_dir/gate" -source "$cc_dir/source" -runs "$cc_gate_runs" \
  flow "${cc_parts[@]}" four_state \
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
