#!/usr/bin/env bash
# ------------------------------------------------------------------
# fourstate.sh : four-state reset simulation in Icarus
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${NETLIST:-}
rtl=${RTL_DIR:-rtl}
cycles=${CYCLES:-$([ -z "$netlist" ] && echo 3000 || echo 1000)}
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

if [ -z "$netlist" ]; then
    build=${FOURSTATE_BUILD:-build/checks/fourstate_rtl}
    sources=("$rtl"/*.sv
             "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
             "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
             "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
    build=${FOURSTATE_BUILD:-build/checks/fourstate_netlist}
    sources=("$netlist" build/checks/asap7_cells.v)
fi
sources+=(tb/models/*.v checks/fourstate_tb.sv)

for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "fourstate check: FAIL, $tool is not on PATH"; exit 1; }
done
for file in "${sources[@]}"; do
    [ -r "$file" ] || { echo "fourstate check: FAIL, cannot read $file"; exit 1; }
done
mkdir -p "$build"

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

# Icarus reads the kit's specify blocks only with -gspecify, which is left off, so the
# delayed timing-check nets of the flop models are plain copies of their inputs.
if ! iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -E "error" "$build/build.log" | head -20 || true
    echo "fourstate check: FAIL, the build failed (log in $build/build.log)"
    exit 1
fi

status=0
timeout "${TIME_LIMIT:-600}" taskset -c 3 vvp -n "$build/fourstate.vvp" +cycles="$cycles" \
    > "$build/run.log" 2>&1 || status=$?
grep "^fourstate" "$build/run.log" || true

if [ "$status" -ne 0 ]; then
    echo "fourstate check: FAIL, the simulation ended with status $status (log in $build/run.log)"
    exit 1
fi
tail -n 3 "$build/run.log" | grep -q "^fourstate check: PASS" || exit 1
