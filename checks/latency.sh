#!/usr/bin/env bash
# ------------------------------------------------------------------
# latency.sh : LMS loop latency in both error modes
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${CHECK_OUT:-build/checks}/latency
limit=${LATENCY_LIMIT:-16}
cpus=${CHECK_CPUS:-0-1}
key=loop_latency

fail() {
    echo "latency check: FAIL, $1 (pending key $key)"
    exit 1
}

mkdir -p "$build"

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

# LATENCY_LOG names a log to judge instead of a fresh run. make check-latency-bad gives it
# the logs in tests/cases and runs the bench once with LATENCY_LIMIT at 10.
if [ -n "${LATENCY_LOG:-}" ]; then
    [ -r "$LATENCY_LOG" ] || fail "cannot read $LATENCY_LOG"
    log=$LATENCY_LOG
else
    command -v verilator > /dev/null || fail "verilator is not on PATH"
    sources=(tests/unit/loop/latency_tb.sv)
    for module in kkrx_mimo kkrx_mimo_dot kkrx_mimo_rotate kkrx_mimo_scale \
                  kkrx_slicer kkrx_lms kkrx_lms_gradient kkrx_hist_ram kkrx_countdown; do
        sources+=("rtl/$module.sv")
    done
    sources+=(tb/models/fakeregfile_64x64.v)
    for file in "${sources[@]}"; do
        [ -r "$file" ] || fail "cannot read $file"
    done

    if ! taskset -c "$cpus" verilator --binary --timing --build-jobs 2 -Wno-fatal \
            --top-module latency_tb --Mdir "$build/obj" -o latency_tb \
            "${sources[@]}" > "$build/build.log" 2>&1; then
        fail "the build failed (log in $build/build.log)"
    fi

    # The bench stops with an error above 16 cycles, and the figures are judged here as well.
    log=$build/run.log
    status=0
    timeout 300 taskset -c "${cpus%%[-,]*}" "$build/obj/latency_tb" > "$log" 2>&1 || status=$?
    [ "$status" -eq 0 ] || { cat "$log"; fail "the simulation ended with status $status (log in $log)"; }
fi

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# Each mode prints its name and then its figure on the next line.
figures=$(awk '
    /^folded-modulus error$/    { mode = "folded-modulus"; next }
    /^decision-directed error$/ { mode = "decision-directed"; next }
    /^FIGURE lms_latency_cycles/ {
        if (mode == "" || NF != 3 || $3 !~ /^-?[0-9]+$/) { print "unparsed " NR; exit }
        print mode, $3
        mode = ""
    }' "$log")

line=$(echo "$figures" | sed -n 's/^unparsed //p')
[ -z "$line" ] || fail "unparsed figure at line $line of $log"

result=PASS
for mode in folded-modulus decision-directed; do
    count=$(echo "$figures" | grep -c "^$mode " || true)
    [ "$count" -eq 1 ] || fail "$count figures for the $mode error in $log"
    cycles=$(echo "$figures" | awk -v mode="$mode" '$1 == mode { print $2 }')
    printf "%-20s D = %3s cycles, limit %s\n" "$mode" "$cycles" "$limit"
    if [ "$cycles" -lt 0 ]; then
        echo "$mode: the taps in use never changed"
        result=FAIL
    elif [ "$cycles" -gt "$limit" ]; then
        result=FAIL
    fi
done

if [ "$result" = PASS ]; then
    echo "latency check: PASS, D within $limit cycles in both error modes"
else
    echo "latency check: FAIL, D above $limit cycles or never seen (pending key $key)"
    exit 1
fi
