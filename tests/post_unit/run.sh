#!/usr/bin/env bash
# Unit testbenches of the post-processing block. Usage: run.sh [--corrupt]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/post_rtl
THREADS=${THREADS:-2}
PLUSARGS=""
if [ "${1:-}" = "--corrupt" ]; then
    PLUSARGS="+corrupt"
fi
mkdir -p "$BUILD/stub"

# SQRT_LATENCY comes from ase_pkg once the top defines it
PACKAGE=$ROOT/rtl/common/ase_pkg.sv
if ! grep -q SQRT_LATENCY "$PACKAGE"; then
    sed 's/^endpackage/    localparam int SQRT_LATENCY = 20;\n\nendpackage/' "$PACKAGE" > "$BUILD/stub/ase_pkg.sv"
    PACKAGE=$BUILD/stub/ase_pkg.sv
fi

python3 "$ROOT/tests/post_unit/post_reference.py" --output "$BUILD/vectors" > "$BUILD/vectors.log"
cat "$BUILD/vectors.log"

RTL=(
    "$PACKAGE"
    "$ROOT/tb/cells/sg13g2_slgcp_1.v"
    "$ROOT/rtl/common/ase_clock_gate.sv"
    "$ROOT/rtl/common/ase_sram_64x64.sv"
    "$ROOT/rtl/top/ase_sum_tree.sv"
    "$ROOT/rtl/top/ase_envelope.sv"
    "$ROOT/rtl/top/ase_peak.sv"
    "$ROOT/rtl/top/ase_column_ring.sv"
    "$ROOT/rtl/top/ase_median.sv"
    "$ROOT/rtl/top/ase_serial_root.sv"
    "$ROOT/rtl/top/ase_serial_divider.sv"
    "$ROOT/rtl/top/ase_serial_multiplier.sv"
    "$ROOT/rtl/top/ase_spline.sv"
    "$ROOT/rtl/top/ase_normals.sv"
    "$ROOT/rtl/top/ase_stream.sv"
    "$ROOT/rtl/top/ase_post.sv"
)
SRAM=(
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

build() {
    local name=$1
    shift
    verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style --assert \
        +define+FUNCTIONAL -Mdir "$BUILD/obj_$name" -o "sim_$name" "$@" > "$BUILD/build_$name.log" 2>&1 \
        || { tail -30 "$BUILD/build_$name.log"; exit 1; }
}

failed=0
passed=0
check() {
    if "$@" > "$BUILD/last.log" 2>&1; then
        grep -E "^PASS" "$BUILD/last.log"
        passed=$((passed + 1))
    else
        grep -E "FAIL|Assert|Error" "$BUILD/last.log" | head -8
        echo "FAILED: $*"
        failed=$((failed + 1))
    fi
}

for taps in 11 15 23; do
    build "front_$taps" --top-module tb_front -GTAPS=$taps "${RTL[@]}" "$ROOT/tests/post_unit/tb_front.sv"
    for case in "$BUILD"/vectors/front_${taps}_*; do
        check "$BUILD/obj_front_$taps/sim_front_$taps" +case="$case" $PLUSARGS
    done
done

build normals --top-module tb_normals "${RTL[@]}" "$ROOT/tests/post_unit/tb_normals.sv"
for case in "$BUILD"/vectors/normals_*; do
    check "$BUILD/obj_normals/sim_normals" +case="$case" $PLUSARGS
done

build post_15 --top-module tb_post -GTAPS=15 "${RTL[@]}" "${SRAM[@]}" "$ROOT/tests/post_unit/tb_post.sv"
for mode in 0 1 2 3 4; do
    check "$BUILD/obj_post_15/sim_post_15" +case="$BUILD/vectors/post_solved" +ready=$mode $PLUSARGS
done
check "$BUILD/obj_post_15/sim_post_15" +case="$BUILD/vectors/post_skipped" +ready=1 $PLUSARGS
check "$BUILD/obj_post_15/sim_post_15" +case="$BUILD/vectors/post_wrap" +ready=4 $PLUSARGS
for reset in 3000 6300 12000 18100; do
    check "$BUILD/obj_post_15/sim_post_15" +case="$BUILD/vectors/post_solved" +ready=2 +reset_at=$reset $PLUSARGS
done
for taps in 11 23; do
    build "post_$taps" --top-module tb_post -GTAPS=$taps "${RTL[@]}" "${SRAM[@]}" "$ROOT/tests/post_unit/tb_post.sv"
    check "$BUILD/obj_post_$taps/sim_post_$taps" +case="$BUILD/vectors/post_$taps" +ready=3 $PLUSARGS
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
