#!/bin/bash
# Content stamps under makes side by side
#
# make signoff runs several makes at once that check the same content stamps. This runs rounds of makes
# side by side on the stamps of the RTL files, with the stamp rule of the given makefile and a stamp folder
# of its own, and fails when any make fails, a stamp does not hold its file's checksum, or a temporary file is
# left behind. Half of the rounds start without stamps, so that both the write and the keep of a stamp race.
#
# usage: tests/stamps/stamp_race.sh MAKEFILE WORK_DIR [ROUNDS] [MAKES]
set -u
makefile=$1
work=$2
rounds=${3:-20}
makes=${4:-12}
files=$(ls rtl/*.sv)
[ -n "$files" ] || { echo "stamp_race: FAIL, no RTL files to stamp"; exit 1; }
[ -f "$makefile" ] || { echo "stamp_race: FAIL, no makefile $makefile"; exit 1; }
rm -rf "$work" && mkdir -p "$work"
stamps=$work/stamps
targets=$(for f in $files; do echo "$stamps/$f.sum"; done)
failed=0
for round in $(seq 1 "$rounds"); do
    [ $((round % 2)) -eq 1 ] && rm -rf "$stamps"
    pids=()
    for n in $(seq 1 "$makes"); do
        make --no-print-directory -s -f "$makefile" STAMPS="$stamps" $targets > "$work/make_${round}_$n.log" 2>&1 &
        pids+=($!)
    done
    for n in "${!pids[@]}"; do
        if ! wait "${pids[$n]}"; then
            failed=$((failed + 1))
            echo "stamp_race: round $round, make $((n + 1)) failed: $(grep -v '^$' "$work/make_${round}_$((n + 1)).log" | head -1)"
        fi
    done
done
bad=0
for f in $files; do
    if [ "$(cat "$stamps/$f.sum" 2> /dev/null)" != "$(sha256sum "$f")" ]; then
        bad=$((bad + 1)); echo "stamp_race: the stamp of $f does not hold its checksum"
    fi
done
left=$(find "$stamps" -name '*.new' | wc -l)
[ "$left" -eq 0 ] || echo "stamp_race: $left temporary files left behind"
total=$((rounds * makes))
if [ "$failed" -eq 0 ] && [ "$bad" -eq 0 ] && [ "$left" -eq 0 ]; then
    echo "stamp_race: PASS, $total makes in $rounds rounds of $makes on $(echo $files | wc -w) stamps"
else
    echo "stamp_race: FAIL, $failed of $total makes failed, $bad stamps wrong, $left temporary files left"
    exit 1
fi
