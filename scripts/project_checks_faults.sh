#!/usr/bin/env bash
# ============================================================================
# project_checks_faults.sh : each project check fails on a bad copy
# ============================================================================

set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 BUILD"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -ms "$1")
work=$(realpath -ms "${CHECKS_WORK:-$root/build/checks/faults}")
mkdir -p "$work"
cd "$root" || exit 1

make_fault() {
  openroad -python -exit scripts/make_faults.py "$@" > "$work/make_$1.log" 2>&1 ||
    { echo "cannot make the $1 fault, see $work/make_$1.log"; exit 1; }
  grep -v -e '^OpenROAD' -e '^Features' -e 'icense' -e 'Components' -e 'ORD-0039' -e 'swig' "$work/make_$1.log"
}

# ============================================================================
# Bad copies
# ============================================================================

make_fault no_reset "$build/1_synth.v" "$work/synth_no_reset.v"
make_fault scan_cut "$build/3_place.odb" "$work/place_scan_cut.odb"
make_fault slvt "$build/3_place.odb" "$work/place_slvt.odb"
make_fault slices "$build/3_place.odb" "$work/place_slices.odb"
make_fault outline "$build/2_floorplan.odb" "$work/floorplan_outline.odb"
make_fault pin_moved "$build/6_final.lef" "$work/final_pin_moved.lef"

# ============================================================================
# Checks
# ============================================================================

# A fault is caught when its check prints a FAIL line with a figure, so a
# check that could not run does not count as catching it.
layout="openroad -python -exit scripts/check_layout.py"
faults=(
  "four_state_fault|scripts/check_four_state.sh -n four_state_fault -w $work/four_state $work/synth_no_reset.v"
  "scan_shift_fault|scripts/check_scan_shift.sh -n scan_shift_fault -w $work/scan_shift $work/place_scan_cut.odb $build/reports/scan_chains.txt"
  "slvt_share_fault|$layout --name slvt_share_fault slvt $work/place_slvt.odb"
  "slices_fault|$layout --name slices_fault slices $work/place_slices.odb"
  "outline_fault|$layout --name outline_fault outline $work/floorplan_outline.odb"
  "start_utilization_fault|$layout --name start_utilization_fault utilization $work/floorplan_outline.odb"
  "lef_pins_fault|scripts/check_lef_pins.py --name lef_pins_fault views/trv_tile_1_1.lef $work/final_pin_moved.lef"
)

missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name command <<< "$entry"
  timeout 3600 $command > "$work/$name.log" 2>&1
  line=$(grep "^CHECK $name " "$work/$name.log" | tail -n 1)
  if [[ $line =~ ^CHECK\ $name\ FAIL\ [^-] ]]; then
    echo "caught  $line"
  else
    echo "MISSED  ${line:-$name printed no CHECK line, see $work/$name.log}"
    missed=$((missed + 1))
  fi
done
echo "faults: $(( ${#faults[@]} - missed )) of ${#faults[@]} caught"
[ $missed -eq 0 ]
