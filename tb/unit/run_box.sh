#!/usr/bin/env bash
# ============================================================================
# run_box.sh : build and run the box tester unit bench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# vector and build folders, SLAB_DIR, BOX_DIR and BUILD_DIR override them
slab_dir=${SLAB_DIR:-tests/cases/slab}
box_dir=${BOX_DIR:-tests/cases/box}
build_dir=${BUILD_DIR:-build/box}
object_dir=$build_dir/obj

for file in "$slab_dir/vectors.hex" "$slab_dir/count.hex" "$box_dir/vectors.hex" "$box_dir/count.hex"; do
  if [[ ! -s $file ]]; then
    echo "run_box: missing vector file $file" >&2
    exit 2
  fi
done

# build
mkdir -p "$object_dir"
verilator --binary -j 2 --top-module trv_box_tb -Mdir "$object_dir" -o trv_box_tb \
  rtl/trv_slab.sv rtl/trv_merge.sv rtl/trv_box.sv tb/unit/trv_box_tb.sv \
  > "$object_dir/build.log" 2>&1 || {
  cat "$object_dir/build.log" >&2
  echo "run_box: build failed" >&2
  exit 1
}

# run
log=$build_dir/run.log
"$object_dir/trv_box_tb" "+slab_dir=$slab_dir" "+box_dir=$box_dir" | tee "$log"

# A crash or an early stop prints no verdict and fails here.
grep -qx "BENCH PASS" "$log"
