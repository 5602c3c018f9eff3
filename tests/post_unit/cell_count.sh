#!/usr/bin/env bash
# cell_count.sh [ENV_TAPS ...]: generic yosys mapping at the slow corner, the factor SRAM a black box
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/post_rtl/cells
LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$BUILD"
export TMPDIR=/tmp

FILES=()
while read -r file; do
    FILES+=("$ROOT/$file")
done < "$ROOT/tests/post_unit/files.f"

for taps in "${@:-11 15 23}"; do
    yosys -q -l "$BUILD/ase_post_$taps.log" -p "
        read_liberty -lib $LIB
        read_liberty -lib $SRAM_LIB
        read_slang --ignore-assertions --top ase_post -G ENV_TAPS=$taps ${FILES[*]}
        synth -flatten -top ase_post
        dfflibmap -liberty $LIB
        abc -liberty $LIB
        opt_clean
        tee -o $BUILD/ase_post_$taps.stat stat -liberty $LIB
    " > /dev/null
    cells=$(awk '/cells$/ {print $1; exit}' "$BUILD/ase_post_$taps.stat")
    area=$(awk '/Chip area/ {print $NF; exit}' "$BUILD/ase_post_$taps.stat")
    echo "ENV_TAPS $taps: $cells cells, $area um2"
done
