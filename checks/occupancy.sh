#!/usr/bin/env bash
# ------------------------------------------------------------------
# occupancy.sh : elastic-buffer occupancy under full lane wander
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${CHECK_OUT:-build/checks}/occupancy
report=${CHECK_REPORT:-${CHECK_OUT:-build/checks}/occupancy.rpt}
cpus=${CHECK_CPUS:-0-1}
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
key=buffer_occupancy

fail() {
    echo "occupancy check: FAIL, $1 (pending key $key)"
    exit 1
}

mkdir -p "$build" "$(dirname "$report")"
# The commit is read before the old report is removed, which would make a committed one look changed.
commit=$(git describe --always --dirty 2> /dev/null || echo unknown)
rm -f "$report"

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

# OCCUPANCY_LOG names a log to judge instead of a fresh run, for make check-occupancy-bad.
if [ -n "${OCCUPANCY_LOG:-}" ]; then
    [ -r "$OCCUPANCY_LOG" ] || fail "cannot read $OCCUPANCY_LOG"
    log=$OCCUPANCY_LOG
    source_name=$OCCUPANCY_LOG
else
    command -v verilator > /dev/null || fail "verilator is not on PATH"
    sources=(tests/unit/lanes/kit_models.vlt rtl/*.sv tb/models/*.v
             "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
             "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
             tb/kkrx_tb_pkg.sv tb/kkrx_tb_lane.sv tb/kkrx_slice_tb.sv)
    for file in "${sources[@]}"; do
        [ -r "$file" ] || fail "cannot read $file"
    done

    # Light C++ optimization halves the build, and the run takes about a second.
    if ! taskset -c "$cpus" verilator --binary --timing --build-jobs 2 \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
            -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module kkrx_slice_tb --Mdir "$build/obj" -o bench \
            "${sources[@]}" > "$build/build.log" 2>&1; then
        fail "the build failed (log in $build/build.log)"
    fi

    log=$build/run.log
    status=0
    timeout 300 taskset -c "${cpus%%[-,]*}" "$build/obj/bench" +test=occupancy +period_ns=0.8 \
        > "$log" 2>&1 || status=$?
    [ "$status" -eq 0 ] || fail "the simulation ended with status $status (log in $log)"
    source_name="tb/kkrx_slice_tb.sv +test=occupancy at commit $commit"
fi

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# One line per buffer. Any other OCCUPANCY line, or a field that is not a number, stops the check.
rows=$(awk '
    $1 != "OCCUPANCY" { next }
    $2 != "lane" || NF != 17 || $4 != "minimum" || $6 != "maximum" || $8 != "current" \
        || $10 != "cycles" || $12 != "empty" || $14 != "full" || $16 != "restart" { print "unparsed " NR; exit }
    {
        for (field = 3; field <= 17; field += 2)
            if ($field !~ /^[0-9]+$/) { print "unparsed " NR; exit }
        print $3, $5, $7, $11, $13, $15, $17
    }' "$log")

line=$(echo "$rows" | sed -n 's/^unparsed //p')
[ -z "$line" ] || fail "unparsed occupancy line at line $line of $log"
deskew=$(sed -n 's/^NOTE .* occupancy: deskew \(lane 0 [0-9]*, lane 1 [0-9]*, lane 2 [0-9]* words\)$/\1/p' "$log")
[ "$(echo "$deskew" | grep -c .)" -eq 1 ] || fail "no single deskew line in $log"

# An empty buffer reads 0 at a read and a full one refuses a write at 16, so 1 to 15 words pass.
table=""
misses=()
for lane in 0 1 2; do
    count=$(echo "$rows" | grep -c "^$lane " || true)
    [ "$count" -eq 1 ] || fail "$count occupancy lines for buffer $lane in $log"
    read -r _ minimum maximum cycles empty full restart <<< "$(echo "$rows" | grep "^$lane ")"
    verdict="never empty or full"
    [ "$empty$full$restart" = 000 ] || verdict="empty $empty, full $full, restart $restart"
    result=met
    if [ "$minimum" -lt 1 ] || [ "$maximum" -gt 15 ] || [ "$empty" -ne 0 ] || [ "$full" -ne 0 ] \
            || [ "$restart" -ne 0 ] || [ "$cycles" -eq 0 ]; then
        result=missed
        misses+=("buffer $lane at $minimum to $maximum words over $cycles cycles, $verdict")
    fi
    table+=$(printf "u_lane%-4s %7s %7s %7s  %-28s %s" "$lane" "$minimum" "$maximum" "$cycles" "$verdict" "$result")
    table+=$'\n'
done

# Any other error of the run fails the check as well, after the figures are written.
grep -q "^BENCH PASS" "$log" || misses+=("the run did not end in BENCH PASS")

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

if [ ${#misses[@]} -eq 0 ]; then
    summary="occupancy check: PASS, 3 buffers between 1 and 15 words with no event"
else
    summary="occupancy check: FAIL, $(printf '%s; ' "${misses[@]}" | sed 's/; $//') (pending key $key)"
fi

{
    echo "# ------------------------------------------------------------------"
    echo "# $(basename "$report") : elastic-buffer occupancy, written by checks/occupancy.sh"
    echo "# ------------------------------------------------------------------"
    echo
    printf "%-12s %s\n" source "$source_name"
    printf "%-12s %s\n" wander "5 words either way, one wander period per lane, skews 0, 3 and 8 words"
    printf "%-12s %s\n" start "lane 0 30 ps before a core_clk edge, lane 2 30 ps after"
    printf "%-12s %s\n" deskew "$deskew"
    printf "%-12s %s\n" figures "OCCUPANCYn watermarks, the read side's view of the fill"
    printf "%-12s %s\n" limits "1 to 15 words, no empty, full or restart event"
    echo
    printf "%-10s %7s %7s %7s  %-28s %s\n" buffer min max cycles events result
    printf "%s" "$table"
    echo
    echo "$summary"
} > "$report"

cat "$report"
[ ${#misses[@]} -eq 0 ] || exit 1
