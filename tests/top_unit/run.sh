#!/usr/bin/env bash
# Lint of the whole top and unit benches of its own units. Each bench also runs once on a
# corrupted reference and must fail there.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/top_rtl/unit
THREADS=${THREADS:-2}
SRAM_MODELS=(
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)
COMMON=(
    "$ROOT/rtl/common/ase_pkg.sv"
    "$ROOT/tb/cells/sg13g2_slgcp_1.v"
    "$ROOT/rtl/common/ase_clock_gate.sv"
    "$ROOT/rtl/common/ase_sync.sv"
    "$ROOT/rtl/common/ase_reset_sync.sv"
)
mkdir -p "$BUILD"
cd "$ROOT"

verilator --lint-only -Wall +define+FUNCTIONAL "$ROOT/tests/top_unit/lint.vlt" \
    "${SRAM_MODELS[@]}" "${COMMON[@]}" rtl/common/ase_sram_512x64.sv rtl/common/ase_sram_64x64.sv \
    rtl/part/*.sv rtl/top/*.sv --top-module ase_top
echo "lint ase_top: clean"

build() {
    local name=$1
    shift
    verilator --binary --timing -j "$THREADS" -Wno-fatal --assert --x-initial unique --x-assign unique \
        --top-module "${name}_tb" "${COMMON[@]}" "$@" "$ROOT/tests/top_unit/${name}_tb.sv" \
        --Mdir "$BUILD/$name" -o "${name}_tb" > "$BUILD/$name.build.log" 2>&1
}

# expect PASS or FAIL as the last word of a run
check() {
    local name=$1
    local want=$2
    shift 2
    local log
    log=$BUILD/$name.$want.log
    "$BUILD/$name/${name}_tb" "$@" > "$log" 2>&1 || true
    local got
    got=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1 || true)
    grep -E '^[a-z_]+: .*(errors|roots checked)' "$log" | tail -1 || true
    if [ "$got" != "$want" ]; then
        echo "$name $*: expected $want, got ${got:-nothing} (see $log)"
        exit 1
    fi
    echo "$name $*: $got as expected"
}

build sqrt rtl/top/ase_sqrt.sv
build reg_port rtl/top/ase_reg_port.sv rtl/top/ase_regs.sv
build delay_gen rtl/top/ase_sqrt.sv rtl/top/ase_delay_gen.sv

check sqrt PASS
check sqrt FAIL +corrupt=4097
for seed in 1 2 3; do
    check reg_port PASS +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed
done
check reg_port FAIL +corrupt
check delay_gen PASS
check delay_gen FAIL +corrupt=1

echo "top_unit: all passed"
