#!/bin/bash
# Outline check on altered databases
set -u

usage="usage: tests/outline/outline_negative.sh base.odb final.odb"
base=${1:?$usage}
final=${2:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${OUTLINE_THREADS:-2}
check=$root/flow/check_outline.tcl
edit=$root/tests/outline/outline_edit.tcl

# The pin and macro exist in both revisions. The pin sits on the west edge, 11 or more tracks from its
# neighbors, so a shift of 3 tracks lands on no other pin.
pin='dl_bytes[2]'
tracks=3
macro='u_ofifo.g_ram\[0\].u_ram.u_macro'
orient=MX

for file in "$base" "$final" "$check" "$edit"; do
    if [ ! -f "$file" ]; then
        echo "outline test: FAIL, $file is missing"
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Write one altered copy of the final database
make_copy() {
    local name=$1 edit_pin=$2 edit_macro=$3
    USR_EDIT_IN=$work/final.odb USR_EDIT_OUT=$work/$name.odb USR_EDIT_PIN=$edit_pin USR_EDIT_TRACKS=$tracks \
        USR_EDIT_MACRO=$edit_macro USR_EDIT_ORIENT=$orient \
        openroad -exit -no_init -threads "$threads" "$edit" > "$work/$name.edit.log" 2>&1
    local status=$?
    grep "^USR outline edit:" "$work/$name.edit.log" | sed 's/^/    /'
    if [ $status -ne 0 ] || ! grep -q "^USR outline edit: written" "$work/$name.edit.log"; then
        echo "outline test: case $name, the edit failed with exit $status"
        tail -n 5 "$work/$name.edit.log" | sed 's/^/    /'
        failures=$((failures + 1))
        return 1
    fi
}

# Run the check and compare its exit status and lines with the expected ones
# Patterns that begin with "MISS " must be found on a MISS line, the others on any line.
run_case() {
    local name=$1 database=$2 differences=$3
    shift 3
    local log=$work/$name.check.log problems=""
    USR_BASE_DB=$base USR_FINAL_DB=$database \
        openroad -exit -no_init -threads "$threads" "$check" > "$log" 2>&1
    local status=$?
    grep -E "^USR outline: (MISS|[0-9]+ differences|final revision)|^USR outline: +pin " "$log" | sed 's/^/    /'

    if [ "$differences" -eq 0 ]; then
        [ $status -eq 0 ] || problems+=" exit $status, expected 0;"
        grep -qxF "USR outline: final revision matches the base" "$log" || problems+=" no match line;"
        ! grep -q "^USR outline: MISS" "$log" || problems+=" a MISS line;"
    else
        [ $status -ne 0 ] || problems+=" exit 0, expected non-zero;"
        grep -qxF "USR outline: $differences differences" "$log" || problems+=" not $differences differences;"
    fi
    for pattern in "$@"; do
        if [ "${pattern#MISS }" != "$pattern" ]; then
            grep "^USR outline: MISS" "$log" | grep -qF -- "${pattern#MISS }" || problems+=" no MISS line with '${pattern#MISS }';"
        else
            grep -qF -- "$pattern" "$log" || problems+=" no line with '$pattern';"
        fi
    done

    if [ -n "$problems" ]; then
        echo "outline test: case $name, exit $status: FAIL,$problems"
        tail -n 5 "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "outline test: case $name, exit $status: as expected"
    fi
}

echo "outline test: base $base"
echo "outline test: final $final"

# Check the databases as given
echo "outline test: case unchanged"
run_case unchanged "$final" 0

# Copy the final database outside the checkout
cp "$final" "$work/final.odb"

# Move one pin
echo "outline test: case pin, $pin moved by $tracks tracks"
make_copy pin "$pin" "" &&
    run_case pin "$work/pin.odb" 1 "MISS pins, 1 moved or missing" "pin $pin differs"

# Turn one macro
echo "outline test: case macro, $macro turned to $orient in place"
make_copy macro "" "$macro" &&
    run_case macro "$work/macro.odb" 1 "MISS macro $macro " "MISS $orient matches nothing"

# Move the pin and turn the macro
echo "outline test: case both, pin moved and macro turned"
make_copy both "$pin" "$macro" &&
    run_case both "$work/both.odb" 2 "MISS pins, 1 moved or missing" "pin $pin differs" \
        "MISS macro $macro " "MISS $orient matches nothing"

if [ $failures -ne 0 ]; then
    echo "FAIL: $failures of 4 outline cases did not give the expected result"
    exit 1
fi
echo "PASS: the outline check passes the databases as given and catches every altered copy"
