#!/usr/bin/env bash
# Unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${JOBS:-4}

# Run the named benches, or all of them
if [ $# -gt 0 ]; then
  benches="$*"
else
  benches=$(cd "$root/tests/unit" && ls *_tb.sv | sed 's/\.sv$//')
fi

mkdir -p "$build"
failed=0

# Write the model vectors that the trellis and traceback benches read
echo "== writing model vectors"
python3 "$root/tests/unit/eq_trellis_vectors.py" || exit 1
python3 "$root/tests/unit/eq_sova_vectors.py" || exit 1

# Find modules in rtl/ by file name and the macro models in the PDK
for bench in $benches; do
  bench=${bench%.sv}
  echo "== $bench: building"
  rm -rf "$build/$bench"
  if ! verilator --binary --timing -j "$jobs" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps +define+FUNCTIONAL \
      --top-module "$bench" -Mdir "$build/$bench" \
      -y "$root/rtl" -y "$sram" +libext+.sv+.v \
      -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      -v "$stdcell/sg13g2_stdcell.v" -v "$stdcell/sg13g2_udp.v" \
      "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench (build, see $build/$bench.build.log)"
    failed=$((failed + 1))
    continue
  fi

  echo "== $bench: running"
  args=""
  if [ "$bench" = eq_sova_tb ]; then
    args="+vectors=$root/build/sova/sova_vectors.hex +vector_bursts=48"
  fi
  if timeout "${BENCH_TIMEOUT:-600}" "$build/$bench/V$bench" $args > "$build/$bench.log" 2>&1 && grep -q "^PASS" "$build/$bench.log"; then
    grep -E "^(ok|PASS)" "$build/$bench.log" | sed 's/^/   /'
    echo "PASS $bench"
  else
    grep -E "^(ok|ERROR|FAIL)" "$build/$bench.log" | sed 's/^/   /' | tail -20
    echo "FAIL $bench (see $build/$bench.log)"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "$failed bench(es) failed"
  exit 1
fi
echo "all benches passed"
