#!/bin/bash
# Read-back check on altered views
set -u

usage="usage: tests/views/readback_negative.sh build/REV"
build=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${READBACK_THREADS:-2}
check=$root/flow/views_readback.tcl
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# The port has a setup and a hold arc at core_clk in the slow Liberty. Its setup constraint is
# raised by 20 ps, which must show as 20 ps less setup slack in the model.
port='dl_bytes[2]'
shift=20

for file in "$build/final.odb" "$build/final_slow.spef" "$build/views/usr.lef" "$build/views/usr_slow.lib" "$check"; do
    if [ ! -f "$file" ]; then
        echo "readback test: FAIL, $file is missing"
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run one side of the check at the slow corner, in a folder of its own
run_side() {
    local folder=$1 side=$2
    USR_ROOT=$root USR_REV=test USR_BUILD=$folder PLATFORM_DIR=$platform USR_VT="L R SL" \
        USR_VIEW_CORNER=slow USR_READBACK_SIDE=$side \
        openroad -exit -no_init -threads "$threads" "$check" > "$folder/$side.log" 2>&1
}

# Time the block once
echo "readback test: timing the block in $build"
mkdir -p "$work/block"
ln -s "$build/final.odb" "$work/block/final.odb"
ln -s "$build/final_slow.spef" "$work/block/final_slow.spef"
run_side "$work/block" block
figures=$work/block/reports/readback_block_slow.txt
if [ ! -s "$figures" ]; then
    echo "readback test: FAIL, the block gave no figures"
    tail -n 5 "$work/block/block.log" | sed 's/^/    /'
    exit 1
fi
echo "readback test: $(wc -l < "$figures") block ports"

# Make a case folder from the views and the block's figures
make_case() {
    local name=$1
    mkdir -p "$work/$name/views" "$work/$name/reports"
    cp "$build/views/usr.lef" "$build/views/usr_slow.lib" "$work/$name/views/"
    cp "$figures" "$work/$name/reports/"
}

# Run the model side and compare its exit status and lines with the expected ones
# With "fail", the check must exit non-zero and print every pattern. With "any", the exit status
# is only shown, because the views as written may differ from the block at some ports.
run_case() {
    local name=$1 expect=$2
    shift 2
    local log=$work/$name/model.log problems=""
    run_side "$work/$name" model
    local status=$?
    grep -E "^USR readback: ([0-9]+ ports compared|worst|FAIL)|^USR readback: OVER $port_pattern" "$log" | sed 's/^/    /'
    if [ "$expect" = fail ]; then
        [ $status -ne 0 ] || problems+=" exit 0, expected non-zero;"
    fi
    for pattern in "$@"; do
        grep -qF -- "$pattern" "$log" || problems+=" no line with '$pattern';"
    done
    if [ -n "$problems" ]; then
        echo "readback test: case $name, exit $status: FAIL,$problems"
        tail -n 5 "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "readback test: case $name, exit $status: as expected"
    fi
}
port_pattern=$(printf '%s' "$port" | sed 's/[][]/\\&/g')

# Read back the views as written
echo "readback test: case unchanged"
make_case unchanged
run_case unchanged any
if grep -qE "^USR readback: (OVER|FAIL,.*) $port_pattern " "$work/unchanged/model.log"; then
    echo "readback test: case unchanged names $port already, so the altered cases prove nothing"
    failures=$((failures + 1))
fi

# Raise one setup arc
echo "readback test: case arc, setup of $port raised by $shift ps"
make_case arc
awk -v pin="pin(\"$port\")" -v shift="$shift" '
    /pin\(/ { inside = index($0, pin) > 0; setup = 0 }
    inside && /timing_type : setup_rising/ { setup = 1 }
    setup && changed < 2 && match($0, /values\("-?[0-9.]+"\)/) {
        value = substr($0, RSTART + 8, RLENGTH - 10)
        sub(/values\("-?[0-9.]+"\)/, sprintf("values(\"%.5f\")", value + shift))
        changed++
    }
    { print }
    END { exit changed != 2 }' "$build/views/usr_slow.lib" > "$work/arc/views/usr_slow.lib"
if [ $? -ne 0 ]; then
    echo "readback test: case arc, the setup arc of $port was not found"
    failures=$((failures + 1))
else
    diff "$build/views/usr_slow.lib" "$work/arc/views/usr_slow.lib" | sed 's/^/    /'
    run_case arc fail "USR readback: OVER $port setup -$shift."
fi

# Remove one pin from the abstract
echo "readback test: case pin, $port removed from the LEF"
make_case pin
awk -v pin="$port" '
    $1 == "PIN" && $2 == pin { skip = 1; found = 1 }
    !skip { print }
    skip && $1 == "END" && $2 == pin { skip = 0 }
    END { exit !found }' "$build/views/usr.lef" > "$work/pin/views/usr.lef"
if [ $? -ne 0 ]; then
    echo "readback test: case pin, PIN $port was not found"
    failures=$((failures + 1))
else
    run_case pin fail "port $port has no setup figure in the model"
fi

# Leave the Liberty out
echo "readback test: case missing, no slow Liberty"
make_case missing
rm "$work/missing/views/usr_slow.lib"
run_case missing fail "usr_slow.lib is missing"

if [ $failures -ne 0 ]; then
    echo "FAIL: $failures of 4 read-back cases did not give the expected result"
    exit 1
fi
echo "PASS: the read-back check catches every altered copy of the views"
