#!/usr/bin/env bash
# run.sh --corrupt flips one expected value in every case, and every check must then fail
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/post_rtl
THREADS=${THREADS:-2}
PLUSARGS=""
if [ "${1:-}" = "--corrupt" ]; then
    PLUSARGS="+corrupt"
fi
mkdir -p "$BUILD"

python3 "$ROOT/tests/post_unit/post_reference.py" --output "$BUILD/vectors" > "$BUILD/vectors.log"
cat "$BUILD/vectors.log"

# compile order, the package first
RTL=("$ROOT/tb/cells/sg13g2_slgcp_1.v")
while read -r file; do
    RTL+=("$ROOT/$file")
done < "$ROOT/tests/post_unit/files.f"
SRAM=(
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# lint, at the smallest, planned and largest filter
for taps in 11 15 23; do
    if verilator --lint-only -Wall +define+FUNCTIONAL --top-module ase_post -GENV_TAPS=$taps \
        "$ROOT/tests/post_unit/lint.vlt" "${RTL[@]}" "${SRAM[@]}" > "$BUILD/lint_$taps.log" 2>&1; then
        echo "PASS lint ENV_TAPS $taps"
    else
        grep -E "^%" "$BUILD/lint_$taps.log" | head -10
        echo "FAILED: lint ENV_TAPS $taps"
        exit 1
    fi
done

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

build spline --top-module tb_spline "${RTL[@]}" "$ROOT/tests/post_unit/tb_spline.sv"
check "$BUILD/obj_spline/sim_spline" +case="$BUILD/vectors/spline_random" $PLUSARGS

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

# four-state run of one case, to show that nothing unknown reaches a result
iverilog -g2012 -DFUNCTIONAL -o "$BUILD/icarus_post_11.vvp" -P tb_post.TAPS=11 -s tb_post "${RTL[@]}" "${SRAM[@]}" \
    "$ROOT/tests/post_unit/tb_post.sv" > "$BUILD/build_icarus.log" 2>&1 || { tail -20 "$BUILD/build_icarus.log"; exit 1; }
check vvp -n "$BUILD/icarus_post_11.vvp" +case="$BUILD/vectors/post_11" +ready=1 $PLUSARGS

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
