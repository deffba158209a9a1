#!/usr/bin/env bash
# ============================================================================
# check_idle_power.sh : idle to full-load ratio of standard-cell power
# ============================================================================

set -uo pipefail

check_name=idle_power
check_limit='<=15%'
work=
while getopts "n:w:" option; do
  case $option in
    n) check_name=$OPTARG ;;
    w) work=$OPTARG ;;
    *) echo "usage: $0 [-n name] [-w workdir] NETLIST|DATABASE [SPEF]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
source "$(dirname "$0")/check_common.sh"

source_file=${1:+$(realpath -ms "$1")}
spef=${2:+$(realpath -ms "$2")}
work=$(realpath -ms "${work:-$root/build/checks/$check_name}")
threads=${CHECK_THREADS:-4}
period_ns=0.889
mkdir -p "$work"
cd "$root" || exit 1

need_tool verilator sta
use_netlist "$source_file"
[ -z "$spef" ] || need_file "$spef"
use_cell_models

# ============================================================================
# Gate-level bench
# ============================================================================

# The bench runs unchanged under power_top, which adds the dump. Underscore
# names are traced too, since most netlist nets start with one.
echo "building the gate-level bench in $work/obj"
start=$(date +%s)
timeout 2400 verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module power_top -j "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" -o bench \
  "$models" tb/models/*.v "$netlist" tb/trv_tile_tb.sv tb/gate/power_top.sv > "$work/build.log" 2>&1 &&
  [ -x "$work/obj/bench" ] || verdict FAIL - "the bench did not build, see $work/build.log"
echo "built in $(( $(date +%s) - start )) s"

run_bench() {
  local log=$1
  shift
  timeout 900 "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=$period_ns "$@" > "$log" 2>&1
}

# ============================================================================
# Windows
# ============================================================================

run_bench "$work/workload.log" || verdict FAIL - "the workload run failed, see $work/workload.log"
last=$(sed '/^- .*Verilog \$finish/,$d' "$work/workload.log" | grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$work/workload.log"; then
  verdict FAIL - "the workload fails on the netlist, see $work/workload.log"
fi

figure() {
  sed -n "s/^FIGURE $1 //p" "$work/workload.log" | head -n 1
}

load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || verdict FAIL - "the workload printed no window times"
done
echo "loaded window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

run_bench "$work/dump_load.log" +dump_start_ns="$load_start" +dump_end_ns="$load_end" \
  +dump_file="$work/load.vcd" && grep -q '^DUMP ' "$work/dump_load.log" && [ -s "$work/load.vcd" ] ||
  verdict FAIL - "no activity for the loaded window, see $work/dump_load.log"
run_bench "$work/dump_idle.log" +dump_start_ns="$idle_start" +dump_end_ns="$idle_end" \
  +dump_file="$work/idle.vcd" && grep -q '^DUMP ' "$work/dump_idle.log" && [ -s "$work/idle.vcd" ] ||
  verdict FAIL - "no activity for the idle window, see $work/dump_idle.log"

# ============================================================================
# Power
# ============================================================================

# OpenSTA's VCD reader stops on the power top's real variables.
for vcd in "$work/load.vcd" "$work/idle.vcd"; do
  python3 scripts/vcd_drop_reals.py "$vcd" || verdict FAIL - "cannot filter $vcd"
done

cat > "$work/power.tcl" <<EOF
set netlist  {$netlist}
set load_vcd {$work/load.vcd}
set idle_vcd {$work/idle.vcd}
set scope    power_top/bench/dut
set spef     {$spef}
set result   {$work/power.txt}
source scripts/idle_power.tcl
EOF
rm -f "$work/power.txt"
timeout 1800 sta -no_init -exit "$work/power.tcl" > "$work/sta.log" 2>&1
status=$?
[ "${KEEP_VCD:-0}" = 1 ] || rm -f "$work/load.vcd" "$work/idle.vcd"
[ $status -eq 0 ] && [ -s "$work/power.txt" ] || verdict FAIL - "sta failed, see $work/sta.log"

read -r _ load_power load_macros annotated pins < <(grep '^load ' "$work/power.txt")
read -r _ idle_power idle_macros _ _ < <(grep '^idle ' "$work/power.txt")
summary=$(python3 - "$load_power" "$idle_power" "$load_macros" "$idle_macros" "$annotated" "$pins" <<'EOF'
import sys
load, idle, load_macros, idle_macros = (float(value) for value in sys.argv[1:5])
annotated, pins = int(sys.argv[5]), int(sys.argv[6])
if load <= 0:
    sys.exit("the loaded window has no power")
print(f"standard cells, loaded {1e3 * load:.3f} mW, idle {1e3 * idle:.3f} mW")
print(f"macros, left out, loaded {1e3 * load_macros:.3f} mW, idle {1e3 * idle_macros:.3f} mW")
print(f"{annotated} of {pins} pins annotated from the dump")
print(f"{100 * idle / load:.1f}")
EOF
) || verdict FAIL - "cannot read $work/power.txt"
echo "${spef:+parasitics from $spef}${spef:-no parasitics}"
head -n 3 <<< "$summary"
ratio=$(tail -n 1 <<< "$summary")
if awk -v ratio="$ratio" 'BEGIN { exit !(ratio <= 15) }'; then
  verdict PASS "$ratio%"
fi
verdict FAIL "$ratio%" "idle standard-cell power above 15% of the loaded"
