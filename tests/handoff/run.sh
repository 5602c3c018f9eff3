#!/bin/sh
# make handoff on the small files in tests/cases/handoff, dated at run time, with one fault a case. Exits 1 if
# any outcome differs from the one expected.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HANDOFF_TEST_BUILD:-$root/build/layout_checks/handoff}
cases=$root/tests/cases/handoff
inputs=$build/inputs
# the manifest script names a file under the checkout by its relative path and any other in full
shown=${inputs#*/build/}
failed=0

# databases first, everything made from them an hour later
prepare() {
    rm -rf "$inputs" && mkdir -p "$inputs/constraints" || exit 1
    cp "$cases"/*.txt "$cases"/*.lef "$cases"/*.lib "$inputs/" || exit 1
    cp "$cases"/*.sdc "$inputs/constraints/" || exit 1
    touch -d '2026-01-01 09:00' "$inputs/route_database.txt"
    touch -d '2026-01-01 10:00' "$inputs/database.txt"
    for file in ase_dummy.lef ase_dummy_slow.lib netlist.txt parasitics.txt layout.txt; do
        touch -d '2026-01-01 11:00' "$inputs/$file"
    done
}

entries() {
    level=ase_dummy
    echo "$inputs/ase_dummy.lef=$level/ase_dummy.lef=dummy-views:views.tcl=$inputs/database.txt"
    echo "$inputs/ase_dummy_slow.lib=$level/ase_dummy_slow.lib=dummy-views:views.tcl=$inputs/database.txt"
    echo "$inputs/netlist.txt=$level/ase_dummy.v=dummy-finish:finish.tcl=$inputs/route_database.txt"
    echo "$inputs/parasitics.txt=$level/ase_dummy_slow.spef=dummy-finish:finish.tcl=$inputs/route_database.txt"
    echo "$inputs/layout.txt=$level/ase_dummy.gds=dummy-finish:stream.py=$inputs/database.txt"
    echo "$inputs/constraints/ase_dummy_func.sdc=$level/constraints/ase_dummy_func.sdc=repository="
    [ "$1" = no_ports ] || echo "$inputs/constraints/ase_dummy_ports.sdc=$level/constraints/ase_dummy_ports.sdc=repository="
}

# $1 case, $2 expected exit status, $3 expected text in the output (an extended regular expression)
run_case() {
    files=$(entries "$1" | tr '\n' ' ')
    make -s -C "$root" handoff HANDOFF="$build/handoff" HANDOFF_RUN=dummy HANDOFF_INPUTS= \
        HANDOFF_DATABASES="ase_dummy=$inputs/database.txt" HANDOFF_FILES="$files" > "$build/$1.log" 2>&1
    status=$?
    result=ok
    [ $status -eq "$2" ] || result=FAIL
    grep -qE "$3" "$build/$1.log" || result=FAIL
    if [ "$2" -ne 0 ] && [ -e "$build/handoff" ]; then
        echo "      a hand-off was left behind"
        result=FAIL
    fi
    echo "$result  $1: exit $status, expected $2 with \"$3\""
    if [ $result = FAIL ]; then
        sed 's/^/      /' "$build/$1.log"
        failed=$((failed + 1))
    fi
}

mkdir -p "$build" || exit 1

prepare
run_case good 0 "handoff: 7 files in $build/handoff, run dummy"

# every copy against the manifest
manifest=$build/handoff/MANIFEST.txt
copies=0
for name in $(entries good | cut -d = -f 2); do
    line=$(grep -F " $name " "$manifest")
    digest=$(sha256sum "$build/handoff/$name" | cut -d ' ' -f 1)
    size=$(stat -c %s "$build/handoff/$name")
    if [ "$(echo "$line" | awk '{print $1, $2}')" = "$digest $size" ]; then
        copies=$((copies + 1))
    else
        echo "FAIL  manifest line for $name: '$line', copy $digest $size"
        failed=$((failed + 1))
    fi
done
for text in 'run       dummy' "commit    $(git -C "$root" rev-parse --short HEAD) (" 'make dummy-views (views.tcl)' \
        'ase_dummy/constraints/ase_dummy_ports.sdc' 'ase_dummy  '; do
    grep -qF "$text" "$manifest" || { echo "FAIL  manifest without \"$text\""; failed=$((failed + 1)); }
done
echo "ok  manifest: $copies of 7 checksums and sizes match the copies"

prepare
: > "$inputs/ase_dummy_slow.lib"
run_case empty_view 2 "empty: (.*/)?$shown/ase_dummy_slow\.lib"

prepare
rm "$inputs/netlist.txt"
run_case missing_netlist 2 "missing: (.*/)?$shown/netlist\.txt"

prepare
touch -d '2026-01-01 09:30' "$inputs/ase_dummy_slow.lib"
run_case stale_view 2 "stale: (.*/)?$shown/ase_dummy_slow\.lib"

prepare
touch -d '2026-01-01 08:00' "$inputs/parasitics.txt"
run_case stale_parasitics 2 "stale: (.*/)?$shown/parasitics\.txt"

prepare
run_case no_ports 2 "not handed off: ase_dummy/constraints/ase_dummy_ports.sdc"

if [ $failed -ne 0 ]; then
    echo "HANDOFF TESTS FAIL: $failed outcomes differ"
    exit 1
fi
echo "HANDOFF TESTS PASS"
