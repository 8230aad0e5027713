#!/bin/bash
# Exit status of 'make signoff'
# Runs the Makefile's signoff target in a scratch folder with every step replaced by a stub that
# passes or fails on request, and with a stand-in for the sign-off command that prints a given
# verdict. The target must run every step and exit 0 only when all steps pass and both verdicts
# are SIGNOFF PASS. Usage: tests/make/signoff_exit.sh (from the repository's root).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$root/Makefile" "$work/"
mkdir -p "$work/tests/xcheck" "$work/tests/scan"
cat > "$work/stub.mk" <<'MK'
flow-views-%: ; @echo "step views $*"; test "$(FAILSTEP)" != views
flow-outline: ; @echo "step outline"; test "$(FAILSTEP)" != outline
flow-check-%: ; @echo "step check $*"; test "$(FAILSTEP)" != check
flow-skew-final-%: ; @echo "step skew $*"; test "$(FAILSTEP)" != skew
%placed.odb: ; @true
MK
printf '#!/bin/sh\necho "step xcheck $1"; test "$FAILSTEP" != xcheck\n' > "$work/tests/xcheck/xcheck.sh"
printf '#!/bin/sh\necho "step scan"; test "$FAILSTEP" != scan\n' > "$work/tests/scan/scan_sim.sh"
printf '#!/bin/sh\necho "stand-in sign-off $*"\n[ -n "$VERDICT" ] && echo "$VERDICT"\nexit 0\n' > "$work/signoff"
chmod +x "$work/tests/xcheck/xcheck.sh" "$work/tests/scan/scan_sim.sh" "$work/signoff"

failures=0
# verdict, failing step, expected exit (0 or nonzero)
while IFS="|" read -r verdict step expect; do
    [ "$verdict" = none ] && verdict=""
    [ "$step" = none ] && step=""
    (cd "$work" && rm -rf build && MAKEFILES="$work/stub.mk" VERDICT="$verdict" FAILSTEP="$step" \
        make -s signoff SIGNOFF="$work/signoff" > out.txt 2>&1)
    status=$?
    steps=$(grep -c '^step ' "$work/out.txt")
    runs=$(grep -c '^stand-in sign-off' "$work/out.txt")
    if [ "$expect" = 0 ]; then ok=$([ $status -eq 0 ] && echo yes || echo no); else ok=$([ $status -ne 0 ] && echo yes || echo no); fi
    # Every step runs whatever fails: 2 views, 1 outline, 4 checks for each of 2 revisions
    if [ "$steps" -ne 11 ] || [ "$runs" -ne 2 ]; then ok=no; fi
    printf '%-18s %-8s exit %d, %d steps, %d sign-off runs: %s\n' "${verdict:-no verdict}" "${step:-none}" $status "$steps" "$runs" \
        "$([ $ok = yes ] && echo as expected || echo WRONG)"
    [ $ok = yes ] || failures=$((failures + 1))
done <<'CASES'
SIGNOFF PASS|none|0
SIGNOFF OPEN|none|1
SIGNOFF FAIL|none|1
none|none|1
SIGNOFF PASS|views|1
SIGNOFF PASS|outline|1
SIGNOFF PASS|check|1
SIGNOFF PASS|skew|1
SIGNOFF PASS|scan|1
SIGNOFF PASS|xcheck|1
CASES
if [ $failures -ne 0 ]; then
    echo "FAIL: $failures cases of make signoff's exit status are wrong"
    exit 1
fi
echo "PASS: make signoff runs every step and fails unless all pass"
