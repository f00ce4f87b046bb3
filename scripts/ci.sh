#!/bin/bash
# CI parts, each timed and logged; the run fails when any part fails
set -u

build=${BUILD:-build}
ci_dir=$build/ci
mkdir -p "$ci_dir"
: > "$ci_dir/times.txt"
make_flags=(--no-print-directory "BUILD=$build")

part() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$ci_dir/$name.log" 2>&1
  local status=$?
  echo "$name $(( $(date +%s) - start )) s, exit $status" >> "$ci_dir/times.txt"
  return $status
}

ci_start=$(date +%s)
failed=()

# The function checks use many cores for a short while, synthesis one core
# for its first minutes, so they run side by side.
part function make "${make_flags[@]}" ci_function &
function_job=$!

if part flow make "${make_flags[@]}" place; then
  # reports and checks of the placed design, side by side, none of which may
  # start the placement again
  make_flags+=(-o "$build/place/angora_pcs.odb")
  part timing make "${make_flags[@]}" THREADS=4 timing &
  timing_job=$!
  part image make "${make_flags[@]}" image &
  image_job=$!
  part early make "${make_flags[@]}" ci_early &
  early_job=$!
  part check make "${make_flags[@]}" THREADS=4 ci_check &
  check_job=$!
  part reset make "${make_flags[@]}" check_reset &
  reset_job=$!
  wait $timing_job || failed+=(timing)
  wait $image_job || failed+=(image)
  wait $early_job || failed+=(early)
  wait $check_job || failed+=(check)
  wait $reset_job || failed+=(reset)
else
  failed+=(flow)
  for name in timing image early check reset; do
    echo "$name: not run, the flow failed" > "$ci_dir/$name.log"
    failed+=("$name")
  done
fi
wait $function_job || failed+=(function)
echo "ci $(( $(date +%s) - ci_start )) s" >> "$ci_dir/times.txt"

for name in function flow timing image early check reset; do
  echo "== $name"
  cat "$ci_dir/$name.log"
done
echo "== times"
cat "$ci_dir/times.txt"

if [ ${#failed[@]} -gt 0 ]; then
  echo "ci: FAIL (${failed[*]})"
  exit 1
fi
echo "ci: PASS"
