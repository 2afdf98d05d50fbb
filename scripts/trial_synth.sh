#!/usr/bin/env bash
# Trial synthesis of monteria_eq at one lane count, for the lane choice
set -euo pipefail
cd "$(dirname "$0")/.."
lanes=${1:?usage: trial_synth.sh LANES}
out=build/trial/lanes$lanes
mkdir -p "$out"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the kit cells and macros as black boxes
{
    echo "read_liberty -lib $lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    for macro in 1P_256x48 1P_64x64 2P_256x32 1P_256x64 1P_256x32; do
        echo "read_liberty -lib $sram/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
    done
    echo "read_slang $(ls rtl/*.sv | tr '\n' ' ') -G LANES=$lanes --top monteria_eq"
    echo "hierarchy -top monteria_eq"
    echo "synth -top monteria_eq -flatten"
    echo "dfflibmap -liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    echo "abc -liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    echo "opt_clean"
    echo "stat -liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib"
} > "$out/trial.ys"

echo "trial synthesis at LANES=$lanes in $out"
TMPDIR=/tmp yosys -q -s "$out/trial.ys" -l "$out/trial.log" >/dev/null
grep -E "^\s+[0-9]+ cells$|Chip area for module" "$out/trial.log" | tail -2
