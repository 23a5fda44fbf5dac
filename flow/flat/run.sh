#!/usr/bin/env bash
# Flat timing of bevel_mc, one timer session a corner, side by side

set -u
corners=${FLAT_CORNERS:-SS TT FF}
mkdir -p "$FLAT_BUILD"
echo "flat: corners $corners, $FLAT_THREADS thread(s) each, results in $FLAT_BUILD"

# Run a copy of the script, because the timer reads its command file as it goes, so an edit made during
# a run would reach the sessions halfway.
cp flow/flat/timing.tcl "$FLAT_BUILD/timing.tcl"

# Start every corner
# A stale result must never pass, so each corner's folder is emptied first.
declare -A pids
for corner in $corners; do
    libs=FLAT_LIBS_$corner
    if [ -z "${!libs:-}" ]; then
        echo "flat $corner: no Liberty files given in $libs"
        exit 1
    fi
    rm -rf "${FLAT_BUILD:?}/$corner"
    mkdir -p "$FLAT_BUILD/$corner"
    (
        set -o pipefail
        FLAT_CORNER=$corner FLAT_OUT=$FLAT_BUILD/$corner FLAT_LIBS="${!libs}" \
        FLAT_TOP_SPEF=$FLAT_TOP_PARASITICS/$corner.spef FLAT_PIPE_SPEF=$FLAT_PIPE_PARASITICS/$corner.spef \
            timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -threads "$FLAT_THREADS" -exit "$FLAT_BUILD/timing.tcl" 2>&1 \
            | tee "$FLAT_BUILD/$corner/sta.log" | grep --line-buffered '^flat '
    ) &
    pids[$corner]=$!
done

# Wait for every corner
status=()
for corner in $corners; do
    wait "${pids[$corner]}"
    code=$?
    if [ "$code" -eq 124 ]; then
        echo "flat $corner: timed out after $FLAT_TIMEOUT s"
    fi
    echo "flat $corner: session ended with status $code"
    status+=("$corner=$code")
done

# Summarize and hold the figures to the limits
python3 flow/flat/summary.py --build "$FLAT_BUILD" --corners $corners --status "${status[@]}" \
    --partitions "$FLAT_PARTITIONS" --macros "$FLAT_MACROS_PER_PARTITION" \
    --insertion-limit "$FLAT_INSERTION_LIMIT_PS" --skew-limit "$FLAT_SKEW_LIMIT_PS" \
    --limited $FLAT_LIMITED_CLOCKS --out "$FLAT_BUILD/summary.txt"
