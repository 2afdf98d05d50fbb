#!/usr/bin/env bash
# Reset X check

set -u

fail() {
  echo "reset X check: FAIL $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"

root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tests/xprop/monteria_eq_xprop_tb.sv

# Pick the run folder, one for the clean RTL and one for each fault patch
fault=""
run=$root/build/xprop/clean
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "no patch file $1"
  fault=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  run=$root/build/xprop/$(basename "$1" .patch)
fi

# Copy the RTL and apply the fault
echo "== copying rtl/ to $run/rtl"
rm -rf "$run"
mkdir -p "$run"
cp -r "$root/rtl" "$run/rtl"
if [ -n "$fault" ]; then
  echo "== applying $fault"
  patch -p1 -d "$run" --batch --forward --fuzz=0 < "$fault" > "$run/patch.log" 2>&1 || fail "patch does not apply, see $run/patch.log"
fi

# Icarus Verilog 13 aborts on a member select of an element of an unpacked
# struct array. Declare the soft-output queue as a packed array and turn the
# fit's result tags into plain vectors with the field slices of tag_t.
echo "== rewriting struct arrays for Icarus"
sed -i -E 's/^(\s*)beat_t(\s+)queue \[DEPTH\];/\1beat_t [DEPTH-1:0] queue;/' "$run/rtl/eq_soft_out.sv"
fit=$run/rtl/eq_fit.sv
if grep -qE '^\s*tag_t\s+pair_tag \[2\]' "$fit"; then
  layout=$(sed -n '/typedef struct packed {/,/} tag_t;/p' "$fit" | tr -d ' \n')
  expected='typedefstructpacked{logicvalid;logic[1:0]dest;logic[4:0]addr;logic[4:0]shift;logicnarrow;logicclamp;}tag_t;'
  [ "$layout" = "$expected" ] || fail "tag_t in eq_fit.sv has changed, the field slices in this script must follow it"
  tag='(pair_tag\[[^]]*\]\[[^]]*\])'
  sed -i -E \
    -e 's/^(\s*)tag_t(\s+)pair_tag \[2\]/\1logic [14:0] pair_tag [2]/' \
    -e "s/$tag\.valid/\1[14]/g" \
    -e "s/$tag\.dest/\1[13:12]/g" \
    -e "s/$tag\.addr\[4:1\]/\1[11:8]/g" \
    -e "s/$tag\.addr\[0\]/\1[7]/g" \
    -e "s/$tag\.addr/\1[11:7]/g" \
    -e "s/$tag\.shift/\1[6:2]/g" \
    -e "s/$tag\.narrow/\1[1]/g" \
    -e "s/$tag\.clamp/\1[0]/g" \
    "$fit"
  ! grep -qE "$tag\." "$fit" || fail "a field access of pair_tag in eq_fit.sv was not rewritten"
fi

# Build with the functional SRAM models and the clock-gate cell
echo "== building with $(iverilog -V 2>&1 | head -n 1)"
start=$SECONDS
if ! iverilog -g2012 -DFUNCTIONAL -s monteria_eq_xprop_tb -o "$run/sim.vvp" \
    "$bench" "$run"/rtl/*.sv \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -l "$stdcell/sg13g2_stdcell.v" -l "$stdcell/sg13g2_udp.v" \
    > "$run/build.log" 2>&1; then
  grep -vE "sorry: (ifnone|constant selects)" "$run/build.log" | tail -n 20
  fail "build error, see $run/build.log"
fi
echo "== built in $((SECONDS - start)) s"

# Simulate and keep the log
echo "== simulating"
start=$SECONDS
timeout "${SIM_TIMEOUT:-600}" vvp -n "$run/sim.vvp" 2>&1 | tee "$run/sim.log"
status=${PIPESTATUS[0]}
echo "== simulated in $((SECONDS - start)) s"

# Judge the run from its closing line
if grep -q "^PASS monteria_eq_xprop_tb" "$run/sim.log"; then
  [ "$status" -eq 0 ] || fail "simulator exited with $status after PASS"
  echo "reset X check: PASS"
  exit 0
fi
summary=$(grep -m 1 "^FAIL monteria_eq_xprop_tb" "$run/sim.log")
[ -n "$summary" ] || fail "simulation did not reach its end (exit $status), see $run/sim.log"
signals=$(grep "^ERROR" "$run/sim.log" | awk '{print $2}' | sort -u | tr '\n' ' ')
fail "${summary#FAIL monteria_eq_xprop_tb: }, seen on ${signals% }"
