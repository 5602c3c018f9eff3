#!/bin/sh
# unit testbench of ase_part on the kit's functional SRAM model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/part_rtl/tb}
seed=${1:-1}
threads=${THREADS:-2}

models="$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$root/tb/cells/sg13g2_slgcp_1.v"
rtl=$(grep -v ase_pkg "$root/tests/part/files.f" | sed "s|^|$root/|")

mkdir -p "$build"
verilator --lint-only -Wall --top-module ase_part "$root/tests/part/lint.vlt" +define+FUNCTIONAL $models $rtl

verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ase_part_tb -Mdir "$build" -o ase_part_tb \
    +define+FUNCTIONAL $models \
    $(sed "s|^|$root/|" "$root/tests/part/files.f") \
    "$root/tests/part/ase_part_tb.sv" > "$build/build.log"

"$build/ase_part_tb" +seed="$seed" | tee "$build/run_$seed.log"
grep -q '^PASS$' "$build/run_$seed.log"
