#!/usr/bin/env bash
# ============================================================================
# project_checks.sh : the project's own checks on a flow folder
# ============================================================================

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD [check ...]"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -ms "$1")
shift
selected=("$@")
work=$(realpath -ms "${CHECKS_WORK:-$root/build/checks/$(basename "$build")}")
mkdir -p "$work"
cd "$root" || exit 1

synth=$build/1_synth.v
floorplan=$build/2_floorplan.odb
placed=$build/3_place.odb
chains=$build/reports/scan_chains.txt
final_db=$build/6_final.odb
final_netlist=$build/6_final.v
final_spef=$build/6_final_tt.spef
[ -f "$final_spef" ] || final_spef=

# ============================================================================
# Checks
# ============================================================================

# name, time-out in seconds, limit, command
checks=(
  "scan_shift_place|3600|8/8|scripts/check_scan_shift.sh -n scan_shift_place -w $work/scan_shift_place $placed $chains"
  "scan_shift_final|3600|8/8|scripts/check_scan_shift.sh -n scan_shift_final -w $work/scan_shift_final $final_netlist $chains"
  "four_state_synth|1800|0|scripts/check_four_state.sh -n four_state_synth -w $work/four_state_synth $synth"
  "four_state_final|1800|0|scripts/check_four_state.sh -n four_state_final -w $work/four_state_final $final_netlist"
  "idle_power_place|5400|<=15%|scripts/check_idle_power.sh -n idle_power_place -w $work/idle_power_place $placed"
  "idle_power_final|5400|<=15%|scripts/check_idle_power.sh -n idle_power_final -w $work/idle_power_final $final_netlist $final_spef"
  "slvt_share_place|600|<=32%|openroad -python -exit scripts/check_layout.py --name slvt_share_place slvt $placed"
  "slvt_share_final|600|<=32%|openroad -python -exit scripts/check_layout.py --name slvt_share_final slvt $final_db"
  "slices_place|600|>=95%|openroad -python -exit scripts/check_layout.py --name slices_place slices $placed"
  "slices_final|600|>=95%|openroad -python -exit scripts/check_layout.py --name slices_final slices $final_db"
  "outline_floorplan|600|4:3|openroad -python -exit scripts/check_layout.py --name outline_floorplan outline $floorplan"
  "outline_final|600|4:3|openroad -python -exit scripts/check_layout.py --name outline_final outline $floorplan --final $final_db"
  "start_utilization|600|54+-1%|openroad -python -exit scripts/check_layout.py --name start_utilization utilization $floorplan"
  "lef_pins_final|600|equal|scripts/check_lef_pins.py --name lef_pins_final views/trv_tile_1_1.lef $build/6_final.lef"
)

# The checks run side by side, CHECK_JOBS at a time, each with its own log.
jobs_max=${CHECK_JOBS:-4}
names=()
for entry in "${checks[@]}"; do
  IFS='|' read -r name seconds limit command <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    continue
  fi
  names+=("$name")
  rm -f "$work/$name.status"
  (
    start=$(date +%s)
    timeout "$seconds" $command > "$work/$name.log" 2>&1
    status=$?
    echo "$name: exit $status after $(( $(date +%s) - start )) s" >> "$work/$name.log"
    echo "$status" > "$work/$name.status"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
done
wait

# A check passes only on its own PASS line and a zero exit. No line, a
# crash or a time-out is a failure.
failed=0
count=0
for entry in "${checks[@]}"; do
  IFS='|' read -r name seconds limit command <<< "$entry"
  [[ " ${names[*]} " == *" $name "* ]] || continue
  count=$((count + 1))
  log=$work/$name.log
  status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
  line=$(grep "^CHECK $name " "$log" 2>/dev/null | tail -n 1)
  if [ -z "$line" ]; then
    case $status in
      124) reason="timed out after $seconds s" ;;
      *)   reason="exit $status without a result, see $log" ;;
    esac
    line="CHECK $name FAIL - $limit ($reason)"
  elif [ "$status" != 0 ] && [[ $line == *" PASS "* ]]; then
    line="CHECK $name FAIL - $limit (exit $status after a pass line, see $log)"
  fi
  echo "$line"
  [[ $line == "CHECK $name PASS "* ]] || failed=$((failed + 1))
done

if [ $count -eq 0 ]; then
  echo "no check is named ${selected[*]}"
  exit 2
fi
echo "project checks: $((count - failed)) of $count passed, logs in $work"
[ $failed -eq 0 ]
