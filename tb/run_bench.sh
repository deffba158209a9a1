#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build and run the trv_tile testbench runs
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
rtl=${BENCH_RTL:-rtl}
sync=${BENCH_SYNC:-model}
seed=${BENCH_SEED:-0}
args=${BENCH_ARGS:-}
runs=(directed random stalls thrash hits reuse rebase mainreset fabricreset idle regs workload)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"
cd "$root" || exit 1

# ----------------------------------------------------------------------------
# Clock gate cell
# ----------------------------------------------------------------------------

# Sign-off brings its own model of the cell, so this one stays in the build folder.
cat > "$build/icg_cell.v" <<'EOF'
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

packages=$(ls "$rtl"/*_pkg.sv 2>/dev/null)
modules=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
models=$(ls tb/models/*.v | grep -v '/trv_sync\.v$')
if [ -z "$modules" ]; then
  echo "no RTL in $rtl/"
  exit 1
fi

# The synchronizer model takes a change near an edge one edge late, at random
# from the seed. BENCH_SYNC=rtl keeps rtl/trv_sync.sv, as sign-off does.
case $sync in
  model) models="$models tb/models/trv_sync.v"
         modules=$(echo "$modules" | grep -v '/trv_sync\.sv$') ;;
  rtl)   ;;
  *)     echo "BENCH_SYNC is model or rtl, not $sync"
         exit 1 ;;
esac

echo "building in $build, synchronizer from $sync"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module trv_tile_tb -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$build/obj" -o bench \
  $packages "$build/icg_cell.v" $models $modules tb/trv_tile_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failures=0
total=0
for test in "${runs[@]}"; do
  log=$build/run.$test.log
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "+test=$test" "+seed=$seed" $args +period_ns=0.889 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # the verdict is the last line before the simulator's own report
  last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-12s %s %7.2f s  %s\n' "$test" "$verdict" "$seconds" \
    "$(grep -m 1 -e 'error:' -e '%Error' "$log" | cut -c 1-160)"
  grep '^FIGURE ' "$log" | sed 's/^/             /'
done

printf 'total        %d failed %7.2f s\n' "$failures" "$total"
[ $failures -eq 0 ]
