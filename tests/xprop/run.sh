#!/bin/sh
# Four-state run of ase_top in Icarus: exits 1 if a control output is unknown after reset.
# Extra arguments go to the simulation (+bad_input shows the check failing).
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XPROP_BUILD:-$root/build/tb/xprop}
platform=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
mkdir -p "$build" || exit 1
cd "$root" || exit 1

# Icarus does not read all of the RTL's SystemVerilog, so Yosys elaborates it first and writes plain Verilog
# with the macros and the clock gate left as instances. Its multiplexers pass an unknown select on as unknown,
# which is stricter than the if and case statements of the RTL.
files=$(echo rtl/common/ase_pkg.sv $(ls rtl/common/*.sv | grep -v ase_pkg.sv) rtl/part/*.sv rtl/top/*.sv)
models="tb/cells/sg13g2_slgcp_1.v $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
models="$models $platform/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_core"
keep="--blackboxed-module RM_IHPSG13_1P_512x64_c2_bm_bist --blackboxed-module RM_IHPSG13_1P_64x64_c2_bm_bist"
keep="$keep --blackboxed-module sg13g2_slgcp_1"
TMPDIR=/tmp yosys -q -l "$build/yosys.log" \
    -p "read_slang -DFUNCTIONAL --ignore-assertions --top ase_top $keep $models $files" \
    -p "hierarchy -top ase_top" \
    -p "proc" \
    -p "opt_clean" \
    -p "write_verilog -noattr $build/ase_top.v" \
    > /dev/null 2>&1
if [ $? -ne 0 ]; then
    tail -n 20 "$build/yosys.log"
    echo "XPROP FAIL: elaboration error"
    exit 1
fi

iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$build/xprop.vvp" \
    tests/xprop/xprop_tb.sv "$build/ase_top.v" tb/cells/sg13g2_slgcp_1.v \
    "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$platform/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram_core" \
    > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
    cat "$build/compile.log"
    echo "XPROP FAIL: compile error"
    exit 1
fi

vvp -n "$build/xprop.vvp" "$@" > "$build/xprop.log" 2>&1
tail -n 12 "$build/xprop.log"
if grep -q '^XPROP FAIL' "$build/xprop.log" || ! grep -q '^XPROP PASS' "$build/xprop.log"; then
    exit 1
fi
exit 0
