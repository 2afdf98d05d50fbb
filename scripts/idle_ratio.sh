#!/usr/bin/env bash
# Idle-to-full-load power ratio

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/6_final.v}")
spef=${2:-${netlist%.v}.spef}
build=${BUILD_DIR:-$root/build/power}
limit=0.15
min_annotated=0.95
chunks=3

fail() {
  echo "$*"
  echo "IDLE_RATIO FAIL"
  exit 1
}

# Check the inputs and tools
[ -r "$netlist" ] || fail "cannot read the netlist $netlist"
for tool in yosys verilator sta python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || fail "PDK_ROOT and FLOW_HOME must be set"
if [ -n "${2:-}" ] && [ ! -r "$spef" ]; then
  fail "cannot read the SPEF $spef"
fi
[ -r "$spef" ] || spef=""

sram_names="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
stdcell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
export POWER_STDCELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBS=""
for name in $sram_names; do
  POWER_SRAM_LIBS="$POWER_SRAM_LIBS $sram_dir/lib/${name}_typ_1p20V_25C.lib"
done
export POWER_SRAM_LIBS
for file in $POWER_STDCELL_LIB $POWER_SRAM_LIBS; do
  [ -r "$file" ] || fail "cannot read $file"
done

mkdir -p "$build/sim" || fail "cannot make $build"
start=$(date +%s)
echo "== netlist $netlist"
if [ -n "$spef" ]; then
  echo "== parasitics $spef"
else
  echo "== no SPEF beside the netlist: wires will be estimated from the library's wire-load table"
fi

# Give every standard cell its Liberty function
echo "== reading the cells' functions (yosys)"
if ! POWER_NETLIST=$netlist POWER_SIM_DIR=$build/sim \
    yosys -q -l "$build/yosys.log" -c "$root/tests/power/cells.tcl" > /dev/null 2>&1; then
  tail -5 "$build/yosys.log"
  fail "yosys could not read the netlist (see $build/yosys.log)"
fi
grep "^Ignoring cell" "$build/yosys.log" | sed 's/^/   /; s/$/ (the kit model simulates it)/'

# Build the bench on the netlist, unless this very netlist is built already
# The standard cells take their Liberty functions because Verilator had not built this netlist with the kit's cell models after 40 minutes
# The clock gates and SRAMs keep the kit's models
sources=("$root/tests/power/trace.vlt" "$build/sim/cells.v" "$build/sim/netlist.v"
         "$root/tests/power/monteria_eq_shell.sv" "$root/tb/monteria_eq_tb.sv" "$root/tests/power/idle_power_top.sv")
key=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
bench=$build/sim/obj/Vidle_power_top
if [ -x "$bench" ] && [ "$(cat "$build/sim/key" 2>/dev/null)" = "$key" ]; then
  echo "== bench already built for this netlist"
else
  echo "== building the bench on the netlist (verilator, a few minutes)"
  rm -rf "$build/sim/obj" "$build/sim/key"
  if ! verilator --binary --timing --trace --trace-underscore -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
      --timescale 1ns/1ps +define+FUNCTIONAL --top-module idle_power_top -Mdir "$build/sim/obj" \
      -y "$sram_dir/verilog" +libext+.v \
      -v "$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      -v "$sram_dir/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      -v "$stdcell_models/sg13g2_stdcell.v" -v "$stdcell_models/sg13g2_udp.v" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" > "$build/verilator.log" 2>&1; then
    grep "%Error" "$build/verilator.log" | head -5
    fail "the bench does not build on the netlist (see $build/verilator.log)"
  fi
  echo "$key" > "$build/sim/key"
fi

# Run the workload once to find the windows
echo "== workload run"
cd "$root" || fail "cannot enter $root"
timeout 600 "$bench" +test=workload +period_ns=7.5 > "$build/workload.log" 2>&1
if ! grep -q "^BENCH PASS" "$build/workload.log" || grep -q "BENCH FAIL" "$build/workload.log"; then
  grep "BENCH FAIL" "$build/workload.log" | head -5
  fail "the workload run does not pass on the netlist (see $build/workload.log)"
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$2"
}
full_start=$(figure full_start_ns "$build/workload.log")
full_end=$(figure full_end_ns "$build/workload.log")
idle_start=$(figure idle_start_ns "$build/workload.log")
idle_end=$(figure idle_end_ns "$build/workload.log")
for value in "$full_start" "$full_end" "$idle_start" "$idle_end"; do
  [[ "$value" =~ ^[0-9]+$ ]] || fail "the workload run lacks a window figure (see $build/workload.log)"
done
[ "$full_start" -lt "$full_end" ] && [ "$full_end" -le "$idle_start" ] && [ "$idle_start" -lt "$idle_end" ] \
  || fail "windows out of order: full $full_start to $full_end ns, idle $idle_start to $idle_end ns"
echo "   full load $full_start to $full_end ns, idle $idle_start to $idle_end ns"

# Trace the full-load window in parts side by side, and the idle window beside them
# The traced runs are slow, so the full-load window is split and the parts are joined afterwards
echo "== tracing the windows ($((chunks + 1)) runs)"
rm -f "$build"/*.vcd
names=()
bounds=()
for ((part = 0; part < chunks; part++)); do
  names+=("full$part")
  bounds+=("$((full_start + (full_end - full_start) * part / chunks)) $((full_start + (full_end - full_start) * (part + 1) / chunks))")
done
names+=(idle)
bounds+=("$idle_start $idle_end")
pids=()
for index in "${!names[@]}"; do
  read -r from to <<< "${bounds[$index]}"
  timeout 900 "$bench" +test=workload +period_ns=7.5 +window_from_ns="$from" +window_to_ns="$to" \
    +window_file="$build/${names[$index]}.net.vcd" > "$build/${names[$index]}.log" 2>&1 &
  pids+=($!)
done
for index in "${!names[@]}"; do
  wait "${pids[$index]}"
  log=$build/${names[$index]}.log
  if ! grep -q "^WINDOW end" "$log" || grep -q "BENCH FAIL" "$log"; then
    fail "the ${names[$index]} run did not finish its window (see $log)"
  fi
  echo "   ${names[$index]}: $(grep '^WINDOW start' "$log" | cut -d' ' -f3,4) to $(grep '^WINDOW end' "$log" | cut -d' ' -f3,4)"
done
for name in full_start_ns full_end_ns; do
  [ "$(figure $name "$build/idle.log")" = "$(figure $name "$build/workload.log")" ] \
    || fail "the traced run moved $name, so the windows are not the workload's"
done

# Declare each cell pin on its net's trace
echo "== pin activity files"
full_traces=()
for ((part = 0; part < chunks; part++)); do
  full_traces+=("$build/full$part.net.vcd")
done
python3 "$root/tests/power/vcd_pins.py" --netlist-json "$build/sim/netlist.json" --out "$build/full.vcd" \
  --from-ns "$full_start" --to-ns "$full_end" "${full_traces[@]}" || fail "no pin activity file for full load"
python3 "$root/tests/power/vcd_pins.py" --netlist-json "$build/sim/netlist.json" --out "$build/idle.vcd" \
  --from-ns "$idle_start" --to-ns "$idle_end" "$build/idle.net.vcd" || fail "no pin activity file for idle"
rm -f "$build"/*.net.vcd

# Compute both windows' power at the typical corner
echo "== power at the typical corner (sta)"
pids=()
for window in full idle; do
  POWER_WINDOW=$window POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$build/$window.vcd \
    POWER_INSTANCES=$build/instances_$window.txt POWER_SDC=$root/constraints/monteria_eq.sdc SIGNOFF_MODE=func \
    timeout 900 sta -no_init -no_splash -threads 2 -exit "$root/tests/power/window_power.tcl" \
    > "$build/power_$window.log" 2>&1 &
  pids+=($!)
done
wait "${pids[@]}"
for window in full idle; do
  grep -E "^$window: " "$build/power_$window.log" | sed 's/^/   /'
  grep -q "^WINDOW_POWER $window " "$build/power_$window.log" \
    || fail "no power for the $window window (see $build/power_$window.log)"
done

# Break both windows' power down by unit, the first part of each instance name
echo "== power by unit, share of each window's power (standard cells and SRAMs)"
awk -f "$root/tests/power/unit_power.awk" "$build/instances_full.txt" "$build/instances_idle.txt" > "$build/units.txt" \
  || { cat "$build/units.txt"; fail "no breakdown of the power by unit"; }
printf "   %-24s %10s %7s %10s %7s\n" unit full_mw share idle_mw share
grep "^unit " "$build/units.txt" | cut -c6- | sort -k2 -g -r | sed 's/^/   /'
grep "^total " "$build/units.txt" | cut -c7- | sed 's/^/   /'
read -r _ full_count idle_count < <(grep "^count " "$build/units.txt")
echo "   $full_count instances at full load, $idle_count idle"

# Judge the ratio and the annotation
echo "== result"
awk -v limit="$limit" -v min_annotated="$min_annotated" -v seconds="$(( $(date +%s) - start ))" '
  $1 == "WINDOW_POWER" {
    stdcell[$2] = $4; macro[$2] = $6; total[$2] = $8
    fraction[$2] = $10 / ($10 + $12)
    capped[$2] = $14
  }
  END {
    printf "   %-6s %14s %12s %12s %10s\n", "window", "stdcell_mw", "macro_mw", "total_mw", "annotated"
    failed = 0
    split("full idle", windows)
    for (i = 1; i <= 2; i++) {
      window = windows[i]
      printf "   %-6s %14.4f %12.4f %12.4f %9.2f%%\n", window, stdcell[window], macro[window], total[window], 100 * fraction[window]
      if (capped[window] > 0) {
        printf "   the %s window has %d pins too slow for their activity, so its power is understated\n", window, capped[window]
        failed = 1
      }
      if (fraction[window] < min_annotated) {
        printf "   the %s trace annotates %.2f%% of the pins, fewer than %.0f%%\n", window, 100 * fraction[window], 100 * min_annotated
        failed = 1
      }
    }
    if (stdcell["full"] <= 0) {
      print "   no standard-cell power at full load"
      exit 1
    }
    ratio = stdcell["idle"] / stdcell["full"]
    printf "   idle over full load, standard cells: %.4f (limit %.2f)\n", ratio, limit
    printf "   run time %d s\n", seconds
    if (ratio > limit)
      failed = 1
    exit failed
  }' "$build/power_full.log" "$build/power_idle.log"
status=$?

if [ "$status" -ne 0 ]; then
  echo "IDLE_RATIO FAIL"
  exit 1
fi
echo "IDLE_RATIO PASS"
