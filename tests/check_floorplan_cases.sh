#!/bin/bash
# Bad inputs for the floorplan check

set -u
placed=$1
shift
work=build/bevel_mc/cases
mkdir -p $work
status=0

for case in tests/cases/turned_partition tests/cases/missing_supply tests/cases/slice_outside_band; do
    name=$(basename $case)
    echo "check_floorplan_cases: $name"
    sed -f $case/edit.sed $placed > $work/$name.def
    python3 tests/check_floorplan.py top $work/$name.def "$@" > $work/$name.log 2>&1
    result=$?
    if [ $result -eq 0 ]; then
        echo "  FAIL  the check passed a bad input"
        status=1
    elif ! grep -qxF "$(cat $case/expect.txt)" $work/$name.log; then
        echo "  FAIL  the check failed without printing: $(cat $case/expect.txt)"
        status=1
    else
        echo "  pass  failed as expected (exit $result): $(cat $case/expect.txt)"
    fi
done

exit $status
