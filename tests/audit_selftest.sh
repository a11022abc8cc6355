#!/bin/sh
# =============================================================================
# audit_selftest.sh
# Audit and SLVT share scripts on known inputs
# =============================================================================

set -u

dont_use=$1
cases=tests/cases
status=0

expect() {
    wanted=$1
    shift
    "$@"
    result=$?
    if [ "$result" -ne "$wanted" ]; then
        echo "audit_selftest: FAIL exit $result, expected $wanted: $*"
        status=1
    fi
}

# Removed cells and unreadable inputs fail
expect 1 python3 scripts/audit_cells.py --dont-use "$dont_use" $cases/audit_bad.v
expect 1 python3 scripts/audit_cells.py --dont-use "$dont_use" $cases/audit_missing.v
expect 1 python3 scripts/audit_cells.py --dont-use "$dont_use" tests/audit_selftest.sh
expect 1 python3 scripts/audit_cells.py --dont-use /dev/null $cases/audit_good.v
expect 0 python3 scripts/audit_cells.py --dont-use "$dont_use" $cases/audit_good.v

# One SLVT cell of three is 33%, over the cap
expect 1 python3 scripts/slvt_share.py --max-pct 32 $cases/audit_good.v
expect 0 python3 scripts/slvt_share.py --max-pct 34 $cases/audit_good.v

if [ "$status" -eq 0 ]; then
    echo "audit_selftest: PASS"
fi
exit $status
