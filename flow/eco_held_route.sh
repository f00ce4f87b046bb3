#!/bin/bash
# ECO route of the edit's nets with every other wire held (flow/eco_wires.py)
# The held copy is routed, its new wires spliced into the edited database,
# and the router's rule check runs there. Markers between a routed net and a
# held one become obstructions in the next attempt's held copy, and one that
# comes back there makes the held net a routed one (flow/eco_wires.py markers).
set -u
dir=$STAGE_DIR
wires() {
  openroad -python -no_splash -exit flow/eco_wires.py "$@"
}

for attempt in $(seq 1 "$ECO_HELD_ATTEMPTS"); do
  wires hold "$EDITED" "$ECO_REPORT" "$dir/held.odb" "$dir/routed_nets.txt" > "$dir/hold_$attempt.log" 2>&1 || exit 1
  grep '^eco wires' "$dir/hold_$attempt.log"
  STAGE_INPUT=$dir/held.odb openroad -no_init -no_splash -exit flow/eco_held_route.tcl > "$dir/route_$attempt.log" 2>&1 || exit 1
  wires splice "$EDITED" "$dir/routed_copy.odb" "$dir/routed_nets.txt" "$dir/spliced.odb" > "$dir/splice.log" 2>&1 || exit 1
  STAGE_INPUT=$dir/spliced.odb openroad -no_init -no_splash -exit flow/eco_check_drc.tcl > "$dir/check_$attempt.log" 2>&1 || exit 1
  cp "$dir/check_drc.rpt" "$dir/check_drc_$attempt.rpt"
  wires markers "$dir/check_drc.rpt" "$dir/routed_nets.txt" "$dir/held.odb" > "$dir/markers_$attempt.log" 2>&1
  status=$?
  grep '^eco wires' "$dir/markers_$attempt.log"
  if [ $status -eq 0 ]; then
    exit 0
  elif [ $status -ne 3 ]; then
    exit 1
  fi
done
echo "eco route: markers left after $ECO_HELD_ATTEMPTS attempts"
exit 1
