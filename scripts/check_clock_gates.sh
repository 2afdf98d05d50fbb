#!/usr/bin/env bash
# Clock gate check

set -u

fail() {
  echo "clock gate check: FAIL $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/gating}
jobs=${JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
gates="fit trellis traceback soft"

# Pick the run folder, one for the clean RTL and one for each fault patch
fault=""
run=$build/clean
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "no patch file $1"
  fault=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  run=$build/$(basename "$(dirname "$fault")")
fi

# Copy the RTL and apply the fault
echo "== copying rtl/ to $run/rtl"
rm -rf "$run"
mkdir -p "$run/logs" || fail "cannot make $run"
cp -r "$root/rtl" "$run/rtl"
if [ -n "$fault" ]; then
  echo "== applying $fault"
  patch -p1 -d "$run" --batch --forward --fuzz=0 < "$fault" > "$run/patch.log" 2>&1 || fail "patch does not apply, see $run/patch.log"
fi

# Take the bench runs and the clock period from design.json
mapfile -t plusargs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for entry in design["bench"]["plusargs"]:
    print(entry)
' "$root/design.json") || fail "cannot read the bench runs from design.json"
[ ${#plusargs[@]} -gt 0 ] || fail "design.json lists no bench runs"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
  || fail "cannot read the clock period from design.json"

# Build the bench with the monitors, the SRAM models and the clock-gate cell
echo "== building with $(verilator --version)"
start=$SECONDS
if ! verilator --binary --timing -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
    --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module clock_gate_top -Mdir "$run/obj" \
    -y "$sram" +libext+.v \
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$stdcell/sg13g2_stdcell.v" -v "$stdcell/sg13g2_udp.v" \
    "$run"/rtl/*.sv "$root/tb/monteria_eq_tb.sv" "$root/tests/gating/clock_gate_top.sv" \
    > "$run/build.log" 2>&1; then
  grep "%Error" "$run/build.log" | head -n 10
  fail "build error, see $run/build.log"
fi
echo "== built in $((SECONDS - start)) s"

# Run every bench run from the project root, as sign-off does
echo "== running ${#plusargs[@]} bench runs at $period ns"
cd "$root" || fail "cannot enter $root"
failed=0
declare -A edges closed
for gate in $gates; do
  edges[$gate]=0
  closed[$gate]=0
done
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log=$run/logs/$name.log
  read -r -a args <<< "$entry"
  start=$SECONDS
  timeout "${RUN_TIMEOUT:-300}" "$run/obj/Vclock_gate_top" "${args[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  problem=""
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    problem="bench did not pass (exit $status)"
  fi
  strays=""
  for gate in $gates; do
    line=$(grep "^GATE $gate " "$log")
    if [[ ! "$line" =~ ^GATE\ $gate\ edges\ ([0-9]+)\ closed_cycles\ ([0-9]+)\ stray_edges\ ([0-9]+)$ ]]; then
      problem="${problem:+$problem, }no summary for the $gate gate"
      continue
    fi
    edges[$gate]=$((edges[$gate] + BASH_REMATCH[1]))
    closed[$gate]=$((closed[$gate] + BASH_REMATCH[2]))
    [ "${BASH_REMATCH[3]}" -eq 0 ] || strays="$strays $gate ${BASH_REMATCH[3]}"
  done
  [ -z "$strays" ] || problem="${problem:+$problem, }stray edges:$strays"
  if [ -n "$problem" ]; then
    echo "   FAIL $name: $problem ($((SECONDS - start)) s, see $log)"
    grep -m 3 "GATE FAIL" "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  else
    echo "   ok $name ($((SECONDS - start)) s)"
  fi
done

# Show the totals and refuse a monitor that never saw its clock run or stop
echo "== totals over the runs"
printf "   %-10s %12s %14s\n" gate edges closed_cycles
for gate in $gates; do
  printf "   %-10s %12d %14d\n" "$gate" "${edges[$gate]}" "${closed[$gate]}"
  if [ "${edges[$gate]}" -eq 0 ] || [ "${closed[$gate]}" -eq 0 ]; then
    echo "   the $gate monitor never saw its clock both run and stop"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] || fail "$failed problem(s), see $run/logs"
echo "clock gate check: PASS"
