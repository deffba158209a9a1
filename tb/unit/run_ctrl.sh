#!/usr/bin/env bash
# ============================================================================
# run_ctrl.sh : build and run the control unit testbench
# ============================================================================
#
# Usage: tb/unit/run_ctrl.sh [rtl_dir] [object_dir]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-$root/rtl}
object_dir=${2:-$root/build/ctrl/obj}
log=$object_dir/sim.log

command -v verilator > /dev/null || { echo "run_ctrl.sh: verilator not found" >&2; exit 2; }
for file in "$rtl_dir/trv_sync.sv" "$rtl_dir/trv_ctrl.sv" "$root/tb/unit/trv_ctrl_tb.sv"; do
  [ -f "$file" ] || { echo "run_ctrl.sh: missing $file" >&2; exit 2; }
done
mkdir -p "$object_dir"

# lint
verilator --lint-only -Wall --top-module trv_ctrl \
  "$rtl_dir/trv_sync.sv" "$rtl_dir/trv_ctrl.sv"

# build
if ! verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-ZERODLY \
       --top-module trv_ctrl_tb -Mdir "$object_dir" -o trv_ctrl_tb \
       "$rtl_dir/trv_sync.sv" "$rtl_dir/trv_ctrl.sv" "$root/tb/unit/trv_ctrl_tb.sv" \
       > "$object_dir/build.log" 2>&1; then
  cat "$object_dir/build.log" >&2
  echo "run_ctrl.sh: build failed" >&2
  exit 1
fi
grep "%Warning" "$object_dir/build.log" || true

# run
set +e
"$object_dir/trv_ctrl_tb" | tee "$log"
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ]; then
  echo "run_ctrl.sh: simulation exited with $status" >&2
  exit 1
fi
if grep -q "BENCH FAIL" "$log" || ! grep -q "BENCH PASS" "$log"; then
  exit 1
fi
