#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : lint, build and run the loop unit benches
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/loop
build=$root/build/loop3/unit
mkdir -p "$build"

rtl=()
for module in kkrx_mimo kkrx_mimo_dot kkrx_mimo_rotate kkrx_mimo_scale \
              kkrx_slicer kkrx_lms kkrx_lms_gradient kkrx_hist_ram kkrx_countdown; do
    rtl+=("$root/rtl/$module.sv")
done
rtl+=("$root/tb/models/fakeregfile_64x64.v")

# Lint
for top in kkrx_mimo kkrx_slicer kkrx_lms; do
    verilator --lint-only -Wall --top-module $top "${rtl[@]}"
done

# Vectors from the model
taskset -c 0 python3 "$here/loop_vectors.py" --out "$build" --cycles 5200

# Model comparison, two-state
taskset -c 0-2 verilator --binary --timing --build-jobs 3 -Wno-fatal \
    --top-module loop_tb --Mdir "$build/loop" -o loop_tb \
    "$here/loop_tb.sv" "${rtl[@]}" > "$build/loop_build.log"
(cd "$build" && taskset -c 0 ./loop/loop_tb +cycles=5200)

# Model comparison, four-state
iverilog -g2012 -o "$build/loop_tb.vvp" -s loop_tb "$here/loop_tb.sv" "${rtl[@]}" 2> "$build/icarus_build.log"
(cd "$build" && taskset -c 0 vvp -n loop_tb.vvp +cycles=5200)

# Loop latency in both error modes
taskset -c 0-2 verilator --binary --timing --build-jobs 3 -Wno-fatal \
    --top-module latency_tb --Mdir "$build/latency" -o latency_tb \
    "$here/latency_tb.sv" "${rtl[@]}" > "$build/latency_build.log"
taskset -c 0 "$build/latency/latency_tb"
