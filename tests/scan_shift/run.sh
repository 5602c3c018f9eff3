#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/ase_top/final/6_final.v}
part_netlist=${2:-$root/build/ase_part/9_final.v}
out=$root/build/scan_shift_top/broken
python=${PYTHON:-python3}
failures=0

for input in "$netlist" "$part_netlist"; do
    if [ ! -f "$input" ]; then
        echo "FAIL $input does not exist"
        exit 1
    fi
done
mkdir -p "$out"

expect_failure() {
    local name=$1
    local reason=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the check passed"
        failures=$((failures + 1))
    elif ! grep -q "^FAIL .*$reason" "$out/$name.log"; then
        echo "FAIL $name: status $status without the expected reason ($reason)"
        tail -5 "$out/$name.log"
        failures=$((failures + 1))
    else
        echo "ok $name: status $status, $(grep '^FAIL' "$out/$name.log")"
    fi
}

check() {
    "$python" "$root/scripts/scan_shift_top.py" --netlist "$1" --part-netlist "$part_netlist" --out "$out/$2"
}

# faults
for fault in swap cross clock scan-enable; do
    if ! "$python" "$root/tests/scan_shift/break_netlist.py" --netlist "$netlist" --part-netlist "$part_netlist" \
        --fault "$fault" --out "$out/$fault.v"; then
        echo "FAIL $fault: no broken netlist written"
        failures=$((failures + 1))
    fi
done
expect_failure swap "scan registers are on no chain" check "$out/swap.v" swap
expect_failure cross "chain 1 ends at scan_out\[2\]" check "$out/cross.v" cross
expect_failure clock "chain 4 register .* is clocked from clk, not reg_clk" check "$out/clock.v" clock
expect_failure scan-enable "scan output bits differ" check "$out/scan-enable.v" scan-enable

# missing inputs
expect_failure missing-netlist "does not exist" check "$out/absent.v" missing-netlist
expect_failure missing-part "does not exist" "$python" "$root/scripts/scan_shift_top.py" --netlist "$netlist" \
    --part-netlist "$out/absent_part.v" --out "$out/missing-part"

if [ $failures -ne 0 ]; then
    echo "FAIL $failures of 6 broken inputs were not caught"
    exit 1
fi
echo "PASS 6 broken inputs caught"
