#!/bin/bash
# Bad inputs for the floorplan check

set -u

# Level, placed DEF, work folder and case folders, then the check's own options
level=$1
placed=$2
work=$3
cases=$4
shift 4
mkdir -p $work
status=0

for case in $cases; do
    name=$(basename $case)
    echo "check_floorplan_cases: $name"
    sed -f $case/edit.sed $placed > $work/$name.def

    # Refuse a case whose edit found nothing to change, because the check would then judge the good layout
    if cmp -s $placed $work/$name.def; then
        echo "  FAIL  the edit changed nothing in $placed"
        status=1
        continue
    fi

    python3 tests/check_floorplan.py $level $work/$name.def "$@" > $work/$name.log 2>&1
    result=$?
    if [ $result -eq 0 ]; then
        echo "  FAIL  the check passed a bad input"
        status=1
    elif ! grep -qF "$(cat $case/expect.txt)" $work/$name.log; then
        echo "  FAIL  the check failed without printing: $(cat $case/expect.txt)"
        status=1
    else
        echo "  pass  failed as expected (exit $result): $(cat $case/expect.txt)"
    fi
done

exit $status
