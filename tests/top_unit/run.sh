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

# core reset in the window of a reg_clk edge, every register that samples it there taking the
# value from before or after the reset on its own. the port from before the reset mend must fail
RACE=$ROOT/build/top_rtl/unit_race

race() {
    local name=$1
    local port=$2
    local want=$3
    local out=$RACE/$name
    mkdir -p "$out"
    rm -f "$out/core_alive_readers.txt" "$out/reset_samplers.txt"
    if ! (cd "$out" && yosys -q -l readers.log -p "read_slang $ROOT/rtl/common/ase_sync.sv $port --top ase_reg_port; \
            script $ROOT/tests/top_unit/core_alive_readers.ys" > /dev/null 2>&1); then
        echo "reg_port_race $name: yosys failed (see $out/readers.log)"
        exit 1
    fi

    local alive samplers readers
    mapfile -t alive < <(sed -n 's|^ase_reg_port/||p' "$out/core_alive_readers.txt" | sort)
    mapfile -t samplers < <(sed -n 's|^ase_reg_port/||p' "$out/reset_samplers.txt" | sort)
    if [ ${#alive[@]} -eq 0 ]; then
        echo "reg_port_race $name: no register reads core_alive (see $out/readers.log)"
        exit 1
    fi
    mapfile -t readers < <(printf '%s\n' "${alive[@]}" "${samplers[@]}" | awk 'NF && !seen[$0]++')
    echo "reg_port_race $name: core_alive read by ${alive[*]}; core reset sampled by ${samplers[*]:-nothing}"

    {
        echo "localparam int READERS = ${#readers[@]};"
        echo
        echo "function automatic string reader_name(input int index);"
        echo "    case (index)"
        for i in "${!readers[@]}"; do
            echo "        $i: return \"${readers[$i]}\";"
        done
        echo "        default: return \"\";"
        echo "    endcase"
        echo "endfunction"
        echo
        echo "task automatic take_readers(input int choice);"
        for i in "${!readers[@]}"; do
            echo "    if (choice[$i]) begin"
            echo "        force u_before.dut.${readers[$i]} = u_after.dut.${readers[$i]};"
            echo "        release u_before.dut.${readers[$i]};"
            echo "    end"
        done
        echo "endtask"
        echo
        echo "function automatic int readers_apart();"
        echo "    int count = 0;"
        for i in "${!readers[@]}"; do
            echo "    if (u_before.dut.${readers[$i]} !== u_after.dut.${readers[$i]}) count++;"
        done
        echo "    return count;"
        echo "endfunction"
        echo
        echo "function automatic int readers_missed(input int choice);"
        echo "    int count = 0;"
        for i in "${!readers[@]}"; do
            echo "    if (choice[$i] && u_before.dut.${readers[$i]} !== u_after.dut.${readers[$i]}) count++;"
        done
        echo "    return count;"
        echo "endfunction"
    } > "$out/core_alive_readers.svh"

    if ! verilator --binary --timing -j "$THREADS" -Wno-fatal --assert --x-initial unique --x-assign unique \
            --top-module reg_port_race_tb "${COMMON[@]}" "$port" rtl/top/ase_regs.sv \
            "$ROOT/tests/top_unit/reg_port_race_tb.sv" +incdir+"$out" \
            --Mdir "$out/obj" -o reg_port_race_tb > "$out/build.log" 2>&1; then
        echo "reg_port_race $name: build failed (see $out/build.log)"
        exit 1
    fi

    local log=$out/run.log
    "$out/obj/reg_port_race_tb" +verilator+rand+reset+2 > "$log" 2>&1 || true
    local got
    got=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1 || true)
    grep -E '^reg_port_race: ' "$log" | tail -1 || true
    if [ "$got" != "$want" ] || ! grep -q ', 0 bench errors$' "$log"; then
        echo "reg_port_race $name: expected $want, got ${got:-nothing} (see $log)"
        exit 1
    fi
    echo "reg_port_race $name: $got as expected"
}

race current "$ROOT/rtl/top/ase_reg_port.sv" PASS
race premend "$ROOT/tests/cases/reg_port_premend.sv" FAIL

# core reset of 3 to 6 clk cycles at 24 phases of a reg_clk cycle, with an RB_DATA read whose reg_req
# rises after one of the next three reg_clk edges; the core must take the read once. the port of
# release 1.5 must fail
short_reset() {
    local name=$1
    local port=$2
    local want=$3
    local out=$BUILD/short_reset_$name
    if ! verilator --binary --timing -j "$THREADS" -Wno-fatal --assert --x-initial unique --x-assign unique \
            --top-module reg_port_short_reset_tb "${COMMON[@]}" "$port" "$ROOT/tests/top_unit/reg_port_short_reset_tb.sv" \
            --Mdir "$out" -o reg_port_short_reset_tb > "$out.build.log" 2>&1; then
        echo "reg_port_short_reset $name: build failed (see $out.build.log)"
        exit 1
    fi
    local log=$out.run.log
    "$out/reg_port_short_reset_tb" > "$log" 2>&1 || true
    local got
    got=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1 || true)
    grep -E '^reg_port_short_reset: ' "$log" | tail -1 || true
    if [ "$got" != "$want" ]; then
        echo "reg_port_short_reset $name: expected $want, got ${got:-nothing} (see $log)"
        exit 1
    fi
    echo "reg_port_short_reset $name: $got as expected"
}

short_reset current "$ROOT/rtl/top/ase_reg_port.sv" PASS
short_reset release15 "$ROOT/tests/cases/reg_port_release15.sv" FAIL

echo "top_unit: all passed"
