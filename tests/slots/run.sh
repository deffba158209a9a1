#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the trv_tile slot-count bench
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/../.." || exit 1
rtl=${SLOTS_RTL:-rtl}
build=${SLOTS_BUILD:-build/slots}
seed=${SLOTS_SEED:-0}
slots=${SLOTS_NUM:-256}
cases=(random workload)
if [ $# -gt 0 ]; then
  cases=("$@")
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ ! -d "$rtl" ] || [ -z "$(ls "$rtl"/*.sv 2>/dev/null)" ]; then
  echo "no RTL in $rtl/"
  exit 1
fi
for test in "${cases[@]}"; do
  if [ ! -f "tests/cases/$test/meta.hex" ]; then
    echo "no case tests/cases/$test"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# clock gate cell, the same model that tb/run_bench.sh writes
cat > "$build/icg_cell.v" <<'EOF'
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# The synchronizer model replaces rtl/trv_sync.sv, as in tb/run_bench.sh.
packages=$(ls "$rtl"/*_pkg.sv 2>/dev/null)
modules=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$' | grep -v '/trv_sync\.sv$')
models=$(ls tb/models/*.v)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

echo "building $rtl at $slots slots in $build"
rm -rf "$build/obj"
start=$(date +%s)
timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module trv_tile_slots_tb -GNumSlots="$slots" -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$build/obj" -o bench \
  $packages "$build/icg_cell.v" $models $modules tests/slots/trv_tile_slots_tb.sv > "$build/build.log" 2>&1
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
for test in "${cases[@]}"; do
  log=$build/run.$test.log
  start=$(date +%s%N)
  timeout 120 "$build/obj/bench" +verilator+seed+1 "+case=tests/cases/$test" "+seed=$seed" > "$log" 2>&1
  code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # the verdict is the bench's last line, before the simulator's own report
  last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^- ' -e '^\s*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-10s %s %6d ms  %s\n' "$test" "$verdict" "$milliseconds" \
    "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" | cut -c 1-160)"
  [ $code -eq 124 ] && echo "           timed out"
  grep -e '^slots ' -e '^cycles ' "$log" | sed 's/^/           /'
done

[ $failures -eq 0 ]
